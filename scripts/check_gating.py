#!/usr/bin/env python3
# ============================================================================
# check_gating.py  Registers behind clock gates, against the specification
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import statistics
import sys
import textwrap

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
LIBERTY += sorted(glob.glob(f"{KIT}/sg13g2_sram/lib/*_slow_1p08V_125C.lib"))

SECTION_TITLE = "Ungated registers"
TABLE_HEADER = ["Register group", "Bits", "Reason"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty: pin directions and the kind of each cell
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.pins = set()
        self.clocks = set()
        self.groups = set()
        self.clock_gate = False

    @property
    def kind(self):
        if "memory" in self.groups:
            return "macro"
        if self.clock_gate:
            return "gate"
        if self.groups & {"ff", "ff_bank"}:
            return "flop"
        if self.groups & {"latch", "latch_bank"}:
            return "latch"
        if self.groups & {"statetable"}:
            return "other"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            return "buffer"
        return "logic"


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*)')
    groups = []
    for match in token.finditer(text):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            groups.append((kind, argument))
            if kind == "cell":
                cells[argument] = Cell(argument)
            elif len(groups) == 3 and groups[1][0] == "cell":
                cells[groups[1][1]].groups.add(kind)
            continue
        if match.group(0) == "}":
            if groups:
                groups.pop()
            continue
        if len(groups) < 2 or groups[1][0] != "cell":
            continue
        cell = cells[groups[1][1]]
        key, value = match.group(3), match.group(4).strip().strip('"').strip()
        pin = next((argument for kind, argument in reversed(groups) if kind in ("pin", "bus")), None)
        pin = re.sub(r"\[.*", "", pin) if pin else None
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif pin is None or groups[2][0] not in ("pin", "bus"):
            continue
        elif key == "direction":
            cell.pins.add(pin)
        if key == "direction" and value == "output":
            cell.outputs.add(pin)
        elif key == "direction" and value == "input":
            cell.inputs.add(pin)
        elif key == "clock" and value == "true":
            cell.clocks.add(pin)


