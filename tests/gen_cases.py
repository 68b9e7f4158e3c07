#!/usr/bin/env python3
# Case file generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import cre_model as model  # noqa: E402

GENERATOR = "tests/gen_cases.py"
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
ONE = 0x3F80


# BF16 values

def bf16_integer(value):
    # Encode a small integer exactly.
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    length = magnitude.bit_length()
    if length > 8:
        raise ValueError(f"{value} has no exact BF16 value")
    exponent = 126 + length
    fraction = (magnitude << (8 - length)) & 0x7F
    return sign | exponent << 7 | fraction


def random_normal(generator, low_exponent=112, high_exponent=142):
    sign = generator.getrandbits(1) << 15
    exponent = generator.randint(low_exponent, high_exponent)
    return sign | exponent << 7 | generator.getrandbits(7)


def random_data(generator, **limits):
    return [random_normal(generator, **limits) for _ in range(model.ROW_ELEMENTS)]


# Orderings

def in_order(topks, start_token):
    order = []
    for offset, topk in enumerate(topks):
        order.extend([(start_token + offset) % model.TOKEN_SPACE] * topk)
    return order


def framed_order(generator, topks, start_token, frame):
    order = []
    for first in range(0, len(topks), frame):
        rows = []
        for offset in range(first, min(first + frame, len(topks))):
            rows.extend([(start_token + offset) % model.TOKEN_SPACE] * topks[offset])
        generator.shuffle(rows)
        order.extend(rows)
    return order


def windowed_order(generator, topks, start_token, follow, hold):
    """Shuffle rows within the sender's rule.

    A token that the last row has just released is often sent next, and the oldest
    token is sometimes held back until the rest of the window is complete, so that
    rows arrive up to 63 tokens ahead of a head that has not yet advanced.
    """
    remaining = list(topks)
    oldest = 0
    held = None
    order = []
    preferred = []
    while oldest < len(topks):
        released = [offset for offset in range(oldest, min(oldest + model.WINDOW, len(topks))) if remaining[offset]]
        others = [offset for offset in released if offset != held]
        preferred = [offset for offset in preferred if remaining[offset]]
        if preferred:
            offset = max(preferred) if generator.random() < 0.5 else generator.choice(preferred)
        elif others:
            weights = [(1 + rank) ** -0.5 for rank in range(len(others))]
            offset = generator.choices(others, weights)[0]
        else:
            offset = held
        preferred = []
        order.append((start_token + offset) % model.TOKEN_SPACE)
        remaining[offset] -= 1

        # the oldest token done releases the tokens 32 beyond it
        before = oldest
        while oldest < len(topks) and remaining[oldest] == 0:
            oldest += 1
        if oldest > before:
            held = oldest if generator.random() < hold else None
            if generator.random() < follow:
                preferred = list(range(before + model.WINDOW, min(oldest + model.WINDOW, len(topks))))
    return order


# Streams

def build_rows(generator, order, topks, start_token, header_topk=None, data=None, gates=None, spare=False):
    rows = []
    for index, token in enumerate(order):
        offset = model.token_distance(token, start_token)
        topk = topks[offset] if header_topk is None else header_topk(index, offset)
        gate = gates(index, offset) if gates else random_normal(generator, 120, 134)
        elements = data(index, offset) if data else random_data(generator)
        rows.append(model.Row(token=token, topk=topk, gate=gate, data=elements, spare=generator.getrandbits(4) if spare else 0))
    return rows


def waiting_rows(rows, start_token, default_topk):
    """Count rows that see d of 32 or more while the row before them is still in the pipeline."""
    engine = model.Engine(start_token, default_topk)
    count = 0
    farthest = 0
    previous_head = engine.head
    for row in rows:
        distance = model.token_distance(row.token, previous_head)
        farthest = max(farthest, distance)
        if distance >= model.WINDOW:
            count += 1
        previous_head = engine.head
        engine.send(row)
    return count, farthest


