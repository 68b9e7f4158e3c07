# Reference model tests

import filecmp
import os
import random
import sys
from fractions import Fraction

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import cre_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIRECTORY = os.path.join(HERE, "cases")
NAN32 = 0x7FC00000
INF32 = 0x7F800000


# Exact reference arithmetic

def decode(bits, exponent_bits, fraction_bits):
    # Return ("nan" | "inf" | "zero" | "finite", sign, value); subnormals read as zero.
    sign = bits >> (exponent_bits + fraction_bits) & 1
    exponent = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if exponent == (1 << exponent_bits) - 1:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    value = Fraction((1 << fraction_bits) | fraction) * Fraction(2) ** (exponent - bias - fraction_bits)
    return "finite", sign, -value if sign else value


def fp32_bits(value):
    # Encode a value that FP32 holds exactly as a normal number.
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    fraction = (magnitude - 1) * (1 << 23)
    assert fraction.denominator == 1, "value is not exact in FP32"
    assert 1 <= exponent + 127 <= 254
    return sign << 31 | (exponent + 127) << 23 | int(fraction)


def round_to_even(value, quantum):
    quotient = value / quantum
    floor = quotient.numerator // quotient.denominator
    rest = quotient - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor * quantum


def binade(magnitude):
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    return exponent


def exact_product(a, b):
    kind_a, sign_a, value_a = decode(a, 8, 7)
    kind_b, sign_b, value_b = decode(b, 8, 7)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b) or {kind_a, kind_b} == {"inf", "zero"}:
        return NAN32
    if "inf" in (kind_a, kind_b):
        return sign << 31 | INF32
    if "zero" in (kind_a, kind_b):
        return sign << 31
    product = value_a * value_b
    if abs(product) >= Fraction(2) ** 128:
        return sign << 31 | INF32
    if abs(product) < Fraction(2) ** -126:
        return sign << 31
    return fp32_bits(product)


def exact_sum(x, p):
    kind_x, sign_x, value_x = decode(x, 8, 23)
    kind_p, sign_p, value_p = decode(p, 8, 23)
    if "nan" in (kind_x, kind_p) or (kind_x == kind_p == "inf" and sign_x != sign_p):
        return NAN32
    if kind_x == "inf":
        return x
    if kind_p == "inf":
        return p
    total = value_x + value_p
    if total == 0:
        return 0x80000000 if (kind_x == kind_p == "zero" and sign_x and sign_p) else 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    if magnitude < Fraction(2) ** -126:
        return sign << 31
    rounded = round_to_even(magnitude, Fraction(2) ** (binade(magnitude) - 23))
    if rounded >= Fraction(2) ** 128:
        return sign << 31 | INF32
    return fp32_bits(-rounded if sign else rounded)


def exact_bf16(x):
    # FP32 subnormals keep their value here, as the bit rule does.
    sign = x >> 31
    exponent = x >> 23 & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0xFF:
        return 0x7FC0 if fraction else x >> 16
    if exponent == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** -149
    else:
        magnitude = Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150)
    if magnitude == 0:
        return sign << 15
    quantum = max(Fraction(2) ** (binade(magnitude) - 7), Fraction(2) ** -133)
    rounded = round_to_even(magnitude, quantum)
    if rounded >= Fraction(2) ** 128:
        return sign << 15 | 0x7F80
    if rounded < Fraction(2) ** -126:
        return sign << 15 | int(rounded / Fraction(2) ** -133)
    exponent = binade(rounded)
    return sign << 15 | (exponent + 127) << 7 | int((rounded / Fraction(2) ** exponent - 1) * 128)


# Operand sets

BF16_EDGES = [
    0x0000, 0x8000, 0x0001, 0x007F, 0x8040, 0x0080, 0x8080, 0x00FF, 0x0100,
    0x1F80, 0x1FC0, 0x2000, 0x2040, 0x3F80, 0xBF80, 0x3FFF, 0x4000, 0x7180,
    0x7EFF, 0x7F00, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81,
]

