#!/usr/bin/env python3
"""Bit-exact reference model of the convolver slice, driven edge by edge."""

import argparse
import sys
from collections import namedtuple

TAPS = 16
ENGINES = 4
SLOTS = 4
PHASES = 128
HISTORY = 2048
SEGMENT = 64
PIPELINE = 16
FRAME_SPACING = 4
READY_EDGES = 5
SLOT_CYCLES = 14
STATE_WRITE_DELAY = 12
SEED_RESET = 0x2545F491
MASK32 = 0xFFFFFFFF

TARGET_FADING = 4
TARGET_TOP = 5

# Position and rate in units of 2^-32 sample: D in bits 42:32, p in 31:25
POSITION_SHIFT = 32
PHASE_SHIFT = 25
RATE_BITS = 33
FINE_BITS = 9
TAP_REGISTERS = ("CTRL", "DELAY", "RATE", "RATE_FINE")


class ModelError(Exception):
    """The stimulus asks for something whose outcome the model cannot give."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack_sample(sample):
    """(I, Q) to a 32-bit beat, I in bits 31:16."""
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack_sample(word):
    return (signed(word >> 16, 16), signed(word, 16))


# Stimulus line fields
def decode_line(line):
    return {
        "rst_n": (line >> 71) & 1,
        "in0_valid": (line >> 67) & 1,
        "in0_user": (line >> 66) & 1,
        "in0_last": (line >> 65) & 1,
        "in1_valid": (line >> 64) & 1,
        "in0_data": (line >> 32) & MASK32,
        "in1_data": line & MASK32,
    }


def encode_line(rst_n=1, in0_valid=0, in0_user=0, in0_last=0, in1_valid=0, in0_data=0, in1_data=0):
    return ((rst_n << 71) | (in0_valid << 67) | (in0_user << 66) | (in0_last << 65)
            | (in1_valid << 64) | ((in0_data & MASK32) << 32) | (in1_data & MASK32))


TapRecord = namedtuple("TapRecord", "enable select delay phase fill gain result")
Frame = namedtuple("Frame", "number edge x0 x1 taps y0 y1 output_edge")
Write = namedtuple("Write", "edge target address data outcome")
Beat = namedtuple("Beat", "edge out0 out1")
Points = namedtuple("Points", "number edge points")


class Tap:
    def __init__(self):
        self.enable = 0
        self.select = 0
        self.rate = 0
        self.rate_coarse = 0
        self.rate_fine = 0
        self.position = 0
        self.gain = [0, 0]
        self.step = [0, 0]
        self.target = [0, 0]
        self.next = None
        self.was_enabled = 0
        self.pending = {}
        self.commit = None

    def written_enable(self):
        if "CTRL" in self.pending:
            return self.pending["CTRL"] & 1
        return self.enable


class Engine:
    def __init__(self, coefficients, extra):
        self.taps = [Tap() for _ in range(SLOTS)]
        self.record = []
        self.start = None
        self.was_active = False
        self.low_half = None
        self.coefficients = coefficients
        self.extra = extra


class Fading:
    def __init__(self, state, sine):
        self.shadow = self._settings()
        self.active = self._settings()
        self.seed_load = None
        self.phase_load = [None] * TAPS
        self.generator = SEED_RESET
        self.phase = [0] * TAPS
        self.low_half = None
        self.state = state
        self.sine = sine

    @staticmethod
    def _settings():
        return {
            "run": 0,
            "b0": [0] * 4, "a1": [0] * 4, "a2": [0] * 4,
            "filter": [0] * TAPS, "scatter": [0] * TAPS,
            "los_amp": [0] * TAPS, "los_step": [0] * TAPS,
        }


class SliceModel:
    """One slice. Feed it stimulus lines with clock(); read beats, frames and writes."""

    def __init__(self, taps=7, detail=True):
        if not 4 <= taps <= 8:
            raise ValueError("interpolator length must be 4 to 8")
        self.length = taps
        self.position_max = (HISTORY - taps - 2) << POSITION_SHIFT
        self.detail = detail

        # memories survive reset, None marks a word never written
        self.coefficients = [[None] * PHASES for _ in range(ENGINES)]
        self.extra = [[None] * PHASES for _ in range(ENGINES)]
        self.state = [None] * 128
        self.sine = [None] * 256

        self.beats = []
        self.frames = []
        self.writes = []
        self.resets = []
        self.points = []
        self.commits = []
        self.state_writes = None
        self.unwritten = []
        self.edge = -1
        self.high_edges = 0
        self.in_reset = False
        self.seen_reset = False
        self._reset_registers()

    def _reset_registers(self):
        self.engines = [Engine(self.coefficients[e], self.extra[e]) for e in range(ENGINES)]
        self.taps = [tap for engine in self.engines for tap in engine.taps]
        self.fading = Fading(self.state, self.sine)
        self.input_select = 0
        self.input_select_pending = None
        self.frame_count = 0
        self.last_frame_edge = None
        self.packet = None

    # clock edge
    def clock(self, line):
        """Apply the inputs held at the next rising edge."""
        self.edge += 1
        edge = self.edge
        fields = decode_line(line)

        if not fields["rst_n"]:
            # The output registers clear at this edge, so a beat due at this
            # very edge is still sampled and only later ones are dropped.
            if not self.in_reset:
                self.resets.append(edge)
                self._undo_state_writes(edge)
                self.beats = [beat for beat in self.beats if beat.edge <= edge]
                self.frames = [frame._replace(output_edge=None)
                               if frame.output_edge is not None and frame.output_edge > edge
                               else frame for frame in self.frames]
            self._reset_registers()
            self.in_reset = True
            self.seen_reset = True
            self.high_edges = 0
            return
        if not self.seen_reset:
            raise ModelError("edge %d: the stimulus must start with rst_n low" % edge)
        self.in_reset = False
        self.high_edges += 1
        if self.high_edges < READY_EDGES:
            return

        if fields["in0_valid"] and fields["in0_user"]:
            self._configuration_beat(edge, fields["in0_data"], fields["in0_last"])
        elif fields["in0_valid"]:
            if self.last_frame_edge is None or edge - self.last_frame_edge >= FRAME_SPACING:
                x1 = unpack_sample(fields["in1_data"]) if fields["in1_valid"] else (0, 0)
                self._frame(edge, unpack_sample(fields["in0_data"]), x1)

    def ready(self):
        """tready as sampled at the last edge."""
        return not self.in_reset and self.high_edges >= READY_EDGES

    # configuration packets
    def _configuration_beat(self, edge, data, last):
        if self.packet is None:
            if not last:
                self.packet = [data >> 28, (data >> 20) & 0xFF, data & 0x3FF, 0]
            return
        target, count, address, index = self.packet
        if index < count:
            self._write(edge, target, (address + index) % 1024, data)
        self.packet[3] = index + 1
        if last:
            self.packet = None

    def _write(self, edge, target, address, data):
        if target < ENGINES:
            outcome = self._engine_write(self.engines[target], target, address, data)
        elif target == TARGET_FADING:
            outcome = self._fading_write(address, data)
        elif target == TARGET_TOP and address == 0:
            outcome = "INPUT_SELECT, frame %d" % (self.frame_count + 1)
            if self.input_select_pending:
                outcome += ", replaces the write for frame %d" % self.input_select_pending[1]
            self.input_select_pending = (data & 0xF, self.frame_count + 1)
        else:
            outcome = "dropped, no such register"
        self.writes.append(Write(edge, target, address, data, outcome))

    def _engine_write(self, engine, number, address, data):
        if address < 2 * PHASES:
            if address % 2 == 0:
                engine.low_half = data
                return "COEF low half"
            phase = address // 2
            if any(tap.enable or tap.written_enable() for tap in engine.taps):
                return "COEF word %d dropped, a tap is enabled" % phase
            # A high half after reset with no low half since leaves an
            # undefined word, which fails only if a tap reads it.
            low = engine.low_half
            engine.coefficients[phase] = None if low is None else (data << 32) | low
            return "COEF word %d written" % phase

        # At L = 8 the last coefficient of each phase sits in a second RAM
        if self.length == 8 and 0x200 <= address < 0x200 + PHASES:
            phase = address - 0x200
            if any(tap.enable or tap.written_enable() for tap in engine.taps):
                return "COEF extra %d dropped, a tap is enabled" % phase
            engine.extra[phase] = data & 0x1FF
            return "COEF extra %d written" % phase

        if address >= 0x100 + 4 * SLOTS:
            return "dropped, no such register"
        slot, register = divmod(address - 0x100, 4)
        name = TAP_REGISTERS[register]

        # Every pending register of a tap commits at the second frame
        # boundary after the tap's latest write.
        tap = engine.taps[slot]
        commit = self.frame_count + 1
        outcome = "tap %d %s, frame %d" % (4 * number + slot, name, commit)
        if name in tap.pending:
            outcome += ", replaces the write for frame %d" % tap.commit
        moved = sorted(set(tap.pending) - {name})
        if moved and tap.commit != commit:
            outcome += ", moves %s from frame %d" % (" ".join(moved), tap.commit)
        tap.pending[name] = data
        tap.commit = commit
        return outcome

    def _fading_write(self, address, data):
        fading = self.fading
        shadow = fading.shadow
        value = signed(data, 16)
        stopped = not (shadow["run"] or fading.active["run"])

        if address >= 0x300:
            word, half = divmod(address - 0x300, 2)
            # The low half is latched like the coefficient RAM's, even while running
            if half == 0:
                fading.low_half = data
                return "STATE low half"
            if not stopped:
                return "STATE word %d dropped, running" % word
            low = fading.low_half
            self.state[word] = None if low is None else (data << 32) | low
            return "STATE word %d written" % word
        if address >= 0x200:
            if not stopped:
                return "SINE %d dropped, running" % (address - 0x200)
            self.sine[address - 0x200] = data
            return "SINE %d written" % (address - 0x200)

        if address == 0x000:
            shadow["run"] = data & 1
            return "CTRL"
        if address == 0x001:
            fading.seed_load = data
            return "SEED"
        if 0x010 <= address < 0x020 and address % 4 != 3:
            number, register = divmod(address - 0x010, 4)
            shadow[("b0", "a1", "a2")[register]][number] = value
            return ("B0", "A1", "A2")[register]
        if 0x100 <= address < 0x180 and address % 8 < 5:
            tap, register = divmod(address - 0x100, 8)
            if register == 0:
                shadow["filter"][tap] = data & 3
            elif register == 4:
                fading.phase_load[tap] = data & 0xFFFF
            else:
                name = ("scatter", "los_amp", "los_step")[register - 1]
                shadow[name][tap] = data & 0xFFFF if name == "los_step" else value
            return ("FILTER", "SCATTER", "LOS_AMP", "LOS_STEP", "LOS_PHASE")[register]
        return "dropped, no such register"

    # frame
    def _frame(self, edge, x0, x1):
        if self.state_writes and edge - self.last_frame_edge != FRAME_SPACING:
            self.state_writes["regular"] = False
        number = self.frame_count
        self.frame_count += 1
        self.last_frame_edge = edge
        boundary = number % SEGMENT == 0

        # commits
        for index, tap in enumerate(self.taps):
            if tap.commit != number:
                continue
            for name in TAP_REGISTERS:
                if name not in tap.pending:
                    continue
                data = tap.pending.pop(name)
                self.commits.append((edge, "tap %d %s 0x%08x" % (index, name, data)))
                if name == "CTRL":
                    tap.enable = data & 1
                    tap.select = (data >> 1) & 1
                elif name == "DELAY":
                    # The drift of this boundary is discarded
                    tap.position = min(((data >> 7) & 0x7FF) << POSITION_SHIFT | (data & 0x7F) << PHASE_SHIFT,
                                       self.position_max)
                elif name == "RATE":
                    tap.rate_coarse = data & 0xFFFFFF
                else:
                    tap.rate_fine = data & ((1 << FINE_BITS) - 1)
            tap.rate = signed(tap.rate_coarse << FINE_BITS | tap.rate_fine, RATE_BITS)
            tap.commit = None
        restarted = 0
        if self.input_select_pending and self.input_select_pending[1] == number:
            restarted = self.input_select ^ self.input_select_pending[0]
            self.input_select = self.input_select_pending[0]
            self.input_select_pending = None
            self.commits.append((edge, "INPUT_SELECT 0x%x" % self.input_select))

        # gain ramp
        for tap in self.taps:
            for part in (0, 1):
                if boundary:
                    tap.gain[part] = tap.target[part] * 64
                    tap.step[part] = 0 if tap.next is None else tap.next[part] - tap.target[part]
                    if tap.next is not None:
                        tap.target[part] = tap.next[part]
                else:
                    tap.gain[part] += tap.step[part]
            if boundary:
                tap.next = None

            # The restart follows the boundary rule, so at a boundary it
            # restarts at the target that the boundary has just loaded.
            if tap.enable and not tap.was_enabled:
                tap.gain = [tap.target[0] * 64, tap.target[1] * 64]
                tap.step = [0, 0]

        # fading points for the next boundary
        if boundary:
            points = self._segment(number, edge)
            if points is not None:
                for tap, point in zip(self.taps, points):
                    tap.next = point

        # engines
        results = []
        fills = []
        for number_engine, engine in enumerate(self.engines):
            active = any(tap.enable for tap in engine.taps)
            # A changed input select starts a new history, as a first enable does
            if active and (not engine.was_active or (restarted >> number_engine) & 1):
                engine.start = number
            engine.was_active = active
            fills += [min(number - engine.start + 1, HISTORY) if active else 0] * SLOTS
            engine.record.append(x1 if (self.input_select >> number_engine) & 1 else x0)
            for tap in engine.taps:
                results.append(self._tap(engine, tap, number) if tap.enable else (0, 0))

        # crossbar
        sums = [[0, 0], [0, 0]]
        for tap, result in zip(self.taps, results):
            sums[tap.select][0] += result[0]
            sums[tap.select][1] += result[1]
        outputs = [tuple(saturate((value + 2) >> 2, 16) for value in pair) for pair in sums]

        if self.detail:
            records = [TapRecord(tap.enable, tap.select, tap.position >> POSITION_SHIFT,
                                 (tap.position >> PHASE_SHIFT) & 0x7F,
                                 fill, (tap.gain[0] >> 6, tap.gain[1] >> 6), result)
                       for tap, fill, result in zip(self.taps, fills, results)]
        else:
            records = None
        self.frames.append(Frame(number, edge, x0, x1, records, outputs[0], outputs[1], edge + PIPELINE))
        self.beats.append(Beat(edge + PIPELINE, pack_sample(outputs[0]), pack_sample(outputs[1])))

        # positions advance after the frame that used them
        for tap in self.taps:
            if tap.enable:
                tap.position = max(0, min(tap.position + tap.rate, self.position_max))
            tap.was_enabled = tap.enable

    def _tap(self, engine, tap, number):
        delay = tap.position >> POSITION_SHIFT
        phase = (tap.position >> PHASE_SHIFT) & 0x7F
        fill = min(number - engine.start + 1, HISTORY)
        if delay + self.length > fill:
            return (0, 0)

        word = engine.coefficients[phase]
        if self.length == 8 and word is not None:
            extra = engine.extra[phase]
            word = None if extra is None else (word & ((1 << 63) - 1)) | extra << 63
        if word is None:
            raise ModelError("frame %d: engine %d reads coefficient word %d, never written"
                             % (number, self.engines.index(engine), phase))
        accumulator = [0, 0]
        for k in range(self.length):
            coefficient = signed(word >> (9 * k), 9)
            sample = engine.record[number - delay - k]
            accumulator[0] += sample[0] * coefficient
            accumulator[1] += sample[1] * coefficient
        u_i = (-accumulator[0] + 128) >> 8
        u_q = (-accumulator[1] + 128) >> 8

        g_i = tap.gain[0] >> 6
        g_q = tap.gain[1] >> 6
        product_i = u_i * g_i - u_q * g_q
        product_q = u_i * g_q + u_q * g_i
        return (saturate((product_i + 2048) >> 12, 21), saturate((product_q + 2048) >> 12, 21))

    # fading partition
    def _segment(self, number, edge):
        fading = self.fading
        fading.active = {key: list(value) if isinstance(value, list) else value
                         for key, value in fading.shadow.items()}
        if fading.seed_load is not None:
            fading.generator = fading.seed_load or SEED_RESET
            fading.seed_load = None
        for tap in range(TAPS):
            if fading.phase_load[tap] is not None:
                fading.phase[tap] = fading.phase_load[tap]
                fading.phase_load[tap] = None
        if not fading.active["run"]:
            return None

        settings = fading.active
        points = []
        written = []
        for tap in range(TAPS):
            noise = []
            for _ in range(4):
                value = fading.generator
                value ^= (value << 13) & MASK32
                value ^= value >> 17
                value ^= (value << 5) & MASK32
                fading.generator = value
                noise.append(signed(value >> 16, 16) + signed(value, 16))
            w_i = (noise[0] + noise[1]) >> 2
            w_q = (noise[2] + noise[3]) >> 2

            word = self.state[tap]
            if word is None:
                raise ModelError("frame %d: state RAM word %d read before it was written" % (number, tap))
            y1_i, y2_i, y1_q, y2_q = (signed(word >> shift, 16) for shift in (48, 32, 16, 0))
            select = settings["filter"][tap]
            b0 = settings["b0"][select]
            a1 = settings["a1"][select]
            a2 = settings["a2"][select]
            y_i = saturate((b0 * w_i + a1 * y1_i + a2 * y2_i + (1 << 13)) >> 14, 16)
            y_q = saturate((b0 * w_q + a1 * y1_q + a2 * y2_q + (1 << 13)) >> 14, 16)
            written.append((tap, word, edge + STATE_WRITE_DELAY + SLOT_CYCLES * tap))
            self.state[tap] = ((y_i & 0xFFFF) << 48 | (y1_i & 0xFFFF) << 32
                               | (y_q & 0xFFFF) << 16 | (y1_q & 0xFFFF))

            entry = self.sine[fading.phase[tap] >> 8]
            if entry is None:
                raise ModelError("frame %d: sine table word %d read before it was written"
                                 % (number, fading.phase[tap] >> 8))
            cosine = signed(entry >> 16, 16)
            sine = signed(entry, 16)
            scatter = settings["scatter"][tap]
            amplitude = settings["los_amp"][tap]
            point_i = saturate(((y_i * scatter + (1 << 14)) >> 15) + ((amplitude * cosine + (1 << 14)) >> 15), 16)
            point_q = saturate(((y_q * scatter + (1 << 14)) >> 15) + ((amplitude * sine + (1 << 14)) >> 15), 16)
            fading.phase[tap] = (fading.phase[tap] + settings["los_step"][tap]) & 0xFFFF
            points.append((point_i, point_q))
        self.points.append(Points(number, edge, points))
        self.state_writes = {"edge": edge, "regular": True, "taps": written}
        return points

    def _undo_state_writes(self, edge):
        """A reset first sampled at edge puts back the filter state of the taps
        whose slot had not yet written it."""
        pending = self.state_writes
        self.state_writes = None
        if pending is None:
            return
        late = [(tap, word) for tap, word, write_edge in pending["taps"] if write_edge > edge]
        if not late:
            return
        # The write edges hold only while frames come every four cycles and
        # keep the partition's clock running; otherwise the slots may stall.
        if not pending["regular"] or edge - self.last_frame_edge > FRAME_SPACING:
            raise ModelError("edge %d: reset in the fading slots of the segment at edge %d, with frames "
                             "not every four cycles" % (edge, pending["edge"]))
        for tap, word in late:
            self.state[tap] = word
        self.unwritten.append((edge, [tap for tap, word in late]))


def read_stimulus(path):
    """Lines of a .stim file as integers, skipping // comments."""
    lines = []
    with open(path) as stream:
        for text in stream:
            text = text.split("//")[0].strip()
            if text:
                lines.append(int(text, 16))
    return lines


