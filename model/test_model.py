#!/usr/bin/env python3
"""Hand-worked checks of the slice model."""

import cmath
import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients
import slice_model
from slice_model import encode_line, pack_sample
from stimulus import Stimulus, impulse, run, tone

UNIT_GAIN = 16384
FULL_COSINE = 0x7FFF0000


def unit_gain_setup(stimulus, taps=range(16)):
    """Fading gives exactly 1.0 to the taps: LOS amplitude 16384 times cos 32767."""
    stimulus.sine_table([FULL_COSINE] * 256).state_words()
    for tap in taps:
        stimulus.tap_fading(tap, los_amp=UNIT_GAIN)
    return stimulus.fading_run(1)


def frames_of(model):
    return {frame.number: frame for frame in model.frames}


class Timing(unittest.TestCase):
    def test_ready_after_reset(self):
        # rst_n low at edges 0..2, high from 3: the first beat is taken at edge 7
        lines = [encode_line(rst_n=0)] * 3
        lines += [encode_line(in0_valid=1, in0_data=pack_sample((5, 5)))] * 5
        model = slice_model.simulate(lines + [encode_line()] * 20)
        self.assertEqual([frame.edge for frame in model.frames], [7])
        self.assertEqual([beat.edge for beat in model.beats], [23])

    def test_early_beats_and_spacing(self):
        lines = [encode_line(rst_n=0)] + [encode_line()] * 4
        for edge in range(5, 30):
            valid = edge in (5, 7, 9, 10, 14, 15, 18)
            lines.append(encode_line(in0_valid=valid, in0_data=pack_sample((edge, 0))))
        model = slice_model.simulate(lines + [encode_line()] * 20)
        self.assertEqual([frame.edge for frame in model.frames], [5, 9, 14, 18])
        self.assertEqual([frame.x0 for frame in model.frames], [(5, 0), (9, 0), (14, 0), (18, 0)])

    def test_input1_missing_is_zero(self):
        stimulus = Stimulus().reset().sample((1, 2), None).sample((3, 4), (7, 8)).input1_alone((9, 9))
        model = run(stimulus.finish())
        self.assertEqual([frame.x1 for frame in model.frames], [(0, 0), (7, 8)])

    def test_reset_drops_frames_in_flight(self):
        stimulus = Stimulus().reset(cycles=2).samples([(1, 1)] * 5)
        stimulus.line(rst_n=0).line(rst_n=0)
        stimulus.line().line().line().line()
        stimulus.sample((1, 1)).finish()
        model = run(stimulus)
        # Frames at 6, 10, 14, 18 and 22. The reset at edge 26 still lets the
        # beat due at 26 out and drops those at 30 .. 38.
        self.assertEqual([frame.edge for frame in model.frames], [6, 10, 14, 18, 22, 32])
        self.assertEqual([beat.edge for beat in model.beats], [22, 26, 48])
        self.assertEqual(model.frames[-1].number, 0)


class Packets(unittest.TestCase):
    def outcomes(self, stimulus):
        model = run(stimulus.finish())
        return [(write.target, write.address, write.data) for write in model.writes]

    def test_count_truncation_and_overrun(self):
        stimulus = Stimulus().reset()
        stimulus.packet(5, 0x000, [1, 2, 3], count=2)
        stimulus.packet(4, 0x101, [4], count=3)
        stimulus.header_only(4, 0x102, count=4)
        stimulus.packet(9, 0x000, [5])
        stimulus.beats([0x5FF003FF, 6, 7])
        self.assertEqual(self.outcomes(stimulus),
                         [(5, 0, 1), (5, 1, 2), (4, 0x101, 4), (9, 0, 5), (5, 0x3FF, 6), (5, 0, 7)])