# Cases

def case_smoke(generator):
    start = 0
    topks = [1, 2, 1, 2]
    order = in_order(topks, start)
    gates = [ONE, bf16_integer(2), 0x3F00, bf16_integer(-1), ONE, 0x3F00]

    def data(index, offset):
        return [bf16_integer((element + 3 * index) % 17 - 8) for element in range(model.ROW_ELEMENTS)]

    rows = build_rows(generator, order, topks, start, data=data, gates=lambda index, offset: gates[index])
    return rows, start, 8, None


def case_random(generator):
    start = 0xFFFFA0
    default_topk = 3
    count = 128
    topks = [generator.randint(1, 8) for _ in range(count)]
    for offset in range(count):
        if generator.random() < 0.15:
            topks[offset] = default_topk
    defaulted = {offset for offset in range(count) if topks[offset] == default_topk and generator.random() < 0.8}

    def header_topk(index, offset):
        if offset in defaulted and generator.random() < 0.7:
            return 0
        return topks[offset]

    # draw orders until one makes rows wait often and far enough
    for _ in range(20):
        order = windowed_order(generator, topks, start, follow=0.7, hold=0.1)
        rows = build_rows(generator, order, topks, start, header_topk=header_topk, spare=True)
        waits, farthest = waiting_rows(rows, start, default_topk)
        if waits >= 8 and farthest >= 56:
            break
    else:
        raise model.ModelError(f"random: only {waits} rows wait, farthest d {farthest}")
    print(f"random: {waits} rows see d of 32 or more, up to {farthest}")
    return rows, start, default_topk, None


def case_workload(generator):
    start = 0x000100
    topks = [8] * 96
    order = framed_order(generator, topks, start, 16)
    rows = build_rows(generator, order, topks, start)
    return rows, start, 8, None


def case_uncontended(generator):
    start = 0
    topks = [8] * 64
    rows = build_rows(generator, in_order(topks, start), topks, start)
    return rows, start, 8, None


def case_top1(generator):
    start = 0
    topks = [1] * 256
    rows = build_rows(generator, in_order(topks, start), topks, start)
    return rows, start, 8, None


def case_ahead(generator):
    # Token 5 is completed by the row just before A, so B (token 37, slot 5) must wait.
    start = 5
    topks = [2] + [1] * 32
    order = [5] + list(range(7, 37)) + [5, 6, 37]
    rows = build_rows(generator, order, topks, start)
    return rows, start, 8, None


def case_late_first(generator):
    start = 0
    topks = [2, 1, 1, 1] + [generator.randint(1, 3) for _ in range(12)]
    order = [1, 2, 3, 0, 0] + in_order(topks[4:], 4)
    rows = build_rows(generator, order, topks, start)
    return rows, start, 8, None


def case_restart(generator):
    start = 0x00ABC0
    topks = [generator.randint(1, 4) for _ in range(12)]
    order = framed_order(generator, topks, start, 4)
    rows = build_rows(generator, order, topks, start)
    return rows, start, 8, None


# Error cases

def insert_row(rows, index, row):
    rows.insert(index, row)
    return {index}


def case_error_beyond(generator):
    start = 0x000200
    topks = [generator.randint(1, 3) for _ in range(16)]
    rows = build_rows(generator, in_order(topks, start), topks, start)
    beyond = model.Row(token=(start + 0x400000) % model.TOKEN_SPACE, topk=1, gate=ONE, data=random_data(generator))
    return rows, start, 8, insert_row(rows, 5, beyond)


def case_error_stale(generator):
    # Token start+8 is at least 17 behind any head once token start+56 is in the window.
    start = 0x001000
    topks = [1] * 64
    rows = build_rows(generator, in_order(topks, start), topks, start)
    stale = model.Row(token=start + 8, topk=1, gate=ONE, data=random_data(generator))
    return rows, start, 8, insert_row(rows, 57, stale)


