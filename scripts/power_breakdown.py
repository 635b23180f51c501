#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by unit and kind
# ============================================================================

import argparse
import bisect
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict, deque

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
# First match on the cell name wins.

CELL_KINDS = [
    ("macro",                                      r"^RM_IHPSG13_"),
    ("gate",                                       r"^sg13g2_(slgcp|lgcp)_"),
    ("register",                                   r"^sg13g2_(s?df|dl[hl])"),
    ("buffer",                                     r"^sg13g2_(buf|dlygate)"),
    ("inverter",                                   r"^sg13g2_inv_"),
    ("physical",                                   r"^sg13g2_(fill|decap|antenna)"),
    ("tie",                                        r"^sg13g2_tie"),
    ("logic",                                      r"^sg13g2_"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

TREE_PINS = {"buffer": ("A", "X"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

# ----------------------------------------------------------------------------
# Grouping rules
# ----------------------------------------------------------------------------
# Patterns match the instance name without the suffix that synthesis gives a
# register ($_DFF_P_ and the like). The first match wins, and the empty
# pattern takes the rest. Names that only release 1.5 has (held sets, read
# enables registered for capture) stand beside those of release 1.4.

MACRO_ROWS = [
    ("constant bank macros",                       r"^u_constant_bank_[ab]\.u_macro$"),
    ("hit store macros",                           r"^g_layer\[\d+\]\.u_hit_store\.u_macro$"),
    ("road map macro",                             r"^u_road_map\.u_macro$"),
]

REGISTER_GROUPS = [
    ("bank capture",                               r"^u_constant_bank_[ab]\.(captured\[|read_done)"),
    ("hit store and map capture",                  r"^(g_layer\[\d+\]\.u_hit_store|u_road_map)\.(captured\[|read_done)"),
    ("held constant set",                          r"^u_fitter\.(lanes\[\d+\]\.lane_unit\.(held|read_select|write_select)"
                                                   r"|held_|reuse_stage)"),
    ("lane constant, product and accumulator",     r"^u_fitter\.lanes\[\d+\]\.lane_unit\."
                                                   r"(constant_value|product_sum|product_carry|accumulator)\["),
    ("lane coordinate",                            r"^u_fitter\.(lanes\[\d+\]\.lane_unit\.(silicon_coordinate|seed_\w+)"
                                                   r"|transport_\w+)\["),
    ("lane result",                                r"^u_fitter\.lanes\[\d+\]\.lane_unit\.result\["),
    ("chi-square",                                 r"^u_fitter\.chi_square_unit\."),
    ("parameter delay",                            r"^u_fitter\.(d0|phi|curvature)_delayed\["),
    ("fitter output",                              r"^u_fitter\.fit_(d0|phi|curvature)\["),
    ("road warrior",                               r"^u_road_warrior\."),
    ("generator",                                  r"^u_combination_generator\."),
    ("hit writer",                                 r"^g_layer\[\d+\]\.u_hit_writer\."),
    ("AXI and configuration",                      r"^(u_axi_slave|u_config_registers)\."),
    ("other",                                      r""),
]

# Logic rows take the first level of the name, with indices as [n]
UNIT_RULES = [
    ("spare cells",                                r"^spare_"),
    ("top level",                                  r"^[^.]*$"),
]

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class BreakdownError(Exception):
    pass


def first_match(rules, text):
    for label, pattern in rules:
        if re.search(pattern, text):
            return label
    return None


def cell_kind(cell):
    kind = first_match(CELL_KINDS, cell)
    if kind is None:
        raise BreakdownError(f"cell {cell} is of no known kind")
    return kind


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = set()
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        self.line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
        text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"\S", " ", match.group()), text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        line = bisect.bisect_right(self.line_starts, offset)
        raise BreakdownError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("file ends inside a statement")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name, found '{token}'")
        return token

    def bits(self):
        if self.peek() is None:
            self.fail("file ends inside a statement")
        if self.peek() == "{":
            self.take("{")
            result = self.bits()
            while self.peek() == ",":
                self.take(",")
                result += self.bits()
            self.take("}")
            return result
        if self.peek() == ")":
            return []
        if re.match(r"\d+'", self.peek()):
            self.take()
            return [None]
        net = self.name()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if not index.isdigit():
                self.fail(f"expected a bit index, found '{index}'")
            self.take("]")
            net = f"{net}[{index}]"
        return [net]

    def parse(self):
        self.take("module")
        self.name()
        self.take("(")
        while self.peek() != ")":
            self.ports.add(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail("no endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif token == "module":
                self.fail("a second module: the netlist must be flat")
            else:
                self.instance()
        if self.peek() is not None:
            self.fail(f"text after endmodule: '{self.peek()}'")

    def declaration(self):
        self.take()
        if self.peek() == "[":
            self.take("[")
            self.take()
            self.take(":")
            self.take()
            self.take("]")
        self.name()
        while self.peek() == ",":
            self.take(",")
            self.name()
        self.take(";")

    def assignment(self):
        self.take("assign")
        target = self.bits()
        self.take("=")
        source = self.bits()
        self.take(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        for left, right in zip(target, source):
            if left is not None and right is not None:
                self.aliases[left] = right

    def instance(self):
        cell = self.name()
        instance = self.name()
        if instance in self.cells:
            self.fail(f"instance {instance} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.bits()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[instance] = cell
        self.pins[instance] = pins

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def net_of(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.resolve(nets[0])


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Levels count the buffers, inverters and clock gates from the root port,
# the cell itself included. A register is gated when a clock gate lies on its
# clock path.

def trace_clocks(netlist, roots):
    level = {}
    gated = {}
    queue = deque()
    for root in roots:
        if root not in netlist.ports:
            raise BreakdownError(f"clock root {root} is not a port of the netlist")
        queue.append((netlist.resolve(root), 0, False))
    visited = set()
    while queue:
        net, depth, behind_gate = queue.popleft()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = cell_kind(netlist.cells[instance])
            if kind in TREE_PINS and pin == TREE_PINS[kind][0]:
                if instance in level:
                    continue
                level[instance] = depth + 1
                output = netlist.net_of(instance, TREE_PINS[kind][1])
                if output is not None:
                    queue.append((output, depth + 1, behind_gate or kind == "gate"))
            elif kind == "register" and pin in REGISTER_CLOCK_PINS:
                gated[instance] = gated.get(instance, False) or behind_gate
    return level, gated


def tied_clock(netlist, instance):
    for pin in REGISTER_CLOCK_PINS:
        if pin in netlist.pins[instance]:
            net = netlist.net_of(instance, pin)
            if net is None:
                return True
            driver = netlist.drivers.get(net)
            return driver is not None and cell_kind(netlist.cells[driver[0]]) == "tie"
    return False


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise BreakdownError(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise BreakdownError(f"{path}:{number}: last line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power field is not a number")
            if not all(math.isfinite(value) for value in values):
                raise BreakdownError(f"{path}:{number}: a power field is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise BreakdownError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in table:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} appears twice")
            table[fields[0]] = (fields[1], internal, switching, leakage)
    if not table:
        raise BreakdownError(f"{path}: no instances")
    return table


def unit_of(instance):
    label = first_match(UNIT_RULES, instance)
    if label is not None:
        return label
    return re.sub(r"\[\d+\]", "[n]", instance.split(".")[0])


def classify(netlist, table, roots):
    level, gated = trace_clocks(netlist, roots)
    rows = {}
    for instance, (cell, internal, switching, leakage) in table.items():
        if instance not in netlist.cells:
            if cell_kind(cell) != "physical":
                raise BreakdownError(f"{instance} ({cell}) is in the power table but not in the netlist")
            row = ("physical", "fill, decap and antenna cells")
        elif netlist.cells[instance] != cell:
            raise BreakdownError(f"{instance} is {cell} in the power table, {netlist.cells[instance]} in the netlist")
        else:
            row = classify_instance(netlist, instance, cell, level, gated)
        rows[instance] = row
    missing = [instance for instance in netlist.cells if instance not in table]
    if missing:
        raise BreakdownError(f"{len(missing)} netlist instances have no power, {missing[0]} the first")
    return rows


def classify_instance(netlist, instance, cell, level, gated):
    kind = cell_kind(cell)
    if kind == "macro":
        label = first_match(MACRO_ROWS, instance)
        if label is None:
            raise BreakdownError(f"macro {instance} matches no macro row")
        return ("macro", label)
    if kind == "gate":
        return ("clock", "clock gates")
    if kind in ("buffer", "inverter") and instance in level:
        return ("clock", f"clock tree level {level[instance]}")
    if kind == "register":
        if instance in gated:
            group = first_match(REGISTER_GROUPS, REGISTER_SUFFIX.sub("", instance))
            return ("register", f"{group} registers, {'gated' if gated[instance] else 'free-running'}")
        if not tied_clock(netlist, instance):
            raise BreakdownError(f"register {instance} has a clock that no root reaches")
    if kind == "buffer":
        return ("buffer", "signal buffers and delay cells")
    if kind == "physical":
        return ("physical", "fill, decap and antenna cells")
    return ("logic", f"logic, {unit_of(instance)}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

KIND_ORDER = ["macro", "clock", "register", "buffer", "logic", "physical"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def row_order(key):
    kind, label = key
    if kind == "macro":
        position = [name for name, _ in MACRO_ROWS].index(label)
    elif kind == "clock":
        match = re.search(r"(\d+)$", label)
        position = int(match.group(1)) if match else 0
    elif kind == "register":
        group, state = label.rsplit(" registers, ", 1)
        position = [name for name, _ in REGISTER_GROUPS].index(group) * 2 + (state != "gated")
    elif kind == "logic":
        units = [name for name, _ in UNIT_RULES]
        unit = label.split(", ", 1)[1]
        position = len(units) - units.index(unit) if unit in units else 0
    else:
        position = 0
    return (KIND_ORDER.index(kind), position, label)


def check_figures(report, sums):
    figures = report.get("figures", {})
    for figure, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"), sums):
        if figure not in figures:
            raise BreakdownError(f"report has no figure {figure}")
        if abs(figures[figure] - value) > max(1e-4, 1e-4 * abs(figures[figure])):
            raise BreakdownError(f"instances add up to {value:.4f} mW of {figure}, the report gives {figures[figure]:.4f}")
    return figures


def number(value, digits):
    rounded = round(value, digits)
    return f"{rounded if rounded != 0.0 else 0.0:.{digits}f}"


def rst_table(header, lines, align):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = []
        for column, value in enumerate(line):
            text = str(value)
            cells.append(text.rjust(widths[column]) if align[column] == "r" else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return [rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule]


def write_report(path, run, command, rows, table, figures, window, notes):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, key in rows.items():
        _, internal, switching, leakage = table[instance]
        entry = totals[key]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
    grand = [sum(entry[index] for entry in totals.values()) for index in range(4)]
    power = grand[1] + grand[2] + grand[3]

    if power <= 0.0:
        raise BreakdownError(f"the instances add up to {power} mW")

    lines = []
    for key in sorted(totals, key=row_order):
        count, internal, switching, leakage = totals[key]
        total = internal + switching + leakage
        lines.append([key[1], count, number(internal, 3), number(switching, 3), number(leakage, 4), number(total, 3),
                      number(100.0 * total / power, 1)])
    lines.append(["total", grand[0], number(grand[1], 3), number(grand[2], 3), number(grand[3], 4), number(power, 3),
                  "100.0"])

    header = ["Row", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    output = [f".. Generated by scripts/power_breakdown.py ({command}); do not edit.", ""]
    output += textwrap.wrap(f"The table gives the power of {run} over {window}, by unit and kind, "
                            "from sign-off's per-instance table.", width=100)
    for note in notes:
        output += textwrap.wrap(note[:1].upper() + note[1:].rstrip(".") + ".", width=100)
    output.append("")
    output += rst_table(header, lines, "lrrrrrr")
    output.append("")
    output.append("The figures of the same run are given below.")
    output.append("")
    figure_lines = [[figure, number(figures[figure], 3)] for figure in FIGURES if figure in figures]
    output += rst_table(["Figure", "Value"], figure_lines, "lr")
    with open(path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    return power


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power run down by unit and kind.")
    parser.add_argument("--run", required=True, help="run name for the table, e.g. 'release 1.4 while fitting'")
    parser.add_argument("--power", required=True, help="sign-off run folder holding report.json and power/")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--output", required=True, help="RST file to write")
    parser.add_argument("--clock", action="append", help="clock root port (default clk and aclk)")
    parser.add_argument("--command", default="make power-breakdown", help="command named in the header")
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, os.path.join(arguments.power, "report.json"),
                     os.path.join(arguments.power, "power", "instances.tsv")):
            if not os.path.isfile(path):
                raise BreakdownError(f"{path} is missing")
        with open(os.path.join(arguments.power, "report.json")) as handle:
            report = json.load(handle)
        table = read_instances(os.path.join(arguments.power, "power", "instances.tsv"))
        netlist = Netlist(arguments.netlist)
        netlist.connect()
        rows = classify(netlist, table, arguments.clock or ["clk", "aclk"])

        if len(rows) != len(table):
            raise BreakdownError("an instance fell in no row")
        sums = [sum(value[index] for value in table.values()) * 1e3 for index in (1, 2, 3)]
        sums.append(sum(sums))
        figures = check_figures(report, sums)
        workload = figures.get("workload_ns")
        window = f"{workload:,.1f} ns of the workload" if workload else "the workload"
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        power = write_report(arguments.output, arguments.run, arguments.command, rows, table, figures, window, notes)
        if abs(power - sums[3]) > 1e-6 * max(sums[3], 1.0):
            raise BreakdownError(f"rows add up to {power:.6f} mW, the instances to {sums[3]:.6f} mW")
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 1

    print(f"power_breakdown: {len(rows)} instances in rows, {power:.3f} mW, {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
