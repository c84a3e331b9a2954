#!/usr/bin/env python3
# Reduction vector generator

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import crr_model

SEED = 5171
VECTOR_COUNT = 4096
OUTPUT = ROOT / "tests" / "cases" / "reduce_vectors.hex"

FRACTION_MASK = (1 << 52) - 1
SIGN = 1 << 63
MAX_FINITE = 0x7FEFFFFFFFFFFFFF
MIN_NORMAL = 0x0010000000000000
MAX_SUBNORMAL = 0x000FFFFFFFFFFFFF
MIN_SUBNORMAL = 0x0000000000000001
INFINITY = 0x7FF0000000000000
ONE = 0x3FF0000000000000
INT64_MIN = 1 << 63
INT64_MAX = (1 << 63) - 1


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def exact(sign, integer, power):
    """Bits of (-1)**sign * integer * 2**power, which must be representable."""
    if integer == 0:
        return sign << 63
    top = integer.bit_length() - 1 + power
    if top > 1023:
        raise ValueError("too large for binary64")
    if top >= -1022:
        shift = 53 - integer.bit_length()
        significand = integer << shift if shift >= 0 else integer >> -shift
        if shift < 0 and significand << -shift != integer:
            raise ValueError("not representable in binary64")
        return pack(sign, top + 1023, significand & FRACTION_MASK)
    if power < -1074:
        raise ValueError("below the smallest subnormal")
    return pack(sign, 0, integer << (power + 1074))


