#!/usr/bin/env python3
# Grouse-CRR model tests

import importlib.util
import json
import pathlib
import random
import sys
import traceback
import types
from fractions import Fraction

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(HERE))

import crr_model

# Every test reaches the model through this name, so that the planted-bug test can swap in a mutant.
model = crr_model

MASK64 = (1 << 64) - 1
SIGN = 1 << 63
ONE = 0x3FF0000000000000
INFINITY = 0x7FF0000000000000
CANONICAL_NAN = 0x7FF8000000000000


# exact binary64 reference

def decode(bits):
    sign = bits >> 63
    exponent = (bits >> 52) & 0x7FF
    fraction = bits & ((1 << 52) - 1)
    if exponent == 0x7FF:
        return ("nan", None) if fraction else ("inf", sign)
    significand = fraction | (1 << 52) if exponent else fraction
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 1075)
    return ("finite", -value if sign else value)


def round_to_binary64(value):
    """Round an exact nonzero rational to binary64, ties to even. Returns (bits, how)."""
    sign = int(value < 0)
    magnitude = abs(value)
    top = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** top > magnitude:
        top -= 1
    top = max(top, -1022)
    scaled = magnitude / Fraction(2) ** (top - 52)
    whole, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if remainder == 0:
        how = "exact"
    elif twice < scaled.denominator:
        how = "below_half"
    elif twice > scaled.denominator:
        how = "above_half"
    else:
        how = "tie_up" if whole & 1 else "tie_down"
    if how in ("above_half", "tie_up"):
        whole += 1
    if whole == 1 << 53:
        whole >>= 1
        top += 1
    if top > 1023:
        return (sign << 63) | INFINITY, how
    biased = top + 1023 if whole >> 52 else 0
    return (sign << 63) | (biased << 52) | (whole & ((1 << 52) - 1)), how


def reference_add(a, b):
    """Binary64 sum from exact rationals, with the result's rounding. Independent of float."""
    kind_a, value_a = decode(a)
    kind_b, value_b = decode(b)
    if "nan" in (kind_a, kind_b):
        return CANONICAL_NAN, "nan"
    if kind_a == "inf" and kind_b == "inf":
        return ((value_a << 63) | INFINITY, "inf") if value_a == value_b else (CANONICAL_NAN, "nan")
    if kind_a == "inf":
        return (value_a << 63) | INFINITY, "inf"
    if kind_b == "inf":
        return (value_b << 63) | INFINITY, "inf"
    total = value_a + value_b
    if total == 0:
        both_negative = a == SIGN and b == SIGN
        return (SIGN if both_negative else 0), "zero"
    return round_to_binary64(total)


def reference_int64(operator, a, b):
    signed_a = a - (1 << 64) if a >> 63 else a
    signed_b = b - (1 << 64) if b >> 63 else b
    if operator == 0:
        return (signed_a + signed_b) % (1 << 64)
    chosen = min(signed_a, signed_b) if operator == 1 else max(signed_a, signed_b)
    return chosen % (1 << 64)


# packet helpers

def request_meta(operation, peer, extra=0):
    return (crr_model.KIND_REQUEST << 62) | (operation << 48) | (peer << 40) | extra


def write_meta(operation):
    return (crr_model.KIND_CONFIG_WRITE << 62) | (operation << 48)


def read_meta(operation, select):
    return (crr_model.KIND_CONFIG_READ << 62) | (operation << 48) | (select << 32)


def context_word(address, peers, dtype=0, operator=0):
    return address | (peers << 48) | (dtype << 56) | (operator << 58)


def configure(block, operation, address=0x1000, peers=8, dtype=0, operator=0):
    block.packet(write_meta(operation), [context_word(address, peers, dtype, operator)])


def operand(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(256) for _ in range(8)]


def host_beats(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(512) for _ in range(4)]