class TapPosition(unittest.TestCase):
    def test_commit_at_second_boundary_and_replacement(self):
        stimulus = Stimulus().reset().samples([(0, 0)] * 3)
        stimulus.tap_delay(5, 10, 3)
        stimulus.samples([(0, 0)] * 2)
        stimulus.tap_delay(5, 20, 4).tap_delay(5, 30, 5)
        stimulus.samples([(0, 0)] * 6)
        frames = frames_of(run(stimulus.finish()))
        # Written in frame 3, it lands in frame 5. Of the pair, written in
        # frames 5 and 6, only the second lands, in frame 8.
        positions = [(frames[n].taps[5].delay, frames[n].taps[5].phase) for n in range(4, 10)]
        self.assertEqual(positions, [(0, 0), (10, 3), (10, 3), (10, 3), (30, 5), (30, 5)])

    def test_saturation_at_both_limits(self):
        stimulus = Stimulus().reset().coefficient_table(0)
        stimulus.tap_delay(0, 0, 3).tap_rate(0, -2 << 16).tap_control(0, 1)
        stimulus.tap_delay(1, 2047, 127).tap_rate(1, 5 << 16).tap_control(1, 1)
        stimulus.flush().samples([(0, 0)] * 8)
        model = run(stimulus.finish())
        first = min(frame.number for frame in model.frames if frame.taps[0].enable)
        positions = [(frame.taps[0].delay, frame.taps[0].phase) for frame in model.frames[first:first + 4]]
        self.assertEqual(positions, [(0, 3), (0, 1), (0, 0), (0, 0)])
        positions = [(frame.taps[1].delay, frame.taps[1].phase) for frame in model.frames[first:first + 3]]
        self.assertEqual(positions, [(2039, 0), (2039, 0), (2039, 0)])

    def test_phase_wrap_moves_the_window(self):
        stimulus = Stimulus().reset()
        stimulus.tap_delay(2, 300, 126).tap_rate(2, 1 << 16).tap_control(2, 1).flush()
        stimulus.samples([(0, 0)] * 6)
        model = run(stimulus.finish())
        positions = [(frame.taps[2].delay, frame.taps[2].phase) for frame in model.frames if frame.taps[2].enable]
        self.assertEqual(positions[:4], [(300, 126), (300, 127), (301, 0), (301, 1)])


class Drift(unittest.TestCase):
    def test_rate_joins_rate_and_rate_fine(self):
        # {RATE, RATE_FINE} = {1, 3} is 515 units of 2^-32 sample per frame
        stimulus = Stimulus().reset().coefficient_table(1)
        stimulus.tap_rate(6, 1).tap_rate_fine(6, 3).tap_control(6, 1).flush()
        stimulus.samples([(0, 0)] * 12)
        model = run(stimulus.finish())
        enabled = [frame.number for frame in model.frames if frame.taps[6].enable]
        self.assertEqual(model.taps[6].rate, 515)
        self.assertEqual(model.taps[6].position, 515 * len(enabled))

    def test_rate_fine_is_the_unsigned_low_part(self):
        # RATE = -1 and RATE_FINE = 511 make a rate of -1, which borrows
        # from the phase at the first step
        stimulus = Stimulus().reset().coefficient_table(0)
        stimulus.tap_delay(2, 40, 9).tap_drift(2, -1).tap_control(2, 1).flush()
        stimulus.samples([(0, 0)] * 6)
        model = run(stimulus.finish())
        self.assertEqual(model.taps[2].rate, -1)
        positions = [(frame.taps[2].delay, frame.taps[2].phase) for frame in model.frames if frame.taps[2].enable]
        self.assertEqual(positions[:3], [(40, 9), (40, 8), (40, 8)])
        self.assertEqual(model.taps[2].position, (40 << 32 | 9 << 25) - len(positions))

    def test_rate_alone_keeps_its_old_unit(self):
        stimulus = Stimulus().reset()
        stimulus.tap_rate(0, -(1 << 23)).tap_rate(1, (1 << 23) - 1).flush()
        model = run(stimulus.samples([(0, 0)] * 3).finish())
        self.assertEqual(model.taps[0].rate, -(1 << 32))
        self.assertEqual(model.taps[1].rate, (1 << 32) - 512)

    def test_position_has_43_bits_and_saturates_whole(self):
        stimulus = Stimulus().reset().coefficient_table(0)
        stimulus.tap_delay(3, 2038, 127).tap_drift(3, (1 << 32) - 1).tap_control(3, 1).flush()
        stimulus.samples([(0, 0)] * 6)
        model = run(stimulus.finish())
        limit = (2048 - 7 - 2) << 32
        self.assertEqual(model.position_max, limit)
        self.assertEqual(model.taps[3].position, limit)
        positions = [(frame.taps[3].delay, frame.taps[3].phase) for frame in model.frames if frame.taps[3].enable]
        self.assertEqual(positions[:3], [(2038, 127), (2039, 0), (2039, 0)])

    def test_delay_commit_discards_the_drift_of_its_boundary(self):
        # Tap 1 drifts one phase per frame. The rewrite lands on the frame
        # whose drift would wrap the phase, and the drift goes on from it.
        stimulus = Stimulus().reset().coefficient_table(0)
        stimulus.tap_delay(1, 10, 125).tap_drift(1, 1 << 25).tap_control(1, 1).flush()
        stimulus.samples([(0, 0)] * 2)
        stimulus.tap_delay(1, 500, 3)
        stimulus.samples([(0, 0)] * 5)
        model = run(stimulus.finish())
        positions = [(frame.taps[1].delay, frame.taps[1].phase) for frame in model.frames if frame.taps[1].enable]
        self.assertEqual(positions[:6], [(10, 125), (10, 126), (10, 127), (500, 3), (500, 4), (500, 5)])


