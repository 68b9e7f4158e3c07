#!/usr/bin/env python3
# Lane test vectors

import argparse
import collections
import random
import struct
import sys

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
SCALE_LATENCY = 2
ACCUM_LATENCY = 3
RESET_LINES = 4


def encode(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to FP32 with the lane rules and name the case."""
    if magnitude == 0:
        return sign << 31, "zero"
    length = magnitude.bit_length()
    drop = length - 24
    exponent = drop + scale + 150

    # flush every result below the normal range
    if exponent <= 0:
        return sign << 31, "flush"

    # round to 24 significant bits, ties to even
    case = "exact"
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest == half:
            case = "tie"
        elif rest != 0:
            case = "inexact"
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << -drop

    if exponent >= 255:
        return (sign << 31) | INFINITY, "overflow" if drop + scale + 150 >= 255 else "overflow by rounding"
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF), case


def bf16_product(data, gate):
    """Exact BF16 x BF16 product in FP32."""
    data_sign, data_exponent, data_fraction = data >> 15, (data >> 7) & 0xFF, data & 0x7F
    gate_sign, gate_exponent, gate_fraction = gate >> 15, (gate >> 7) & 0xFF, gate & 0x7F
    sign = data_sign ^ gate_sign
    data_zero = data_exponent == 0
    gate_zero = gate_exponent == 0
    data_infinity = data_exponent == 0xFF and data_fraction == 0
    gate_infinity = gate_exponent == 0xFF and gate_fraction == 0
    data_nan = data_exponent == 0xFF and data_fraction != 0
    gate_nan = gate_exponent == 0xFF and gate_fraction != 0

    if data_nan or gate_nan or (data_infinity and gate_zero) or (data_zero and gate_infinity):
        return CANONICAL_NAN, "nan"
    if data_infinity or gate_infinity:
        return (sign << 31) | INFINITY, "infinity"
    if data_zero or gate_zero:
        return sign << 31, "zero"
    magnitude = (0x80 | data_fraction) * (0x80 | gate_fraction)
    return encode(sign, magnitude, data_exponent + gate_exponent - 268)


def fp32_add(old, product):
    """FP32 sum with flushed operands, a canonical NaN and ties to even."""
    operands = []
    for word in (old, product):
        sign, exponent, fraction = word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF
        operands.append((sign, exponent, fraction))
    (old_sign, old_exponent, old_fraction), (product_sign, product_exponent, product_fraction) = operands
    old_infinity = old_exponent == 0xFF and old_fraction == 0
    product_infinity = product_exponent == 0xFF and product_fraction == 0
    old_nan = old_exponent == 0xFF and old_fraction != 0
    product_nan = product_exponent == 0xFF and product_fraction != 0

    if old_nan or product_nan or (old_infinity and product_infinity and old_sign != product_sign):
        return CANONICAL_NAN, "nan"
    if old_infinity:
        return old & 0xFF800000, "infinity"
    if product_infinity:
        return product & 0xFF800000, "infinity"

    # sum exactly in units of 2**-149
    total = 0
    for sign, exponent, fraction in operands:
        if exponent != 0:
            value = ((1 << 23) | fraction) << (exponent - 1)
            total += -value if sign else value
    if total == 0:
        negative = old_sign and product_sign and old_exponent == 0 and product_exponent == 0
        return (1 << 31) if negative else 0, "zero"
    return encode(1 if total < 0 else 0, abs(total), -149)


def relation(old, product, result):
    """Name the hard regions that one sum touches, for the coverage summary."""
    names = []
    old_exponent, product_exponent = (old >> 23) & 0xFF, (product >> 23) & 0xFF
    opposite = (old ^ product) >> 31
    finite = 0 < old_exponent < 0xFF and 0 < product_exponent < 0xFF
    if finite and old_exponent == product_exponent and opposite:
        names.append("equal exponents, opposite signs")
    if finite and 24 <= abs(old_exponent - product_exponent) <= 26:
        names.append("exponent difference 24 to 26")
    if 1 <= (result >> 23) & 0xFF <= 2:
        names.append("result exponent 1 or 2")
    if old_exponent == 0 or product_exponent == 0:
        names.append("zero or subnormal operand")
    if old_exponent == 0xFF or product_exponent == 0xFF:
        names.append("infinite or NaN operand")
    return names


def producible(word):
    """True for every word that the scale lane can deliver."""
    exponent, fraction = (word >> 23) & 0xFF, word & 0x7FFFFF
    if exponent == 0:
        return fraction == 0
    if exponent == 0xFF and fraction != 0:
        return word == CANONICAL_NAN
    return True


def accumulate(first, old, product):
    """Slot word after one contribution."""
    if first:
        if not producible(product):
            raise ValueError(f"first contribution of a product the scale lane never gives: {product:08x}")
        return product, "first"
    return fp32_add(old, product)


def self_check():
    """Hold the reference to a few values known by hand."""
    cases = [
        (fp32_add(0x3F800000, 0x3F800000)[0], 0x40000000),
        (fp32_add(0x3F800000, 0xBF800000)[0], 0x00000000),
        (fp32_add(0x80000000, 0x80000000)[0], 0x80000000),
        (fp32_add(0x80000000, 0x00000000)[0], 0x00000000),
        (fp32_add(0x807FFFFF, 0x80000001)[0], 0x80000000),
        (fp32_add(0x3F800000, 0x33800000)[0], 0x3F800000),
        (fp32_add(0x3F800001, 0x33800000)[0], 0x3F800002),
        (fp32_add(0x3F800000, 0x33800001)[0], 0x3F800001),
        (fp32_add(0x7F7FFFFF, 0x72800000)[0], 0x7F7FFFFF),
        (fp32_add(0x7F7FFFFF, 0x73000000)[0], 0x7F800000),
        (fp32_add(0x7F7FFFFE, 0x73000000)[0], 0x7F7FFFFE),
        (fp32_add(0x7F7FFFFF, 0x73800000)[0], 0x7F800000),
        (fp32_add(0x00800001, 0x80800000)[0], 0x00000000),
        (fp32_add(0x01000001, 0x80800000)[0], 0x00800002),
        (fp32_add(0x7F800000, 0xFF800000)[0], CANONICAL_NAN),
        (fp32_add(0xFF800000, 0x3F800000)[0], 0xFF800000),
        (fp32_add(0x7F800001, 0x3F800000)[0], CANONICAL_NAN),
        (bf16_product(0x3F80, 0x3F80)[0], 0x3F800000),
        (bf16_product(0x3FC0, 0x3FC0)[0], 0x40100000),
        (bf16_product(0xBF80, 0x0000)[0], 0x80000000),
        (bf16_product(0x1F80, 0x1F80)[0], 0x00000000),
        (bf16_product(0x9F80, 0x1F80)[0], 0x80000000),
        (bf16_product(0x7F00, 0x7F00)[0], 0x7F800000),
        (bf16_product(0x7F80, 0x8000)[0], CANONICAL_NAN),
        (bf16_product(0x7F80, 0xBF80)[0], 0xFF800000),
        (bf16_product(0x0001, 0x7F80)[0], CANONICAL_NAN),
        (bf16_product(0x2000, 0x2000)[0], 0x00800000),
    ]
    for number, (got, expected) in enumerate(cases):
        if got != expected:
            raise SystemExit(f"generate: reference self-check {number} gives {got:08x}, expected {expected:08x}")


def host_check(rng, count):
    """Hold the reference to the host's own float32 rounding where both rule sets agree."""
    def to_float(word):
        return struct.unpack(">f", struct.pack(">I", word))[0]

    def to_word(value):
        return struct.unpack(">I", struct.pack(">f", value))[0]

    sums = products = 0
    while sums < count or products < count:
        old = fp32(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
        product = partner(rng, old)
        expected, _ = fp32_add(old, product)
        exponent = (expected >> 23) & 0xFF
        if 0 < (product >> 23) & 0xFF < 0xFF and 0 < exponent < 0xFF and sums < count:
            # double rounding is harmless here, because a double holds more than twice the bits
            host = to_word(to_float(old) + to_float(product))
            if host != expected:
                raise SystemExit(f"generate: reference sum {old:08x} + {product:08x} gives {expected:08x}, host {host:08x}")
            sums += 1
        data, gate = random_pair(rng)
        expected, _ = bf16_product(data, gate)
        exponent = (expected >> 23) & 0xFF
        if 0 < (data >> 7) & 0xFF < 0xFF and 0 < (gate >> 7) & 0xFF < 0xFF and 0 < exponent < 0xFF:
            host = to_word(to_float(data << 16) * to_float(gate << 16))
            if host != expected:
                raise SystemExit(f"generate: reference product {data:04x} x {gate:04x} gives {expected:08x}, host {host:08x}")
            products += 1
    print(f"generate: reference agrees with host float32 on {sums} sums and {products} products")


# FP32 edge values
FP32_EDGES = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x81000001,
    0x33800000, 0x33000000, 0xB3800001, 0x34000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0xBF7FFFFF, 0x3F000000,
    0x4B800000, 0xCB7FFFFF,
    0x7F000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x73000000, 0x73800000, 0xF3800001,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF,
]

# BF16 edge values
BF16_EDGES = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0040,
    0x0080, 0x8080, 0x00FF, 0x1F80, 0x2000, 0x2080, 0xA07F,
    0x3F80, 0xBF80, 0x3FFF, 0x3FC0, 0x3F81, 0xC000,
    0x5F80, 0x5FFF, 0x7F00, 0x7F7F, 0xFF7F,
    0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0x7FFF,
]


