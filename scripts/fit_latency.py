#!/usr/bin/env python3
# ============================================================================
# fit_latency.py  Register stages from combination issue to window entry
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import deque

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = os.environ.get("SRAM_MASTERS", "").split() or [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
LIBERTY = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    f"{KIT}/sg13g2_sram/lib/{master}_slow_1p08V_125C.lib" for master in SRAM_MASTERS]

# The chains join registers that have no functional path between them, so
# the scan pins of a flip-flop or clock gate are never followed.
SCAN_PINS = {"SCD", "SCE"}


# ----------------------------------------------------------------------------
# Liberty: pin directions, clocks and asynchronous pins
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self):
        self.outputs = set()
        self.clocks = set()
        self.asynchronous = set()
        self.clock_gate = False

    @property
    def sequential(self):
        return bool(self.clocks)


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    # A group may take several quoted arguments, as a statetable does, and
    # only its first names it.
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
    groups = []
    for match in token.finditer(text):
        if match.group(1):
            groups.append((match.group(1), match.group(2).split(",")[0].strip().strip('"').strip()))
            if match.group(1) == "cell":
                cells[match.group(2)] = Cell()
            continue
        if match.group(0) == "}":
            if groups:
                groups.pop()
            continue
        cell_names = [argument for kind, argument in groups if kind == "cell"]
        if not cell_names:
            continue
        cell = cells[cell_names[0]]
        key, value = match.group(3), match.group(4).strip('"').strip()
        pin = next((argument for kind, argument in reversed(groups) if kind in ("pin", "bus")), None)
        pin = re.sub(r"\[.*", "", pin) if pin else None
        if key == "direction" and value == "output" and pin:
            cell.outputs.add(pin)
        elif key == "clock" and value == "true" and pin:
            cell.clocks.add(pin)
        elif key in ("clear", "preset") and groups[-1][0] in ("ff", "latch"):
            cell.asynchronous.update(re.findall(r"[A-Za-z_]\w*", value))
        elif key == "clock_gating_integrated_cell":
            cell.clock_gate = True


# ----------------------------------------------------------------------------
# Netlist: instances and the bits on their pins
# ----------------------------------------------------------------------------

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


def net_bits(expression, widths):
    bits = []
    expression = expression.strip()
    if expression.startswith("{"):
        for item in re.findall(rf"(?:{IDENTIFIER})\s*(?:\[[^\]]*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+",
                               expression[1:-1]):
            bits.extend(net_bits(item, widths))
        return bits
    match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        return [None]
    name = match.group(1).lstrip("\\")
    if match.group(2) is None:
        if name in widths:
            high, low = widths[name]
            step = 1 if low <= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        return [name]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else high
    step = 1 if low <= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(rf"(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(.*)", statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                widths[name.strip().lstrip("\\")] = (int(declaration.group(2)), int(declaration.group(3)))
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assign:
            assigns.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(rf"([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("module", "input", "output", "wire"):
            pins = re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance.group(3))
            instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
    return widths, instances, assigns


# ----------------------------------------------------------------------------
# Register stages, by a 0-1 breadth-first search over nets
# ----------------------------------------------------------------------------

def main():
    # The valid flag of a fit moves one register a cycle from the issue
    # register to the window's entry register, so the shortest path between
    # the two in register stages is the fit latency.
    parser = argparse.ArgumentParser(description="Fit latency in register stages")
    parser.add_argument("netlist")
    parser.add_argument("--from", dest="start", default="u_combination_generator.issue_valid*")
    parser.add_argument("--to", dest="end", default="u_road_warrior.newcomer_fit*")
    parser.add_argument("--limit", type=int, default=20)
    arguments = parser.parse_args()

    cells = {}
    for path in LIBERTY:
        read_liberty(path, cells)
    widths, instances, assigns = read_netlist(arguments.netlist)

    loads = {}
    outputs = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, expression in pins:
            for net in net_bits(expression, widths):
                if net is None:
                    continue
                if pin in cell.outputs:
                    outputs.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        for target, source in zip(net_bits(left, widths), net_bits(right, widths)):
            if target and source:
                loads.setdefault(source, []).append((("assign", target), None))

    def successors(name):
        return outputs.get(name, [])

    # A clock gate's enable acts on the registers behind its gated clock in
    # the same cycle as a data input would, so those registers are the stage.
    def gated_registers(gate):
        found, stack, seen = [], list(successors(gate)), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in loads.get(net, []):
                if isinstance(sink, tuple):
                    stack.append(sink[1])
                    continue
                cell = cells[instances[sink][0]]
                if cell.sequential and pin in cell.clocks:
                    if cell.clock_gate:
                        stack.extend(successors(sink))
                    else:
                        found.append(sink)
                elif not cell.sequential:
                    stack.extend(successors(sink))
        return found

    starts = [name for name in instances if fnmatch.fnmatchcase(name, arguments.start)
              and cells.get(instances[name][0], Cell()).sequential]
    ends = {name for name in instances if fnmatch.fnmatchcase(name, arguments.end)}
    if not starts or not ends:
        print(f"fit_latency: no register matches {arguments.start if not starts else arguments.end}")
        return 2

    stage = {name: 0 for name in starts}
    parent = {}
    origin = {}
    queue = deque()
    for name in starts:
        for net in successors(name):
            origin[net] = name
            queue.append((0, net))
    reached = None
    while queue:
        distance, net = queue.popleft()
        if reached and distance >= stage[reached]:
            break
        for sink, pin in loads.get(net, []):
            if isinstance(sink, tuple):
                if sink[1] not in origin:
                    origin[sink[1]] = origin[net]
                    queue.appendleft((distance, sink[1]))
                continue
            cell = cells[instances[sink][0]]
            if pin in SCAN_PINS or pin in cell.asynchronous or pin in cell.clocks:
                continue
            if not cell.sequential:
                for output in successors(sink):
                    if output not in origin:
                        origin[output] = origin[net]
                        queue.appendleft((distance, output))
                continue
            targets = gated_registers(sink) if cell.clock_gate else [sink]
            for target in targets:
                if target in stage:
                    continue
                stage[target] = distance + 1
                parent[target] = origin[net]
                if target in ends and reached is None:
                    reached = target
                for output in successors(target):
                    if output not in origin:
                        origin[output] = target
                        queue.append((distance + 1, output))

    if reached is None:
        print(f"fit_latency: no path from {arguments.start} to {arguments.end}")
        return 1

    path = [reached]
    while path[-1] in parent:
        path.append(parent[path[-1]])
    for count, name in enumerate(reversed(path)):
        print(f"  {count:3d}  {name}")
    cycles = stage[reached]
    verdict = "PASS" if cycles <= arguments.limit else "FAIL"
    print(f"fit latency {cycles} cycles, limit {arguments.limit}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