def case_error_mismatch_up(generator):
    start = 0x000300
    topks = [2] * 8
    topks[2] = 3
    order = in_order(topks, start)
    headers = {index: 2 for index, token in enumerate(order) if token == start + 2}
    first = min(headers)
    headers[first + 1] = 3
    headers[first + 2] = 3
    rows = build_rows(generator, order, topks, start, header_topk=lambda index, offset: headers.get(index, topks[offset]))
    return rows, start, 8, {first + 1}


def case_error_mismatch_down(generator):
    start = 0x000340
    topks = [2] * 8
    order = in_order(topks, start)
    first = order.index(start + 2)
    headers = {first: 3, first + 1: 2}
    rows = build_rows(generator, order, topks, start, header_topk=lambda index, offset: headers.get(index, topks[offset]))
    return rows, start, 8, {first + 1}


def case_error_full(generator):
    # Token 0 stays incomplete, so the full slot of token 1 cannot retire under the extra row.
    start = 0x000400
    topks = [2, 1] + [generator.randint(1, 3) for _ in range(6)]
    order = [start, start + 1, start + 1, start] + in_order(topks[2:], start + 2)
    rows = build_rows(generator, order, topks, start)
    return rows, start, 8, {2}


def case_error_default(generator):
    # A CTRL write of 0 keeps DEFAULT_TOPK at 8, so header top-k 0 means 8.
    start = 0x000500
    topks = [8, 8, 8, 2]
    order = in_order(topks, start)
    first_of = {token: order.index(token) for token in set(order)}
    headers = {}
    for index, token in enumerate(order):
        offset = token - start
        if offset == 0:
            headers[index] = 0
        elif offset == 1:
            headers[index] = 2 if index == first_of[token] else 0
        elif offset == 2:
            headers[index] = generator.choice([0, 8])
        else:
            headers[index] = 2
    rows = build_rows(generator, order, topks, start, header_topk=lambda index, offset: headers[index])
    return rows, start, 0, {first_of[start + 1] + 1}


# Floating-point edge cases

POSITIVE_INFINITY = 0x7F80

EDGE_ELEMENTS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x7F7F, 0xFF7F,
    0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81, 0x3F80, 0xBF80, 0x7F00,
    0x7EFF, 0x1F80, 0x1FC0, 0x2000, 0x2040, 0x7180, 0x5F80, 0x2080,
    0x7F12, 0x3FFF,
]

EDGE_GATES = [
    0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0x0000, 0x8000,
    0x0001, 0x8040, 0x1F80, 0x1FC0, 0x2000, 0x7180, 0x4000, 0x3F00,
    0x3FFF, 0x3FC0, 0x3F60, 0x7F7F, 0x0080, 0x5F80,
]

# pairs of elements for two rows of gate 1.0, with the sum that each one aims at
EDGE_PAIRS = [
    (0x4049, 0xC049),  # exact cancellation, +0
    (0xC049, 0x4049),  # exact cancellation, +0
    (0x7F7F, 0xFF7F),  # cancellation at the largest value
    (0x8000, 0x8000),  # -0 stays -0
    (0x8000, 0x0000),  # +0
    (0x0000, 0x8000),  # +0
    (0x8001, 0x8000),  # subnormal input, -0
    (0x8000, 0x3F80),  # -0 first, then 1.0
    (0x7F7F, 0x7F7F),  # overflow to infinity
    (0xFF7F, 0xFF7F),  # overflow to -infinity
    (0x7F00, 0x7F00),  # exactly 2**128
    (0x7F80, 0xFF80),  # opposite infinities, NaN
    (0x7F80, 0x3F80),  # infinity
    (0xFF80, 0xFF80),  # -infinity
    (0x3F80, 0xFF80),  # -infinity
    (0x7FC0, 0x3F80),  # NaN
    (0x3F80, 0xFFC1),  # NaN
    (0x00C0, 0x8080),  # 2**-127, flushed to +0
    (0x80C0, 0x0080),  # -2**-127, flushed to -0
    (0x0100, 0x80C0),  # 2**-127, flushed to +0
    (0x0100, 0x8080),  # 2**-126, smallest normal
    (0x3F80, 0x3B80),  # BF16 tie, stays even
    (0x3F81, 0x3B80),  # BF16 tie, rounds up to even
    (0x3FFF, 0x3B80),  # BF16 tie, carry into the exponent
    (0x7F7F, 0x7B00),  # BF16 tie, carry to infinity
    (0xFF7F, 0xFB00),  # BF16 tie, carry to -infinity
    (0x3F80, 0x3380),  # FP32 tie, stays even
    (0x3F80, 0x3440),  # FP32 tie, rounds up to even
]

