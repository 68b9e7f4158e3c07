# Cantaloupe-CRE reference model

import argparse
import os
from dataclasses import dataclass, field

TOKEN_SPACE = 1 << 24
WINDOW = 32
ROW_BEATS = 8
BEAT_ELEMENTS = 8
ROW_ELEMENTS = ROW_BEATS * BEAT_ELEMENTS
DEFAULT_TOPK_RESET = 8

CANONICAL_NAN = 0x7FC00000
CANONICAL_NAN_BF16 = 0x7FC0
INFINITY = 0x7F800000

ERROR_BEYOND = 1 << 0
ERROR_STALE = 1 << 1
ERROR_TOPK_MISMATCH = 1 << 2
ERROR_SLOT_FULL = 1 << 3

INFO_FIELDS = (
    "rows",
    "retire_beats",
    "start_token",
    "default_topk",
    "error",
    "window_drops",
    "head",
    "retired_tokens",
)


class ModelError(Exception):
    pass


# BF16 x BF16 product, exact in FP32

def _fp32_pack(sign, magnitude, scale):
    # Pack sign * magnitude * 2**scale, whose significant bits must fit in 24.
    length = magnitude.bit_length()
    exponent = length - 24 + scale + 150
    if exponent >= 255:
        return (sign << 31) | INFINITY
    if exponent <= 0:
        return sign << 31
    if length > 24:
        fraction = (magnitude >> (length - 24)) & 0x7FFFFF
    else:
        fraction = (magnitude << (24 - length)) & 0x7FFFFF
    return (sign << 31) | (exponent << 23) | fraction


def bf16_product(a, b):
    sign_a, exponent_a, fraction_a = a >> 15 & 1, a >> 7 & 0xFF, a & 0x7F
    sign_b, exponent_b, fraction_b = b >> 15 & 1, b >> 7 & 0xFF, b & 0x7F
    sign = sign_a ^ sign_b
    nan = (exponent_a == 0xFF and fraction_a) or (exponent_b == 0xFF and fraction_b)
    infinite_a = exponent_a == 0xFF and not fraction_a
    infinite_b = exponent_b == 0xFF and not fraction_b
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0

    if nan or (infinite_a and zero_b) or (infinite_b and zero_a):
        return CANONICAL_NAN
    if infinite_a or infinite_b:
        return (sign << 31) | INFINITY
    if zero_a or zero_b:
        return sign << 31

    # 16-bit significand product, value = product * 2**(ea + eb - 268)
    product = (0x80 | fraction_a) * (0x80 | fraction_b)
    return _fp32_pack(sign, product, exponent_a + exponent_b - 268)


# FP32 addition, flushed operands, ties to even

def _fp32_fields(x):
    return x >> 31 & 1, x >> 23 & 0xFF, x & 0x7FFFFF


def fp32_add(x, p):
    sign_x, exponent_x, fraction_x = _fp32_fields(x)
    sign_p, exponent_p, fraction_p = _fp32_fields(p)
    nan = (exponent_x == 0xFF and fraction_x) or (exponent_p == 0xFF and fraction_p)
    infinite_x = exponent_x == 0xFF and not fraction_x
    infinite_p = exponent_p == 0xFF and not fraction_p

    if nan or (infinite_x and infinite_p and sign_x != sign_p):
        return CANONICAL_NAN
    if infinite_x:
        return x
    if infinite_p:
        return p

    # signed integer significands on a common scale of 2**(lower - 150)
    terms = []
    for sign, exponent, fraction in ((sign_x, exponent_x, fraction_x), (sign_p, exponent_p, fraction_p)):
        if exponent == 0:
            terms.append((sign, 0, 1))
        else:
            terms.append((sign, 0x800000 | fraction, exponent))
    lower = min(terms[0][2], terms[1][2])
    total = 0
    for sign, significand, exponent in terms:
        value = significand << (exponent - lower)
        total += -value if sign else value

    if total == 0:
        return 0x80000000 if (sign_x and sign_p and terms[0][1] == 0 and terms[1][1] == 0) else 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # flush an exact sum below 2**-126
    length = magnitude.bit_length()
    if length + lower < 25:
        return sign << 31

    # round to 24 significant bits, ties to even
    scale = lower - 150
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        magnitude = kept
        scale += drop
    return _fp32_pack(sign, magnitude, scale)


# FP32 to BF16, ties to even

def fp32_to_bf16(x):
    _, exponent, fraction = _fp32_fields(x)
    if exponent == 0xFF and fraction:
        return CANONICAL_NAN_BF16
    return ((x + 0x7FFF + (x >> 16 & 1)) >> 16) & 0xFFFF


# Rows and slots

@dataclass
class Row:
    token: int
    topk: int
    gate: int
    data: list
    spare: int = 0

    def header(self):
        return (self.gate << 32) | (self.spare << 28) | (self.topk << 24) | self.token

    @classmethod
    def from_header(cls, header, data):
        return cls(
            token=header & 0xFFFFFF,
            topk=header >> 24 & 0xF,
            spare=header >> 28 & 0xF,
            gate=header >> 32 & 0xFFFF,
            data=list(data),
        )