class TapCommit(unittest.TestCase):
    def test_one_commit_for_the_registers_of_a_tap(self):
        # CTRL written in frame 3 would land in frame 5, but the DELAY write
        # in frame 4 moves both to frame 6. Tap 9's own write is not moved.
        stimulus = Stimulus().reset().coefficient_table(1).coefficient_table(2).flush()
        stimulus.samples([(0, 0)] * 3)
        stimulus.tap_control(5, 1).tap_control(9, 1)
        stimulus.samples([(0, 0)], spacing=6)
        stimulus.tap_delay(5, 7, 1)
        stimulus.samples([(0, 0)] * 5)
        frames = frames_of(run(stimulus.finish()))
        states = [(frames[n].taps[5].enable, frames[n].taps[5].delay) for n in range(4, 8)]
        self.assertEqual(states, [(0, 0), (0, 0), (1, 7), (1, 7)])
        self.assertEqual([frames[n].taps[9].enable for n in range(4, 7)], [0, 1, 1])

    def test_packet_across_a_sample_beat_commits_at_one_boundary(self):
        # Five beats cannot fit the three spare cycles of one frame
        stimulus = Stimulus().reset().samples([(0, 0)] * 2)
        stimulus.packet(0, 0x104, [1, 20 << 7 | 5, 2, 7])
        stimulus.samples([(0, 0)] * 6)
        model = run(stimulus.finish())
        frames = frames_of(model)
        engine_writes = [write for write in model.writes if write.target == 0]
        self.assertLess(max(write.edge for write in engine_writes[:2]), model.frames[3].edge)
        self.assertGreater(engine_writes[-1].edge, model.frames[3].edge)
        first = min(frame.number for frame in model.frames if frame.taps[1].enable)
        self.assertEqual(first, 5)
        self.assertEqual((frames[5].taps[1].delay, frames[5].taps[1].phase), (20, 5))
        self.assertEqual(model.taps[1].rate, 2 << 9 | 7)

    def test_second_write_replaces_and_both_move(self):
        stimulus = Stimulus().reset().samples([(0, 0)] * 2)
        stimulus.tap_delay(0, 30).tap_rate(0, 4)
        stimulus.samples([(0, 0)])
        stimulus.tap_delay(0, 31)
        stimulus.samples([(0, 0)] * 5)
        model = run(stimulus.finish())
        commits = [(edge, text) for edge, text in model.commits if text.startswith("tap 0 ")]
        self.assertEqual([text for edge, text in commits], ["tap 0 DELAY 0x00000f80", "tap 0 RATE 0x00000004"])
        self.assertEqual(commits[0][0], model.frames[5].edge)

    def test_input_select_keeps_its_own_timing(self):
        stimulus = Stimulus().reset().samples([(0, 0)] * 2)
        stimulus.input_select(0b0001).tap_control(0, 1)
        stimulus.samples([(0, 0)])
        stimulus.tap_delay(0, 3)
        stimulus.samples([(0, 0)] * 5)
        model = run(stimulus.finish())
        commits = {text: edge for edge, text in model.commits}
        self.assertEqual(commits["INPUT_SELECT 0x1"], model.frames[4].edge)
        self.assertEqual(commits["tap 0 CTRL 0x00000001"], model.frames[5].edge)