FP32_EDGES = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x00C00000, 0x01000000, 0x3F800000, 0xBF800000, 0x3F800001,
    0x33800000, 0x33C00000, 0x34000000, 0x4B800000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F7F0000, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFFFFFFF, 0x3F808000, 0x3F818000, 0x7F7F8000, 0x3FFF8000, 0x3F807FFF,
    0x3F808001, 0x007FFFFF, 0x00008000, 0x00018000,
]


def random_bf16(generator):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(BF16_EDGES)
    if choice < 0.2:
        return generator.getrandbits(16)
    exponent = generator.choice([1, 2, 63, 64, 65, 126, 127, 128, 190, 191, 253, 254]) if choice < 0.5 else generator.randint(1, 254)
    return generator.getrandbits(1) << 15 | exponent << 7 | generator.getrandbits(7)


def random_fp32(generator, near=None):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(FP32_EDGES)
    if choice < 0.2:
        return generator.getrandbits(32)
    if near is not None and choice < 0.8:
        exponent = min(max((near >> 23 & 0xFF) + generator.randint(-26, 26), 0), 254)
    else:
        exponent = generator.randint(1, 254)
    fraction = generator.getrandbits(23)
    if generator.random() < 0.3:
        fraction &= ~((1 << generator.randint(8, 22)) - 1)
    return generator.getrandbits(1) << 31 | exponent << 23 | fraction


# Arithmetic against exact rationals

def test_product_edges():
    print(f"product: {len(BF16_EDGES) ** 2} edge pairs")
    for a in BF16_EDGES:
        for b in BF16_EDGES:
            assert model.bf16_product(a, b) == exact_product(a, b), (hex(a), hex(b))


def test_product_significands_at_range_limits():
    # every significand pair where normalization decides overflow or flush
    count = 0
    for exponent_a, exponent_b in [(63, 63), (64, 63), (64, 64), (127, 127), (254, 127), (254, 128), (127, 1), (126, 1)]:
        for fraction_a in range(0, 128, 3):
            for fraction_b in range(128):
                a = exponent_a << 7 | fraction_a
                b = 0x8000 | exponent_b << 7 | fraction_b
                assert model.bf16_product(a, b) == exact_product(a, b), (hex(a), hex(b))
                count += 1
    print(f"product: {count} significand pairs at the range limits")


def test_product_random():
    generator = random.Random(7)
    for _ in range(20000):
        a, b = random_bf16(generator), random_bf16(generator)
        assert model.bf16_product(a, b) == exact_product(a, b), (hex(a), hex(b))
    print("product: 20000 random pairs")


def test_product_review_cases():
    assert model.bf16_product(0x1F80, 0x1F80) == 0x00000000
    assert model.bf16_product(0x9F80, 0x1F80) == 0x80000000
    assert model.bf16_product(0x7180, 0x7180) == 0x7F800000
    assert model.bf16_product(0x7F80, 0x0001) == NAN32
    assert model.bf16_product(0x2040, 0x1FC0) == 0x00900000


def test_sum_edges():
    print(f"sum: {len(FP32_EDGES) ** 2} edge pairs")
    for x in FP32_EDGES:
        for p in FP32_EDGES:
            assert model.fp32_add(x, p) == exact_sum(x, p), (hex(x), hex(p))


def test_sum_random():
    generator = random.Random(8)
    for _ in range(30000):
        x = random_fp32(generator)
        p = random_fp32(generator, near=x)
        if generator.random() < 0.1:
            p = x ^ 0x80000000 ^ generator.getrandbits(3)
        assert model.fp32_add(x, p) == exact_sum(x, p), (hex(x), hex(p))
    print("sum: 30000 random pairs")


def test_sum_rules():
    assert model.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert model.fp32_add(0x80000000, 0x00000000) == 0x00000000
    assert model.fp32_add(0x3F800000, 0xBF800000) == 0x00000000
    assert model.fp32_add(0x80000001, 0x80000000) == 0x80000000
    assert model.fp32_add(0x00C00000, 0x80800000) == 0x00000000
    assert model.fp32_add(0x80C00000, 0x00800000) == 0x80000000
    assert model.fp32_add(0x3F800000, 0x33800000) == 0x3F800000
    assert model.fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert model.fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert model.fp32_add(0x7F800000, 0xFF800000) == NAN32
    assert model.fp32_add(0xFF800000, 0x3F800000) == 0xFF800000


