"""Pins of the hand-off views against the ports of the GDS and the netlists.

views_pins.py --lef LEF --liberty LIB [LIB ...] --gds GDS --netlist V --netlist-pg V

Every view must name the same signal pins with the same directions, and the abstract, the
Liberty, the GDS and the netlist with supply pins the same supply pins.
"""

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


def fail(text):
    print(f"PINS FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Abstract
def lef_pins(path):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    signals = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"USE\s+(\w+)\s*;", body)
        if not re.search(r"^\s*PORT\b", body, re.M):
            fail(f"{path}: pin {name} has no shape")
        if use and use.group(1) in SUPPLY_USES:
            supplies.add(name)
        elif direction:
            signals[name] = direction.group(1).lower()
        else:
            fail(f"{path}: pin {name} has no direction")
    pin_count = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    if pin_count != len(signals) + len(supplies):
        fail(f"{path}: {pin_count} PIN statements, {len(signals) + len(supplies)} read")
    return macros[0], signals, supplies


# Liberty, read as nested groups
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|\}')
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            if len(stack) == 1:
                return None
            stack.pop()
    return root if len(stack) == 1 else None


def liberty_pins(path, cell_name):
    root = liberty_groups(read_text(path))
    if root is None:
        fail(f"{path}: braces do not balance")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} libraries, expected one")
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell"]
    if [cell["name"] for cell in cells] != [cell_name]:
        fail(f"{path}: cells {[cell['name'] for cell in cells]}, expected only {cell_name}")
    signals = {}
    supplies = set()
    for group in cells[0]["groups"]:
        if group["kind"] == "pg_pin":
            supplies.add(group["name"])
        elif group["kind"] == "pin":
            signals[group["name"]] = group["attributes"].get("direction", "")
        elif group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            if not members:
                fail(f"{path}: bus {group['name']} lists no bit pins")
            for member in members:
                direction = member["attributes"].get("direction", group["attributes"].get("direction", ""))
                signals[member["name"]] = direction
    for name, direction in signals.items():
        if direction not in ("input", "output", "inout"):
            fail(f"{path}: pin {name} has direction '{direction}'")
    return signals, supplies


# Layout labels on the top cell
def gds_ports(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected one")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(f"{info.layer}/{info.datatype}")
    return tops[0].name, labels


# Netlist ports, bit by bit
def netlist_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not found:
        fail(f"{path}: no module {module}")
    header = {name.strip() for name in found.group(1).split(",") if name.strip()}
    ports = {}
    declared = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", found.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            declared.add(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if declared != header:
        fail(f"{path}: header and declarations of {module} differ in {sorted(declared ^ header)[:5]}")
    return ports


def compare(title, sets):
    reference_name, reference = sets[0]
    problems = []
    for name, names in sets[1:]:
        missing = sorted(reference - names)
        extra = sorted(names - reference)
        if missing:
            problems.append(f"{title}: {len(missing)} in {reference_name} but not in {name}, such as {missing[:3]}")
        if extra:
            problems.append(f"{title}: {len(extra)} in {name} but not in {reference_name}, such as {extra[:3]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-pg", required=True)
    arguments = parser.parse_args()

    cell, lef_signals, lef_supplies = lef_pins(arguments.lef)
    gds_cell, labels = gds_ports(arguments.gds)
    if gds_cell != cell:
        fail(f"{arguments.gds}: top cell {gds_cell}, the abstract is {cell}")
    plain = netlist_ports(arguments.netlist, cell)
    powered = netlist_ports(arguments.netlist_pg, cell)
    powered_supplies = {name for name in powered if name not in plain}

    problems = []
    signal_sets = [("LEF", set(lef_signals)), ("GDS labels", set(labels) - lef_supplies),
                   ("netlist", set(plain)), ("netlist with supplies", set(powered) - powered_supplies)]
    supply_sets = [("LEF", lef_supplies), ("GDS labels", set(labels) & (lef_supplies | powered_supplies)),
                   ("netlist with supplies", powered_supplies)]
    directions = {"LEF": lef_signals, "netlist": plain}
    for path in arguments.liberty:
        signals, supplies = liberty_pins(path, cell)
        signal_sets.append((path, set(signals)))
        supply_sets.append((path, supplies))
        directions[path] = signals
    problems += compare("signal pins", signal_sets)
    problems += compare("supply pins", supply_sets)
    for name, pins in directions.items():
        for pin in sorted(set(pins) & set(lef_signals)):
            if pins[pin] != lef_signals[pin]:
                problems.append(f"direction of {pin}: {lef_signals[pin]} in LEF, {pins[pin]} in {name}")

    # Table by direction
    counts = {}
    for pin, direction in lef_signals.items():
        counts[direction] = counts.get(direction, 0) + 1
    print(f"{'view':<60} {'signals':>8} {'supplies':>9}")
    for name, names in signal_sets:
        supplies = dict(supply_sets).get(name)
        print(f"{name:<60} {len(names):>8} {len(supplies) if supplies is not None else '-':>9}")
    print("LEF directions: " + ", ".join(f"{count} {direction}" for direction, count in sorted(counts.items())))
    print("supply pins: " + ", ".join(sorted(lef_supplies)))
    if problems:
        for problem in problems[:20]:
            print(f"PINS FAIL: {problem}")
        sys.exit(1)
    print(f"PINS PASS: {len(lef_signals)} signal and {len(lef_supplies)} supply pins agree in every view")


if __name__ == "__main__":
    main()
