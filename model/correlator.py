#!/usr/bin/env python3
"""Bit-exact reference model of the tone correlator and its record writer.

One call of Correlator.step() is one smp_clk cycle as seen by the
correlator's input register: the sample, the run, epoch code and NCO step in
force in that cycle, and the free-slot count and reader state that the record
writer sees when this cycle's record (if any) reaches it. The RTL reaches the
writer a fixed number of cycles later, so a testbench that compares the two
shifts fifo_free and fifo_ready by that distance.
"""

import math
from collections import namedtuple

ACC_BITS = 40
RECORD_BITS = 27
GAP_MAX = 31
FIFO_SLOTS = 256
ROUND_SHIFT = 13
MAX_EPOCH_CODE = 12

Record = namedtuple("Record", "elem i q gap")


def wrap(value, bits):
    """Two's complement wrap of value into a signed field of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def stride(elements):
    """Dump spacing S in sample cycles; it shares no factor with N."""
    return 11 if elements % 3 == 0 else 9


def dump_order(elements):
    """Elements in the order they are dumped within an epoch."""
    step = stride(elements)
    return [(k * step) % elements for k in range(elements)]


def epoch_length(code):
    """Samples per element in one epoch (L) for a CTRL epoch code."""
    return 16 << min(code, MAX_EPOCH_CODE)


def _quarter_sine():
    table = []
    for j in range(256):
        value = 2047.0 * math.sin(2.0 * math.pi * (j + 0.5) / 1024.0)
        table.append(int(math.floor(value + 0.5)))
    return table


SINE_TABLE = _quarter_sine()


def sincos(phase):
    """Sine and cosine (12-bit signed) of a 32-bit NCO phase."""
    point = (phase >> 22) & 0x3FF
    quadrant = point >> 8
    index = point & 0xFF
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[255 - index]
    sine = (rising, falling, -rising, -falling)[quadrant]
    cosine = (falling, -rising, -falling, rising)[quadrant]
    return sine, cosine


def mix(sample_i, sample_q, sine, cosine):
    """Complex mixer: (I + jQ) * (cos - j sin), exact in 25 bits."""
    mixed_i = sample_i * cosine + sample_q * sine
    mixed_q = sample_q * cosine - sample_i * sine
    return mixed_i, mixed_q


def round_record(acc):
    """Round a 40-bit accumulator to the 27-bit record field."""
    return saturate((acc + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT, RECORD_BITS)


def record_words(record):
    """The two 32-bit FIFO words {elem, I27} and {gap, Q27} of a record."""
    mask = (1 << RECORD_BITS) - 1
    word_i = (record.elem << RECORD_BITS) | (record.i & mask)
    word_q = (record.gap << RECORD_BITS) | (record.q & mask)
    return word_i, word_q


def record_from_words(word_i, word_q):
    return Record(word_i >> RECORD_BITS, wrap(word_i, RECORD_BITS),
                  wrap(word_q, RECORD_BITS), word_q >> RECORD_BITS)


class Correlator:
    """Element counter, NCO, mixer, accumulators and record writer."""

    def __init__(self, elements=24):
        if not 16 <= elements <= 32:
            raise ValueError("ELEMENTS must be 16..32")
        self.elements = elements
        self.stride = stride(elements)
        self.reset()

    def reset(self):
        """State after an smp reset."""
        n = self.elements
        self.phase = 0
        self.active = False
        self.elem_count = 0
        self.round = 0
        self.countdown = 0
        self.priming = False
        self.code = 0
        self.acc_i = [0] * n
        self.acc_q = [0] * n
        self.since = GAP_MAX
        self.epoch_gap = 0
        self.admitted = False
        self.drop_count = 0
        self.drop_toggle = 0

    def step(self, valid, first, sample_i, sample_q, run, epoch_code,
             nco_step, fifo_free=FIFO_SLOTS, fifo_ready=True):
        """Advance one cycle; return the Record written to the FIFO, or None."""
        dump = None
        if not run:
            self.phase = 0
            self.active = False
        elif valid:
            angle = self.phase
            self.phase = (self.phase + nco_step) & 0xFFFFFFFF
            if self.active or first:
                dump = self._count(first, sample_i, sample_q, angle, epoch_code)
        return self._write(dump, fifo_free, fifo_ready)

    def _count(self, first, sample_i, sample_q, angle, epoch_code):
        n = self.elements
        start = first and (not self.active or self.elem_count != 0)
        self.active = True
        if start:
            elem, rnd, countdown, priming = 0, 0, 0, True
        else:
            elem, rnd = self.elem_count, self.round
            countdown, priming = self.countdown, self.priming

        last = elem == n - 1 and rnd == epoch_length(self.code) - 1
        if elem == 0 and rnd == 0:
            self.code = min(epoch_code, MAX_EPOCH_CODE)

        sine, cosine = sincos(angle)
        mixed_i, mixed_q = mix(sample_i, sample_q, sine, cosine)
        sum_i = wrap(self.acc_i[elem] + mixed_i, ACC_BITS)
        sum_q = wrap(self.acc_q[elem] + mixed_q, ACC_BITS)
        dumped = countdown == 0 and rnd < self.stride
        self.acc_i[elem] = 0 if dumped else sum_i
        self.acc_q[elem] = 0 if dumped else sum_q

        self.elem_count = 0 if elem == n - 1 else elem + 1
        if last:
            self.round, self.countdown, self.priming = 0, 0, False
        else:
            self.round = rnd + 1 if elem == n - 1 else rnd
            self.countdown = self.stride - 1 if countdown == 0 else countdown - 1
            self.priming = priming

        if not dumped:
            return None
        return (elem, priming, round_record(sum_i), round_record(sum_q))

    def _write(self, dump, fifo_free, fifo_ready):
        written = None
        since = self.since
        if dump is not None:
            elem, priming, value_i, value_q = dump
            first = elem == 0
            admit = fifo_ready and fifo_free >= self.elements
            if first and priming:
                self.since = GAP_MAX
            elif first and admit:
                self.admitted = True
                self.epoch_gap = since
                self.since = 1
            elif first:
                self.admitted = False
                self.since = min(since + 1, GAP_MAX)
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                self.drop_toggle ^= 1
            if not priming and fifo_ready and (admit if first else self.admitted):
                gap = since if first else self.epoch_gap
                written = Record(elem, value_i, value_q, gap)
        if not fifo_ready:
            self.since = GAP_MAX
            self.admitted = False
        return written


def tone(elements, epochs, code, nco_step, offsets, amplitude=1800):
    """Samples of a tone at the NCO frequency with a phase offset per element."""
    total = (epochs * elements) << (4 + code)
    for t in range(total):
        elem = t % elements
        angle = 2.0 * math.pi * (((t * nco_step) & 0xFFFFFFFF) / 2.0**32) + offsets[elem]
        yield (elem == 0, int(round(amplitude * math.cos(angle))),
               int(round(amplitude * math.sin(angle))))


def self_check():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    for n in range(16, 33):
        order = dump_order(n)
        check(sorted(order) == list(range(n)), "dump order N=%d" % n)
        check((n - 1) * stride(n) < n * epoch_length(0), "dumps fit N=%d" % n)
    check(max(SINE_TABLE) == 2047 and min(SINE_TABLE) == 6, "sine table range")
    check(sincos(0) == (6, 2047) and sincos(1 << 30) == (2047, -6), "sincos quadrants")
    check(round_record((1 << 39) - 1) == (1 << 26) - 1, "positive saturation")
    check(round_record(-(1 << 39)) == -(1 << 26), "negative limit")
    check(round_record(4095) == 0 and round_record(4096) == 1, "round half up")

    n, code, step = 24, 0, 0x0B00_0000
    offsets = [2.0 * math.pi * e / n for e in range(n)]
    model = Correlator(n)
    records = []
    for first, sample_i, sample_q in tone(n, 4, code, step, offsets):
        record = model.step(True, first, sample_i, sample_q, True, code, step)
        if record:
            records.append(record)
    check(len(records) == 3 * n, "three epochs written after priming")
    check([r.elem for r in records[:n]] == dump_order(n), "records in dump order")
    check([r.gap for r in records] == [31] * n + [1] * (2 * n), "gap after run")
    worst = 0.0
    for record in records:
        measured = math.atan2(record.q, record.i)
        error = (measured - offsets[record.elem] + math.pi) % (2 * math.pi) - math.pi
        worst = max(worst, abs(error))
    check(worst < 0.01, "phase error %.4f rad" % worst)

    model = Correlator(n)
    samples = list(tone(n, 6, code, step, offsets))
    gaps = []
    for t, (first, sample_i, sample_q) in enumerate(samples):
        epoch = t // (n * 16)
        free = 0 if epoch in (2, 3) else FIFO_SLOTS
        record = model.step(True, first, sample_i, sample_q, True, code, step, free)
        if record and record.elem == 0:
            gaps.append(record.gap)
    check(gaps == [31, 3, 1], "gap after two dropped epochs: %s" % gaps)
    check(model.drop_count == 2 and model.drop_toggle == 0, "drop count")

    print("correlator model: N=%d S=%d, dump order %s" % (n, stride(n), dump_order(n)))
    print("correlator model: worst phase error %.5f rad over %d records" % (worst, len(records)))
    if failures:
        for text in failures:
            print("FAIL", text)
        return 1
    print("correlator model: self-check passed")
    return 0


if __name__ == "__main__":
    raise SystemExit(self_check())