def simulate(lines, taps=7, detail=True):
    """Run a whole stimulus and return the model after its last edge."""
    model = SliceModel(taps, detail)
    for line in lines:
        model.clock(line)
    # beats beyond the last stimulus line are never sampled
    model.beats = [beat for beat in model.beats if beat.edge < len(lines)]
    return model


def expect_lines(model):
    return ["%08x%08x%08x" % (beat.edge, beat.out0, beat.out1) for beat in model.beats]


def _trace(model, stream):
    events = [(edge, 0, "edge %d: reset" % edge) for edge in model.resets]
    for edge, taps in model.unwritten:
        events.append((edge, 0, "edge %d: filter state of taps %d to %d not written, kept from before"
                       % (edge, taps[0], taps[-1])))
    for write in model.writes:
        events.append((write.edge, 1, "edge %d: write target %d addr 0x%03x data 0x%08x, %s"
                       % (write.edge, write.target, write.address, write.data, write.outcome)))
    points = {entry.edge: entry.points for entry in model.points}
    commits = {}
    for edge, text in model.commits:
        commits.setdefault(edge, []).append(text)
    for frame in model.frames:
        text = ["frame %d at edge %d%s: x0 %s x1 %s" % (
            frame.number, frame.edge, ", segment" if frame.number % SEGMENT == 0 else "",
            frame.x0, frame.x1)]
        text += ["  commit " + commit for commit in commits.get(frame.edge, [])]
        if frame.edge in points:
            text.append("  points " + " ".join("%d:%s" % pair for pair in enumerate(points[frame.edge])))
        for tap, record in enumerate(frame.taps):
            if record.enable:
                text.append("  tap %2d to out%d D %4d p %3d fill %4d gain %s r %s" % (
                    tap, record.select, record.delay, record.phase, record.fill, record.gain, record.result))
        if frame.output_edge is None:
            text.append("  y0 %s y1 %s, dropped by reset" % (frame.y0, frame.y1))
        else:
            text.append("  y0 %s y1 %s at edge %d" % (frame.y0, frame.y1, frame.output_edge))
        events.append((frame.edge, 2, "\n".join(text)))
    for event in sorted(events, key=lambda event: event[:2]):
        stream.write(event[2] + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the slice model on a stimulus file.")
    parser.add_argument("stimulus", help="tests/cases/NAME.stim")
    parser.add_argument("--taps", type=int, default=7, help="interpolator length L")
    parser.add_argument("--trace", action="store_true", help="print frames, writes and tap results")
    parser.add_argument("--expect", metavar="PATH", help="write the expected beats to PATH")
    options = parser.parse_args()

    model = simulate(read_stimulus(options.stimulus), options.taps, detail=options.trace)
    if options.trace:
        _trace(model, sys.stdout)
    if options.expect:
        with open(options.expect, "w") as stream:
            stream.write("// Generated by python3 model/slice_model.py %s --expect %s\n"
                         % (options.stimulus, options.expect))
            stream.write("".join(line + "\n" for line in expect_lines(model)))
    print("%d edges, %d frames, %d output beats, %d writes, %d resets"
          % (model.edge + 1, len(model.frames), len(model.beats), len(model.writes), len(model.resets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