def test_bf16_rounding():
    generator = random.Random(9)
    values = FP32_EDGES + [random_fp32(generator) for _ in range(20000)]
    values += [generator.getrandbits(16) << 16 | 0x8000 for _ in range(500)]
    for x in values:
        assert model.fp32_to_bf16(x) == exact_bf16(x), hex(x)
    assert model.fp32_to_bf16(0x7F7FFFFF) == 0x7F80
    assert model.fp32_to_bf16(0x7F7F8000) == 0x7F80
    assert model.fp32_to_bf16(0x3F808000) == 0x3F80
    assert model.fp32_to_bf16(0x3F818000) == 0x3F82
    assert model.fp32_to_bf16(0xFFC00000) == 0x7FC0
    print(f"bf16: {len(values)} values")


def test_reference_catches_a_wrong_rounding():
    # A sum rounded half up differs from the exact reference on a tie.
    half_up = 0x3F800001
    assert exact_sum(0x3F800000, 0x33800000) != half_up
    assert exact_bf16(0x3F808000) != 0x3F81


# Slot rules

def row(token, topk=1, gate=0x3F80, value=0x3F80, data=None):
    return model.Row(token=token, topk=topk, gate=gate, data=data or [value] * model.ROW_ELEMENTS)


def retired(engine):
    values = []
    for beat in engine.retire_beats:
        values.extend(model.unpack_beat(beat))
    return [values[index:index + model.ROW_ELEMENTS] for index in range(0, len(values), model.ROW_ELEMENTS)]


def test_first_contribution_is_written_unchanged():
    engine = model.Engine(0)
    engine.send(row(0, value=0x8000))
    assert retired(engine) == [[0x8000] * model.ROW_ELEMENTS]


def test_sums_follow_arrival_order():
    big, one = 0x4E80, 0x3F80
    results = []
    for order in ([big, one, big | 0x8000], [big, big | 0x8000, one]):
        engine = model.Engine(0)
        for value in order:
            engine.send(row(0, topk=3, value=value))
        results.append(retired(engine)[0][0])
    assert results == [0x0000, 0x3F80]


def test_retire_in_token_order_and_never_empty():
    engine = model.Engine(0)
    for token in (1, 2, 3):
        engine.send(row(token, value=0x4000 + token))
    assert engine.retired_tokens == 0 and engine.head == 0
    engine.send(row(0, topk=2, value=0x3F80))
    assert engine.retired_tokens == 0
    engine.send(row(0, topk=2, value=0x3F80))
    assert engine.head == 4
    assert [tokens[0] for tokens in retired(engine)] == [0x4000, 0x4001, 0x4002, 0x4003]


def test_slot_full_changes_nothing():
    engine = model.Engine(0)
    engine.send(row(0, topk=2))
    engine.send(row(1, topk=1, value=0x4000))
    assert engine.send(row(1, topk=4, value=0x4400)) == "slot_full"
    assert engine.error == model.ERROR_SLOT_FULL and engine.window_drops == 0
    engine.send(row(0, topk=2))
    assert [tokens[0] for tokens in retired(engine)] == [0x4000, 0x4000]


def test_topk_mismatch_rules():
    # larger top-k extends the slot
    engine = model.Engine(0)
    engine.send(row(0, topk=2))
    assert engine.send(row(0, topk=3)) == "mismatch"
    assert engine.retired_tokens == 0
    engine.send(row(0, topk=3))
    assert engine.retired_tokens == 1 and engine.error == model.ERROR_TOPK_MISMATCH

    # smaller top-k never falls below the accepted rows
    engine = model.Engine(0)
    engine.send(row(0, topk=3))
    assert engine.send(row(0, topk=2)) == "mismatch"
    assert engine.retired_tokens == 1 and retired(engine)[0][0] == 0x4000

    engine = model.Engine(0)
    engine.send(row(0, topk=4))
    engine.send(row(0, topk=4))
    engine.send(row(0, topk=4))
    engine.send(row(0, topk=1))
    assert engine.retired_tokens == 1 and retired(engine)[0][0] == 0x4080


