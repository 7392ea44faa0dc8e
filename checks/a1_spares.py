"""Spare cells that revision A1 takes, counted against the specification's limit.

python3 a1_spares.py A0_DEF A1_DEF SPARE_MAP [LIMIT]

A gate counts as taken when an input has left its spare tie or its output drives a load, a
flop when its D is no longer looped to its Q. Every spare of the map must be free in A0 and
still present in A1.
"""

import os
import re
import sys

GATE_LIMIT = 30
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef")


def fail(text):
    print(f"FAIL: {text}")
    print("a1 spares: FAIL")
    sys.exit(1)


def read_spare_map(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and not line.startswith("#") and fields[1] in ("gate", "flop", "tie"):
                spares[fields[0]] = (fields[1], "sky130_fd_sc_hd__" + fields[2])
    return spares


def read_pin_directions(path):
    directions = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return directions


def read_def(path, names):
    """Cells of the named instances, and every net that touches one, as (instance, pin) lists."""
    cells = {}
    nets = {}
    section = None
    net = None
    connections = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match and match.group(1) in names:
                    cells[match.group(1)] = match.group(2)
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    connections = []
                if net is None:
                    continue
                body = stripped.split(" + ")[0] if " + " in stripped else stripped
                if stripped.startswith("+") or stripped.startswith("NEW"):
                    body = ""
                connections += connection.findall(body)
                if " + " in stripped or stripped.startswith("+") or stripped.rstrip().endswith(";"):
                    pins = [(instance.replace("\\", ""), pin) for instance, pin in connections]
                    if any(instance in names for instance, _ in pins):
                        nets[net] = pins
                    net = None
    return cells, nets


def spare_states(path, spares, directions):
    cells, nets = read_def(path, spares)
    pin_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                pin_nets[(instance, pin)] = net
    states = {}
    for name, (kind, master) in spares.items():
        if kind == "tie":
            continue
        if name not in cells:
            states[name] = "missing"
            continue
        if cells[name] != master:
            states[name] = f"now {cells[name]}"
            continue
        pins = [pin for (macro, pin) in directions if macro == master]
        if kind == "flop":
            loop = pin_nets.get((name, "Q"))
            states[name] = "free" if loop is not None and pin_nets.get((name, "D")) == loop else "taken"
            continue
        taken = False
        for pin in pins:
            direction = directions[(master, pin)]
            net = pin_nets.get((name, pin))
            if direction == "INPUT":
                ties = [(i, p) for i, p in nets.get(net, []) if spares.get(i, ("",))[0] == "tie" and p == "LO"]
                taken |= not ties
            elif direction == "OUTPUT" and net is not None:
                taken |= len(nets[net]) > 1
        states[name] = "taken" if taken else "free"
    return states


def main(arguments):
    if len(arguments) not in (3, 4):
        fail("usage: a1_spares.py A0_DEF A1_DEF SPARE_MAP [LIMIT]")
    start, revised, spare_map = arguments[:3]
    limit = int(arguments[3]) if len(arguments) == 4 else GATE_LIMIT
    for path in (start, revised, spare_map, CELL_LEF):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    spares = read_spare_map(spare_map)
    if not spares:
        fail(f"no spare cells in {spare_map}")
    directions = read_pin_directions(CELL_LEF)
    before = spare_states(start, spares, directions)
    after = spare_states(revised, spares, directions)

    errors = [f"{name} is {state} in A0" for name, state in sorted(before.items()) if state != "free"]
    errors += [f"{name} is {state} in A1" for name, state in sorted(after.items()) if state not in ("free", "taken")]
    taken = sorted(name for name, state in after.items() if state == "taken" and before.get(name) == "free")
    gates = [name for name in taken if spares[name][0] == "gate"]
    flops = [name for name in taken if spares[name][0] == "flop"]

    print(f"{'spare':<32} {'kind':<5} cell")
    for name in taken:
        kind, master = spares[name]
        print(f"{name:<32} {kind:<5} {master.replace('sky130_fd_sc_hd__', '')}")
    print(f"spares: {len(gates)} gates and {len(flops)} flops taken of {len(before)}, limit {limit} gates")
    for error in errors:
        print(f"FAIL: {error}")
    if len(gates) > limit:
        print(f"FAIL: {len(gates)} spare gates taken, above the limit of {limit}")
    if errors or len(gates) > limit:
        print("a1 spares: FAIL")
        sys.exit(1)
    print("a1 spares: PASS")


if __name__ == "__main__":
    main(sys.argv[1:])