class InputSelect(unittest.TestCase):
    def test_changed_select_restarts_the_fill(self):
        stimulus = unit_gain_setup(Stimulus().reset(), taps=[0, 1]).coefficient_table(0)
        stimulus.tap_delay(0, 0, 0).tap_control(0, 1).tap_delay(1, 20, 0).tap_control(1, 1).flush()
        stimulus.samples([(100, 0)] * 140, [(0, 300)] * 140)
        stimulus.input_select(0b0001)
        stimulus.samples([(100, 0)] * 40, [(0, 300)] * 40)
        frames = frames_of(run(stimulus.finish()))
        switch = min(number for number, frame in frames.items() if number > 140 and frame.taps[0].fill == 1)
        self.assertEqual(switch, 142)
        self.assertEqual([frames[switch + n].taps[0].fill for n in range(3)], [1, 2, 3])
        # Tap 0 gives zero until its window of 7 holds new samples only
        self.assertEqual([frames[n].taps[0].result for n in (switch + 5, switch - 1)], [(0, 0), (400, 0)])
        self.assertEqual(frames[switch + 6].taps[0].result, (0, 1200))
        self.assertEqual(frames[switch + 25].taps[1].result, (0, 0))
        self.assertEqual(frames[switch + 26].taps[1].result, (0, 1200))

    def test_same_select_restarts_nothing(self):
        stimulus = Stimulus().reset().coefficient_table(2)
        stimulus.input_select(0b0100).tap_control(8, 1).flush()
        stimulus.samples([(0, 0)] * 20)
        stimulus.input_select(0b0100).samples([(0, 0)] * 10)
        model = run(stimulus.finish())
        fills = [frame.taps[8].fill for frame in model.frames if frame.taps[8].enable]
        self.assertEqual(fills, list(range(1, len(fills) + 1)))


