#!/usr/bin/env python3
"""Register cones of two flat netlists, cut at every other register, for a combinational proof."""
import argparse
import hashlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;:.#=~+\-])
""", re.VERBOSE | re.DOTALL)

YOSYS_OUTPUTS = {"Y", "Q", "X", "CO"}
YOSYS_REGISTERS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
                   "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
TARGET_CELLS = re.compile(r"^sky130_fd_sc_hd__df(xtp|rtp|stp)_\d+$")


def fail(message):
    print(f"CONE FAIL: {message}")
    sys.exit(1)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the netlist at {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "skip":
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            result.append((kind, value, match.start(), match.end()))
        position = match.end()
    return result


def number_bits(text):
    if "'" not in text:
        return None
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = format(int(digits), "b")
    else:
        per = {2: 1, 8: 3, 16: 4}[base]
        value = "".join(digit * per if digit in "xz?" else format(int(digit, base), f"0{per}b")
                        for digit in digits)
    value = value.replace("?", "z")
    if len(value) < width:
        pad = value[0] if value[0] in "xz" else "0"
        value = pad * (width - len(value)) + value
    return [("#", bit) for bit in value[-width:]]


class Cell:
    def __init__(self, kind, name, params, connections, text):
        self.kind = kind
        self.name = name
        self.params = params
        self.connections = connections
        self.text = text


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.items = tokens(text)
        self.text = text
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.cells = []
        self.assigns = []
        self.parse()

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            fail(f"{self.path}: unexpected end")
        kind, value, _, _ = self.items[self.position]
        if expected is not None and value != expected:
            fail(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.peek() != ")":
            name = self.take()
            if name != ",":
                self.ports.append(name)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            start = self.items[self.position][2]
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                value = self.expression()
                self.take(";")
                if len(target) != len(value):
                    value = ([("#", "0")] * len(target) + value)[-len(target):]
                self.assigns.append((target, value))
            else:
                self.instance(start)

    def declaration(self):
        kind = self.take()
        if self.peek() == "signed":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.signed_number()
            self.take(":")
            low = self.signed_number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            self.ranges[name] = bounds
            if kind != "wire":
                self.directions[name] = kind
            if self.take() == ";":
                break

    def signed_number(self):
        sign = 1
        if self.peek() == "-":
            self.take()
            sign = -1
        return sign * int(self.take())

    def instance(self, start):
        kind = self.take()
        params = {}
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                key = self.take()
                self.take("(")
                value = ""
                while self.peek() != ")":
                    value += self.take()
                self.take(")")
                params[key] = value
                if self.peek() == ",":
                    self.take()
            self.take(")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        end = self.items[self.position][3]
        self.take(";")
        self.cells.append(Cell(kind, name, params, connections, self.text[start:end]))

    def bits_of(self, name):
        if name not in self.ranges:
            fail(f"{self.path}: {name} is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            if self.items[self.position][0] == "number" and self.items[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind = self.items[self.position][0]
        if kind == "number":
            value = self.take()
            bits = number_bits(value)
            return bits if bits is not None else number_bits(f"32'd{value}")
        name = self.take()
        if self.peek() != "[":
            return self.bits_of(name)
        self.take("[")
        high = self.signed_number()
        if self.peek() == ":":
            self.take()
            low = self.signed_number()
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take("]")
        if self.ranges.get(name) is None:
            return [(name, None)]
        return [(name, high)]


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                self.directions[cell] = {}
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin and "[" not in pin:
                self.directions[cell].setdefault(pin, match.group(1))
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                self.sequential.add(cell)
            if "clock_gating_integrated_cell" in line:
                self.clock_gates.add(cell)
            if re.match(r"\s*memory\s*\(", line):
                self.macros.add(cell)

    def outputs(self, kind):
        if kind.startswith("$"):
            return YOSYS_OUTPUTS
        if kind not in self.directions:
            fail(f"no library cell {kind}")
        return {pin for pin, direction in self.directions[kind].items() if direction == "output"}

    def role(self, kind):
        if kind.startswith("$"):
            return "register" if kind in YOSYS_REGISTERS else "logic"
        if kind in self.macros:
            return "box"
        if kind in self.clock_gates:
            return "box"
        if kind in self.sequential:
            return "register"
        return "logic"


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def register_name(cell):
    return cell.name.split("$", 1)[0] if "$" in cell.name[1:] else cell.name


def port_name(prefix, name):
    plain = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
    return f"cone_{prefix}_{plain}_{hashlib.sha1(name.encode()).hexdigest()[:6]}"


def spelling(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def verilog_bit(bit):
    if bit[0] == "#":
        return f"1'b{bit[1]}"
    name, index = bit
    return spelling(name) if index is None else f"{spelling(name)}[{index}]"


# Every register, clock gate and macro output becomes an input named after its register bit or
# pin, so that the two cones meet at the same names. A gate netlist names a register bit by its
# cell (u_x.word[3]$_DFF_P_), the reference by the wire on the register's Q.
class Design:
    """A netlist with its drivers, register bits and cut points."""

    def __init__(self, netlist, library, renames):
        self.netlist = netlist
        self.library = library
        self.renames = renames
        self.driver = {}
        self.cut = {}
        self.registers = {}
        self.doubtful = set()
        for name in netlist.ports:
            if netlist.directions.get(name) == "input":
                for bit in netlist.bits_of(name):
                    self.driver[bit] = ("port", bit)
                    self.cut[bit] = bit_name(bit)
        for target, value in netlist.assigns:
            for left, right in zip(target, value):
                self.driver[left] = ("alias", right)
        for index, cell in enumerate(netlist.cells):
            role = library.role(cell.kind)
            outputs = library.outputs(cell.kind)
            for pin, bits in cell.connections.items():
                if pin not in outputs:
                    continue
                for position, bit in enumerate(bits):
                    if bit[0] == "#":
                        continue
                    if bit in self.driver:
                        self.doubtful.add(bit)
                    self.driver[bit] = ("cell", index)
                    if role == "box":
                        self.cut[bit] = f"{cell.name}/{pin}[{len(bits) - 1 - position}]"
            if role == "register":
                self.add_register(index, cell, renames)

    def add_register(self, index, cell, renames):
        if cell.kind.startswith("$"):
            for position, bit in enumerate(cell.connections["Q"]):
                if bit[0] == "#":
                    continue
                name = bit_name(bit)
                self.cut[bit] = name
                self.registers[name] = (index, len(cell.connections["Q"]) - 1 - position)
            return
        name = renames.get(register_name(cell), register_name(cell))
        if name in self.registers:
            self.doubtful |= {bit for pin in ("Q", "Q_N") for bit in cell.connections.get(pin, [])}
            other = self.netlist.cells[self.registers[name][0]]
            self.doubtful |= {bit for pin in ("Q", "Q_N") for bit in other.connections.get(pin, [])}
        for pin in ("Q", "Q_N"):
            for bit in cell.connections.get(pin, []):
                if bit[0] != "#":
                    self.cut[bit] = name if pin == "Q" else f"{name}/Q_N"
        self.registers[name] = (index, 0)

    def register_pins(self, name):
        """Data, clock and active-low reset bits of a register bit, and its reset value."""
        index, position = self.registers[name]
        cell = self.netlist.cells[index]
        if any(bit in self.doubtful for bit in cell.connections.get("Q", [])):
            fail(f"{self.netlist.path}: register {name} has two drivers or another register of its name")
        if cell.kind.startswith("$"):
            if cell.kind not in ("$dff", "$adff"):
                fail(f"{self.netlist.path}: register {name} is a {cell.kind}")
            if number_bits(cell.params["CLK_POLARITY"])[-1][1] != "1":
                fail(f"{self.netlist.path}: register {name} takes the falling edge")
            width = len(cell.connections["D"])
            data = cell.connections["D"][width - 1 - position]
            clock = cell.connections["CLK"][0]
            if cell.kind == "$dff":
                return data, clock, ("#", "1"), None
            if number_bits(cell.params["ARST_POLARITY"])[-1][1] != "0":
                fail(f"{self.netlist.path}: register {name} has an active-high reset")
            value = number_bits(cell.params["ARST_VALUE"])
            value = ([("#", "0")] * width + value)[-width:]
            return data, clock, cell.connections["ARST"][0], value[width - 1 - position][1]
        if not TARGET_CELLS.match(cell.kind):
            fail(f"{self.netlist.path}: register {name} is a {cell.kind}")
        data = cell.connections["D"][0]
        clock = cell.connections["CLK"][0]
        if "RESET_B" in cell.connections:
            return data, clock, cell.connections["RESET_B"][0], "0"
        if "SET_B" in cell.connections:
            return data, clock, cell.connections["SET_B"][0], "1"
        return data, clock, ("#", "1"), None

    def cone(self, ends):
        """Cells, assigns and cut bits behind the end bits."""
        cells = set()
        aliases = set()
        cuts = set()
        stack = [bit for bit in ends if bit[0] != "#"]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit[0] == "#":
                continue
            seen.add(bit)
            if bit in self.doubtful:
                fail(f"{self.netlist.path}: {bit_name(bit)} in the cone has two drivers or shares its register name")
            if bit in self.cut:
                cuts.add(bit)
                continue
            driver = self.driver.get(bit)
            if driver is None:
                fail(f"{self.netlist.path}: {bit_name(bit)} has no driver in the cone")
            if driver[0] == "alias":
                aliases.add(bit)
                stack.append(driver[1])
                continue
            index = driver[1]
            if index in cells:
                continue
            cells.add(index)
            cell = self.netlist.cells[index]
            outputs = self.library.outputs(cell.kind)
            for pin, bits in cell.connections.items():
                if pin not in outputs:
                    stack.extend(bits)
        return cells, aliases, cuts


def write_cone(design, path, ends, cells, aliases, cuts, inputs):
    netlist = design.netlist
    cut_names = {bit: design.cut[bit] for bit in cuts}
    with open(path, "w") as out:
        out.write(f"// Cone of {netlist.path}, written by tools/equiv_cone.py\n")
        ports = [port_name("in", name) for name in sorted(inputs)] + [name for name, _ in ends]
        out.write(f"module {netlist.module} (\n  " + ",\n  ".join(ports) + ");\n")
        for name in sorted(inputs):
            out.write(f"  input {port_name('in', name)};\n")
        for name, _ in ends:
            out.write(f"  output {name};\n")
        for name, bounds in netlist.ranges.items():
            width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
            out.write(f"  wire {width}{spelling(name)};\n")
        for bit, name in sorted(cut_names.items(), key=lambda item: item[1]):
            out.write(f"  assign {verilog_bit(bit)} = {port_name('in', name)};\n")
        for bit in sorted(aliases, key=bit_name):
            out.write(f"  assign {verilog_bit(bit)} = {verilog_bit(design.driver[bit][1])};\n")
        for name, bit in ends:
            out.write(f"  assign {name} = {verilog_bit(bit)};\n")
        for index in sorted(cells):
            out.write("  " + netlist.cells[index].text + "\n")
        out.write("endmodule\n")


def targets_of(design, names):
    found = {}
    for name in design.registers:
        base = re.sub(r"\[\d+\]$", "", name)
        if name in names or base in names:
            found[name] = design.register_pins(name)
    return found


def changed_starts(design, base):
    """Cells of the candidate that differ from its base netlist, and the bits that they drive."""
    before = {cell.name: cell for cell in base.netlist.cells}
    starts = []
    changed = []
    for cell in design.netlist.cells:
        old = before.pop(cell.name, None)
        if old is not None and old.kind == cell.kind and old.connections == cell.connections:
            continue
        changed.append(cell.name)
        if design.library.role(cell.kind) == "register":
            starts.append(("register", design.renames.get(register_name(cell), register_name(cell))))
        outputs = design.library.outputs(cell.kind)
        for pin, bits in cell.connections.items():
            if pin in outputs:
                starts += [("bit", bit) for bit in bits if bit[0] != "#"]
    for cell in before.values():
        changed.append(cell.name)
        outputs = base.library.outputs(cell.kind)
        for pin, bits in cell.connections.items():
            if pin in outputs:
                starts += [("bit", bit) for bit in bits if bit[0] != "#"]
    return changed, starts


def reach(design, starts):
    """Registers, boxes and outputs that the start bits reach through logic."""
    loads = {}
    for index, cell in enumerate(design.netlist.cells):
        outputs = design.library.outputs(cell.kind)
        for pin, bits in cell.connections.items():
            if pin not in outputs:
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((index, pin, position))
    for left, right in design.netlist.assigns:
        for target, source in zip(left, right):
            loads.setdefault(source, []).append(("alias", target, 0))
    output_bits = {bit for name in design.netlist.ports if design.netlist.directions.get(name) == "output"
                   for bit in design.netlist.bits_of(name)}
    reached = set()
    seen = set()
    stack = list(starts)
    while stack:
        kind, item = stack.pop()
        if kind == "register":
            reached.add(item)
            continue
        if item in seen:
            continue
        seen.add(item)
        if item in output_bits:
            reached.add(f"output {bit_name(item)}")
        for index, pin, position in loads.get(item, []):
            if index == "alias":
                stack.append(("bit", pin))
                continue
            cell = design.netlist.cells[index]
            role = design.library.role(cell.kind)
            if role == "register" and cell.kind.startswith("$"):
                q_bits = cell.connections["Q"]
                chosen = [q_bits[position]] if pin == "D" else q_bits
                stack += [("register", bit_name(bit)) for bit in chosen if bit[0] != "#"]
            elif role == "register":
                stack.append(("register", design.renames.get(register_name(cell), register_name(cell))))
            elif role == "box":
                reached.add(f"box {cell.name}")
            else:
                outputs = design.library.outputs(cell.kind)
                for output, bits in cell.connections.items():
                    if output in outputs:
                        stack += [("bit", bit) for bit in bits if bit[0] != "#"]
    return sorted(reached)


def outside(reached, targets):
    return [name for name in reached if re.sub(r"\[\d+\]$", "", name) not in targets and name not in targets]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--register", action="append", default=[], help="a register of the golden")
    parser.add_argument("--rename", action="append", default=[], help="CANDIDATE=GOLDEN register name")
    parser.add_argument("--base", help="the netlist from which the candidate was changed")
    parser.add_argument("--changed", action="append", default=[], help="a net of the golden that its change adds or redefines")
    parser.add_argument("--out-golden", required=True)
    parser.add_argument("--out-candidate", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    renames = dict(item.split("=", 1) for item in arguments.rename)
    if any(not key or not value for key, value in renames.items()):
        fail(f"a rename without a name: {' '.join(arguments.rename)}")
    golden = Design(Netlist(arguments.golden), library, {})
    candidate = Design(Netlist(arguments.candidate), library, renames)
    targets = set(arguments.register)

    golden_targets = targets_of(golden, targets)
    candidate_targets = targets_of(candidate, targets)
    if not golden_targets:
        fail("no register of the golden is named")
    if set(golden_targets) != set(candidate_targets):
        only = sorted(set(golden_targets) ^ set(candidate_targets))
        fail(f"register bits in one design alone: {' '.join(only[:8])}")
    for name in sorted(golden_targets):
        golden_value = golden_targets[name][3]
        candidate_value = candidate_targets[name][3]
        if golden_value != candidate_value and not (golden_value is None and candidate_value is None):
            fail(f"{name} resets to {golden_value} in the golden and to {candidate_value} in the candidate")

    if arguments.base:
        base = Design(Netlist(arguments.base), library, renames)
        changed, starts = changed_starts(candidate, base)
        reached = reach(candidate, starts)
        print(f"cone: {len(changed)} cells of the candidate differ from {arguments.base}")
        print(f"cone: their change reaches {len(reached)} registers and outputs: {' '.join(reached[:4])} ...")
        beyond = outside(reached, targets)
        if beyond:
            fail(f"the change reaches {len(beyond)} registers or outputs outside the cones: {' '.join(beyond[:8])}")
    if arguments.changed:
        starts = []
        for name in arguments.changed:
            if name not in golden.netlist.ranges:
                fail(f"no net {name} in the golden")
            starts += [("bit", bit) for bit in golden.netlist.bits_of(name)]
        reached = reach(golden, starts)
        print(f"cone: {len(arguments.changed)} changed nets of the golden reach {len(reached)} registers and outputs")
        beyond = outside(reached, targets)
        if beyond:
            fail(f"the change reaches {len(beyond)} registers or outputs outside the cones: {' '.join(beyond[:8])}")

    cones = []
    for design, found in ((golden, golden_targets), (candidate, candidate_targets)):
        ends = []
        for name in sorted(found):
            data, clock, reset, _ = found[name]
            ends += [(port_name("data", name), data), (port_name("clock", name), clock),
                     (port_name("reset", name), reset)]
        cells, aliases, cuts = design.cone([bit for _, bit in ends])
        cones.append((design, ends, cells, aliases, cuts))
    inputs = set()
    for design, _, _, _, cuts in cones:
        inputs |= {design.cut[bit] for bit in cuts}
    for (design, ends, cells, aliases, cuts), path in zip(cones, (arguments.out_golden, arguments.out_candidate)):
        names = {design.cut[bit] for bit in cuts}
        write_cone(design, path, ends, cells, aliases, cuts, inputs)
        print(f"cone: {path}: {len(ends) // 3} register bits, {len(cells)} cells, {len(names)} of {len(inputs)} inputs")
    golden_names = {golden.cut[bit] for bit in cones[0][4]}
    candidate_names = {candidate.cut[bit] for bit in cones[1][4]}
    for label, names in (("golden", golden_names - candidate_names), ("candidate", candidate_names - golden_names)):
        if names:
            print(f"cone: inputs of the {label} cone alone: {' '.join(sorted(names)[:8])}")


if __name__ == "__main__":
    main()
