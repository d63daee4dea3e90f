"""Scenario builder for the slice testbench, and the writer of its case files."""

import math
import os
import random
import sys
from collections import deque

import coefficients
import slice_model
from slice_model import READY_EDGES, encode_line, pack_sample

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
TAIL = slice_model.PIPELINE + 4
MAX_COUNT = 255


def header(target, count, address):
    """Header beat of a configuration packet."""
    return ((target & 0xF) << 28) | ((count & 0xFF) << 20) | (address & 0x3FF)


def tone(count, frequency, amplitude=8000, phase=0.0):
    """Complex tone, frequency in units of the sample rate, as (I, Q) samples."""
    samples = []
    for n in range(count):
        angle = 2 * math.pi * frequency * n + phase
        samples.append((int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))))
    return samples


def noise(count, amplitude=8000, seed=1):
    """Uniform complex noise, repeatable by seed."""
    generator = random.Random(seed)
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
            for _ in range(count)]


def impulse(count, at=0, value=(16384, 0)):
    """One nonzero sample among zeros."""
    return [value if n == at else (0, 0) for n in range(count)]


def sine_words():
    """The standard sine table: {cos, sin} of 2 pi i / 256 in Q1.15."""
    words = []
    for index in range(256):
        angle = 2 * math.pi * index / 256
        cosine = max(-32768, min(32767, int(round(32768 * math.cos(angle)))))
        sine = max(-32768, min(32767, int(round(32768 * math.sin(angle)))))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