class Datapath(unittest.TestCase):
    def test_unit_tap_passes_impulse_after_c_frames(self):
        stimulus = unit_gain_setup(Stimulus().reset(), taps=[0]).coefficient_table(0)
        stimulus.tap_delay(0, 0, 0).tap_control(0, 1).flush()
        stimulus.samples(impulse(200, at=150, value=(-1234, 567)))
        model = run(stimulus.finish())
        outputs = {frame.number: frame.y0 for frame in model.frames if frame.y0 != (0, 0)}
        self.assertEqual(outputs, {152: (-1234, 567)})
        start = model.frames[150].edge
        beat = [beat for beat in model.beats if beat.out0 != 0][0]
        self.assertEqual(beat.edge - start, 24)
        self.assertEqual(beat.out0, (((-1234) & 0xFFFF) << 16) | 567)

    def test_interpolator_rounds_half_up(self):
        # h = 0.5 at window sample 2 halves the input: 1.5 -> 2, -1.5 -> -1
        stimulus = unit_gain_setup(Stimulus().reset(), taps=[0])
        stimulus.coefficient_word(0, 0, coefficients.pack([0, 0, -128, 0, 0, 0]))
        stimulus.tap_control(0, 1).flush().samples([(3, -3)] * 140)
        frames = frames_of(run(stimulus.finish()))
        self.assertEqual(frames[135].y0, (2, -1))

    def test_gain_ramp_lands_on_target(self):
        # LOS 16384 in segment 0 and 8192 from segment 1, so the ramp of
        # segment 1 rises from 0 and that of segment 2 falls back to 8192.
        stimulus = unit_gain_setup(Stimulus().reset(), taps=[0]).coefficient_table(0)
        stimulus.tap_delay(0, 0, 0).tap_control(0, 1).flush()
        stimulus.samples([(1000, -1000)] * 40)
        stimulus.tap_fading(0, los_amp=8192)
        stimulus.samples([(1000, -1000)] * 170)
        frames = frames_of(run(stimulus.finish()))
        for number in (64, 65, 100, 127, 128, 150, 191, 192, 200):
            if number < 128:
                gain = (number - 64) * 16384
            elif number < 192:
                gain = 16384 * 64 + (number - 128) * (8192 - 16384)
            else:
                gain = 8192 * 64
            g = gain >> 6
            r_i = (1000 * g + 2048) >> 12
            r_q = (-1000 * g + 2048) >> 12
            self.assertEqual(frames[number].taps[0].gain, (g, 0))
            self.assertEqual(frames[number].y0, ((r_i + 2) >> 2, (r_q + 2) >> 2))
        self.assertEqual(frames[128].y0, (1000, -1000))
        self.assertEqual(frames[192].y0, (500, -500))

    def test_enable_restarts_gain_at_target(self):
        stimulus = unit_gain_setup(Stimulus().reset(), taps=[3]).coefficient_table(0)
        stimulus.tap_delay(3, 0, 0).flush().samples([(100, 0)] * 90)
        stimulus.tap_control(3, 1).samples([(100, 0)] * 20)
        model = run(stimulus.finish())
        enabled = [frame for frame in model.frames if frame.taps[3].enable]
        self.assertEqual(enabled[0].number, 92)
        self.assertTrue(all(frame.taps[3].gain == (16384, 0) for frame in enabled))

    def test_enable_at_boundary_takes_new_target(self):
        # Tap 7 gets 16384 in segment 0 and 8192 in segment 1, and its enable
        # lands on frame 128, where the target becomes 8192.
        stimulus = unit_gain_setup(Stimulus().reset(), taps=[7]).coefficient_table(1).flush()
        stimulus.samples([(100, 0)] * 10).tap_fading(7, los_amp=8192)
        stimulus.samples([(100, 0)] * 116).tap_control(7, 1).samples([(100, 0)] * 10)
        frames = frames_of(run(stimulus.finish()))
        self.assertFalse(frames[127].taps[7].enable)
        self.assertEqual([frames[n].taps[7].gain for n in (128, 129, 135)], [(8192, 0)] * 3)

    def test_crossbar_saturation_both_signs(self):
        stimulus = unit_gain_setup(Stimulus().reset())
        for engine in range(4):
            stimulus.coefficient_table(engine)
        for tap in range(16):
            stimulus.tap_delay(tap, 0, 0).tap_control(tap, 1, select=tap % 2)
        stimulus.input_select(0b1010).flush()
        stimulus.samples([(32767, -32768)] * 140, [(30000, 9000)] * 140)
        frames = frames_of(run(stimulus.finish()))
        # Each output takes four taps of input 0 and four of input 1, so it
        # would carry (251068, -95072) without saturation.
        for number in (130, 139):
            self.assertEqual(frames[number].y0, (32767, -32768))
            self.assertEqual(frames[number].y1, (32767, -32768))

    def test_result_saturation(self):
        # Six unit coefficients and a gain near 2 drive tap 0 past 21 bits,
        # while tap 4 stays inside and pulls the sum back into range.
        stimulus = Stimulus().reset().state_words()
        stimulus.sine_table([0x7FFF7FFF] * 256)
        stimulus.tap_fading(0, los_amp=32767).tap_fading(4, los_amp=-10000)
        stimulus.fading_run(1)
        six = coefficients.pack([-256] * 6)
        stimulus.coefficient_word(0, 0, six).coefficient_word(1, 0, six)
        stimulus.tap_control(0, 1).tap_control(4, 1).flush()
        stimulus.samples([(32767, -32768)] * 140)
        frames = frames_of(run(stimulus.finish()))

        g0 = (32767 * 32767 + 16384) >> 15
        g4 = (-10000 * 32767 + 16384) >> 15
        u = (6 * 32767, -6 * 32768)
        r0 = [(u[0] * g0 - u[1] * g0 + 2048) >> 12, (u[0] * g0 + u[1] * g0 + 2048) >> 12]
        r4 = [(u[0] * g4 - u[1] * g4 + 2048) >> 12, (u[0] * g4 + u[1] * g4 + 2048) >> 12]
        self.assertGreater(r0[0], (1 << 20) - 1)
        r0[0] = (1 << 20) - 1
        self.assertLess(abs(r4[0]), 1 << 20)
        self.assertLess(abs(r0[0] + r4[0]), 1 << 17)
        expected = ((r0[0] + r4[0] + 2) >> 2, (r0[1] + r4[1] + 2) >> 2)
        self.assertEqual(frames[135].taps[0].result[0], (1 << 20) - 1)
        self.assertEqual(frames[135].y0, expected)

    def test_fractional_tap_matches_ideal_delay(self):
        table = coefficients.design(6)
        for phase in (1, 37, 64, 101, 127):
            for frequency in (-0.3, -0.13, 0.07, 0.29):
                stimulus = unit_gain_setup(Stimulus().reset(), taps=[6]).coefficient_table(1, table)
                stimulus.tap_delay(6, 3, phase).flush().samples([(0, 0)] * 66)
                stimulus.tap_control(6, 1, select=1).flush()
                samples = tone(200, frequency, amplitude=12000)
                stimulus.samples(samples)
                model = run(stimulus.finish(), detail=False)

                offset = len(model.frames) - len(samples)
                delay = 3 + 2 + phase / 128
                numerator = 0
                denominator = 0
                for frame in model.frames[100:]:
                    n = frame.number - offset
                    ideal = 12000 * cmath.exp(2j * math.pi * frequency * (n - delay))
                    numerator += complex(*frame.y1) * ideal.conjugate()
                    denominator += abs(ideal) ** 2
                gain = numerator / denominator
                self.assertLess(abs(20 * math.log10(abs(gain))), 0.25, (phase, frequency))
                self.assertLess(abs(math.degrees(cmath.phase(gain))), 2.0, (phase, frequency))


