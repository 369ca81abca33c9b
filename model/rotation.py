#!/usr/bin/env python3
"""Bit-exact model of the weight rotation (quadrant step, rotation CORDIC, gain, saturation)."""

import math
import random
import sys

PHASE_BITS = 24
GUARD_BITS = 3
DATA_WIDTH = 20
FIRST_SHIFT = 1
LAST_SHIFT = 14
STAGES = 7
GAIN_BITS = 15
GAIN_WIDTH = 17
WEIGHT_BITS = 16

ATAN = [0] + [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << PHASE_BITS))
              for i in range(1, LAST_SHIFT + 1)]

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i))
                        for i in range(FIRST_SHIFT, LAST_SHIFT + 1))
INV_GAIN = round((1 << GAIN_BITS) / CORDIC_GAIN)

WEIGHT_MAX = (1 << (WEIGHT_BITS - 1)) - 1
WEIGHT_MIN = -(1 << (WEIGHT_BITS - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def quadrant(angle):
    """Nearest quarter turn and the signed 22-bit remainder in [-pi/4, pi/4)."""
    angle &= (1 << PHASE_BITS) - 1
    turn = ((angle >> 22) + ((angle >> 21) & 1)) & 3
    return turn, to_signed(angle, 22)


def prerotate(x, y, turn):
    # Negation is a bitwise inversion (-v - 1 in guard-bit units), so no carry chain.
    if turn == 1:
        return y, ~x
    if turn == 2:
        return ~x, ~y
    if turn == 3:
        return ~y, x
    return x, y


def iteration(x, y, z, shift):
    # Rotates by -z, so a positive residual turns the vector clockwise.
    if z >= 0:
        return x + (y >> shift), y - (x >> shift), z - ATAN[shift]
    return x - (y >> shift), y + (x >> shift), z + ATAN[shift]


def cordic_stage(x, y, z, stage):
    """Two iterations, shifts 2*stage+1 and 2*stage+2 (stage 0..6)."""
    shift = FIRST_SHIFT + 2 * stage
    x, y, z = iteration(x, y, z, shift)
    return iteration(x, y, z, shift + 1)


def rotate_raw(i, q, angle):
    turn, z = quadrant(angle)
    x, y = prerotate(i << GUARD_BITS, q << GUARD_BITS, turn)
    for stage in range(STAGES):
        x, y, z = cordic_stage(x, y, z, stage)
    return x, y


def compensate(value):
    """Multiply by 1/K and round half up to integer weight units."""
    shift = GAIN_BITS + GUARD_BITS
    return (value * INV_GAIN + (1 << (shift - 1))) >> shift


def saturate(value):
    return max(WEIGHT_MIN, min(WEIGHT_MAX, value))


def rotate(i, q, angle):
    """Corrected weight: (i + jq) * exp(-j * angle) / K, angle in 2^24 units per turn."""
    x, y = rotate_raw(i, q, angle)
    return saturate(compensate(x)), saturate(compensate(y))


def rotate_word(word, angle):
    return join_word(*rotate(*split_word(word), angle))


def signed_bits(low, high):
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


def residual_ranges():
    """Range of the residual angle after each iteration (index = shift)."""
    low, high = -(1 << 21), (1 << 21) - 1
    ranges = {0: (low, high)}
    for shift in range(FIRST_SHIFT, LAST_SHIFT + 1):
        candidates = []
        if high >= 0:
            candidates += [max(low, 0) - ATAN[shift], high - ATAN[shift]]
        if low < 0:
            candidates += [low + ATAN[shift], min(high, -1) + ATAN[shift]]
        low, high = min(candidates), max(candidates)
        ranges[shift] = (low, high)
    return ranges


def residual_widths():
    """Signed width of the residual at the input of each stage."""
    ranges = residual_ranges()
    return [signed_bits(*ranges[2 * stage]) for stage in range(STAGES)]


def reference(i, q, angle):
    theta = angle / (1 << PHASE_BITS) * 2 * math.pi
    ri = i * math.cos(theta) + q * math.sin(theta)
    rq = q * math.cos(theta) - i * math.sin(theta)
    return saturate(ri), saturate(rq)


def self_check(count=100000, seed=1):
    rng = random.Random(seed)
    corners = [WEIGHT_MIN, WEIGHT_MIN + 1, -1, 0, 1, WEIGHT_MAX]
    worst = 0.0
    peak = 0
    peak_gain = 0
    for n in range(count):
        if n < 20000:
            i = rng.choice(corners + [rng.randint(WEIGHT_MIN, WEIGHT_MAX)])
            q = rng.choice(corners + [rng.randint(WEIGHT_MIN, WEIGHT_MAX)])
            angle = rng.choice([0, 1 << 21, (1 << 21) - 1, 1 << 22, 1 << 23,
                                (1 << 24) - 1, rng.randrange(1 << 24)])
        else:
            i = rng.randint(WEIGHT_MIN, WEIGHT_MAX)
            q = rng.randint(WEIGHT_MIN, WEIGHT_MAX)
            angle = rng.randrange(1 << 24)
        turn, z = quadrant(angle)
        x, y = prerotate(i << GUARD_BITS, q << GUARD_BITS, turn)
        for stage in range(STAGES):
            x, y, z = cordic_stage(x, y, z, stage)
            peak = max(peak, abs(x), abs(y))
        peak_gain = max(peak_gain, abs(compensate(x)), abs(compensate(y)))
        got = rotate(i, q, angle)
        want = reference(i, q, angle)
        worst = max(worst, abs(got[0] - want[0]), abs(got[1] - want[1]))

    ranges = residual_ranges()
    widths = residual_widths()
    residual_ok = all(signed_bits(*ranges[2 * stage + 1]) <= widths[stage] for stage in range(STAGES))
    data_ok = peak < (1 << (DATA_WIDTH - 1))
    gain_ok = peak_gain < (1 << (GAIN_WIDTH - 1))
    error_ok = worst < 4.0
    print(f"atan table: {ATAN[1:]}")
    print(f"gain K = {CORDIC_GAIN:.9f}, 1/K code = {INV_GAIN} / 2^{GAIN_BITS}")
    print(f"residual widths per stage input: {widths}")
    print(f"largest |x|,|y| in the CORDIC: {peak} (limit {(1 << (DATA_WIDTH - 1)) - 1})")
    print(f"largest compensated value: {peak_gain} (limit {(1 << (GAIN_WIDTH - 1)) - 1})")
    print(f"largest error against floating point: {worst:.3f} LSB over {count} weights")
    return residual_ok and data_ok and gain_ok and error_ok


if __name__ == "__main__":
    passed = self_check()
    print("rotation model self-check", "passed" if passed else "FAILED")
    sys.exit(0 if passed else 1)