class Stimulus:
    """Builds the input lines of one run, one line per rising edge.

    Configuration packets are queued and go out in the spare cycles of the
    frames, or in idle cycles, in the order they were queued. Every method
    returns the builder, so calls can be chained::

        case = Stimulus().reset()
        case.sine_table().state_words().tap_fading(0, los_amp=16384).fading_run(1)
        case.coefficient_table(0).tap_delay(0, 12, 40).tap_control(0, 1).flush()
        case.samples(tone(500, 0.1))
        model = write_case(case, "example")
    """

    def __init__(self, taps=7):
        self.taps = taps
        self.lines = []
        self.queue = deque()
        self.high_edges = 0
        self.in_packet = False
        self.marks = {}

    # raw lines
    def _append(self, line):
        self.lines.append(line)
        rst_n = (line >> 71) & 1
        self.high_edges = self.high_edges + 1 if rst_n else 0

    def ready(self):
        """True if the next line is an edge at which tready is high."""
        return self.high_edges >= READY_EDGES - 1

    def line(self, **fields):
        """One line with the fields of slice_model.encode_line (rst_n defaults to 1)."""
        self._append(encode_line(**fields))
        return self

    def mark(self, name):
        """Remember the index of the next line, for the bench or for checks."""
        self.marks[name] = len(self.lines)
        return self

    # reset and idle
    def reset(self, cycles=4, wait=True):
        """rst_n low for cycles edges; with wait, idle until tready is high.

        The rest of a packet cut by the reset is dropped from the queue, as
        the slice drops it too. Packets queued but not started stay queued.
        """
        while self.in_packet and self.queue:
            self.in_packet = not self.queue.popleft()[1]
        self.in_packet = False
        for _ in range(cycles):
            self._append(encode_line(rst_n=0))
        while wait and not self.ready():
            self._append(encode_line())
        return self

    def idle(self, cycles, configuration=True):
        """Cycles without sample beats; queued configuration beats use them."""
        for _ in range(cycles):
            self._spare(configuration)
        return self

    pause = idle

    def flush(self):
        """Idle cycles until every queued configuration beat is sent."""
        while self.queue:
            self._spare(True)
        return self

    def _spare(self, configuration):
        if configuration and self.queue and self.ready():
            data, last = self.queue.popleft()
            self.in_packet = not last
            self._append(encode_line(in0_valid=1, in0_user=1, in0_last=last, in0_data=data))
        else:
            self._append(encode_line())

    # sample beats
    def sample(self, x0, x1=(0, 0), spacing=4, configuration=True):
        """One sample beat, then spacing - 1 spare cycles. x1 None leaves input 1 idle."""
        self._append(encode_line(in0_valid=1, in0_data=pack_sample(x0),
                                 in1_valid=x1 is not None, in1_data=pack_sample(x1 or (0, 0))))
        for _ in range(spacing - 1):
            self._spare(configuration)
        return self

    def samples(self, x0, x1=None, spacing=4, configuration=True):
        """Frames from lists of (I, Q). x1 None gives zeros on input 1 with in1_tvalid
        high; a None entry in the x1 list leaves input 1 idle in that frame."""
        if x1 is None:
            x1 = [(0, 0)] * len(x0)
        for first, second in zip(x0, x1):
            self.sample(first, second, spacing, configuration)
        return self

    def input1_alone(self, x1=(0, 0)):
        """A beat on input 1 with input 0 idle, which the slice discards."""
        self._append(encode_line(in1_valid=1, in1_data=pack_sample(x1)))
        return self

    # configuration packets
    def beats(self, words, last_index=None):
        """Queue raw configuration beats; tlast goes on words[last_index] (default the last)."""
        if last_index is None:
            last_index = len(words) - 1
        for index, word in enumerate(words):
            self.queue.append((word, int(index == last_index)))
        return self

    def packet(self, target, address, values, count=None):
        """Queue one packet. A count above len(values) makes a truncated packet,
        one below makes the extra beats be dropped."""
        count = len(values) if count is None else count
        return self.beats([header(target, count, address)] + list(values))

    def header_only(self, target, address, count=1):
        """A header with tlast high, which writes nothing."""
        return self.beats([header(target, count, address)])

    def write(self, target, address, values):
        """Queue writes of any length, split into packets of at most 255 beats."""
        if isinstance(values, int):
            values = [values]
        for start in range(0, len(values), MAX_COUNT):
            self.packet(target, address + start, values[start:start + MAX_COUNT])
        return self

    # tap engine registers
    def tap_control(self, tap, enable=1, select=0):
        return self.write(tap // 4, 0x100 + 4 * (tap % 4), (enable & 1) | (select & 1) << 1)

    def tap_delay(self, tap, delay, phase=0):
        return self.write(tap // 4, 0x101 + 4 * (tap % 4), (delay & 0x7FF) << 7 | (phase & 0x7F))

    def tap_rate(self, tap, rate):
        """RATE alone: drift per frame in units of 2^-23 sample, signed 24 bits."""
        return self.write(tap // 4, 0x102 + 4 * (tap % 4), rate & 0xFFFFFF)

    def tap_rate_fine(self, tap, fine):
        """RATE_FINE: the low 9 bits of the drift, in units of 2^-32 sample."""
        return self.write(tap // 4, 0x103 + 4 * (tap % 4), fine & 0x1FF)

    def tap_drift(self, tap, rate):
        """The whole 33-bit drift in units of 2^-32 sample, as RATE and RATE_FINE in one packet."""
        return self.write(tap // 4, 0x102 + 4 * (tap % 4), [(rate >> 9) & 0xFFFFFF, rate & 0x1FF])

    def coefficient_table(self, engine, table=None):
        """Load all 128 phases into an engine; default the designed sets."""
        table = coefficients.design(self.taps) if table is None else table
        words = [coefficients.pack(row) for row in table]
        halves = []
        for word in words:
            halves += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
        self.write(engine, 0x000, halves)
        if self.taps == 8:
            self.write(engine, 0x200, [word >> 63 for word in words])
        return self

    def coefficient_word(self, engine, phase, word):
        """One phase as packed by coefficients.pack: the RAM word as its low and
        high halves, and at L = 8 the last coefficient at 0x200 + phase."""
        self.write(engine, 2 * phase, [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF])
        if self.taps == 8:
            self.write(engine, 0x200 + phase, word >> 63)
        return self

    def input_select(self, mask):
        """Bit e set: engine e records input 1."""
        return self.write(slice_model.TARGET_TOP, 0x000, mask & 0xF)

    # fading partition registers
    def fading_run(self, run=1):
        return self.write(slice_model.TARGET_FADING, 0x000, run & 1)

    def seed(self, value):
        return self.write(slice_model.TARGET_FADING, 0x001, value & 0xFFFFFFFF)

    def doppler_filter(self, number, b0, a1, a2):
        """Coefficients of filter 0 to 3, signed Q2.14."""
        return self.write(slice_model.TARGET_FADING, 0x010 + 4 * number,
                          [b0 & 0xFFFF, a1 & 0xFFFF, a2 & 0xFFFF])

    def tap_fading(self, tap, filter=None, scatter=None, los_amp=None, los_step=None, los_phase=None):
        """Fading registers of one tap; None leaves a register unwritten."""
        base = 0x100 + 8 * tap
        for offset, value in enumerate((filter, scatter, los_amp, los_step, los_phase)):
            if value is not None:
                self.write(slice_model.TARGET_FADING, base + offset, value & 0xFFFF)
        return self

    def sine_table(self, words=None):
        """Load the 256 sine table words; default sine_words()."""
        return self.write(slice_model.TARGET_FADING, 0x200, sine_words() if words is None else words)

    def state_words(self, words=None, first=0):
        """Load 64-bit filter state words from word first on; default zeros for taps 0 to 15."""
        words = [0] * 16 if words is None else words
        values = []
        for word in words:
            values += [word & 0xFFFFFFFF, word >> 32]
        return self.write(slice_model.TARGET_FADING, 0x300 + 2 * first, values)

    # running
    def finish(self):
        """Send what is queued and idle until the last frame's beat is out."""
        return self.flush().idle(TAIL, configuration=False)


def run(stimulus, detail=True):
    """Run the model on a built stimulus and return it (beats, frames, writes, points)."""
    return slice_model.simulate(stimulus.lines, stimulus.taps, detail)


def write_case(stimulus, name, directory=CASES, command=None, detail=False):
    """Finish the stimulus, write NAME.stim and NAME.expect, and return the model.

    model.frames lists every frame (number, edge of its sample beat, samples,
    outputs, edge of its output beat or None if a reset dropped it), and
    model.writes the outcome of every configuration write. With detail, each
    frame also carries the per-tap records (delay, phase, gain, result).
    """
    stimulus.finish()
    model = run(stimulus, detail)
    if command is None:
        command = "python3 " + os.path.relpath(os.path.abspath(sys.argv[0]), REPOSITORY)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, name + ".stim"), "w") as stream:
        stream.write("// Generated by %s\n" % command)
        stream.write("".join("%018x\n" % line for line in stimulus.lines))
    with open(os.path.join(directory, name + ".expect"), "w") as stream:
        stream.write("// Generated by %s\n" % command)
        stream.write("".join(line + "\n" for line in slice_model.expect_lines(model)))
    return model