class Memories(unittest.TestCase):
    def test_coefficient_rejection_and_low_half(self):
        stimulus = Stimulus().reset()
        stimulus.coefficient_word(2, 5, 0x11_2222_3333)
        stimulus.tap_control(9, 1).coefficient_word(2, 6, 0x44_5555_6666)
        stimulus.flush().samples([(0, 0)] * 3)
        stimulus.write(2, 14, 0x7777_8888).tap_control(9, 0).samples([(0, 0)] * 2)
        stimulus.write(2, 17, 0x99).samples([(0, 0)] * 2)
        stimulus.write(2, 19, 0xAA)
        model = run(stimulus.finish())
        words = model.coefficients[2]
        self.assertEqual(words[5], 0x11_2222_3333)
        self.assertIsNone(words[6])
        # The disable was written in frame 3 and lands in frame 5, so the
        # write in frame 4 is dropped and the one after frame 5 takes the
        # low half latched while the tap was enabled.
        self.assertIsNone(words[8])
        self.assertEqual(words[9], 0xAA_7777_8888)

    def test_coefficient_load_after_the_disable_wait(self):
        # Engine 1's last disable is written in frame 20 and lands in frame
        # 22. High halves from frame 22 on are stored; one in frame 21 is
        # dropped whole and its word keeps the old 64 bits.
        stimulus = Stimulus().reset().coefficient_word(1, 0, 0x1_0000_0002).coefficient_word(1, 1, 0x3_0000_0004)
        stimulus.tap_control(4, 1).flush().samples([(0, 0)] * 20)
        stimulus.tap_control(4, 0).samples([(0, 0)])
        stimulus.write(1, 0, [0x5, 0x6]).samples([(0, 0)])
        stimulus.write(1, 2, [0x7, 0x8]).samples([(0, 0)] * 2)
        model = run(stimulus.finish())
        outcomes = [write.outcome for write in model.writes if write.target == 1 and write.address in (1, 3)]
        self.assertEqual(outcomes[-2:], ["COEF word 0 dropped, a tap is enabled", "COEF word 1 written"])
        self.assertEqual(model.coefficients[1][:2], [0x1_0000_0002, 0x8_0000_0007])

    def test_later_tap_write_holds_back_the_disable(self):
        # A DELAY write after the disable moves the disable's commit, so a
        # coefficient word in between is still dropped
        stimulus = Stimulus().reset().coefficient_word(3, 4, 0x11)
        stimulus.tap_control(13, 1).flush().samples([(0, 0)] * 4)
        stimulus.tap_control(13, 0).samples([(0, 0)])
        stimulus.tap_delay(13, 2).samples([(0, 0)])
        stimulus.coefficient_word(3, 4, 0x22).samples([(0, 0)])
        stimulus.coefficient_word(3, 5, 0x33).samples([(0, 0)])
        model = run(stimulus.finish())
        self.assertEqual(model.coefficients[3][4:6], [0x11, 0x33])

    def test_fading_memories_locked_while_running(self):
        stimulus = Stimulus().reset().state_words().sine_table([0] * 256)
        stimulus.fading_run(1).write(4, 0x205, 0x1234)
        stimulus.flush().samples([(0, 0)] * 2)
        stimulus.fading_run(0).write(4, 0x206, 0x5678).samples([(0, 0)] * 64)
        stimulus.write(4, 0x207, 0x9ABC).write(4, 0x304, [1, 2])
        model = run(stimulus.finish())
        self.assertEqual(model.sine[5:8], [0, 0, 0x9ABC])
        self.assertEqual(model.state[2], 0x2_0000_0001)

    def test_memories_survive_reset(self):
        stimulus = Stimulus().reset().coefficient_word(0, 3, 0x123).sine_table([7] * 256).flush()
        stimulus.reset().write(0, 11, 0x1).coefficient_word(0, 4, 0x456)
        model = run(stimulus.finish())
        self.assertEqual(model.coefficients[0][3:5], [0x123, 0x456])
        self.assertIsNone(model.coefficients[0][5])
        self.assertEqual(model.sine[255], 7)


