"""Nets that revision A1 changes, and the wires of every other net, between A0's and A1's DEF.

python3 a1_nets.py A0_DEF A1_DEF

A net whose pins differ between the two layouts, or that only one of them holds, is a net that
A1's changes name. Every other net must keep its wires and vias exactly, whatever their order
in the DEF.
"""

import re
import sys


def fail(text):
    print(f"FAIL: {text}")
    print("a1 nets: FAIL")
    sys.exit(1)


def read_nets(path):
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    inside = False
    name = None
    lines = []
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = " ".join(lines)
                name = None
    if inside or not nets:
        fail(f"no complete NETS section in {path}")
    return nets


def pins(text):
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wires(text):
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return []
    body = text[match.start():].rstrip(" ;")
    body = re.sub(r"\+ (ROUTED|FIXED|COVER) ", " NEW ", body)
    body = re.split(r"\s\+\s(?!ROUTED|FIXED|COVER)", body)[0]
    return sorted(" ".join(piece.split()) for piece in body.split(" NEW ") if piece.strip())


def main(arguments):
    if len(arguments) != 2:
        fail("usage: a1_nets.py A0_DEF A1_DEF")
    before = read_nets(arguments[0])
    after = read_nets(arguments[1])

    named = sorted(set(before) ^ set(after))
    named += sorted(name for name in set(before) & set(after) if pins(before[name]) != pins(after[name]))
    others = sorted(name for name in set(before) & set(after) if name not in named)
    moved = [name for name in others if wires(before[name]) != wires(after[name])]

    print(f"a1 nets: {len(named)} nets changed by A1, {len(others)} others, {len(moved)} of them with other wires")
    for name in moved[:20]:
        print(f"  moved: {name}")
    if moved:
        fail(f"{len(moved)} nets that A1 does not change have other wires or vias, such as {moved[0]}")
    print("a1 nets: PASS")


if __name__ == "__main__":
    main(sys.argv[1:])
