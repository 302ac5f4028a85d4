#!/usr/bin/env python3
import sys

import numpy as np

import fp32

PAIRS_PER_CLASS = 30000
SEED = 1297

EDGE_OPERANDS = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001,
    0x00000002, 0x00000003,
    0x007FFFFF, 0x807FFFFF,
    0x00400000, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x01000000,
    0x7F7FFFFF, 0xFF7FFFFF,
    0x7F7FFFFE, 0x7F000000, 0x7EFFFFFF,
    0x3F800000, 0xBF800000,
    0x3F800001, 0xBF800001,
    0x3F7FFFFF, 0x3FFFFFFF,
    0x33800000, 0xB3800000,
    0x33800001, 0x34000000, 0x34400000,
    0x4B000000, 0x4B000001, 0x3F000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFF800001,
    0x7FBFFFFF, 0x7FFFFFFF, 0xFFFFFFFF,
]


def fields(sign, exponent, fraction):
    return ((sign.astype(np.uint32) << 31)
            | (exponent.astype(np.uint32) << 23)
            | fraction.astype(np.uint32))


def random_bits(generator, count):
    return generator.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)


def random_signs(generator, count):
    return generator.integers(0, 2, count)


def random_fractions(generator, count):
    return generator.integers(0, 1 << 23, count)


def exponent_of(bits):
    return ((bits >> 23) & 0xFF).astype(np.int64)


def class_random(generator, count):
    return random_bits(generator, count), random_bits(generator, count)


def class_close_exponents(generator, count):
    a = fields(random_signs(generator, count),
               generator.integers(0, 255, count),
               random_fractions(generator, count))
    offset = generator.integers(-3, 4, count)
    b_exponent = np.clip(exponent_of(a) + offset, 0, 254)
    b = fields(random_signs(generator, count), b_exponent,
               random_fractions(generator, count))
    return a, b


def class_alignment(generator, count):
    a = fields(random_signs(generator, count),
               generator.integers(30, 255, count),
               random_fractions(generator, count))
    distance = generator.integers(0, 32, count)
    b = fields(random_signs(generator, count),
               np.clip(exponent_of(a) - distance, 0, 254),
               random_fractions(generator, count))
    return a, b


def class_cancellation(generator, count):
    a = fields(random_signs(generator, count),
               generator.integers(0, 255, count),
               random_fractions(generator, count))
    low_bits = generator.integers(0, 24, count)
    noise = generator.integers(0, 1 << 24, count) & ((1 << low_bits) - 1)
    b = (a ^ 0x80000000) ^ noise.astype(np.uint32)
    b = np.where(exponent_of(b) == 255, a ^ 0x80000000, b).astype(np.uint32)
    return a, b


def class_subnormal(generator, count):
    a = fields(random_signs(generator, count),
               generator.integers(0, 4, count),
               random_fractions(generator, count))
    b_exponent = np.where(generator.integers(0, 2, count) == 0,
                          generator.integers(0, 4, count),
                          generator.integers(0, 255, count))
    b = fields(random_signs(generator, count), b_exponent,
               random_fractions(generator, count))
    return a, b


def class_overflow(generator, count):
    sign = random_signs(generator, count)
    same_sign = generator.integers(0, 8, count) != 0
    a = fields(sign, generator.integers(250, 255, count),
               random_fractions(generator, count))
    b = fields(np.where(same_sign, sign, 1 - sign),
               generator.integers(245, 255, count),
               random_fractions(generator, count))
    return a, b


def class_ties(generator, count):
    a = fields(random_signs(generator, count),
               generator.integers(26, 255, count),
               random_fractions(generator, count))
    # half a unit in the last place of a, sometimes with one more unit above it
    b_exponent = exponent_of(a) - generator.integers(23, 25, count)
    b_fraction = np.where(generator.integers(0, 2, count) == 0, 0, 1 << 22)
    b = fields(random_signs(generator, count), b_exponent, b_fraction)
    return a, b


def class_negative_zero(generator, count):
    x = random_bits(generator, count)
    zero = np.full(count, 0x80000000, dtype=np.uint32)
    zero_first = generator.integers(0, 2, count) == 1
    return np.where(zero_first, zero, x), np.where(zero_first, x, zero)


RANDOM_CLASSES = [
    class_random,
    class_close_exponents,
    class_alignment,
    class_cancellation,
    class_subnormal,
    class_overflow,
    class_ties,
    class_negative_zero,
]


def reference(a, b):
    with np.errstate(all="ignore"):
        total = a.view(np.float32) + b.view(np.float32)
    return total.view(np.uint32), np.isnan(total)


def check(a, b, failures):
    expected, expected_nan = reference(a, b)
    passed = 0
    failed = 0
    for a_bits, b_bits, want, want_nan in zip(a.tolist(), b.tolist(),
                                             expected.tolist(),
                                             expected_nan.tolist()):
        if want_nan:
            want = fp32.CANONICAL_NAN
        got = fp32.add(a_bits, b_bits)
        if got == want:
            passed += 1
        else:
            failed += 1
            if len(failures) < 10:
                failures.append((a_bits, b_bits, got, want))
    return passed, failed


def main():
    generator = np.random.default_rng(SEED)
    failures = []
    passed = 0
    failed = 0

    edges = np.array(EDGE_OPERANDS, dtype=np.uint32)
    a = np.repeat(edges, len(edges))
    b = np.tile(edges, len(edges))
    result = check(a, b, failures)
    passed += result[0]
    failed += result[1]

    for make in RANDOM_CLASSES:
        a, b = make(generator, PAIRS_PER_CLASS)
        result = check(a.astype(np.uint32), b.astype(np.uint32), failures)
        passed += result[0]
        failed += result[1]

    for a_bits, b_bits, got, want in failures:
        print(f"{a_bits:08x} + {b_bits:08x}: model {got:08x}, numpy {want:08x}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
