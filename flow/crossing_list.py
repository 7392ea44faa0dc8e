"""Crossing list of the middle row by unit, from the RTL's top level.

python3 flow/crossing_list.py TOP.json, where TOP.json is the top level written by Yosys with
the hierarchy kept (make crossing_list). Every bit of a top-level net is counted once when its
ends lie on both sides of the middle row, by the sides below.
"""
import collections
import json
import re
import sys

# Sides of the units and bank ports in the floorplan: north of the middle row (N) or south (S).
# The middle row is turned MX, so port 0 of its banks faces north and port 1 south. The late
# read registers stand with their readers, north, and the mode copy with the south cluster.
SIDES = [
    (r"u_north|u_sequencer|u_normalizer|u_ingest|u_project|u_regs|u_\w+_gate|u_\w+_reset", "N"),
    (r"u_south", "S"),
    (r"(cov[0-3]|varmean|frame|mode\d)\.p0", "N"),
    (r"cov[4-7]\.p0|(varmean|frame|mode\d)\.p1", "S"),
    (r"late:mode_copy", "S"),
    (r"late:.*", "N"),
    (r"port:.*", "N"),
]

GROUPS = [
    ("Y rows and saturation flags of the south lanes", r"south_y"),
    ("returned sum, lane and valid", r"return_"),
    ("reduced sum and growth flags of the south cluster", r"south_(sum|flag)"),
    ("broadcast of x, v and the variances", r"broadcast_"),
    ("command word", r"command_"),
    ("lane settings (shifts, adjust, dither enable)", r"lane_"),
    ("variance row index and tone value", r"variance_row|south_x"),
    ("mode banks' port 1: read data, addresses and enables", r"(sequencer|normalizer)_mode_1|mode_rdata1"),
    ("VARMEAN port 1: read data, addresses and enables", r"varmean_1|varmean_rdata1"),
    ("FRAME port 1: read data, address and enable", r"frame_1|frame_rdata1"),
    ("core reset and the south cluster's gated clock", r"core_reset_n|south_clk"),
]


def owner(cell_name, cell, port):
    kind = cell["type"]
    if kind.startswith("cmd_sram"):
        bank = cell_name.split(".")[0]
        bank = re.sub(r"g_(cov|mode)\[(\d+)\]", r"\1\2", bank).replace("u_", "")
        return None if port == "clk" else f"{bank}.p{port[-1]}"
    if kind.startswith("$"):
        return "logic:" + cell_name
    return cell_name


def main():
    design = json.load(open(sys.argv[1]))
    top = design["modules"]["akikiki_cmd"]
    cells = top["cells"]
    names = {}
    for name, net in top["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, name)
    ends = collections.defaultdict(list)
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                ends[bit].append(("port:" + name, port["direction"]))
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            who = owner(name, cell, port)
            if who is None:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    ends[bit].append((who, cell.get("port_directions", {}).get(port, "?")))

    # Top-level gates join the bank port or late register that they serve
    group = {}
    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$adff", "$aldff", "$sdff"):
            q = next(b for p, bl in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bl)
            group[name] = "late:" + names.get(q, name)
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if not cell["type"].startswith("$") or name in group:
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    for who, direction in ends.get(bit, []):
                        if direction != "input":
                            continue
                        target = group.get(who[6:]) if who.startswith("logic:") else who
                        if target and name not in group:
                            group[name] = target
                            changed = True

    def side(who):
        if who.startswith("logic:"):
            who = group.get(who[6:], "")
        if not who or who in ("port:clk_core", "port:s_axi_aclk"):
            return None
        for pattern, where in SIDES:
            if re.fullmatch(pattern, who):
                return where
        raise SystemExit(f"no side for {who}")

    counts = collections.Counter()
    for bit, where in ends.items():
        sides = {side(who) for who, _ in where} - {None}
        if sides == {"N", "S"}:
            name = names.get(bit, str(bit))
            label = next((text for text, pattern in GROUPS if re.search(pattern, name)), "other: " + name)
            counts[label] += 1
    width = max(len(text) for text in counts)
    for text, _ in GROUPS:
        if counts[text]:
            print(f"{text:<{width}}  {counts[text]:4d}")
    for text, count in counts.items():
        if text.startswith("other"):
            print(f"{text:<{width}}  {count:4d}")
    print(f"{'total':<{width}}  {sum(counts.values()):4d}")


main()