# pairs for a row of gate 1.0 followed by a row of gate infinity
INFINITE_PAIRS = [
    (0x7F80, 0x3F80),
    (0xFF80, 0x3F80),
    (0x3F80, 0xBF80),
    (0x3F80, 0x0000),
    (0x7FC0, 0x3F80),
    (0x7F7F, 0x0001),
    (0x8000, 0x8000),
]


def visible_fp32_ties(generator):
    """Find gate and element pairs whose FP32 tie decides the BF16 result, one for each direction.

    The first row gives p1 = m1 * 2**-15 in [1, 2) and the second p2 = m2 * 2**-24, so the
    exact sum S * 2**-24 has a tie bit at the bottom of S. S = 0x2FFFF modulo 2**18 makes the
    tie round up into a BF16 tie that rounds up, and S = 0x10001 keeps a BF16 tie that rounds down.
    """
    targets = {"fp32_tie_up": 0x2FFFF, "fp32_tie_down": 0x10001}
    found = {}
    fractions = list(range(128))
    generator.shuffle(fractions)
    for first_gate in fractions:
        by_residue = {}
        for fraction in range(128):
            product = (128 + fraction) * (128 + first_gate)
            if product >= 1 << 15:
                by_residue.setdefault(product % 512, fraction)
        for second_gate in fractions:
            for fraction in range(128):
                product = (128 + fraction) * (128 + second_gate)
                for sign in (1, -1):
                    for name, target in targets.items():
                        if name in found:
                            continue
                        rest = (target - sign * product) % (1 << 18)
                        if rest % 512:
                            continue
                        if rest // 512 not in by_residue:
                            continue
                        first_fraction = by_residue[rest // 512]
                        total = 512 * (128 + first_fraction) * (128 + first_gate) + sign * product
                        if not (1 << 24) <= total < (1 << 25):
                            continue
                        gates = (0x3F80 | first_gate, 0x3F80 | second_gate)
                        elements = ((126 << 7) | first_fraction, (0x8000 if sign < 0 else 0) | (117 << 7) | fraction)
                        found[name] = (gates, elements)
            if len(found) == len(targets):
                return found
    raise model.ModelError("no visible FP32 tie found")


def bf16_ties(gate):
    # Find elements whose product with the gate is a BF16 tie, one of each parity.
    exponent = min(max(254 - (gate >> 7 & 0xFF), 1), 254)
    ties = {}
    for fraction in range(128):
        element = exponent << 7 | fraction
        product = model.bf16_product(element, gate)
        if product & 0xFFFF == 0x8000 and (product >> 23 & 0xFF) != 0xFF:
            ties.setdefault(product >> 16 & 1, element)
    return list(ties.values())


def edge_fill(generator, elements):
    elements = list(elements)
    while len(elements) < model.ROW_ELEMENTS:
        elements.append(generator.getrandbits(1) << 15 | generator.randint(1, 254) << 7 | generator.getrandbits(7))
    return elements[:model.ROW_ELEMENTS]


def edge_events(tokens):
    """Name the edge cases that the rows of each token reach."""
    events = set()
    for rows in tokens:
        sums = None
        for gate, elements in rows:
            products = [model.bf16_product(element, gate) for element in elements]
            for element, product in zip(elements, products):
                for value in (element, gate):
                    exponent, fraction = value >> 7 & 0xFF, value & 0x7F
                    if exponent == 0 and fraction:
                        events.add("subnormal_input")
                    if exponent == 0xFF and fraction:
                        events.add("nan_input")
                    if exponent == 0xFF and not fraction:
                        events.add("infinite_input")
                finite = all((value >> 7 & 0xFF) not in (0, 0xFF) for value in (element, gate))
                if finite and product & 0x7FFFFFFF == model.INFINITY:
                    events.add("product_overflow")
                if finite and product & 0x7FFFFFFF == 0:
                    events.add("product_flush")
                if product == model.CANONICAL_NAN and not any((value >> 7 & 0xFF) == 0xFF and value & 0x7F for value in (element, gate)):
                    events.add("zero_times_infinity")
            if sums is None:
                sums = products
                if 0x80000000 in products:
                    events.add("negative_zero_first")
                continue
            for old, product in zip(sums, products):
                total = model.fp32_add(old, product)
                finite = all((value >> 23 & 0xFF) not in (0, 0xFF) for value in (old, product))
                if finite and total == 0 and abs_bits(old) == abs_bits(product):
                    events.add("cancellation")
                if finite and total & 0x7FFFFFFF == model.INFINITY:
                    events.add("sum_overflow")
                if finite and abs_bits(total) == 0 and abs_bits(old) != abs_bits(product):
                    events.add("sum_flush")
                if old == 0x80000000 and product == 0x80000000 and total == 0x80000000:
                    events.add("negative_zero_sum")
            sums = [model.fp32_add(old, product) for old, product in zip(sums, products)]
        for total in sums:
            exponent = total >> 23 & 0xFF
            if exponent != 0xFF and total & 0xFFFF == 0x8000:
                events.add("bf16_tie_odd" if total >> 16 & 1 else "bf16_tie_even")
            if exponent != 0xFF and model.fp32_to_bf16(total) & 0x7FFF == POSITIVE_INFINITY:
                events.add("bf16_carry_to_infinity")
    return events


def abs_bits(value):
    return value & 0x7FFFFFFF


EDGE_EVENTS = {
    "subnormal_input", "nan_input", "infinite_input", "product_overflow", "product_flush",
    "zero_times_infinity", "negative_zero_first", "cancellation", "sum_overflow", "sum_flush",
    "negative_zero_sum", "bf16_tie_odd", "bf16_tie_even", "bf16_carry_to_infinity",
}


def case_fpedge(generator):
    start = 0x000010
    tokens = []

    # top-1 rows, every edge element against every edge gate
    for gate in EDGE_GATES:
        tokens.append([(gate, edge_fill(generator, EDGE_ELEMENTS + bf16_ties(gate)))])

    # top-2 sums of chosen pairs
    firsts = [first for first, _ in EDGE_PAIRS]
    seconds = [second for _, second in EDGE_PAIRS]
    tokens.append([(ONE, edge_fill(generator, firsts)), (ONE, edge_fill(generator, seconds))])
    firsts = [first for first, _ in INFINITE_PAIRS]
    seconds = [second for _, second in INFINITE_PAIRS]
    tokens.append([(ONE, edge_fill(generator, firsts)), (POSITIVE_INFINITY, edge_fill(generator, seconds))])
    tokens.append([(0x8000, edge_fill(generator, EDGE_ELEMENTS)), (ONE, edge_fill(generator, [0x8000, 0x0000, 0x3F80, 0x8001] * 4))])

    # FP32 ties that decide the BF16 result
    for name, (gates, elements) in sorted(visible_fp32_ties(generator).items()):
        first = [elements[0]] * 8 + [random_normal(generator, 120, 134) for _ in range(8)]
        second = [elements[1]] * 8 + [random_normal(generator, 120, 134) for _ in range(8)]
        tokens.append([(gates[0], edge_fill(generator, first)), (gates[1], edge_fill(generator, second))])

    # wide random pairs
    for _ in range(2):
        tokens.append([(random_normal(generator, 100, 154), edge_fill(generator, [])) for _ in range(2)])

    events = edge_events(tokens)
    missing = EDGE_EVENTS - events
    if missing:
        raise model.ModelError(f"fpedge misses {sorted(missing)}")

    rows = []
    for offset, token_rows in enumerate(tokens):
        for gate, elements in token_rows:
            rows.append(model.Row(token=start + offset, topk=len(token_rows), gate=gate, data=elements))
    return rows, start, 8, None


CASES = {
    "smoke": (case_smoke, 11),
    "random": (case_random, 12),
    "workload": (case_workload, 13),
    "uncontended": (case_uncontended, 14),
    "top1": (case_top1, 15),
    "fpedge": (case_fpedge, 16),
    "ahead": (case_ahead, 17),
    "late_first": (case_late_first, 18),
    "error_beyond": (case_error_beyond, 19),
    "error_stale": (case_error_stale, 20),
    "error_mismatch_up": (case_error_mismatch_up, 21),
    "error_mismatch_down": (case_error_mismatch_down, 22),
    "error_full": (case_error_full, 23),
    "error_default": (case_error_default, 24),
    "restart": (case_restart, 25),
}


def check_legal(name, rows, start, error_rows):
    legal = [row.token for index, row in enumerate(rows) if index not in error_rows]
    violations = model.sender_violations(legal, start)
    if violations:
        raise model.ModelError(f"{name}: " + "; ".join(violations[:5]))


EXPECTED_ERRORS = {
    "error_beyond": (model.ERROR_BEYOND, 1),
    "error_stale": (model.ERROR_STALE, 1),
    "error_mismatch_up": (model.ERROR_TOPK_MISMATCH, 0),
    "error_mismatch_down": (model.ERROR_TOPK_MISMATCH, 0),
    "error_full": (model.ERROR_SLOT_FULL, 0),
    "error_default": (model.ERROR_TOPK_MISMATCH, 0),
}


def build_case(name):
    function, seed = CASES[name]
    generator = random.Random(seed)
    rows, start, default_topk, error_rows = function(generator)
    error_rows = error_rows or set()
    check_legal(name, rows, start, error_rows)
    engine = model.replay(rows, start, default_topk)

    # every token of the legal rows retires, and only the error row is flagged
    tokens = {row.token for index, row in enumerate(rows) if index not in error_rows}
    if engine.retired_tokens != len(tokens) or engine.head != (start + len(tokens)) % model.TOKEN_SPACE:
        raise model.ModelError(f"{name}: {engine.retired_tokens} of {len(tokens)} tokens retire")
    expected = EXPECTED_ERRORS.get(name, (0, 0))
    if (engine.error, engine.window_drops) != expected:
        raise model.ModelError(f"{name}: error {engine.error:x} and {engine.window_drops} drops, expected {expected}")
    return rows, engine, start, default_topk


def generate(name, directory):
    rows, engine, start, default_topk = build_case(name)
    model.write_case(directory, name, rows, engine, start, default_topk, GENERATOR)
    return rows, engine


def main():
    parser = argparse.ArgumentParser(description="Write the case files")
    parser.add_argument("--out", default=CASES_DIRECTORY)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        rows, engine = generate(name, arguments.out)
        print(f"{name}: {len(rows)} rows, {engine.retired_tokens} tokens retired, "
              f"error {engine.error:x}, window drops {engine.window_drops}, head {engine.head:06x}")


if __name__ == "__main__":
    main()