@dataclass
class Slot:
    valid: bool = False
    tag: int = 0
    topk: int = 0
    accepted: int = 0
    written: int = 0
    sums: list = field(default_factory=lambda: [0] * ROW_ELEMENTS)


def token_distance(token, head):
    return (token - head) % TOKEN_SPACE


def effective_default(default_topk):
    # A CTRL write of 0 leaves DEFAULT_TOPK at its reset value.
    return default_topk if default_topk else DEFAULT_TOPK_RESET


class Engine:
    """Slot tracker, lanes and retire, replayed in arrival order without cycle timing.

    Every accepted row is written at once, and every complete head slot retires at
    once, so the model head is the latest head that any legal timing can reach.
    The lowest head that timing allows is tracked beside it, and a row whose
    outcome differs between the two raises ModelError when strict is set.
    """

    def __init__(self, start_token, default_topk=DEFAULT_TOPK_RESET, strict=True):
        self.head = start_token % TOKEN_SPACE
        self.lowest_head = self.head
        self.default_topk = effective_default(default_topk)
        self.strict = strict
        self.slots = [Slot() for _ in range(WINDOW)]
        self.error = 0
        self.window_drops = 0
        self.retired_tokens = 0
        self.retire_beats = []
        self.rows = 0
        self.outcomes = []

    def _retire(self):
        # each pass frees one valid slot, so the window bounds the loop
        for _ in range(WINDOW):
            slot = self.slots[self.head % WINDOW]
            if not (slot.valid and slot.written == slot.topk):
                return
            for beat in range(ROW_BEATS):
                elements = slot.sums[beat * BEAT_ELEMENTS:(beat + 1) * BEAT_ELEMENTS]
                self.retire_beats.append(pack_beat([fp32_to_bf16(x) for x in elements]))
            self.slots[self.head % WINDOW] = Slot()
            self.head = (self.head + 1) % TOKEN_SPACE
            self.retired_tokens += 1

    def _window_class(self, distance):
        if distance < WINDOW:
            return "window"
        if distance < 2 * WINDOW:
            return "ahead"
        if distance < TOKEN_SPACE // 2:
            return "beyond"
        return "stale"

    def _check_timing(self, row):
        # Compare the row's class at the model head and at the lowest legal head.
        latest = token_distance(row.token, self.head)
        earliest = token_distance(row.token, self.lowest_head)
        lag = token_distance(self.head, self.lowest_head)
        if earliest < lag:
            raise ModelError(f"row {self.rows} (token {row.token:06x}) is stale or in the window depending on timing")
        first = self._window_class(earliest)
        last = self._window_class(latest)
        if first in ("window", "ahead") and last == "window":
            return
        if first != last:
            raise ModelError(f"row {self.rows} (token {row.token:06x}) is {first} or {last} depending on timing")

    def send(self, row):
        if len(row.data) != ROW_ELEMENTS:
            raise ModelError(f"row {self.rows} has {len(row.data)} elements")
        self._retire()
        if self.strict:
            self._check_timing(row)
        outcome = self._handle(row)
        self.outcomes.append(outcome)
        self.rows += 1
        self._retire()
        return outcome

    def _handle(self, row):
        kind = self._window_class(token_distance(row.token, self.head))
        if kind == "ahead":
            raise ModelError(f"row {self.rows} (token {row.token:06x}) waits forever with the head at {self.head:06x}")
        if kind == "beyond":
            self.error |= ERROR_BEYOND
            self.window_drops += 1
            return "beyond"
        if kind == "stale":
            self.error |= ERROR_STALE
            self.window_drops += 1
            return "stale"

        # in the window, so the lowest head lies within 31 tokens of this one
        candidate = (row.token - (WINDOW - 1)) % TOKEN_SPACE
        if token_distance(candidate, self.lowest_head) < TOKEN_SPACE // 2:
            self.lowest_head = candidate

        slot = self.slots[row.token % WINDOW]
        topk = row.topk if row.topk else self.default_topk

        # rule 1: full slot
        if slot.valid and slot.accepted == slot.topk:
            self.error |= ERROR_SLOT_FULL
            return "slot_full"

        products = [bf16_product(element, row.gate) for element in row.data]

        # rule 2: first contribution
        if not slot.valid:
            slot.valid = True
            slot.tag = row.token
            slot.topk = topk
            slot.accepted = 1
            slot.sums = products
            slot.written = 1
            return "first"

        # rule 3: later contribution
        if slot.tag != row.token:
            raise ModelError(f"slot {row.token % WINDOW} holds token {slot.tag:06x}, not {row.token:06x}")
        outcome = "added"
        slot.accepted += 1
        if topk != slot.topk:
            self.error |= ERROR_TOPK_MISMATCH
            slot.topk = max(topk, slot.accepted)
            outcome = "mismatch"
        slot.sums = [fp32_add(x, p) for x, p in zip(slot.sums, products)]
        slot.written += 1
        return outcome

    def info(self, start_token, default_topk):
        return [
            self.rows,
            len(self.retire_beats),
            start_token,
            default_topk,
            self.error,
            self.window_drops,
            self.head,
            self.retired_tokens,
        ]