def significand_of(bits):
    exponent = (bits >> 52) & 0x7FF
    return (bits & FRACTION_MASK) | ((exponent != 0) << 52)


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.vectors = []

    def sign(self):
        return self.random.getrandbits(1)

    def fraction(self):
        return self.random.getrandbits(52)

    def normal(self, low=1, high=2046, sign=None):
        sign = self.sign() if sign is None else sign
        return pack(sign, self.random.randint(low, high), self.fraction())

    def subnormal(self, sign=None):
        sign = self.sign() if sign is None else sign
        return pack(sign, 0, self.random.randint(1, FRACTION_MASK))

    def nan(self, signalling):
        payload = self.random.getrandbits(51)
        if signalling:
            payload = payload or 1
        else:
            payload |= 1 << 51
        return pack(self.sign(), 0x7FF, payload)

    def fp(self, a, b, both_orders=False):
        self.vectors.append((crr_model.DTYPE_FP64, crr_model.OPERATOR_SUM, a, b))
        if both_orders:
            self.vectors.append((crr_model.DTYPE_FP64, crr_model.OPERATOR_SUM, b, a))

    def fp_any_order(self, a, b):
        if self.random.getrandbits(1):
            a, b = b, a
        self.fp(a, b)

    def integer(self, operator, a, b):
        self.vectors.append((crr_model.DTYPE_INT64, operator, a & crr_model.MASK64, b & crr_model.MASK64))

    # FP64 groups

    def normals_of_all_magnitudes(self):
        for step in range(256):
            exponent = 1 + step * 8
            other = min(max(exponent + self.random.randint(-3, 3), 1), 2046)
            self.fp_any_order(pack(self.sign(), exponent, self.fraction()),
                              pack(self.sign(), other, self.fraction()))

    def exponent_differences(self):
        for difference in range(71):
            for repeat in range(6):
                high = self.random.randint(1 + difference, 2046)
                a = pack(0, high, self.fraction())
                b = pack(repeat % 2, high - difference, self.fraction())
                if self.sign():
                    a, b = a ^ SIGN, b ^ SIGN
                self.fp_any_order(a, b)
        for difference in (71, 80, 100, 128, 200, 500, 1000, 1500, 2000, 2045):
            for repeat in range(4):
                high = self.random.randint(1 + difference, 2046)
                self.fp_any_order(pack(self.sign(), high, self.fraction()),
                                  pack(self.sign(), high - difference, self.fraction()))
        for repeat in range(10):
            self.fp_any_order(self.normal(1900, 2046), self.subnormal())

    def exact_cancellation(self):
        samples = [ONE, MAX_FINITE, MIN_NORMAL, MAX_SUBNORMAL, MIN_SUBNORMAL]
        samples += [self.normal(sign=0) for _ in range(14)]
        samples += [self.subnormal(sign=0) for _ in range(5)]
        for value in samples:
            self.fp(value, value ^ SIGN, both_orders=True)

    def near_cancellation(self):
        for repeat in range(60):
            a = self.normal(2, 2045)
            delta = self.random.choice([1, 2, 3, self.random.getrandbits(8), self.random.getrandbits(30)])
            b = (a ^ SIGN) + self.random.choice([-1, 1]) * delta
            if (b >> 52) & 0x7FF in (0, 0x7FF):
                b = (a ^ SIGN) ^ 1
            self.fp_any_order(a, b)
        for repeat in range(60):
            exponent = self.random.randint(2, 2046)
            a = pack(0, exponent, self.random.getrandbits(12))
            b = pack(1, exponent - 1, FRACTION_MASK ^ self.random.getrandbits(12))
            if self.sign():
                a, b = a ^ SIGN, b ^ SIGN
            self.fp_any_order(a, b)

    def subnormal_inputs(self):
        for repeat in range(60):
            sign = self.sign()
            self.fp(self.subnormal(sign), self.subnormal(sign))
        for repeat in range(60):
            sign = self.sign()
            self.fp(self.subnormal(sign), self.subnormal(sign ^ 1))
        for repeat in range(120):
            self.fp_any_order(self.subnormal(), self.normal(1, 60))
        for repeat in range(20):
            self.fp_any_order(self.subnormal(), self.normal(61, 2046))

    def subnormal_outputs(self):
        for repeat in range(40):
            a = pack(0, 1, self.fraction())
            b = pack(1, 1, self.fraction())
            self.fp_any_order(a, b)
        for repeat in range(40):
            a = pack(0, self.random.randint(1, 2), self.fraction())
            b = self.subnormal(1)
            if self.sign():
                a, b = a ^ SIGN, b ^ SIGN
            self.fp_any_order(a, b)

    def subnormal_carry(self):
        for repeat in range(40):
            first = self.random.randint(1 << 51, FRACTION_MASK)
            second = self.random.randint((1 << 52) - first, FRACTION_MASK)
            sign = self.sign()
            self.fp(pack(sign, 0, first), pack(sign, 0, second))
        self.fp(MAX_SUBNORMAL, MIN_SUBNORMAL, both_orders=True)
        self.fp(MAX_SUBNORMAL | SIGN, MIN_SUBNORMAL | SIGN, both_orders=True)

    def smallest_subnormal(self):
        partners = [0, SIGN, MIN_SUBNORMAL, MIN_SUBNORMAL | SIGN, 2, MAX_SUBNORMAL, MIN_NORMAL,
                    MIN_NORMAL | SIGN, ONE, MAX_FINITE, INFINITY, crr_model.CANONICAL_NAN]
        for partner in partners:
            self.fp(MIN_SUBNORMAL, partner, both_orders=True)
        for partner in (0, MIN_SUBNORMAL, MIN_NORMAL):
            self.fp(MIN_SUBNORMAL | SIGN, partner, both_orders=True)

    def ties(self):
        # add or subtract an odd number of half ulps within one binade
        for repeat in range(120):
            exponent = self.random.randint(60, 2040)
            significand = (1 << 52) | (self.random.getrandbits(51) << 1) | (repeat % 2)
            steps = self.random.choice([0, 0, 1, self.random.getrandbits(10)])
            subtract = repeat % 4 >= 2 and significand - steps - 1 >= (1 << 52)
            a = pack(0, exponent, significand & FRACTION_MASK)
            b = exact(int(subtract), 2 * steps + 1, exponent - 1076)
            sign = self.sign()
            self.fp_any_order(a ^ (sign << 63), b ^ (sign << 63))

        # carry out of the binade with an odd sum
        for repeat in range(60):
            exponent = self.random.randint(1, 2045)
            first = (1 << 52) | (self.random.getrandbits(51) << 1) | 1
            second = (1 << 52) | (self.random.getrandbits(51) << 1)
            if repeat % 2:
                first, second = first ^ 2, second ^ 2
            sign = self.sign()
            self.fp_any_order(pack(sign, exponent, first & FRACTION_MASK),
                              pack(sign, exponent, second & FRACTION_MASK))

    def sticky(self):
        for repeat in range(160):
            exponent = self.random.randint(110, 2040)
            a = pack(0, exponent, self.fraction())
            depth = self.random.randint(1, 52)
            if repeat % 2:
                b = exact(0, (1 << 52) + (self.random.getrandbits(depth) | 1), exponent - 1076 - 52)
            else:
                b = exact(0, (1 << 53) - (self.random.getrandbits(depth) | 1), exponent - 1076 - 53)
            if repeat % 4 >= 2:
                b ^= SIGN
            sign = self.sign()
            self.fp_any_order(a ^ (sign << 63), b ^ (sign << 63))
        for repeat in range(40):
            exponent = self.random.randint(200, 2046)
            difference = self.random.randint(55, 150)
            self.fp_any_order(pack(self.sign(), exponent, self.fraction()),
                              pack(self.sign(), exponent - difference, self.fraction()))

    def overflow(self):
        half_ulp_of_max = exact(0, 1, 970)
        below_half = exact(0, (1 << 53) - 1, 970 - 53)
        cases = [
            (MAX_FINITE, MAX_FINITE),
            (MAX_FINITE, half_ulp_of_max),
            (MAX_FINITE, below_half),
            (MAX_FINITE, exact(0, 1, 969)),
            (MAX_FINITE, ONE),
            (pack(0, 2046, 0), pack(0, 2046, 0)),
        ]
        for a, b in cases:
            self.fp(a, b, both_orders=True)
            self.fp(a | SIGN, b | SIGN, both_orders=True)
        for repeat in range(16):
            sign = self.sign()
            self.fp(self.normal(2046, 2046, sign), self.normal(2045, 2046, sign))

    def infinities(self):
        partners = [0, SIGN, ONE, ONE | SIGN, MAX_FINITE, MAX_FINITE | SIGN, MIN_SUBNORMAL,
                    self.subnormal(), self.normal(), INFINITY, INFINITY | SIGN]
        for infinity in (INFINITY, INFINITY | SIGN):
            for partner in partners:
                self.fp(infinity, partner)
        self.fp(INFINITY | SIGN, INFINITY)

    def nans(self):
        for signalling in (False, True):
            for repeat in range(7):
                others = [0, SIGN, self.normal(), self.subnormal(), INFINITY, INFINITY | SIGN,
                          self.nan(False), self.nan(True)]
                for other in others:
                    self.fp_any_order(self.nan(signalling), other)
        for special in (0x7FF0000000000001, 0xFFF0000000000001, 0x7FFFFFFFFFFFFFFF, 0xFFFFFFFFFFFFFFFF,
                        0x7FF8000000000000, 0xFFF8000000000000, 0x7FF4000000000000):
            self.fp(special, ONE, both_orders=True)

    def signed_zeros(self):
        for a in (0, SIGN):
            for b in (0, SIGN):
                self.fp(a, b)
        for value in (ONE, MIN_SUBNORMAL, MAX_SUBNORMAL, MIN_NORMAL, MAX_FINITE, self.normal(), self.subnormal()):
            for zero in (0, SIGN):
                self.fp(zero, value, both_orders=True)
                self.fp(zero, value ^ SIGN)

    # INT64 groups

    def int64_sum(self):
        cases = [(INT64_MAX, 1), (INT64_MAX, INT64_MAX), (INT64_MIN, -1), (INT64_MIN, INT64_MIN),
                 (INT64_MIN, INT64_MAX), (-1, 1), (-1, -1), (0, 0), (INT64_MAX, -1), (INT64_MIN, 1)]
        for a, b in cases:
            self.integer(crr_model.OPERATOR_SUM, a, b)
            self.integer(crr_model.OPERATOR_SUM, b, a)
        for repeat in range(120):
            a = self.random.randint(1 << 62, INT64_MAX) * (1 if repeat % 2 else -1)
            b = self.random.randint(1 << 62, INT64_MAX) * (1 if repeat % 2 else -1)
            self.integer(crr_model.OPERATOR_SUM, a, b)
        for repeat in range(120):
            self.integer(crr_model.OPERATOR_SUM, self.random.getrandbits(64), self.random.getrandbits(64))

    def int64_min_max(self):
        extremes = [0, 1, -1, INT64_MAX, INT64_MIN, 2, -2]
        for operator in (crr_model.OPERATOR_MIN, crr_model.OPERATOR_MAX):
            for a in extremes:
                for b in extremes:
                    self.integer(operator, a, b)
            for repeat in range(80):
                self.integer(operator, -self.random.getrandbits(63), self.random.getrandbits(63))
                self.integer(operator, -self.random.getrandbits(63), -self.random.getrandbits(63))
            for repeat in range(30):
                value = self.random.getrandbits(64)
                self.integer(operator, value, value)
                low = self.random.getrandbits(64)
                self.integer(operator, low, low ^ 1)
            for repeat in range(100):
                self.integer(operator, self.random.getrandbits(64), self.random.getrandbits(64))

    # fill with random bit patterns

    def fill(self):
        while len(self.vectors) < VECTOR_COUNT:
            if self.random.random() < 0.7:
                self.fp(self.random.getrandbits(64), self.random.getrandbits(64))
            else:
                operator = self.random.choice([crr_model.OPERATOR_SUM, crr_model.OPERATOR_MIN, crr_model.OPERATOR_MAX])
                self.integer(operator, self.random.getrandbits(64), self.random.getrandbits(64))


