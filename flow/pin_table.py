"""Pins of a routed DEF by edge and layer, and its supply straps, as reStructuredText tables.

python pin_table.py DEF
"""

import re
import sys
from collections import defaultdict


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                current = {}
            elif line.startswith("END PINS"):
                break
            elif current is not None:
                start = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", line)
                if start:
                    current = {"name": start.group(1), "net": start.group(2), "shapes": [], "places": [],
                               "direction": re.search(r"DIRECTION (\w+)", start.group(3)).group(1).lower(),
                               "use": re.search(r"USE (\w+)", start.group(3)).group(1).lower()}
                    pins.append(current)
                for layer, *box in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    current["shapes"].append((layer, [int(value) for value in box]))
                for x, y in re.findall(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line):
                    current["places"].append((int(x), int(y)))
    if units is None or die is None or not pins:
        sys.exit(f"pin_table: no units, die area or pins in {path}")
    return units, die, pins


def bus(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def main(path):
    units, die, pins = read_pins(path)
    width, height = die[2] - die[0], die[3] - die[1]
    groups = defaultdict(list)
    straps = defaultdict(list)
    for pin in pins:
        if len(pin["places"]) != 1 and pin["use"] not in ("power", "ground"):
            sys.exit(f"pin_table: {pin['name']} has {len(pin['places'])} places")
        if pin["use"] in ("power", "ground"):
            x, y = pin["places"][0]
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                if x1 - x0 >= width - units:
                    straps[(pin["name"], layer)].append(((y + y0) / units, (y1 - y0) / units))
            continue
        x, y = pin["places"][0]
        left = min(x + box[0] for _, box in pin["shapes"])
        bottom = min(y + box[1] for _, box in pin["shapes"])
        right = max(x + box[2] for _, box in pin["shapes"])
        top = max(y + box[3] for _, box in pin["shapes"])
        edge = {left <= die[0]: "west", right >= die[2]: "east", bottom <= die[1]: "south", top >= die[3]: "north"}.get(True, "inside")
        layers = {layer for layer, _ in pin["shapes"]}
        base, bit = bus(pin["name"])
        position = (left + right) / 2 / units if edge in ("north", "south") else (bottom + top) / 2 / units
        groups[(base, pin["direction"], edge, ",".join(sorted(layers)))].append((bit, position))

    print("Signal pins")
    rows = []
    for (base, direction, edge, layers), members in groups.items():
        bits = sorted(bit for bit, _ in members if bit is not None)
        name = f"{base}[{bits[-1]}:{bits[0]}]" if bits else base
        positions = sorted(position for _, position in members)
        rows.append((edge, positions[0], name, direction, layers, len(members), positions[0], positions[-1]))
    header = ("edge", "port", "direction", "layer", "pins", "from um", "to um")
    table = [(edge, name, direction, layers, str(count), f"{first:.2f}", f"{last:.2f}")
             for edge, _, name, direction, layers, count, first, last in sorted(rows)]
    print_table(header, table)

    print("Supply straps")
    header = ("net", "layer", "straps", "width um", "first y um", "last y um", "pitch um")
    table = []
    for (net, layer), found in sorted(straps.items()):
        centres = sorted(y + strap / 2 for y, strap in found)
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        table.append((net, layer, str(len(centres)), f"{found[0][1]:.2f}", f"{centres[0]:.2f}", f"{centres[-1]:.2f}", f"{pitch:.2f}"))
    print_table(header, table)
    print(f"Die {width / units:.2f} x {height / units:.2f} um, pins counted along the edge from the south-west corner")


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py DEF")
    main(sys.argv[1])