def fp32(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_value(rng):
    """FP32 operand drawn toward the hard regions."""
    kind = rng.choices(
        ["uniform", "normal", "middle", "large", "tiny", "ones", "zero", "special"],
        [10, 22, 20, 10, 12, 10, 8, 8])[0]
    sign = rng.getrandbits(1)
    fraction = rng.getrandbits(23)
    if kind == "uniform":
        return rng.getrandbits(32)
    if kind == "normal":
        return fp32(sign, rng.randint(1, 254), fraction)
    if kind == "middle":
        return fp32(sign, rng.randint(100, 154), fraction)
    if kind == "large":
        return fp32(sign, rng.randint(250, 254), fraction)
    if kind == "tiny":
        return fp32(sign, rng.randint(1, 4), fraction)
    if kind == "ones":
        return fp32(sign, rng.choice([254, 253, rng.randint(1, 254)]), 0x7FFFFF - rng.getrandbits(rng.randint(0, 4)))
    if kind == "zero":
        return fp32(sign, 0, rng.choice([0, fraction]))
    return fp32(sign, 0xFF, rng.choice([0, 0, fraction, 0x400000]))


def partner(rng, value):
    """Second operand that makes a hard sum with value."""
    sign, exponent, fraction = value >> 31, (value >> 23) & 0xFF, value & 0x7FFFFF
    if exponent in (0, 0xFF):
        return random_value(rng)
    kind = rng.choices(
        ["random", "cancel", "near", "far", "tie", "carry", "ceiling", "tiny", "zero", "special"],
        [10, 18, 10, 16, 16, 8, 6, 6, 5, 5])[0]
    if kind == "random":
        return random_value(rng)
    if kind == "cancel":
        flips = rng.getrandbits(rng.randint(0, 23))
        return fp32(sign ^ 1, exponent, fraction ^ flips)
    if kind == "near":
        other = exponent + rng.choice([-1, 1])
        if not 1 <= other <= 254:
            other = exponent
        low = rng.randint(0, 23)
        return fp32(sign ^ 1, other, (fraction & ~((1 << low) - 1)) | rng.getrandbits(low))
    if kind == "far":
        distance = rng.randint(22, 28)
        other = exponent - distance
        if other < 1:
            other = min(254, exponent + distance)
        return fp32(rng.getrandbits(1), other, rng.getrandbits(23))
    if kind == "tie":
        distance = rng.randint(1, 25)
        other = exponent - distance
        if other < 1:
            return random_value(rng)
        significand = (1 << 23) | rng.getrandbits(23)
        if distance <= 24:
            low = 1 << (distance - 1)
            significand = (significand & ~((1 << distance) - 1)) | low | (1 << 23)
        return fp32(rng.getrandbits(1), other, significand)
    if kind == "carry":
        other = exponent - rng.randint(0, 2)
        return fp32(sign, max(1, other), rng.getrandbits(23) | 0x700000)
    if kind == "ceiling":
        if exponent <= 24:
            return random_value(rng)
        return fp32(sign, exponent - 24, rng.getrandbits(23))
    if kind == "tiny":
        return fp32(sign ^ rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
    if kind == "zero":
        return fp32(rng.getrandbits(1), 0, rng.choice([0, rng.getrandbits(23)]))
    return fp32(rng.getrandbits(1), 0xFF, rng.choice([0, 0, rng.getrandbits(23), 0x400000]))


def random_bf16(rng):
    """BF16 operand drawn toward the hard regions."""
    kind = rng.choices(
        ["uniform", "normal", "ones", "zero", "special"],
        [25, 45, 12, 10, 8])[0]
    sign = rng.getrandbits(1)
    fraction = rng.getrandbits(7)
    if kind == "uniform":
        return rng.getrandbits(16)
    if kind == "normal":
        return (sign << 15) | (rng.randint(1, 254) << 7) | fraction
    if kind == "ones":
        return (sign << 15) | (rng.randint(1, 254) << 7) | (0x7F - rng.getrandbits(2))
    if kind == "zero":
        return (sign << 15) | rng.choice([0, fraction])
    return (sign << 15) | (0xFF << 7) | rng.choice([0, 0, fraction, 0x40])


def random_pair(rng):
    """BF16 data and gate, with the product often at either end of the FP32 range."""
    kind = rng.choices(["free", "overflow", "underflow"], [60, 20, 20])[0]
    data = random_bf16(rng)
    gate = random_bf16(rng)
    if kind == "free":
        return data, gate
    data_exponent = rng.randint(1, 254)
    if kind == "overflow":
        gate_exponent = rng.randint(376, 383) - data_exponent
    else:
        gate_exponent = rng.randint(122, 130) - data_exponent
    if not 1 <= gate_exponent <= 254:
        return data, gate
    data = (data & 0x807F) | (data_exponent << 7)
    gate = (gate & 0x807F) | (gate_exponent << 7)
    return data, gate


def sanitize(product):
    """Map a word onto the nearest one that the scale lane can deliver."""
    if producible(product):
        return product
    if (product >> 23) & 0xFF == 0:
        return product & 0x80000000
    return CANONICAL_NAN


def directed():
    """Edge-value pairs for each of the three streams."""
    scale = [(data, gate) for data in BF16_EDGES for gate in BF16_EDGES]
    accum = [(0, old, product) for old in FP32_EDGES for product in FP32_EDGES]
    accum += [(1, old, sanitize(product)) for product in FP32_EDGES for old in FP32_EDGES[::7]]
    chain = []
    for index, (data, gate) in enumerate(scale):
        chain.append((data, gate, index % 2, FP32_EDGES[index % len(FP32_EDGES)]))
    return scale, accum, chain


def main():
    parser = argparse.ArgumentParser(description="Generate lane test vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=240000, help="random lines")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    self_check()
    rng = random.Random(arguments.seed)
    host_check(random.Random(arguments.seed + 1), 20000)
    scale_directed, accum_directed, chain_directed = directed()
    directed_lines = max(len(scale_directed), len(accum_directed), len(chain_directed))
    random_start = RESET_LINES + directed_lines
    total_lines = random_start + arguments.count

    # valid pipelines, cleared by every reset
    scale_pipe = [None] * SCALE_LATENCY
    accum_pipe = [None] * ACCUM_LATENCY
    chain_pipe = [None] * (SCALE_LATENCY + ACCUM_LATENCY)
    checks = collections.Counter()
    cases = collections.Counter()
    reset_left = RESET_LINES
    lines = []

    for line in range(total_lines):
        if line % 50000 == 0:
            print(f"generate: line {line} of {total_lines}", flush=True)

        # pick this line's operands
        accum_first = 0
        if line < random_start:
            index = max(0, line - RESET_LINES)
            data, gate = scale_directed[index % len(scale_directed)]
            accum_first, old, product = accum_directed[index % len(accum_directed)]
            chain_data, chain_gate, chain_first, chain_old = chain_directed[index % len(chain_directed)]
            scale_first = chain_first
            valid = 1
        else:
            data, gate = random_pair(rng)
            scale_first = rng.random() < 0.3
            value = random_value(rng)
            other = partner(rng, value)
            old, product = (value, other) if rng.getrandbits(1) else (other, value)
            accum_first = int(rng.random() < 0.2)
            if accum_first:
                product = sanitize(product)
            chain_data, chain_gate = data, gate
            chain_first = scale_first
            chain_old = None
            valid = int(rng.random() < 0.9)
            if reset_left == 0 and rng.random() < 1 / 2000:
                reset_left = rng.randint(1, 4)

        # run the references
        expect_product, product_case = bf16_product(data, gate)
        expect_sum, sum_case = accumulate(accum_first, old, product)
        chain_product, _ = bf16_product(chain_data, chain_gate)
        if chain_old is None:
            chain_old = partner(rng, chain_product) if rng.random() < 0.8 else random_value(rng)
        expect_chain, chain_case = accumulate(chain_first, chain_old, chain_product)

        # advance the valid pipelines
        reset = 1 if reset_left > 0 else 0
        if reset:
            reset_left -= 1
            scale_pipe = [None] * SCALE_LATENCY
            accum_pipe = [None] * ACCUM_LATENCY
            chain_pipe = [None] * (SCALE_LATENCY + ACCUM_LATENCY)
        else:
            item = line if valid else None
            scale_pipe = [item] + scale_pipe[:-1]
            accum_pipe = [item] + accum_pipe[:-1]
            chain_pipe = [item] + chain_pipe[:-1]
            checks["scale"] += scale_pipe[-1] is not None
            checks["accum"] += accum_pipe[-1] is not None
            checks["chain"] += chain_pipe[-1] is not None
        if valid and not reset:
            cases["scale " + product_case] += 1
            cases["accum " + sum_case] += 1
            cases["chain " + chain_case] += 1
            if (data >> 7) & 0xFF == 0 and data & 0x7F or (gate >> 7) & 0xFF == 0 and gate & 0x7F:
                cases["scale subnormal operand"] += 1
            if not accum_first:
                for name in relation(old, product, expect_sum):
                    cases["accum " + name] += 1

        scan = int(line >= random_start and rng.random() < 0.05)
        lines.append(
            f"{reset} {scan} {valid} {int(scale_first)} {data:04x} {gate:04x} {accum_first} "
            f"{product:08x} {old:08x} {chain_old:08x} "
            f"{expect_product:08x} {expect_sum:08x} {expect_chain:08x}\n")

    with open(arguments.out, "w") as output:
        output.write(f"lanes {total_lines} {checks['scale']} {checks['accum']} {checks['chain']}\n")
        output.writelines(lines)
        output.write("end\n")

    print(f"generate: {total_lines} lines, {directed_lines} directed, "
          f"checks scale {checks['scale']} accum {checks['accum']} chain {checks['chain']}")
    for name in sorted(cases):
        print(f"generate: case {name:40s} {cases[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