def expected_result(dtype, operator, operands, host):
    beats = []
    for index in range(8):
        host_half = (host[index // 2] >> (256 * (index % 2))) & ((1 << 256) - 1)
        elements = []
        for element in range(4):
            a = (operands[index] >> (64 * element)) & MASK64
            b = (host_half >> (64 * element)) & MASK64
            if dtype == 0:
                elements.append(reference_add(a, b)[0])
            else:
                elements.append(reference_int64(operator, a, b))
        beats.append(sum(value << (64 * element) for element, value in enumerate(elements)))
    return beats


def config_read(block, operation, select):
    block.packet(read_meta(operation, select))
    (answer,) = block.take_answers()
    return answer


def counters(block):
    word = config_read(block, 0, 2).meta
    return [(word >> (16 * index)) & 0xFFFF for index in range(4)]


def assert_single(answer, meta, status):
    assert len(answer.beats) == 1
    beat = answer.beats[0]
    assert (beat.data, beat.meta, beat.last, beat.status) == (0, meta, True, status), beat


# arithmetic

def test_fp64_directed():
    cases = [
        (ONE, ONE, 0x4000000000000000),
        (0x3FB999999999999A, 0x3FC999999999999A, 0x3FD3333333333334),
        (0x7FEFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF, INFINITY),
        (0xFFEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF, INFINITY | SIGN),
        (INFINITY, INFINITY | SIGN, CANONICAL_NAN),
        (0x7FF0000000000001, ONE, CANONICAL_NAN),
        (0xFFF8000000000123, ONE, CANONICAL_NAN),
        (0, SIGN, 0),
        (SIGN, 0, 0),
        (SIGN, SIGN, SIGN),
        (ONE, ONE | SIGN, 0),
        (ONE | SIGN, ONE, 0),
        (1, 1, 2),
        (1, 1 | SIGN, 0),
        (0x000FFFFFFFFFFFFF, 1, 0x0010000000000000),
        (0x0010000000000000, 1 | SIGN, 0x000FFFFFFFFFFFFF),
        (ONE, 0x3CA0000000000000, ONE),
        (0x3FF0000000000001, 0x3CA0000000000000, 0x3FF0000000000002),
        (ONE, 0x3CA0000000000001, 0x3FF0000000000001),
        (0x7FEFFFFFFFFFFFFF, 0x7C90000000000000, INFINITY),
        (SIGN, 1, 1),
    ]
    for a, b, expected in cases:
        assert model.fp64_add(a, b) == expected, f"{a:016x} + {b:016x}"
        assert reference_add(a, b)[0] == expected, f"reference {a:016x} + {b:016x}"


def random_fp64(generator):
    shape = generator.randrange(6)
    sign = generator.getrandbits(1) << 63
    if shape == 0:
        return generator.getrandbits(64)
    if shape == 1:
        return sign | generator.getrandbits(52)
    if shape == 2:
        return sign | (generator.randint(1, 4) << 52) | generator.getrandbits(52)
    if shape == 3:
        return sign | (generator.randint(2040, 2046) << 52) | generator.getrandbits(52)
    return sign | (generator.randint(1000, 1050) << 52) | generator.getrandbits(52)


def test_fp64_matches_exact_rounding():
    generator = random.Random(11)
    for count in range(6000):
        a = random_fp64(generator)
        if generator.random() < 0.3:
            b = a ^ SIGN ^ generator.getrandbits(generator.randint(1, 60))
        else:
            b = random_fp64(generator)
        assert model.fp64_add(a, b) == reference_add(a, b)[0], f"{a:016x} + {b:016x}"


def test_int64():
    maximum, minimum = (1 << 63) - 1, 1 << 63
    assert model.int64_reduce(0, maximum, 1) == minimum
    assert model.int64_reduce(0, minimum, MASK64) == maximum
    assert model.int64_reduce(0, MASK64, MASK64) == MASK64 - 1
    assert model.int64_reduce(1, MASK64, 1) == MASK64
    assert model.int64_reduce(2, MASK64, 1) == 1
    assert model.int64_reduce(1, minimum, maximum) == minimum
    assert model.int64_reduce(2, minimum, maximum) == maximum
    assert model.int64_reduce(1, 5, 5) == 5
    generator = random.Random(12)
    for count in range(3000):
        operator = count % 3
        a, b = generator.getrandbits(64), generator.getrandbits(64)
        assert model.int64_reduce(operator, a, b) == reference_int64(operator, a, b)


# reduction vectors

def load_vectors(name="reduce_vectors.hex"):
    lines = (CASES / name).read_text().splitlines()
    return lines[0], [line for line in lines[1:] if line.strip()]


def parse_vector(line):
    word = int(line, 16)
    return (word >> 196, (word >> 192) & 0xF, (word >> 128) & MASK64, (word >> 64) & MASK64, word & MASK64)


def test_vectors_format():
    header, lines = load_vectors()
    assert header.startswith("// Generated by tests/cases/gen_reduce_vectors.py from model/crr_model.py, seed ")
    assert len(lines) == 4096
    for line in lines:
        assert len(line) == 50 and all(digit in "0123456789abcdef" for digit in line), line
        dtype, operator = parse_vector(line)[:2]
        assert (dtype, operator) in ((0, 0), (1, 0), (1, 1), (1, 2)), line


def wrong_vectors(lines):
    wrong = []
    for line in lines:
        dtype, operator, a, b, expected = parse_vector(line)
        if dtype == 0:
            correct = reference_add(a, b)[0]
        else:
            correct = reference_int64(operator, a, b)
        if correct != expected:
            wrong.append(line)
    return wrong


def test_vectors_match_exact_reference():
    assert wrong_vectors(load_vectors()[1]) == []
    bad = load_vectors("reduce_vectors_bad.hex")[1]
    assert wrong_vectors(bad) == bad


def is_subnormal(bits):
    return ((bits >> 52) & 0x7FF) == 0 and (bits & ((1 << 52) - 1)) != 0


def is_nan(bits):
    return ((bits >> 52) & 0x7FF) == 0x7FF and (bits & ((1 << 52) - 1)) != 0


def test_vectors_cover_cases():
    seen = {}

    def mark(name):
        seen[name] = seen.get(name, 0) + 1

    differences = set()
    for line in load_vectors()[1]:
        dtype, operator, a, b, expected = parse_vector(line)
        if dtype == 1:
            signed = [value - (1 << 64) if value >> 63 else value for value in (a, b)]
            if operator == 0 and not -(1 << 63) <= sum(signed) < (1 << 63):
                mark("int_wrap_up" if sum(signed) > 0 else "int_wrap_down")
            if operator and min(signed) < 0:
                mark(f"int_{operator}_negative")
            if operator and a == b:
                mark(f"int_{operator}_equal")
            if operator and {a, b} == {1 << 63, (1 << 63) - 1}:
                mark(f"int_{operator}_extremes")
            continue

        how = reference_add(a, b)[1]
        mark(how)
        exponents = [(value >> 52) & 0x7FF for value in (a, b)]
        if all(0 < exponent < 0x7FF for exponent in exponents):
            differences.add(abs(exponents[0] - exponents[1]))
            mark("normal_inputs")
        if is_subnormal(a) or is_subnormal(b):
            mark("subnormal_input")
        if is_subnormal(expected) and not (is_subnormal(a) or is_subnormal(b)):
            mark("subnormal_from_normals")
        if is_subnormal(a) and is_subnormal(b) and (expected >> 52) & 0x7FF == 1:
            mark("subnormal_carry")
        if 1 in (a & ~SIGN, b & ~SIGN):
            mark("smallest_subnormal")
        if expected & ~SIGN == INFINITY and all(exponent < 0x7FF for exponent in exponents):
            mark("overflow")
        if a & ~SIGN == INFINITY and b == a ^ SIGN:
            mark("inf_minus_inf")
        if INFINITY in (a & ~SIGN, b & ~SIGN):
            mark("infinity_input")
        for value in (a, b):
            if is_nan(value):
                mark("qnan_input" if (value >> 51) & 1 else "snan_input")
        if a & ~SIGN == 0 and b & ~SIGN == 0:
            mark(f"zeros_{a >> 63}{b >> 63}")
        if how == "zero" and a & ~SIGN and b == a ^ SIGN:
            mark("exact_cancellation")
        if how in ("above_half", "below_half") and max(exponents) - min(exponents) > 54:
            mark("sticky_far")

    minimum = {
        "tie_up": 40, "tie_down": 40, "above_half": 40, "below_half": 40, "exact": 100,
        "subnormal_input": 200, "subnormal_from_normals": 40, "subnormal_carry": 20, "smallest_subnormal": 20,
        "overflow": 10, "inf_minus_inf": 2, "infinity_input": 20, "qnan_input": 20, "snan_input": 20,
        "zeros_00": 1, "zeros_01": 1, "zeros_10": 1, "zeros_11": 1, "exact_cancellation": 20, "sticky_far": 20,
        "int_wrap_up": 20, "int_wrap_down": 20, "int_1_negative": 50, "int_2_negative": 50,
        "int_1_equal": 20, "int_2_equal": 20, "int_1_extremes": 2, "int_2_extremes": 2,
    }
    short = {name: seen.get(name, 0) for name, count in minimum.items() if seen.get(name, 0) < count}
    assert not short, short
    assert set(range(71)) <= differences, sorted(set(range(71)) - differences)
    assert max(differences) > 2000


def test_vectors_are_current():
    specification = importlib.util.spec_from_file_location("gen_reduce_vectors", CASES / "gen_reduce_vectors.py")
    generator = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(generator)
    text = generator.render(generator.build())
    assert text == (CASES / "reduce_vectors.hex").read_text(), "reduce_vectors.hex is stale"


# requests and answers

def test_request_accepted():
    block = model.CrrModel()
    configure(block, 7, address=0x12300, peers=4)
    meta = request_meta(7, 3, extra=(0x2A << 56) | (0x3 << 46) | 0x12_3456_789A)
    operands, host = operand(1), host_beats(2)
    block.packet(meta, operands)

    assert block.reads == [0x12300]
    assert block.take_answers() == []
    block.read_result(host)

    (answer,) = block.take_answers()
    assert [beat.data for beat in answer.beats] == expected_result(0, 0, operands, host)
    assert all(beat.meta == meta for beat in answer.beats)
    assert [beat.last for beat in answer.beats] == [False] * 7 + [True]
    assert [beat.status for beat in answer.beats] == [0] * 8
    assert config_read(block, 7, 1).meta == 1 << 3


def test_int64_operators_in_packets():
    for operator in range(3):
        block = model.CrrModel()
        configure(block, 200, address=0xABC00, peers=64, dtype=1, operator=operator)
        operands, host = operand(10 + operator), host_beats(20 + operator)
        block.packet(request_meta(200, 63), operands)
        block.read_result(host)
        (answer,) = block.take_answers()
        assert [beat.data for beat in answer.beats] == expected_result(1, operator, operands, host)


def test_host_beat_halves():
    block = model.CrrModel()
    configure(block, 1, dtype=1)
    block.packet(request_meta(1, 0), [0] * 8)
    block.read_result([(index + 1) << 256 | index for index in range(0, 8, 2)])
    (answer,) = block.take_answers()
    assert [beat.data for beat in answer.beats] == list(range(8))


def test_not_armed():
    block = model.CrrModel()
    meta = request_meta(9, 0)
    block.packet(meta, operand(3))
    assert_single(block.take_answers()[0], meta, model.NOT_ARMED)
    assert block.reads == []
    assert config_read(block, 9, 1).meta_mask == 0
    assert counters(block) == [0, 1, 0, 0]


def test_bad_peer():
    block = model.CrrModel()
    configure(block, 2, peers=5)
    configure(block, 3, peers=0)
    configure(block, 4, peers=64)
    block.packet(request_meta(2, 5), operand(4))
    block.packet(request_meta(3, 0), operand(4))
    block.packet(request_meta(2, 4), operand(4))
    block.packet(request_meta(4, 63), operand(4))
    block.read_result(host_beats(0))
    block.read_result(host_beats(1))
    first, second, third, fourth = block.take_answers()
    assert_single(first, request_meta(2, 5), model.BAD_PEER)
    assert_single(second, request_meta(3, 0), model.BAD_PEER)
    assert third.status == fourth.status == model.OK
    assert block.reads == [0x1000, 0x1000]
    assert config_read(block, 2, 1).meta == 1 << 4
    assert counters(block) == [0, 2, 0, 0]


def test_duplicate():
    block = model.CrrModel()
    configure(block, 5, address=0x5500)
    block.packet(request_meta(5, 2), operand(5))
    block.packet(request_meta(5, 2), operand(6))
    block.packet(request_meta(5, 3), operand(7))
    assert block.reads == [0x5500, 0x5500]
    assert block.waiting == 2
    block.read_result(host_beats(8))
    block.read_result(host_beats(9))
    first, second = block.take_answers()
    assert first.meta == request_meta(5, 2) and second.meta == request_meta(5, 3)
    assert [beat.data for beat in first.beats] == expected_result(0, 0, operand(5), host_beats(8))
    assert counters(block) == [1, 0, 0, 0]


def test_check_order():
    block = model.CrrModel()
    # Leave peer count 0 with an invalid write, so the request fails both the armed and the peer check.
    block.packet(write_meta(6), [context_word(0x1080, 0)])
    block.packet(request_meta(6, 1), operand(1))
    assert block.take_answers()[0].status == model.NOT_ARMED

    # a duplicate is dropped even while the host domain is in reset
    configure(block, 6, peers=4)
    block.packet(request_meta(6, 1), operand(1))
    block.host_reset_begin()
    block.packet(request_meta(6, 1), operand(1))
    block.packet(request_meta(6, 2), operand(1))
    block.host_reset_end()
    first, second = block.take_answers()
    assert_single(first, request_meta(6, 1), model.HOST_RESET)
    assert_single(second, request_meta(6, 2), model.HOST_RESET)
    assert counters(block) == [1, 1, 1, 0]


def test_answer_order():
    block = model.CrrModel()
    configure(block, 10, address=0xA000)
    configure(block, 11, address=0xB000)
    reserved = (3 << 62) | 0x1234
    block.packet(request_meta(10, 0), operand(1))
    block.packet(read_meta(10, 1))
    block.packet(request_meta(11, 0), operand(2))
    block.packet(request_meta(12, 0), operand(3))
    block.packet(reserved)
    assert block.reads == [0xA000, 0xB000]
    assert block.take_answers() == []

    block.read_result(host_beats(4))
    first, second = block.take_answers()
    assert first.meta == request_meta(10, 0) and len(first.beats) == 8
    assert second.meta == 1

    block.read_result(host_beats(5))
    answers = block.take_answers()
    assert [answer.status for answer in answers] == [model.OK, model.NOT_ARMED, model.BAD_KIND]
    assert_single(answers[2], reserved, model.BAD_KIND)


def test_processing_order_at_every_spacing():
    # The model has no notion of cycles: each packet is applied whole in arrival order, so this one
    # sequence stands for every spacing of the same packets.
    block = model.CrrModel()
    configure(block, 20, address=0x2000, peers=2)
    block.packet(request_meta(20, 1), operand(1))
    block.packet(read_meta(20, 1))

    # rewrite, then read back the cleared bitmap
    configure(block, 20, address=0x3000, peers=4)
    block.packet(read_meta(20, 1))
    block.packet(request_meta(20, 1), operand(2))
    block.packet(request_meta(20, 3), operand(3))
    block.packet(read_meta(20, 1))

    # keep the last of two writes
    configure(block, 20, address=0x4000, peers=4, dtype=1, operator=2)
    configure(block, 20, address=0x5000, peers=4, dtype=1, operator=1)
    block.packet(request_meta(20, 1), operand(4))
    block.packet(read_meta(20, 0))
    assert block.reads == [0x2000, 0x3000, 0x3000, 0x5000]

    for seed in range(4):
        block.read_result(host_beats(seed))
    answers = block.take_answers()
    assert [len(answer.beats) for answer in answers] == [8, 1, 1, 8, 8, 1, 8, 1]
    assert [answers[index].meta for index in (1, 2, 5)] == [0b10, 0, 0b1010]
    assert answers[4].meta == request_meta(20, 3)
    assert [beat.data for beat in answers[6].beats] == expected_result(1, 1, operand(4), host_beats(3))
    assert answers[7].meta == (1 << 63) | context_word(0x5000, 4, 1, 1)


def test_config_write_fields():
    block = model.CrrModel()
    configure(block, 30, address=0xFFFF_FFFF_FF00, peers=64, dtype=1, operator=2)
    word = config_read(block, 30, 0).meta
    assert word == (1 << 63) | context_word(0xFFFF_FFFF_FF00, 64, 1, 2)

    # drop the bits that are not read
    noise = (0xF << 60) | (1 << 57) | (1 << 55) | ((MASK64 << 64) & ((1 << 256) - 1))
    block.packet(write_meta(31), [context_word(0x100, 3) | noise])
    assert config_read(block, 31, 0).meta == (1 << 63) | context_word(0x100, 3)
    assert config_read(block, 31, 3).meta == 0
    assert counters(block) == [0, 0, 0, 0]


def test_config_write_invalid():
    invalid = [
        context_word(0x1001, 4),
        context_word(0x1080, 4),
        context_word(0x1000, 65),
        context_word(0x1000, 127),
        context_word(0x1000, 4, 0, 1),
        context_word(0x1000, 4, 0, 2),
        context_word(0x1000, 4, 0, 3),
        context_word(0x1000, 4, 1, 3),
    ]
    block = model.CrrModel()
    for index, word in enumerate(invalid):
        configure(block, 40, peers=4)
        block.packet(request_meta(40, 0), operand(1))
        block.host_reset()
        assert block.take_answers()[0].status == model.HOST_RESET
        block.packet(write_meta(40), [word])
        state = block.context(40)
        assert not state.armed and state.word_a == word and state.word_b == 0, f"{word:016x}"
        assert config_read(block, 40, 0).meta == word
        block.packet(request_meta(40, 0), operand(1))
        assert block.take_answers()[-1].status == model.NOT_ARMED
    assert counters(block) == [0, len(invalid), len(invalid), 0]


def test_unwritten_context():
    block = model.CrrModel()
    answer = config_read(block, 77, 0)
    assert answer.meta_mask == 1 << 63 and answer.meta >> 63 == 0
    assert config_read(block, 77, 1).meta_mask == 0


def test_counter_layout():
    block = model.CrrModel()
    configure(block, 1, peers=1)
    block.packet(request_meta(1, 0), operand(1))
    block.read_result(host_beats(1))
    for repeat in range(2):
        block.packet(request_meta(1, 0), operand(1))
    for repeat in range(3):
        block.packet(request_meta(2, 0), operand(1))
    for repeat in range(4):
        block.packet(write_meta(3), [1])
    for repeat in range(5):
        block.packet(read_meta(4, 3), last=[False])
    block.take_answers()
    block.packet(read_meta(99, 2))
    word = block.take_answers()[-1].meta
    assert word == 2 | 3 << 16 | 4 << 32 | 5 << 48
    assert block.counter_word() == word


def test_counter_read_leaves_out_own_framing_error():
    block = model.CrrModel()
    block.packet(read_meta(0, 2), last=[False])
    assert block.take_answers()[0].meta == 0
    block.packet(read_meta(0, 2))
    assert block.take_answers()[0].meta == 1 << 48


def test_framing_errors():
    block = model.CrrModel()
    configure(block, 8)
    block.packet(request_meta(8, 0), operand(1), last=[False] * 7 + [True])
    block.packet(request_meta(8, 1), operand(1), last=[False] * 3 + [True] * 5)
    block.packet(request_meta(8, 2), operand(1), last=[False] * 8)
    block.packet(write_meta(9), [context_word(0x2000, 2)], last=[False])
    block.packet(read_meta(9, 0), last=[True])
    block.packet(3 << 62, last=[False])
    assert block.framing_errors == 4
    assert block.reads == [0x1000] * 3
    assert block.context(9).armed
    statuses = [answer.status for answer in block.take_answers()]
    assert statuses == []
    for seed in range(3):
        block.read_result(host_beats(seed))
    statuses = [answer.status for answer in block.take_answers()]
    assert statuses == [model.OK] * 4 + [model.BAD_KIND]


def test_counters_saturate():
    block = model.CrrModel()
    configure(block, 1, peers=1)
    block.packet(request_meta(1, 0), operand(1))
    block.read_result(host_beats(1))
    for repeat in range(65540):
        block.packet(request_meta(1, 0), framing_error=True)
        block.packet(request_meta(2, 0))
        block.packet(write_meta(3), [1])
        if repeat % 1024 == 0:
            block.take_answers()
    assert block.counter_word() == MASK64
    assert block.duplicates == block.rejects == block.invalid_writes == block.framing_errors == 65535


def test_axi_responses():
    cases = [
        ([0, 0, 0, 0], model.OK),
        ([0, 1, 1, 0], model.OK),
        ([0, 2, 0, 0], model.SLVERR),
        ([2, 1, 0, 2], model.SLVERR),
        ([0, 0, 0, 3], model.DECERR),
        ([2, 3, 2, 0], model.DECERR),
        ([3, 0, 0, 2], model.DECERR),
    ]
    block = model.CrrModel()
    configure(block, 50, peers=64)
    for peer, (responses, status) in enumerate(cases):
        block.packet(request_meta(50, peer), operand(peer))
        block.read_result(host_beats(peer), responses)
        (answer,) = block.take_answers()
        assert answer.status == status, responses
        assert [beat.data for beat in answer.beats] == expected_result(0, 0, operand(peer), host_beats(peer))
        assert [beat.status for beat in answer.beats[:-1]] == [0] * 7


# resets

def test_host_reset_outstanding_reads():
    block = model.CrrModel()
    configure(block, 60, address=0x6000, peers=8, dtype=1)
    for peer in range(4):
        block.packet(request_meta(60, peer), operand(peer))
    block.read_result(host_beats(0))
    block.host_beat(host_beats(1)[0])
    block.host_beat(host_beats(1)[1], model.RESP_DECERR)
    block.packet(read_meta(60, 1))

    block.host_reset_begin()
    assert block.outstanding_reads == 0
    block.host_reset_end()
    full, two, none, later, bitmap = block.take_answers()

    assert full.status == model.OK
    expected = expected_result(1, 0, operand(1), host_beats(1))
    assert [beat.data for beat in two.beats] == expected[:4] + [0] * 4
    assert two.status == model.HOST_RESET and two.beats[-1].last
    assert all(beat.meta == request_meta(60, 1) for beat in two.beats)
    assert_single(none, request_meta(60, 2), model.HOST_RESET)
    assert_single(later, request_meta(60, 3), model.HOST_RESET)
    assert bitmap.meta == 0b1111

    # retries stay duplicates until the context is written again
    block.packet(request_meta(60, 3), operand(3))
    assert block.reads == [0x6000] * 4 and block.duplicates == 1
    configure(block, 60, address=0x6100, peers=8, dtype=1)
    block.packet(request_meta(60, 3), operand(3))
    assert block.reads[-1] == 0x6100


def test_host_reset_each_partial_count():
    for entered in range(5):
        block = model.CrrModel()
        configure(block, 62, peers=2)
        block.packet(request_meta(62, 0), operand(entered))
        block.packet(request_meta(62, 1), operand(9))
        for beat in host_beats(entered)[:entered]:
            block.host_beat(beat)
        block.host_reset()
        first, second = block.take_answers()

        assert_single(second, request_meta(62, 1), model.HOST_RESET)
        if entered == 0:
            assert_single(first, request_meta(62, 0), model.HOST_RESET)
            continue
        expected = expected_result(0, 0, operand(entered), host_beats(entered))
        assert [beat.data for beat in first.beats] == expected[:2 * entered] + [0] * (8 - 2 * entered)
        assert first.status == (model.OK if entered == 4 else model.HOST_RESET)
        assert [beat.status for beat in first.beats[:-1]] == [0] * 7


def test_host_reset_at_request():
    block = model.CrrModel()
    configure(block, 61, address=0x7000)
    block.host_reset_begin()
    block.packet(request_meta(61, 0), operand(1))
    block.packet(read_meta(61, 1))
    block.host_reset_end()
    block.packet(request_meta(61, 1), operand(1), host_in_reset=True)
    answers = block.take_answers()
    assert_single(answers[0], request_meta(61, 0), model.HOST_RESET)
    assert answers[1].meta == 0 and answers[1].status == model.OK
    assert_single(answers[2], request_meta(61, 1), model.HOST_RESET)
    assert block.reads == []

    block.packet(request_meta(61, 0), operand(1))
    block.read_result(host_beats(1))
    assert block.take_answers()[0].status == model.OK
    assert counters(block) == [0, 0, 0, 0]


def test_core_reset():
    block = model.CrrModel()
    configure(block, 70, address=0x7700, peers=4)
    block.packet(request_meta(70, 0), operand(1))
    block.packet(request_meta(70, 0), operand(1))
    block.packet(request_meta(71, 0), operand(1))
    block.packet(3 << 62)
    block.core_reset()

    assert block.take_answers() == [] and block.outstanding_reads == 0
    assert counters(block) == [0, 0, 0, 0]
    state = block.context(70)
    assert not state.armed and state.word_a == context_word(0x7700, 4)
    assert config_read(block, 70, 0).meta == context_word(0x7700, 4)
    assert config_read(block, 70, 1).meta == 1

    block.packet(request_meta(70, 1), operand(2))
    assert_single(block.take_answers()[0], request_meta(70, 1), model.NOT_ARMED)

    # data of reads issued before the reset is not given to the model
    configure(block, 70, address=0x7800, peers=4)
    block.packet(request_meta(70, 0), operand(3))
    block.read_result(host_beats(3))
    (answer,) = block.take_answers()
    assert [beat.data for beat in answer.beats] == expected_result(0, 0, operand(3), host_beats(3))
    assert block.reads == [0x7700, 0x7800]


def test_both_resets():
    block = model.CrrModel()
    configure(block, 80, peers=4)
    block.packet(request_meta(80, 0), operand(1))
    block.core_reset()
    block.host_reset_begin()
    block.packet(request_meta(80, 1), operand(1))
    block.host_reset_end()
    assert_single(block.take_answers()[0], request_meta(80, 1), model.NOT_ARMED)
    configure(block, 80, peers=4)
    block.packet(request_meta(80, 0), operand(2))
    block.read_result(host_beats(2))
    assert block.take_answers()[0].status == model.OK


def test_bad_packet_lengths():
    block = model.CrrModel()
    for meta, data in ((request_meta(1, 0), [0] * 7), (write_meta(1), [0, 0]), (3 << 62, [0, 0])):
        try:
            block.packet(meta, data)
        except ValueError:
            continue
        raise AssertionError(f"packet of {len(data)} beats taken for kind {meta >> 62}")
    try:
        block.host_beat(0)
    except ValueError:
        return
    raise AssertionError("host beat taken with no read outstanding")


# planted bugs

def run_suite(tests):
    failures = []
    for test in tests:
        try:
            test()
        except Exception as error:
            failures.append((test.__name__, error))
    return failures


def model_tests():
    return [function for name, function in globals().items()
            if name.startswith("test_") and name != "test_planted_bugs_are_caught" and "vectors" not in name]


def test_planted_bugs_are_caught():
    global model
    source = (HERE / "crr_model.py").read_text()
    mutants = json.loads((CASES / "crr_model_mutants.json").read_text())
    assert any(mutant["caught"] for mutant in mutants) and not all(mutant["caught"] for mutant in mutants)
    for mutant in mutants:
        assert source.count(mutant["find"]) == 1, f"{mutant['name']}: text to replace not found once"
        mutated = types.ModuleType("crr_model_mutant")
        sys.modules[mutated.__name__] = mutated
        exec(compile(source.replace(mutant["find"], mutant["replace"]), "crr_model_mutant", "exec"), mutated.__dict__)
        model = mutated
        try:
            failures = run_suite(model_tests())
        finally:
            model = crr_model
            del sys.modules[mutated.__name__]
        print(f"  {mutant['name']}: {len(failures)} tests fail")
        if mutant["caught"]:
            assert failures, f"planted bug '{mutant['name']}' not caught"
        else:
            assert not failures, f"harmless change '{mutant['name']}' fails {[name for name, _ in failures]}"


def main():
    tests = [function for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