def test_default_topk():
    engine = model.Engine(0, default_topk=0)
    for _ in range(7):
        engine.send(row(0, topk=0))
    assert engine.retired_tokens == 0
    engine.send(row(0, topk=8))
    assert engine.retired_tokens == 1 and engine.error == 0

    engine = model.Engine(0, default_topk=2)
    engine.send(row(0, topk=0))
    engine.send(row(0, topk=2))
    assert engine.retired_tokens == 1 and engine.error == 0


def test_window_classes():
    cases = [
        (64, "beyond", model.ERROR_BEYOND),
        ((1 << 23) - 1, "beyond", model.ERROR_BEYOND),
        (1 << 23, "stale", model.ERROR_STALE),
        ((1 << 24) - 1, "stale", model.ERROR_STALE),
    ]
    for distance, outcome, error in cases:
        engine = model.Engine(0x123456)
        assert engine.send(row((0x123456 + distance) % model.TOKEN_SPACE)) == outcome
        assert engine.error == error and engine.window_drops == 1 and engine.head == 0x123456
    for distance in (32, 63):
        engine = model.Engine(0x123456)
        engine.send(row(0x123456, topk=2))
        with pytest.raises(model.ModelError, match="waits"):
            engine.send(row(0x123456 + distance))


def test_token_wrap():
    start = 0xFFFFFE
    engine = model.Engine(start)
    for token in (0x000001, 0xFFFFFF, 0x000000, 0xFFFFFE):
        engine.send(row(token))
    assert engine.head == 0x000002 and engine.retired_tokens == 4


def test_slot_reuse_waits_for_retire():
    # A row for token 37 follows the rows of tokens 5 to 36 and lands in the freed slot 5.
    engine = model.Engine(5)
    engine.send(row(5, topk=2, value=0x4000))
    for token in range(6, 37):
        engine.send(row(token))
    engine.send(row(5, topk=2, value=0x4000))
    engine.send(row(37, value=0x3F00))
    assert engine.retired_tokens == 33
    assert retired(engine)[0][0] == 0x4080 and retired(engine)[32][0] == 0x3F00


def test_timing_dependent_row_is_refused():
    # token 0 may still be retiring or already gone, so SLOT_FULL and STALE are both possible
    engine = model.Engine(0)
    engine.send(row(0))
    with pytest.raises(model.ModelError, match="stale"):
        engine.send(row(0))
    engine = model.Engine(0, strict=False)
    engine.send(row(0))
    assert engine.send(row(0)) == "stale"

    # a row 64 ahead of the lowest head but inside the window of the latest one
    engine = model.Engine(0)
    for token in range(40):
        engine.send(row(token))
    with pytest.raises(model.ModelError, match="depending on timing"):
        engine.send(row(80))


# Sender rules

def test_sender_rule_accepts_legal_orders():
    generator = random.Random(3)
    topks = [generator.randint(1, 8) for _ in range(100)]
    order = gen_cases.windowed_order(generator, topks, 0xFFFFF0, follow=0.7, hold=0.1)
    assert model.sender_violations(order, 0xFFFFF0) == []


def test_sender_rule_rejects_illegal_orders():
    # t+32 before the last row of t
    assert model.sender_violations([0, 32, 0] + list(range(1, 32)), 0)
    # a later token released while an older one is still open
    assert model.sender_violations([0] + list(range(1, 32)) + [33, 0, 32], 0)
    # a token with no row
    assert model.sender_violations([0, 1, 3], 0)
    # a row before the start token
    assert model.sender_violations([5, 4], 5)


def test_illegal_order_hangs_the_model():
    rows = [row(0, topk=2)] + [row(token) for token in range(1, 32)] + [row(33), row(0, topk=2), row(32)]
    with pytest.raises(model.ModelError, match="waits"):
        model.replay(rows, 0)


