#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed block held to floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEF_DIR = os.path.join(KIT, "sg13g2_sram", "lef")

SRAMS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "hit store",
    "RM_IHPSG13_2P_512x16_c2_bm_bist": "hit store",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "road map",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "constant bank",
}
PIN_EDGES = [
    ("hit*", "west"),
    ("road_*", "north"),
    ("track_*", "east"),
    ("axi_*", "south"),
    ("clk", "south"), ("aclk", "south"), ("rst_n", "south"), ("aresetn", "south"),
    ("test_mode", "south"), ("scan_*", "south"),
]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILLER = re.compile(r"^sg13g2_(fill|decap)")
CHANNEL_MIN = 80.0
UTILIZATION_TARGET = 53.0


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    """Sizes of every macro and the signal pin boxes of blocks."""
    name = None
    pin = None
    use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": []}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif name and pin and words[0] == "USE":
            use = words[1].rstrip(";")
        elif name and pin and words[0] == "RECT" and use == "SIGNAL":
            masters[name]["pins"].append(tuple(float(value) for value in words[1:5]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def pin_edge(master):
    """Edge of the unturned master that holds most signal pins."""
    width, height = master["size"]
    count = defaultdict(int)
    for x1, y1, x2, y2 in master["pins"]:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        gaps = {"bottom": y, "top": height - y, "left": x, "right": width - x}
        count[min(gaps, key=gaps.get)] += 1
    return max(count, key=count.get)


def placed_side(edge, orient):
    """Compass side that an edge of the master faces in a placed orientation."""
    flips = {
        "N": {"bottom": "south", "top": "north", "left": "west", "right": "east"},
        "FS": {"bottom": "north", "top": "south", "left": "west", "right": "east"},
        "S": {"bottom": "north", "top": "south", "left": "east", "right": "west"},
        "FN": {"bottom": "south", "top": "north", "left": "east", "right": "west"},
    }
    if orient not in flips:
        return None
    return flips[orient][edge]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups()) if die else None
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        design["components"][words[1]] = entry
    for words in statements(text, "PINS"):
        entry = {"net": None, "layers": set(), "x": None, "y": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
        design["pins"][words[1]] = entry
    for words in statements(text, "NETS"):
        connections = []
        layers = set()
        index = 2
        routing = False
        while index < len(words):
            # Wire coordinates after "+ ROUTED" look like connections
            routing = routing or words[index] == "+"
            if not routing and words[index] == "(" and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


def read_override(path, design):
    """A DEF fragment whose pins and components replace those of the design."""
    fragment = open(path).read()
    wrapped = "UNITS DISTANCE MICRONS %d ;\n%s" % (design["units"], fragment)
    scratch = path + ".read"
    with open(scratch, "w") as handle:
        handle.write(wrapped)
    try:
        patch = read_def(scratch)
    finally:
        os.remove(scratch)
    for name, entry in patch["pins"].items():
        design["pins"][name] = entry
    for name, entry in patch["components"].items():
        design["components"][name] = entry


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def settings(path):
    """Plain 'set NAME VALUE' lines of a flow script, one level of $NAME."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\$?[\w.]+)\s*$", line)
        if match:
            name, value = match.groups()
            values[name] = values.get(value[1:], value) if value.startswith("$") else value
    return values


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, name, passed, figure):
        self.items += 1
        self.failures += 0 if passed else 1
        print("%-28s %-5s %s" % (name, "pass" if passed else "FAIL", figure))


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the zaratite block")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--override", help="DEF fragment of pins and components laid over the DEF")
    parser.add_argument("--band", type=float, default=3.0, help="allowed points either side of 53 percent")
    parser.add_argument("--spares", help="name pattern of spare flip-flops, which stand in no chain")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only change uses, which are logic")
    parser.add_argument("--floorplan", help="floorplan script, if not the one in the flow folder")
    parser.add_argument("--stores", default="RM_IHPSG13_2P_512x32_c2_bm_bist", help="master of the hit stores")
    parser.add_argument("--arrangement", choices=("column", "rows"), default="column",
                        help="hit stores in one column at the west edge, or in two columns of rows facing south")
    arguments = parser.parse_args()

    masters = {}
    read_lef(CELL_LEF, masters)
    for master in SRAMS:
        read_lef(os.path.join(SRAM_LEF_DIR, master + ".lef"), masters)
    design = read_def(arguments.def_file)
    if arguments.override:
        read_override(arguments.override, design)
    units = design["units"]
    floorplan_script = arguments.floorplan or os.path.join(arguments.flow, "floorplan.tcl")
    floorplan = settings(floorplan_script)
    report = Report()

    # Utilization of cells and macros over the core
    # The core spans the rows and the macros that cut them.
    rows = design["rows"]
    macros = {name: entry for name, entry in design["components"].items() if entry["master"] in SRAMS}
    core_box = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
                max(r[2] for r in rows) / units, max(r[3] for r in rows) / units]
    for entry in macros.values():
        box = box_of(entry, masters, units)
        core_box = [min(core_box[0], box[0]), min(core_box[1], box[1]),
                    max(core_box[2], box[2]), max(core_box[3], box[3])]
    core = tuple(core_box)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1]
               for entry in design["components"].values()
               if entry["master"] in masters and not FILLER.match(entry["master"]))
    utilization = 100.0 * area / core_area
    report.item("utilization", abs(utilization - UTILIZATION_TARGET) <= arguments.band,
                "%.1f%% of %.0f x %.0f um (target %.0f +- %.0f)" % (
                    utilization, core_box[2] - core_box[0], core_box[3] - core_box[1],
                    UTILIZATION_TARGET, arguments.band))
    die = design["die"]
    die_w, die_h = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    report.item("outline", abs(die_w / die_h - 1.5) < 0.005, "die %.2f x %.2f um, ratio %.3f" % (die_w, die_h, die_w / die_h))

    # Macros: count, place, keep-outs
    counts = defaultdict(int)
    for entry in macros.values():
        counts[entry["master"]] += 1
    expected = {arguments.stores: 5, "RM_IHPSG13_1P_512x32_c2_bm_bist": 1,
                "RM_IHPSG13_1P_512x64_c2_bm_bist": 2}
    report.item("macros", dict(counts) == expected and all(e["status"] in ("FIXED", "FIRM", "COVER") for e in macros.values()),
                ", ".join("%d %s" % (counts[m], SRAMS[m]) for m in expected))
    halo_x = float(floorplan.get("halo_x", "0"))
    halo_y = float(floorplan.get("halo_y", "0"))
    boxes = {name: box_of(entry, masters, units) for name, entry in macros.items()}
    intrusions = []
    for name, entry in design["components"].items():
        if entry["master"] in SRAMS or entry["master"] not in masters or entry["status"] is None:
            continue
        cell = box_of(entry, masters, units)
        for macro, box in boxes.items():
            keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if overlaps(cell, keep_out):
                intrusions.append(name)
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    die_box = [value / units for value in design["die"]]
    outside = [name for name, box in boxes.items()
               if box[0] < die_box[0] or box[1] < die_box[1] or box[2] > die_box[2] or box[3] > die_box[3]]
    report.item("keep-outs", not intrusions and not clashes and not outside,
                "%d cells in keep-outs of %.2f x %.2f um, %d macro overlaps, %d macros outside the die"
                % (len(intrusions), halo_x, halo_y, len(clashes), len(outside)))

    # Macro orientation: pins face a channel of at least 80 um
    facing_faults = []
    sides = {}
    for name, entry in macros.items():
        side = placed_side(pin_edge(masters[entry["master"]]), entry["orient"])
        sides[name] = side
        box = boxes[name]
        if side == "south":
            front = (box[0], max(core[1], box[1] - CHANNEL_MIN), box[2], box[1])
            room = box[1] - core[1]
        elif side == "north":
            front = (box[0], box[3], box[2], min(core[3], box[3] + CHANNEL_MIN))
            room = core[3] - box[3]
        else:
            facing_faults.append("%s pins face %s" % (name, side))
            continue
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        if blocked or room < CHANNEL_MIN - 0.01:
            facing_faults.append("%s pins face %s into %s" % (name, side, ", ".join(blocked) or "the core edge"))
    road_map = [n for n, e in macros.items() if e["master"] == "RM_IHPSG13_1P_512x32_c2_bm_bist"]
    banks = sorted((n for n, e in macros.items() if e["master"] == "RM_IHPSG13_1P_512x64_c2_bm_bist"),
                   key=lambda n: boxes[n][1])
    if road_map and sides[road_map[0]] != "south":
        facing_faults.append("road map faces %s" % sides[road_map[0]])
    if len(banks) == 2 and (sides[banks[0]], sides[banks[1]]) != ("north", "south"):
        facing_faults.append("constant banks face %s and %s, not each other" % (sides[banks[0]], sides[banks[1]]))
    report.item("macro orientation", not facing_faults,
                "; ".join(facing_faults) or "every SRAM faces a channel of %.0f um or more" % CHANNEL_MIN)

    # Hit store arrangement: one column at the west edge, or two columns of
    # rows whose stores all face south
    stores = sorted((name for name, entry in macros.items() if entry["master"] == arguments.stores),
                    key=lambda name: (-boxes[name][1], boxes[name][0]))
    columns = sorted(set(round(boxes[name][0], 2) for name in stores))
    rows = sorted(set(round(boxes[name][1], 2) for name in stores), reverse=True)
    arrangement_faults = []
    if columns[0] > core[0] + 1.0:
        arrangement_faults.append("no store at the west edge of the core")
    if arguments.arrangement == "column" and len(columns) != 1:
        arrangement_faults.append("stores in %d columns" % len(columns))
    if arguments.arrangement == "rows":
        if len(columns) != 2 or len(rows) != 3:
            arrangement_faults.append("stores in %d columns and %d rows, 2 and 3 wanted" % (len(columns), len(rows)))
        arrangement_faults += ["%s faces %s" % (name, sides[name]) for name in stores if sides[name] != "south"]
    report.item("store arrangement", not arrangement_faults,
                "; ".join(arrangement_faults) or "%d stores in %d column%s and %d row%s" % (
                    len(stores), len(columns), "s" if len(columns) > 1 else "", len(rows), "s" if len(rows) > 1 else ""))

    # Pin sides by interface
    wrong_side = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        x, y = pin["x"] / units, pin["y"] / units
        gaps = {"west": x - die_box[0], "east": die_box[2] - x, "south": y - die_box[1], "north": die_box[3] - y}
        side = min(gaps, key=gaps.get)
        for pattern, wanted in PIN_EDGES:
            if re.fullmatch(pattern.replace("*", ".*"), name.replace("\\", "")):
                if side != wanted:
                    wrong_side.append("%s on %s" % (name, side))
                break
    west_column = [box for box in boxes.values() if box[0] <= core[0] + 1.0]
    beside_store = [name for name, pin in design["pins"].items()
                    if name.startswith("hit") and pin["y"] is not None
                    and any(box[1] < pin["y"] / units < box[3] for box in west_column)]
    report.item("pin sides", not wrong_side and not beside_store,
                "%d pins on a wrong edge%s, %d hit pins beside a store instead of in a channel"
                % (len(wrong_side), (" (" + ", ".join(wrong_side[:4]) + ")") if wrong_side else "", len(beside_store)))

    # Scan chains and their clocks
    loads = defaultdict(list)
    driver = {}
    pins_of = defaultdict(dict)
    for net_name, net in design["nets"].items():
        for component, pin in net["connections"]:
            if component == "PIN":
                continue
            pins_of[component][pin] = net_name
            master = design["components"].get(component, {}).get("master", "")
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or (master in SRAMS and "DOUT" in pin):
                driver[net_name] = (component, pin)
            else:
                loads[net_name].append((component, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def forward(net_name, depth=0):
        """Sink pins and ports of a net, through buffers and inverters."""
        found = [("PIN", pin) for component, pin in design["nets"].get(net_name, {}).get("connections", [])
                 if component == "PIN"]
        for component, pin in loads.get(net_name, []):
            master = design["components"][component]["master"]
            if PASS_THROUGH.match(master) and depth < 64:
                output = pins_of[component].get("X") or pins_of[component].get("Y")
                if output:
                    found += forward(output, depth + 1)
            else:
                found.append((component, pin))
        return found

    def clock_of(component):
        net_name = pins_of[component].get("CLK")
        for _ in range(64):
            ports = [name for name, net in port_net.items() if net == net_name]
            if ports:
                return ports[0]
            if net_name not in driver:
                return None
            source, _ = driver[net_name]
            master = design["components"][source]["master"]
            if master == "sg13g2_slgcp_1":
                net_name = pins_of[source].get("CLK")
            elif PASS_THROUGH.match(master):
                net_name = pins_of[source].get("A")
            else:
                return None
        return None

    chains = []
    chain_faults = []
    for index in range(8):
        start = port_net.get("scan_in[%d]" % index)
        members = []
        net_name = start
        while net_name:
            sinks = [(c, p) for c, p in forward(net_name) if p == "SCD"]
            if len(sinks) != 1:
                break
            flop = sinks[0][0]
            if flop in members:
                chain_faults.append("chain %d loops" % index)
                break
            members.append(flop)
            net_name = pins_of[flop].get("Q")
        reached_end = bool(members) and ("PIN", "scan_out[%d]" % index) in forward(pins_of[members[-1]].get("Q"))
        clocks = sorted(set(clock_of(flop) for flop in members))
        chains.append((index, len(members), clocks, reached_end))
        wanted = ["aclk"] if index == 7 else ["clk"]
        if not members or not reached_end or clocks != wanted:
            chain_faults.append("chain %d: %d flip-flops, clocks %s, %s" % (
                index, len(members), ",".join(str(c) for c in clocks), "ends at its scan output" if reached_end else "does not reach its scan output"))
    flops = [name for name, entry in design["components"].items() if entry["master"].startswith("sg13g2_sdf")]
    used = set()
    if arguments.used_spares:
        used = {line.split()[0] for line in open(arguments.used_spares) if line.strip() and not line.startswith("#")}
    spares = [name for name in flops
              if arguments.spares and fnmatch.fnmatchcase(name, arguments.spares) and name not in used]
    spare_set = set(spares)
    flops = [name for name in flops if name not in spare_set]
    chained = sum(length for _, length, _, _ in chains)
    lengths = [length for index, length, _, _ in chains if index < 7]
    balanced = lengths and max(lengths) - min(lengths) <= 2
    report.item("scan chains", not chain_faults and chained == len(flops) and balanced,
                "8 chains of %s flip-flops, %d of %d scan flip-flops chained%s%s" % (
                    "/".join(str(length) for _, length, _, _ in chains), chained, len(flops),
                    ", %d spare flip-flops left out" % len(spares) if arguments.spares else "",
                    ("; " + "; ".join(chain_faults)) if chain_faults else ""))

    # Routing layers: signals Metal1 to Metal5, supply pins on TopMetal1
    setup_text = open(os.path.join(arguments.flow, "setup.tcl")).read() + open(floorplan_script).read()
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", setup_text)
    pdn_text = open(os.path.join(arguments.flow, "pdn.tcl")).read()
    grid_pins = re.findall(r"define_pdn_grid\b.*?-pins\s+(\S+)", pdn_text)
    layer_faults = []
    if not ranges or any(layer not in SIGNAL_LAYERS for found in ranges for layer in found):
        layer_faults.append("routing layers in the flow: %s" % ranges)
    if grid_pins != ["TopMetal1"]:
        layer_faults.append("grid pins on %s" % grid_pins)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] - {"TopMetal1"}:
                layer_faults.append("supply pin %s on %s" % (name, ",".join(sorted(pin["layers"]))))
        elif pin["layers"] - SIGNAL_LAYERS:
            layer_faults.append("pin %s on %s" % (name, ",".join(sorted(pin["layers"]))))
    high_nets = [name for name, net in design["nets"].items() if net["layers"] - SIGNAL_LAYERS]
    if high_nets:
        layer_faults.append("%d signal nets above Metal5" % len(high_nets))
    if "TopMetal2" in design["special_layers"]:
        layer_faults.append("the grid uses TopMetal2")
    report.item("routing layers", not layer_faults,
                "; ".join(layer_faults) or "signals on Metal2 to Metal5, supply pins on TopMetal1, TopMetal2 free")

    print("%d passed, %d failed" % (report.items - report.failures, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
