#!/usr/bin/env python3
"""Lane test vectors for FP64 addition and INT64 sum, min and max."""

import argparse
import math
import random
import struct
import sys

FP64 = 0
INT64 = 1
SUM = 0
MIN = 1
MAX = 2

QUIET_NAN = 0x7FF8_0000_0000_0000
MASK64 = (1 << 64) - 1
SEED = 20250101


def to_float(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def to_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def fp_add(a, b):
    # Python floats are binary64 with round to nearest even.
    total = to_float(a) + to_float(b)
    if math.isnan(total):
        return QUIET_NAN
    return to_bits(total)


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def int_op(operation, a, b):
    if operation == MIN:
        return a if signed(a) < signed(b) else b
    if operation == MAX:
        return b if signed(a) < signed(b) else a
    return (a + b) & MASK64


def random_normal(rng, low=1, high=2046):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(52))


def random_subnormal(rng):
    return pack(rng.getrandbits(1), 0, rng.randint(1, (1 << 52) - 1))


def fp_pairs(rng):
    groups = {}

    # normals over the whole range
    groups["normal"] = [(random_normal(rng), random_normal(rng)) for _ in range(600)]

    # exponent distances 0 to 70, both orders and both sign mixes
    pairs = []
    for distance in range(71):
        for _ in range(8):
            exponent = rng.randint(100, 1900)
            a = pack(rng.getrandbits(1), exponent, rng.getrandbits(52))
            b = pack(rng.getrandbits(1), exponent - distance, rng.getrandbits(52))
            pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    groups["distance"] = pairs

    # cancellation of close operands
    pairs = []
    for _ in range(400):
        a = random_normal(rng, 2, 2045)
        delta = rng.getrandbits(rng.randint(0, 52))
        b = (a ^ (1 << 63)) + rng.choice([-1, 1]) * delta
        b &= MASK64
        if (b >> 52) & 0x7FF in (0, 0x7FF):
            b = a ^ (1 << 63)
        pairs.append((a, b))
    for _ in range(100):
        a = random_normal(rng)
        pairs.append((a, a ^ (1 << 63)))
    groups["cancel"] = pairs

    # subnormal inputs and results
    pairs = []
    for _ in range(150):
        pairs.append((random_subnormal(rng), random_subnormal(rng)))
    for _ in range(150):
        pairs.append((random_subnormal(rng), random_normal(rng, 1, 60)))
    for _ in range(150):
        exponent = rng.randint(1, 3)
        a = pack(0, exponent, rng.getrandbits(52))
        b = pack(1, rng.randint(1, exponent), rng.getrandbits(52))
        pairs.append((a, b))
    for _ in range(50):
        pairs.append((random_subnormal(rng), random_normal(rng)))
    groups["subnormal"] = pairs

    # signed zeros
    pairs = []
    zeros = [0, 1 << 63]
    for a in zeros:
        for b in zeros:
            pairs.extend([(a, b)] * 2)
    for _ in range(40):
        x = rng.choice([random_normal(rng), random_subnormal(rng)])
        pairs.append((rng.choice(zeros), x))
        pairs.append((x, rng.choice(zeros)))
        pairs.append((x, x ^ (1 << 63)))
    groups["zero"] = pairs

    # infinities and NaNs, including signalling and negative NaNs
    pairs = []
    infinities = [pack(0, 0x7FF, 0), pack(1, 0x7FF, 0)]
    nans = [QUIET_NAN, pack(1, 0x7FF, 1 << 51), pack(0, 0x7FF, 1), pack(1, 0x7FF, (1 << 52) - 1)]
    for _ in range(20):
        nans.append(pack(rng.getrandbits(1), 0x7FF, rng.randint(1, (1 << 52) - 1)))
    finite = [0, 1 << 63, pack(0, 0x7FE, (1 << 52) - 1), random_subnormal(rng), random_normal(rng)]
    specials = infinities + nans
    for a in specials:
        for b in infinities + finite:
            pairs.append((a, b))
            pairs.append((b, a))
    for _ in range(40):
        pairs.append((rng.choice(nans), rng.choice(nans)))
    groups["special"] = pairs

    # exact ties at the rounding position, and one unit either side
    pairs = []
    for _ in range(300):
        exponent = rng.randint(60, 2000)
        sign = rng.getrandbits(1)
        a = pack(sign, exponent, rng.getrandbits(52))
        half = pack(sign, exponent - 53, 0)
        pairs.append((a, half))
        pairs.append((a, half ^ (1 << 63)))
        pairs.append((a, half + 1))
        pairs.append((a, half - 1))
    for _ in range(100):
        exponent = rng.randint(60, 2000)
        fraction = rng.choice([0, 1, rng.getrandbits(52)])
        a = pack(0, exponent, fraction)
        pairs.append((a, pack(1, exponent - 54, 0)))
        pairs.append((a, pack(1, exponent - 54, 1)))
    for _ in range(200):
        exponent = rng.randint(2, 2000)
        a = pack(0, exponent, rng.getrandbits(52))
        b = pack(0, exponent, rng.getrandbits(52))
        pairs.append((a, b))
    groups["tie"] = pairs

    # overflow to infinity and the largest finite value
    pairs = []
    largest = pack(0, 0x7FE, (1 << 52) - 1)
    half_unit = pack(0, 0x7FE - 53, 0)
    for sign in (0, 1 << 63):
        pairs.append((largest | sign, largest | sign))
        pairs.append((largest | sign, half_unit | sign))
        pairs.append((largest | sign, (half_unit - 1) | sign))
        pairs.append((largest | sign, (half_unit + 1) | sign))
    for _ in range(120):
        sign = rng.getrandbits(1)
        pairs.append((pack(sign, rng.randint(2040, 2046), rng.getrandbits(52)),
                      pack(sign, rng.randint(2040, 2046), rng.getrandbits(52))))
    groups["overflow"] = pairs

    return groups


