#!/usr/bin/env python3
# Fixed order of the hand-off views

import re
import sys

SELF = "flow/scripts/views_order.py"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text.lower())], text


# Liberty


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []
        self.tail = None

    def kind(self):
        return self.head.strip().split("(")[0].strip()

    def name(self):
        match = re.match(r'\s*\w+\s*\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % key, item)
                if match:
                    return match.group(1).strip()
        return ""

    def lines(self):
        yield self.head
        for item in self.items:
            if isinstance(item, str):
                yield item
            else:
                yield from item.lines()
        yield self.tail


def parse_liberty(lines):
    top = Group(None)
    stack = [top]
    for line in lines:
        stripped = line.strip()
        if stripped.endswith("{") and not stripped.startswith("/*"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                raise SystemExit("unbalanced closing brace")
            stack.pop().tail = line
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise SystemExit("%d groups left open" % (len(stack) - 1))
    return top


# Groups whose order means nothing, with the key that fixes it
LIBERTY_KEYS = {
    "lu_table_template": lambda group: natural(group.name()),
    "type": lambda group: natural(group.name()),
    "cell": lambda group: natural(group.name()),
    "bus": lambda group: natural(group.name()),
    "pin": lambda group: natural(group.name()),
    "timing": lambda group: (
        group.attribute("related_pin"),
        group.attribute("timing_type"),
        group.attribute("timing_sense"),
        group.attribute("when"),
        "\n".join(group.lines()),
    ),
    "internal_power": lambda group: (
        group.attribute("related_pin"),
        group.attribute("when"),
        "\n".join(group.lines()),
    ),
}


def order_liberty(group):
    for item in group.items:
        if isinstance(item, Group):
            order_liberty(item)
    for kind, key in LIBERTY_KEYS.items():
        slots = [at for at, item in enumerate(group.items) if isinstance(item, Group) and item.kind() == kind]
        ordered = sorted((group.items[at] for at in slots), key=key)
        for at, item in zip(slots, ordered):
            group.items[at] = item


def liberty(lines):
    top = parse_liberty(lines)
    order_liberty(top)
    return [line for item in top.items for line in ([item] if isinstance(item, str) else item.lines())]


# LEF


def rect_key(line):
    return [float(word) if re.match(r"^-?[0-9.]+$", word) else 0.0 for word in line.split()[1:]] + [line]


# Sort the LAYER runs of a PORT or OBS section, and the shapes within each run
def order_layers(body):
    runs = []
    for line in body:
        if line.strip().startswith("LAYER"):
            runs.append([line, []])
        elif runs:
            runs[-1][1].append(line)
        else:
            raise SystemExit("shape before any LAYER: " + line.strip())
    runs.sort(key=lambda run: natural(run[0].strip()))
    return [line for head, shapes in runs for line in [head] + sorted(shapes, key=rect_key)]


def lef(lines):
    result = []
    at = 0
    while at < len(lines):
        line = lines[at]
        words = line.split()
        if words[:1] == ["MACRO"]:
            result.append(line)
            at += 1
            blocks = []
            while lines[at].split()[:1] != ["END"] or lines[at].split()[1:2] != [words[1]]:
                head = lines[at].split()
                if head[:1] == ["PIN"]:
                    end = at + 1
                    while lines[end].split() != ["END", head[1]]:
                        end += 1
                    blocks.append(("pin", head[1], lef_pin(lines[at:end + 1])))
                    at = end + 1
                elif head[:1] == ["OBS"]:
                    end = at + 1
                    while lines[end].split() != ["END"]:
                        end += 1
                    blocks.append(("obs", "", [lines[at]] + order_layers(lines[at + 1:end]) + [lines[end]]))
                    at = end + 1
                else:
                    blocks.append(("line", "", [lines[at]]))
                    at += 1
            slots = [index for index, block in enumerate(blocks) if block[0] == "pin"]
            pins = sorted((blocks[index] for index in slots), key=lambda block: natural(block[1]))
            for index, block in zip(slots, pins):
                blocks[index] = block
            for block in blocks:
                result.extend(block[2])
            continue
        result.append(line)
        at += 1
    return result


def lef_pin(lines):
    head = []
    ports = []
    at = 0
    while at < len(lines) - 1:
        if lines[at].split() == ["PORT"]:
            end = at + 1
            while lines[end].split() != ["END"]:
                end += 1
            ports.append([lines[at]] + order_layers(lines[at + 1:end]) + [lines[end]])
            at = end + 1
        elif ports:
            raise SystemExit("statement after the ports of " + lines[0].strip() + ": " + lines[at].strip())
        else:
            head.append(lines[at])
            at += 1
    ports.sort(key=lambda port: "\n".join(port))
    return head + [line for port in ports for line in port] + [lines[-1]]


def main(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        lines = text.split("\n")
        if lines[-1] == "":
            lines.pop()
        if SELF not in lines[0]:
            raise SystemExit("%s: the first line does not name %s" % (path, SELF))
        ordered = lef(lines) if path.endswith(".lef") else liberty(lines)
        if sorted(ordered) != sorted(lines):
            raise SystemExit("%s: ordering changed the lines themselves" % path)
        moved = sum(1 for old, new in zip(lines, ordered) if old != new)
        with open(path, "w") as handle:
            handle.write("\n".join(ordered) + "\n")
        print("Ordered %s: %d of %d lines moved" % (path, moved, len(lines)))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: views_order.py FILE.lib|FILE.lef ...")
    main(sys.argv[1:])