class Lengths(unittest.TestCase):
    def test_every_length_delays_a_tone(self):
        # a quarter-sample phase at 0.25 fs, through the designed sets of each length
        for taps in range(4, 9):
            stimulus = unit_gain_setup(Stimulus(taps).reset(), taps=[0]).coefficient_table(0)
            stimulus.tap_delay(0, 1, 32).flush().samples([(0, 0)] * 66)
            stimulus.tap_control(0, 1).flush()
            samples = tone(100, 0.25, amplitude=12000)
            stimulus.samples(samples)
            model = run(stimulus.finish(), detail=False)

            offset = len(model.frames) - len(samples)
            delay = 1 + coefficients.centre(taps) + 32 / 128
            ratio = [complex(*frame.y0) / (12000 * cmath.exp(2j * math.pi * 0.25 * (frame.number - offset - delay)))
                     for frame in model.frames[-50:]]
            amplitude, phase = coefficients.errors(coefficients.design(taps)[32], taps, 32, [0.25])
            for value in ratio:
                self.assertAlmostEqual(20 * math.log10(abs(value)), amplitude[0, 0], delta=0.01)
                self.assertAlmostEqual(math.degrees(cmath.phase(value)), phase[0, 0], delta=0.1)


class Fading(unittest.TestCase):
    def test_first_points_by_hand(self):
        # Filter 2 passes the noise (b0 = 1.0), scatter 0.5, no LOS
        stimulus = Stimulus().reset().sine_table([0] * 256).state_words()
        stimulus.doppler_filter(2, 16384, 0, 0)
        for tap in range(16):
            stimulus.tap_fading(tap, filter=2, scatter=16384)
        stimulus.fading_run(1).flush().samples([(0, 0)] * 2)
        model = run(stimulus.finish())

        state = 0x2545F491
        expected = []
        for tap in range(16):
            halves = []
            for _ in range(4):
                state ^= (state << 13) & 0xFFFFFFFF
                state ^= state >> 17
                state ^= (state << 5) & 0xFFFFFFFF
                high = (state >> 16) - 65536 * (state >> 31)
                low = (state & 0xFFFF) - 65536 * ((state >> 15) & 1)
                halves.append(high + low)
            w = ((halves[0] + halves[1]) >> 2, (halves[2] + halves[3]) >> 2)
            expected.append(tuple((value * 16384 + 16384) >> 15 for value in w))
        self.assertEqual(model.points[0].points, expected)

    def test_seed_and_phase_loads(self):
        # LOS only, with the sine table holding its own index as cosine
        stimulus = Stimulus().reset().state_words()
        stimulus.sine_table([index << 16 for index in range(256)])
        stimulus.tap_fading(1, los_amp=32767, los_step=0x0100, los_phase=0x0A00)
        stimulus.seed(0).fading_run(1).flush().samples([(0, 0)] * 130)
        stimulus.tap_fading(1, los_phase=0x2000).samples([(0, 0)] * 70)
        model = run(stimulus.finish())
        cosines = [entry.points[1][0] for entry in model.points]
        # (32767 * i + 16384) >> 15 is i for a small i
        self.assertEqual(cosines, [0x0A, 0x0B, 0x0C, 0x20])