# Case files

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_replay(name):
    rows, expected, info = model.read_case(CASES_DIRECTORY, name)
    for kind in model.CASE_WIDTHS:
        with open(os.path.join(CASES_DIRECTORY, f"{name}.{kind}.hex")) as handle:
            assert handle.readline().startswith("// generated by tests/gen_cases.py")
    engine = model.replay(rows, info["start_token"], info["default_topk"])
    assert engine.retire_beats == expected
    assert engine.info(info["start_token"], info["default_topk"]) == [info[field] for field in model.INFO_FIELDS]
    assert info["rows"] == len(rows) and info["retire_beats"] == len(expected) == 8 * info["retired_tokens"]
    print(f"{name}: {len(rows)} rows, {info['retired_tokens']} tokens, error {info['error']:x}")


@pytest.mark.parametrize("name", [name for name in gen_cases.CASES if name not in gen_cases.EXPECTED_ERRORS])
def test_legal_cases_obey_the_sender_rules(name):
    rows, _, info = model.read_case(CASES_DIRECTORY, name)
    assert model.sender_violations([row.token for row in rows], info["start_token"]) == []


def test_generator_is_reproducible(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.generate(name, str(tmp_path))
        for kind in model.CASE_WIDTHS:
            file = f"{name}.{kind}.hex"
            assert filecmp.cmp(tmp_path / file, os.path.join(CASES_DIRECTORY, file), shallow=False), file


def test_case_contents():
    _, _, info = model.read_case(CASES_DIRECTORY, "random")
    assert info["start_token"] + 128 > model.TOKEN_SPACE and info["retired_tokens"] == 128
    rows, _, _ = model.read_case(CASES_DIRECTORY, "random")
    assert any(row.topk == 0 for row in rows) and any(row.spare for row in rows)
    waits, farthest = gen_cases.waiting_rows(rows, info["start_token"], info["default_topk"])
    assert waits >= 8 and farthest >= 56

    rows, _, info = model.read_case(CASES_DIRECTORY, "ahead")
    tokens = [row.token for row in rows]
    assert tokens[-3:] == [5, 6, 37] and info["start_token"] == 5

    rows, _, info = model.read_case(CASES_DIRECTORY, "late_first")
    assert [row.token for row in rows][:4] == [1, 2, 3, 0]

    rows, _, info = model.read_case(CASES_DIRECTORY, "error_mismatch_down")
    assert info["error"] == model.ERROR_TOPK_MISMATCH and info["retired_tokens"] == 8

    _, _, info = model.read_case(CASES_DIRECTORY, "restart")
    assert info["start_token"] == 0x00ABC0


def test_generator_refuses_bad_streams(tmp_path):
    rows = [row(0, topk=2), row(32), row(0, topk=2)] + [row(token) for token in range(1, 32)]
    with pytest.raises(model.ModelError, match="sent before"):
        gen_cases.check_legal("bad", rows, 0, set())
    assert gen_cases.EDGE_EVENTS - gen_cases.edge_events([[(0x3F80, [0x3F80] * model.ROW_ELEMENTS)]])

    # a truncated line in a case file
    for kind, digits in model.CASE_WIDTHS.items():
        lines = ["// generated by tests/gen_cases.py"] + ["0" * digits] * 8
        (tmp_path / f"bad.{kind}.hex").write_text("\n".join(lines) + "\n")
    (tmp_path / "bad.hdr.hex").write_text("// generated by tests/gen_cases.py\n00000000000\n")
    with pytest.raises(model.ModelError, match="hex digits"):
        model.read_case(str(tmp_path), "bad")


def test_fpedge_ties_decide_the_bf16_result():
    ties = gen_cases.visible_fp32_ties(random.Random(16))
    for name, (gates, elements) in ties.items():
        first = model.bf16_product(elements[0], gates[0])
        second = model.bf16_product(elements[1], gates[1])
        exact = decode(first, 8, 23)[2] + decode(second, 8, 23)[2]
        rounded = model.fp32_add(first, second)
        other = rounded - 1 if name == "fp32_tie_up" else rounded + 1
        assert exact * 2 == decode(rounded, 8, 23)[2] + decode(other, 8, 23)[2], name
        assert rounded % 2 == 0 and model.fp32_to_bf16(rounded) != model.fp32_to_bf16(other), name