GROUPS = [
    "normals_of_all_magnitudes", "exponent_differences", "exact_cancellation", "near_cancellation",
    "subnormal_inputs", "subnormal_outputs", "subnormal_carry", "smallest_subnormal", "ties", "sticky",
    "overflow", "infinities", "nans", "signed_zeros", "int64_sum", "int64_min_max", "fill",
]


def build(seed=SEED, report=None):
    generator = Generator(seed)
    for name in GROUPS:
        before = len(generator.vectors)
        getattr(generator, name)()
        if report:
            report(f"{name}: {len(generator.vectors) - before} vectors")
    if len(generator.vectors) != VECTOR_COUNT:
        raise RuntimeError(f"{len(generator.vectors)} vectors, expected {VECTOR_COUNT}")
    return [(dtype, operator, a, b, crr_model.reduce_element(dtype, operator, a, b))
            for dtype, operator, a, b in generator.vectors]


def render(vectors, seed=SEED):
    lines = [f"// Generated by tests/cases/gen_reduce_vectors.py from model/crr_model.py, seed {seed}"]
    for dtype, operator, a, b, expected in vectors:
        lines.append(f"{dtype:x}{operator:x}{a:016x}{b:016x}{expected:016x}")
    return "\n".join(lines) + "\n"


def main():
    vectors = build(report=print)
    OUTPUT.write_text(render(vectors))
    print(f"wrote {len(vectors)} vectors to {OUTPUT.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