class ResetInSlots(unittest.TestCase):
    OLD_WORDS = [(0x0100 + tap) << 48 | (0x0200 + tap) << 32 | (0x0300 + tap) << 16 | (0x0400 + tap)
                 for tap in range(16)]

    def segment_start(self):
        """Every tap on a resonant filter, so each state word changes at frame 0."""
        stimulus = Stimulus().reset().sine_table([0] * 256).state_words(self.OLD_WORDS)
        stimulus.doppler_filter(1, 8000, 20000, -9000)
        for tap in range(16):
            stimulus.tap_fading(tap, filter=1, scatter=16384)
        stimulus.fading_run(1).flush()
        return stimulus, len(stimulus.lines)

    def reset_at(self, offset):
        """Reset first sampled offset edges after frame 0's sample beat, with frames every four cycles."""
        stimulus, boundary = self.segment_start()
        stimulus.samples([(0, 0)] * (offset // 4))
        if offset % 4:
            stimulus.sample((0, 0), spacing=offset % 4)
        stimulus.line(rst_n=0)
        model = run(stimulus)
        self.assertEqual(model.frames[0].edge, boundary)
        self.assertEqual(model.resets[-1], boundary + offset)
        return model.state[:16]

    def new_words(self):
        stimulus, boundary = self.segment_start()
        words = run(stimulus.samples([(0, 0)] * 8)).state[:16]
        self.assertTrue(all(new != old for new, old in zip(words, self.OLD_WORDS)))
        return words

    def test_reset_keeps_the_taps_whose_slot_wrote(self):
        new = self.new_words()
        # Tap t writes at edge B + 12 + 14t: tap 6 at B + 96, tap 7 at B + 110
        self.assertEqual(self.reset_at(100), new[:7] + self.OLD_WORDS[7:])
        self.assertEqual(self.reset_at(260), new)
        self.assertEqual(self.reset_at(1), self.OLD_WORDS)

    def test_reset_on_either_side_of_a_write_edge(self):
        new = self.new_words()
        self.assertEqual(self.reset_at(81), new[:5] + self.OLD_WORDS[5:])
        self.assertEqual(self.reset_at(82), new[:6] + self.OLD_WORDS[6:])

    def test_reset_after_a_long_frame_is_refused(self):
        stimulus, boundary = self.segment_start()
        stimulus.samples([(0, 0)] * 5).sample((0, 0), spacing=7).samples([(0, 0)] * 5)
        stimulus.line(rst_n=0)
        with self.assertRaises(slice_model.ModelError):
            run(stimulus)


if __name__ == "__main__":
    unittest.main()