def replay(rows, start_token, default_topk=DEFAULT_TOPK_RESET, strict=True):
    engine = Engine(start_token, default_topk, strict)
    for row in rows:
        engine.send(row)
    return engine


# Sender rules

def sender_violations(tokens, start_token):
    """Return the sender's rule violations of a stream of row tokens, in send order.

    A row of token t must follow every row of every token up to t-32. A rule that
    orders t only after t-32 itself is not enough: rows (s), (s+1 complete),
    (s+33), (s) leave the row of s+33 waiting behind the head s for good.
    """
    violations = []
    first_index = {}
    last_index = {}
    for index, token in enumerate(tokens):
        offset = token_distance(token, start_token)
        if offset >= TOKEN_SPACE // 2:
            violations.append(f"row {index}: token {token:06x} lies before the start token {start_token:06x}")
            continue
        first_index.setdefault(offset, index)
        last_index[offset] = index

    if not first_index:
        return violations
    highest = max(first_index)
    for offset in range(highest + 1):
        if offset not in first_index:
            violations.append(f"token {(start_token + offset) % TOKEN_SPACE:06x} receives no row")

    # latest row of any token up to each offset
    latest = []
    running = -1
    for offset in range(highest + 1):
        running = max(running, last_index.get(offset, -1))
        latest.append(running)
    for offset, index in sorted(first_index.items()):
        earlier = offset - WINDOW
        if earlier >= 0 and latest[earlier] > index:
            violations.append(
                f"row {index}: token {(start_token + offset) % TOKEN_SPACE:06x} is sent before "
                f"row {latest[earlier]} of token {tokens[latest[earlier]]:06x}"
            )
    return violations


# Case files

def pack_beat(elements):
    word = 0
    for position, element in enumerate(elements):
        word |= (element & 0xFFFF) << (16 * position)
    return word


def unpack_beat(word):
    return [word >> (16 * position) & 0xFFFF for position in range(BEAT_ELEMENTS)]


def row_beats(row):
    return [pack_beat(row.data[beat * BEAT_ELEMENTS:(beat + 1) * BEAT_ELEMENTS]) for beat in range(ROW_BEATS)]


CASE_WIDTHS = {"hdr": 12, "dat": 32, "exp": 32, "info": 8}


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if number == 1 and text.startswith("//"):
                continue
            if len(text) != digits:
                raise ModelError(f"{path}:{number}: expected {digits} hex digits, found {text!r}")
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_case(directory, name):
    base = os.path.join(directory, name)
    files = {kind: read_hex(f"{base}.{kind}.hex", digits) for kind, digits in CASE_WIDTHS.items()}
    if len(files["info"]) != len(INFO_FIELDS):
        raise ModelError(f"{base}.info.hex: expected {len(INFO_FIELDS)} fields")
    if len(files["dat"]) != ROW_BEATS * len(files["hdr"]):
        raise ModelError(f"{base}: {len(files['hdr'])} headers but {len(files['dat'])} beats")
    rows = []
    for index, header in enumerate(files["hdr"]):
        data = []
        for word in files["dat"][index * ROW_BEATS:(index + 1) * ROW_BEATS]:
            data.extend(unpack_beat(word))
        rows.append(Row.from_header(header, data))
    info = dict(zip(INFO_FIELDS, files["info"]))
    return rows, files["exp"], info


def write_case(directory, name, rows, engine, start_token, default_topk, generator):
    base = os.path.join(directory, name)
    header = f"generated by {generator}, case {name}"
    beats = [beat for row in rows for beat in row_beats(row)]
    write_hex(f"{base}.hdr.hex", [row.header() for row in rows], 12, header)
    write_hex(f"{base}.dat.hex", beats, 32, header)
    write_hex(f"{base}.exp.hex", engine.retire_beats, 32, header)
    write_hex(f"{base}.info.hex", engine.info(start_token, default_topk), 8, header)


def main():
    parser = argparse.ArgumentParser(description="Replay case files and compare them with their expected results")
    parser.add_argument("directory")
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()
    failures = 0
    for name in arguments.names:
        rows, expected, info = read_case(arguments.directory, name)
        engine = replay(rows, info["start_token"], info["default_topk"])
        found = engine.info(info["start_token"], info["default_topk"])
        wanted = [info[field] for field in INFO_FIELDS]
        good = engine.retire_beats == expected and found == wanted
        failures += not good
        print(f"{name}: {len(rows)} rows, {engine.retired_tokens} tokens, {'match' if good else 'MISMATCH'}")
    print(f"{len(arguments.names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