def int_pairs(rng):
    edges = [0, 1, MASK64, 1 << 63, (1 << 63) - 1, (1 << 63) + 1, 2, MASK64 - 1]
    pairs = []
    for a in edges:
        for b in edges:
            pairs.append((a, b))
    for _ in range(300):
        pairs.append((rng.getrandbits(64), rng.getrandbits(64)))
    for _ in range(60):
        a = rng.getrandbits(64)
        pairs.append((a, a))
        pairs.append((a, a ^ (1 << 63)))
    return pairs


def build(rng):
    vectors = []
    for name, pairs in fp_pairs(rng).items():
        for a, b in pairs:
            vectors.append((FP64, SUM, a, b, fp_add(a, b)))
    for operation in (SUM, MIN, MAX, 3):
        for a, b in int_pairs(rng):
            vectors.append((INT64, operation, a, b, int_op(operation, a, b)))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="hex file to write")
    args = parser.parse_args()

    # check the reference against known cases before trusting it
    assert fp_add(to_bits(0.0), to_bits(-0.0)) == 0
    assert fp_add(to_bits(-0.0), to_bits(-0.0)) == 1 << 63
    assert fp_add(to_bits(1.0), to_bits(2.0 ** -53)) == to_bits(1.0)
    assert fp_add(to_bits(5e-324), to_bits(5e-324)) == 2

    vectors = build(random.Random(SEED))
    with open(args.output, "w") as handle:
        handle.write("// Generated by tests/cases/gen_fp64_vectors.py, do not edit.\n")
        handle.write("// dtype operator _ host _ peer _ expected\n")
        for dtype, operation, a, b, expected in vectors:
            handle.write(f"{dtype:x}{operation:x}_{a:016x}_{b:016x}_{expected:016x}\n")
    print(f"wrote {len(vectors)} vectors to {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