# ----------------------------------------------------------------------------
# Netlist: one flat module of kit cells
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{}:;,.=\#])
    | (?P<bad>\S)
    )""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            if kind == "bad":
                self.fail(match.start(kind), f"unexpected character {match.group(kind)!r}")
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start(kind)))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0
        self.module = None
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            self.fail(token[2], f"expected {wanted}, found {token[1] or 'end of file'!r}")
        self.index += 1
        return token

    def parse(self):
        while self.peek()[0] != "end":
            token = self.take("name")
            if token[1] != "module":
                self.fail(token[2], f"expected module, found {token[1]!r}")
            if self.module is not None:
                self.fail(token[2], "more than one module: the netlist must be flat")
            self.module = self.take("name")[1]
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    self.take()
                self.take()
            self.take("symbol", ";")
            while True:
                token = self.peek()
                if token[1] == "endmodule":
                    self.take()
                    break
                if token[0] != "name":
                    self.fail(token[2], f"unexpected {token[1] or 'end of file'!r}")
                if token[1] in DECLARATIONS:
                    self.declaration()
                elif token[1] == "assign":
                    self.assignment()
                else:
                    self.instance()
        if self.module is None:
            raise CheckError(f"{self.path}: no module")

    def declaration(self):
        keyword = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number")[1])
            self.take("symbol", ":")
            low = int(self.take("number")[1])
            self.take("symbol", "]")
            width = (high, low)
        while True:
            name = self.take("name")[1]
            if width:
                self.widths[name] = width
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword
            if self.take("symbol")[1] == ";":
                break

    def assignment(self):
        self.take()
        while True:
            left = self.expression()
            self.take("symbol", "=")
            right = self.expression()
            self.assigns.append((left, right, self.peek()[2]))
            if self.take("symbol")[1] == ";":
                break

    def instance(self):
        master, name, position = self.take("name")[1], self.take("name")[1], self.peek()[2]
        self.take("symbol", "(")
        pins = []
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            expression = ("concat", []) if self.peek()[1] == ")" else self.expression()
            self.take("symbol", ")")
            pins.append((pin, expression))
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.take("symbol", ";")
        self.instances.append((name, master, pins, position))

    def expression(self):
        token = self.take()
        if token[1] == "{":
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                items.append(self.expression())
            self.take("symbol", "}")
            return ("concat", items)
        if token[0] == "number":
            size = re.match(r"(\d*)\s*'", token[1])
            return ("constant", int(size.group(1)) if size and size.group(1) else 1)
        if token[0] != "name":
            self.fail(token[2], f"unexpected {token[1]!r} in a connection")
        if self.peek()[1] != "[":
            return ("net", token[1], None, None)
        self.take()
        high = int(self.take("number")[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take("number")[1])
        self.take("symbol", "]")
        return ("net", token[1], high, low)

    def bits(self, expression):
        if expression[0] == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if expression[0] == "constant":
            return [None] * expression[1]
        _, name, high, low = expression
        if high is None:
            if name not in self.widths:
                return [name]
            high, low = self.widths[name]
        step = 1 if low <= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


# ----------------------------------------------------------------------------
# Clock roots, traced from each clock pin through buffers and inverters
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = {}
        self.instances = {}
        self.roots = {}

        for port, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.bits(("net", port, None, None)):
                    self.drivers.setdefault(bit, []).append(("port", port))
        for name, master, pins, position in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                netlist.fail(position, f"cell {master} of {name} is not in the kit's Liberty")
            self.instances[name] = (cell, dict(pins))
            for pin, expression in pins:
                if pin not in cell.pins:
                    netlist.fail(position, f"{master} has no pin {pin}")
                if pin not in cell.outputs:
                    continue
                for bit in netlist.bits(expression):
                    if bit is not None:
                        self.drivers.setdefault(bit, []).append(("cell", name, pin))
        for left, right, position in netlist.assigns:
            targets, sources = netlist.bits(left), netlist.bits(right)
            if len(targets) != len(sources):
                netlist.fail(position, "assignment of unequal widths")
            for target, source in zip(targets, sources):
                self.drivers.setdefault(target, []).append(("assign", source))

    def pin_bits(self, name, pin):
        cell, pins = self.instances[name]
        expression = pins.get(pin)
        return [] if expression is None else self.netlist.bits(expression)

    # A root is ("gate", instance), ("port", name) or, for a clock that
    # neither reaches, ("constant" | "open" | "cell", description).
    def root(self, net):
        path = []
        while True:
            if net in self.roots:
                found = self.roots[net]
                break
            if net is None:
                found = ("constant", "constant")
                break
            if net in path:
                found = ("cell", f"loop at {net}")
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                found = ("open", net) if not drivers else ("cell", f"{len(drivers)} drivers on {net}")
                break
            driver = drivers[0]
            if driver[0] == "port":
                found = ("port", driver[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin = driver
            cell = self.instances[name][0]
            if cell.kind == "gate":
                found = ("gate", name)
                break
            if cell.kind != "buffer":
                kind = "constant" if not cell.inputs else "cell"
                found = (kind, f"{cell.name} {name}")
                break
            inputs = self.pin_bits(name, next(iter(cell.inputs)))
            if len(inputs) != 1:
                found = ("open", f"{cell.name} {name} input")
                break
            net = inputs[0]
        for step in path:
            self.roots[step] = found
        return found

    def clock_roots(self, name):
        cell = self.instances[name][0]
        roots = []
        for pin in sorted(cell.clocks):
            for bit in self.pin_bits(name, pin) or [False]:
                roots.append((pin, ("open", "unconnected") if bit is False else self.root(bit)))
        return roots


# ----------------------------------------------------------------------------
# Register groups and units
# ----------------------------------------------------------------------------

def register_group(instance):
    name = instance.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top)"


# ----------------------------------------------------------------------------
# The specification's table of ungated registers
# ----------------------------------------------------------------------------

def read_table(path, title=SECTION_TITLE):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")

    # Section titles are the lines above an underline of one repeated mark.
    def is_underline(index):
        line = lines[index].rstrip()
        return (index > 0 and len(line) >= 3 and re.fullmatch(r"([=\-~^\"'`#*+.:_])\1+", line)
                and lines[index - 1].strip() and len(line) >= len(lines[index - 1].rstrip()))

    titles = [index - 1 for index in range(1, len(lines)) if is_underline(index)]
    start = next((line for line in titles if title.lower() in lines[line].lower()), None)
    if start is None:
        raise CheckError(f"{path}: no section titled '{title}'")
    end = next((title for title in titles if title > start), len(lines))
    if end > 0 and end < len(lines) and re.fullmatch(r"(\S)\1+", lines[end - 1].strip()):
        end -= 1

    border = re.compile(r"=+(?: +=+)+\s*")
    borders = [index for index in range(start + 2, end) if border.fullmatch(lines[index])]
    if not borders:
        raise CheckError(f"{path}: section '{lines[start].strip()}' holds no table")
    if len(borders) < 3:
        raise CheckError(f"{path}:{borders[0] + 1}: table is not closed")
    top, middle, bottom = borders[:3]
    columns = [match.span() for match in re.finditer(r"=+", lines[top])]
    if [match.span() for match in re.finditer(r"=+", lines[middle])] != columns or \
       [match.span() for match in re.finditer(r"=+", lines[bottom])] != columns:
        raise CheckError(f"{path}:{middle + 1}: table borders differ")

    def split(index):
        line = lines[index].rstrip()
        fields = []
        for number, (left, right) in enumerate(columns):
            if number == len(columns) - 1:
                fields.append(line[left:])
                break
            if line[right:columns[number + 1][0]].strip():
                raise CheckError(f"{path}:{index + 1}: unparsed table line: {line.strip()}")
            fields.append(line[left:right])
        if columns[0][0] > 0 and line[:columns[0][0]].strip():
            raise CheckError(f"{path}:{index + 1}: unparsed table line: {line.strip()}")
        return [field.strip() for field in fields]

    header = [split(index) for index in range(top + 1, middle)]
    if len(header) != 1 or header[0] != TABLE_HEADER:
        raise CheckError(f"{path}:{top + 2}: table header must be {' | '.join(TABLE_HEADER)}")

    entries = []
    for index in range(middle + 1, bottom):
        if not lines[index].strip():
            continue
        group, bits, reason = split(index)
        literal = re.fullmatch(r"``([A-Za-z0-9_.*]+)``", group)
        if literal and re.fullmatch(r"\d+", bits) and reason:
            entries.append({"pattern": literal.group(1), "bits": int(bits), "line": index + 1})
        elif not group and not bits and reason and entries:
            continue
        else:
            raise CheckError(f"{path}:{index + 1}: unparsed table line: {lines[index].strip()}")
    if not entries:
        raise CheckError(f"{path}:{top + 1}: table of ungated registers is empty")
    return entries


def glob_pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def table_lines(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Registers behind clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--report", help="write the table by unit as reStructuredText")
    parser.add_argument("--label", help="what the report's title names, such as a run")
    parser.add_argument("--list", action="store_true", help="list every clock gate and SRAM macro")
    parser.add_argument("--spares", help="name pattern of spare flip-flops, whose clock is tied")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only change uses, which are logic")
    parser.add_argument("--also-section", help="title of a section whose table of ungated registers comes first")
    parser.add_argument("--section", default=SECTION_TITLE,
                        help="title of the section whose table of ungated registers is read in place of section 8.2's")
    arguments = parser.parse_args()

    errors = []
    try:
        cells = {}
        for path in LIBERTY:
            read_liberty(path, cells)
        if not any(cell.kind == "gate" for cell in cells.values()):
            raise CheckError(f"no clock gate cell in the Liberty under {KIT}")
        design = Design(Netlist(arguments.netlist), cells)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_gating: {error}")
        print("check_gating: FAIL")
        return 1

    # Without a table every ungated group is reported, which gives the
    # table's rows.
    try:
        entries = read_table(arguments.spec, arguments.section)
        if arguments.also_section:
            entries = read_table(arguments.spec, arguments.also_section) + entries
    except CheckError as error:
        errors.append(str(error))
        entries = []

    used = set()
    if arguments.used_spares:
        used = {line.split()[0] for line in open(arguments.used_spares) if line.strip() and not line.startswith("#")}

    # Registers and their roots
    flops, latches, macros, gates, spares = {}, [], [], {}, []
    for name, (cell, pins) in design.instances.items():
        if cell.kind == "gate":
            gates[name] = []
    for name, (cell, pins) in design.instances.items():
        if cell.kind not in ("flop", "latch", "macro", "gate"):
            continue
        roots = design.clock_roots(name)
        if cell.kind == "macro":
            macros.append((name, roots))
            for pin, root in roots:
                if root[0] == "gate":
                    gates[root[1]].append(name)
            continue
        if len(roots) != 1:
            errors.append(f"{cell.name} {name} has {len(roots)} clock pins")
            continue
        root = roots[0][1]
        if cell.kind == "flop" and arguments.spares and fnmatch.fnmatchcase(name, arguments.spares) \
                and name not in used:
            if root[0] != "constant":
                errors.append(f"spare flip-flop {name} has a clock ({root[0]}: {root[1]})")
            spares.append(name)
            continue
        if root[0] not in ("gate", "port"):
            errors.append(f"clock of {name} reaches neither a clock gate nor a port ({root[0]}: {root[1]})")
            continue
        if cell.kind == "gate":
            if root[0] == "gate":
                gates[root[1]].append(name)
            continue
        if cell.kind == "latch":
            latches.append((name, root))
            if root[0] == "gate":
                gates[root[1]].append(name)
            continue
        flops[name] = root
        if root[0] == "gate":
            gates[root[1]].append(name)

    if not flops:
        errors.append(f"{arguments.netlist} holds no flip-flop")
    for gate, loads in sorted(gates.items()):
        if not loads:
            errors.append(f"clock gate {gate} drives no register")

    # Counts by unit
    units = {}
    ungated = {}
    by_port = {}
    for name, root in flops.items():
        group = register_group(name)
        counts = units.setdefault(unit_of(group), [0, 0, 0])
        counts[0] += 1
        if root[0] == "gate":
            counts[1] += 1
        else:
            ungated[group] = ungated.get(group, 0) + 1
            by_port[root[1]] = by_port.get(root[1], 0) + 1
    for gate in gates:
        units.setdefault(unit_of(register_group(gate)), [0, 0, 0])[2] += 1

    # Ungated groups against the table. A group counts in the first entry
    # that matches it, so a wider pattern can follow narrower ones.
    matched = {entry["pattern"]: 0 for entry in entries}
    patterns = [(entry, glob_pattern(entry["pattern"])) for entry in entries]
    for group, count in sorted(ungated.items()):
        hits = [entry for entry, pattern in patterns if pattern.fullmatch(group)]
        if not hits:
            errors.append(f"ungated group {group} ({count} bits) matches no entry")
        else:
            matched[hits[0]["pattern"]] += count
    for entry in entries:
        found = matched[entry["pattern"]]
        if found == 0:
            errors.append(f"{arguments.spec}:{entry['line']}: entry {entry['pattern']} matches no ungated register")
        elif found != entry["bits"]:
            errors.append(f"{arguments.spec}:{entry['line']}: entry {entry['pattern']} "
                          f"lists {entry['bits']} bits, found {found}")

    # Printed summary
    rows = [[unit, registers, gated, share(gated, registers), gate_count]
            for unit, (registers, gated, gate_count) in sorted(units.items())]
    total = sum(row[1] for row in rows)
    total_gated = sum(row[2] for row in rows)
    rows.append(["total", total, total_gated, share(total_gated, total), len(gates)])
    header = ["Unit", "Registers", "Gated", "Share", "Gates"]
    table = table_lines(header, rows, right={1, 2, 3, 4})
    for line in table:
        print(line)

    loads = sorted(len(names) for names in gates.values())
    if loads:
        spread = f"{loads[0]} / {statistics.median(loads):g} / {loads[-1]}"
    else:
        spread = "n/a"
    ports = ", ".join(f"{port} {count}" for port, count in sorted(by_port.items())) or "none"
    print(f"clock gates              {len(gates)}")
    print(f"registers per gate       {spread} (min / median / max)")
    print(f"ungated registers        {total - total_gated} ({ports})")
    print(f"table entries            {len(entries)}")
    print(f"latches                  {len(latches)}")
    for name, root in latches:
        print(f"  latch {name} on {root[0]} {root[1]}")
    macro_clocks = {}
    for name, roots in macros:
        for pin, root in roots:
            macro_clocks[root[0]] = macro_clocks.get(root[0], 0) + 1
    pins = ", ".join(f"{kind} {count}" for kind, count in sorted(macro_clocks.items())) or "none"
    print(f"SRAM macros              {len(macros)} (clock pins on {pins})")
    if arguments.spares:
        print(f"spare flip-flops         {len(spares)}, clock tied, left out")
    if arguments.list:
        for gate, names in sorted(gates.items()):
            print(f"  gate {gate}: {len(names)}")
        for name, roots in sorted(macros):
            print(f"  macro {name}: " + ", ".join(f"{pin} {root[0]} {root[1]}" for pin, root in roots))

    if arguments.report:
        title = "Clock gating by unit" + (f", {arguments.label}" if arguments.label else "")
        source = f"``{os.path.basename(arguments.netlist)}``" + (f" of {arguments.label}" if arguments.label else "")
        lines = [
            f".. Generated by scripts/check_gating.py from {os.path.basename(arguments.netlist)}. Do not edit.",
            "",
            "=" * len(title),
            title,
            "=" * len(title),
            "",
        ] + textwrap.wrap(f"The flip-flops of each unit in {source} and the share of them clocked "
                          "from a clock gate are listed below. A unit is a register's name up to its "
                          "first ``u_`` component, with generate indices removed.", 76) + [
            "",
        ] + table_lines(header, [[f"``{row[0]}``" if row[0] != "total" else row[0]] + row[1:] for row in rows],
                        right={1, 2, 3, 4}) + [
            "",
            "The clock gates and the registers left on the clock ports are listed below.",
            "",
        ] + table_lines(["Figure", "Value"], [
            ["clock gates", len(gates)],
            ["registers per gate (min / median / max)", spread],
            ["ungated registers by clock", ports],
            ["latches", len(latches)],
            ["SRAM macros", len(macros)],
        ], right=set()) + [""]
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines))

    for error in errors:
        print(f"check_gating: {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"check_gating: {len(errors)} errors, {verdict}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
