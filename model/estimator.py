#!/usr/bin/env python3
"""Bit-exact model of the psync estimator: normalisation, vectoring CORDIC,
per-element loop filter, residual angle and history writer.

Phases are 24-bit unsigned turns (2**24 = 2*pi). Running the file performs a
self-check of the measured phase against atan2 and of the loop rules.
"""

import math
import random
import sys

PHASE_BITS = 24
PHASE_MOD = 1 << PHASE_BITS
PHASE_MASK = PHASE_MOD - 1

RECORD_BITS = 27
NORM_BITS = 20
CORDIC_BITS = 21
ITERATIONS = 14

QUARTER = 1 << (PHASE_BITS - 2)

# arctangent table, round(atan(2**-i) * 2**24 / (2*pi))
ATAN_TABLE = [
    int(math.floor(math.atan(2.0 ** -i) * PHASE_MOD / (2.0 * math.pi) + 0.5))
    for i in range(ITERATIONS)
]

# worst-case |measured - atan2| in phase units, any record but zero
MEASURE_ERROR_BOUND = 400

HISTORY_WORDS = 2048
GAP_RELOAD = 31


def signed(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap24(value):
    """Signed 24-bit value of a phase difference."""
    return signed(value, PHASE_BITS)


def stride(elements):
    """Dump stride of the correlator, S."""
    return 11 if elements % 3 == 0 else 9


# normalisation

def redundant_sign_bits(i_value, q_value):
    """Left shift that keeps both 27-bit values in range (0..26)."""
    i_bits = i_value & ((1 << RECORD_BITS) - 1)
    q_bits = q_value & ((1 << RECORD_BITS) - 1)
    for shift in range(RECORD_BITS - 1):
        bit = RECORD_BITS - 2 - shift
        i_change = ((i_bits >> (bit + 1)) ^ (i_bits >> bit)) & 1
        q_change = ((q_bits >> (bit + 1)) ^ (q_bits >> bit)) & 1
        if i_change or q_change:
            return shift
    return RECORD_BITS - 1


def normalise(i_value, q_value):
    """Scale the record and turn it into the right half-plane.

    Returns (x0, y0, z0): x0 in 0..2**19-1, 20-bit signed y0 and the 24-bit
    start angle (0 or +-pi/2). The left half-plane is turned by a
    quarter with a one's complement negation, so -v is taken as ~v = -v-1.
    """
    shift = redundant_sign_bits(i_value, q_value)
    drop = RECORD_BITS - NORM_BITS
    x_norm = signed((i_value << shift) >> drop, NORM_BITS)
    y_norm = signed((q_value << shift) >> drop, NORM_BITS)

    if x_norm >= 0:
        return x_norm, y_norm, 0
    if y_norm >= 0:
        return y_norm, ~x_norm, QUARTER
    return ~y_norm, x_norm, PHASE_MOD - QUARTER


# vectoring CORDIC

def cordic_stage(x, y, z, first):
    """Two iterations, `first` and `first`+1, as one pipeline stage.

    x stays in 0..2**21-1 and y in 21-bit signed range for every record, so
    the masks below never change a value; they mirror the register widths.
    """
    for i in (first, first + 1):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x &= (1 << CORDIC_BITS) - 1
        y = signed(y, CORDIC_BITS)
        z &= PHASE_MASK
    return x, y, z


def measure(i_value, q_value):
    """Measured phase of a record, 24-bit unsigned."""
    x, y, z = normalise(i_value, q_value)
    for stage in range(ITERATIONS // 2):
        x, y, z = cordic_stage(x, y, z, 2 * stage)
    return z


# loop filter

def loop_update(state, measured, gap, loop_enable, kp_shift, ki_shift):
    """One loop step for one element.

    state is (reference, frequency, phase) as stored in u_loop. Returns a dict
    with err, phase (the phase after the step), frequency, angle, the history
    word and write (True when phase and frequency are written back).
    """
    reference, frequency, phase = state

    if loop_enable:
        predicted = (phase + gap * frequency) & PHASE_MASK
    else:
        predicted = phase
    err = wrap24(measured - predicted)

    if not loop_enable:
        phase_step = 0
        frequency_step = 0
    elif gap == GAP_RELOAD:
        phase_step = err
        frequency_step = 0
    else:
        phase_step = err >> kp_shift
        frequency_step = err >> ki_shift

    phase_next = (predicted + phase_step) & PHASE_MASK
    frequency_next = (frequency + frequency_step) & PHASE_MASK
    angle = (phase_next - (reference << 8)) & PHASE_MASK
    history = (((err & PHASE_MASK) >> 8) << 16) | (phase_next >> 8)

    return {
        "err": err & PHASE_MASK,
        "phase": phase_next,
        "frequency": frequency_next,
        "angle": angle,
        "history": history,
        "write": bool(loop_enable),
    }


def pack_state(reference, frequency, phase):
    """u_loop word: {ref_phase[15:0], freq[23:0], phase[23:0]}."""
    return ((reference & 0xFFFF) << 48) | ((frequency & PHASE_MASK) << 24) | (phase & PHASE_MASK)


def unpack_state(word):
    return (word >> 48) & 0xFFFF, (word >> 24) & PHASE_MASK, word & PHASE_MASK


# history ring

class HistoryWriter:
    """Ring addresses for one word per element per epoch."""

    def __init__(self, elements):
        self.elements = elements
        self.slots = HISTORY_WORDS // elements
        self.last_element = (elements - 1) * stride(elements) % elements
        self.base = 0
        self.pointer = 0

    def advance(self, value):
        value += self.elements
        return 0 if value >= self.slots * self.elements else value

    def address(self, element):
        """Address for the next record; returns (address, epoch_complete)."""
        if element == 0:
            self.base = self.pointer
            self.pointer = self.advance(self.pointer)
        return self.base + element, element == self.last_element


# whole unit

class Estimator:
    """Loop state, history and the outputs of each record."""

    def __init__(self, elements=24):
        self.elements = elements
        self.loop = [0] * 64
        self.history = [0] * HISTORY_WORDS
        self.writer = HistoryWriter(elements)

    def record(self, element, i_value, q_value, gap, loop_enable, kp_shift, ki_shift):
        measured = measure(i_value, q_value)
        state = unpack_state(self.loop[element])
        result = loop_update(state, measured, gap, loop_enable, kp_shift, ki_shift)
        if result["write"]:
            self.loop[element] = pack_state(state[0], result["frequency"], result["phase"])
        address, complete = self.writer.address(element)
        self.history[address] = result["history"]
        result.update(measured=measured, address=address, complete=complete,
                      word=self.loop[element])
        return result


# self-check

def phase_error(measured, i_value, q_value):
    exact = math.atan2(q_value, i_value) / (2.0 * math.pi) * PHASE_MOD
    return wrap24(measured - int(math.floor(exact + 0.5)))


def check_measure(rng, count):
    worst = 0
    limit = (1 << (RECORD_BITS - 1)) - 1
    for n in range(count):
        scale = rng.randint(1, RECORD_BITS - 1)
        magnitude = rng.uniform(0.5, 1.0) * (1 << scale)
        angle = rng.uniform(-math.pi, math.pi)
        i_value = max(-limit - 1, min(limit, int(round(magnitude * math.cos(angle)))))
        q_value = max(-limit - 1, min(limit, int(round(magnitude * math.sin(angle)))))
        if n < 16:
            i_value, q_value = [(limit, 0), (-limit - 1, 0), (0, limit), (0, -limit - 1),
                                (limit, limit), (-limit - 1, -limit - 1), (limit, -limit - 1),
                                (-limit - 1, limit), (1, 0), (-1, 0), (0, 1), (0, -1),
                                (1, 1), (-1, -1), (4096, -4096), (-4096, 4096)][n]
        if i_value or q_value:
            worst = max(worst, abs(phase_error(measure(i_value, q_value), i_value, q_value)))
    return worst


def check_loop(rng):
    kp, ki = 2, 6
    state = (0x1234, 0x000100, 0x100000)

    step = loop_update(state, 0x100400, 1, 1, kp, ki)
    assert step["err"] == 0x000300
    assert step["phase"] == 0x1001C0
    assert step["frequency"] == 0x00010C
    assert step["angle"] == (0x1001C0 - 0x123400) & PHASE_MASK
    assert step["history"] == (0x0003 << 16) | 0x1001

    reload = loop_update(state, 0x654321, GAP_RELOAD, 1, kp, ki)
    assert reload["phase"] == 0x654321 and reload["frequency"] == 0x000100

    held = loop_update(state, 0x654321, 5, 0, kp, ki)
    assert held["phase"] == 0x100000 and not held["write"]
    assert held["err"] == 0x554321

    # a loop with a constant frequency offset settles with zero error
    estimator = Estimator(24)
    truth_step = 0x012345
    truth = 0x3A0000
    for epoch in range(400):
        truth = (truth + truth_step) & PHASE_MASK
        radians = truth / PHASE_MOD * 2.0 * math.pi
        i_value = int(round((1 << 20) * math.cos(radians)))
        q_value = int(round((1 << 20) * math.sin(radians)))
        gap = GAP_RELOAD if epoch == 0 else 1
        result = estimator.record(3, i_value, q_value, gap, 1, kp, ki)
    assert abs(wrap24(result["phase"] - truth)) < 2 * MEASURE_ERROR_BOUND
    assert abs(wrap24(unpack_state(estimator.loop[3])[1] - truth_step)) < 64


def check_history():
    for elements in (16, 24, 32):
        writer = HistoryWriter(elements)
        order = [k * stride(elements) % elements for k in range(elements)]
        assert sorted(order) == list(range(elements))
        for epoch in range(2 * writer.slots + 1):
            for position, element in enumerate(order):
                address, complete = writer.address(element)
                slot = epoch % writer.slots
                assert address == slot * elements + element
                assert complete == (position == elements - 1)


def main():
    rng = random.Random(1)
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 200000
    worst = check_measure(rng, count)
    print(f"measure: {count} vectors, worst error {worst} units "
          f"(bound {MEASURE_ERROR_BOUND}, {worst * 360.0 / PHASE_MOD:.4f} deg)")
    assert worst <= MEASURE_ERROR_BOUND
    check_loop(rng)
    check_history()
    print("loop filter and history: pass")


if __name__ == "__main__":
    main()
