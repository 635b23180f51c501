#!/usr/bin/env python3
# ============================================================================
# check_eco_cells.py  Revision tie pairs and spare cells in a layout
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import CELL_LEF, read_def, read_lef  # noqa: E402

TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
PAIR_NAME = re.compile(r"^(.*revision_bits\\?\[(\d+)\\?\]\.u_tie)\.u_(high|low)$")
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_(\w+)$")


def pin_directions(path):
    """Direction of every signal pin of every macro of a LEF."""
    directions = defaultdict(dict)
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            directions[name][pin] = words[1].rstrip(";")
        elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
            directions[name].pop(pin, None)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return directions


class Findings:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)


def net_of_pins(design):
    """Net of each (instance, pin)."""
    nets = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            nets[(instance, pin)] = net_name
    return nets


def width_of(component, masters, units):
    return round(masters[component["master"]]["size"][0] * units)


def check_pairs(design, masters, pins, bits, findings):
    """Each revision bit: a tie-high and a tie-low abutted, one reader between them."""
    components = design["components"]
    pairs = defaultdict(dict)
    for name, component in components.items():
        match = PAIR_NAME.match(name)
        if match:
            pairs[int(match.group(2))][match.group(3)] = (name, component)
    if sorted(pairs) != list(range(bits)):
        findings.add("revision pairs for bits %s, expected 0 to %d" % (sorted(pairs), bits - 1))
    for bit in sorted(pairs):
        pair = pairs[bit]
        if set(pair) != {"high", "low"}:
            findings.add("bit %d has only its %s tie" % (bit, " and ".join(sorted(pair))))
            continue
        (high_name, high), (low_name, low) = pair["high"], pair["low"]
        if high["master"] != "sg13g2_tiehi" or low["master"] != "sg13g2_tielo":
            findings.add("bit %d ties are %s and %s" % (bit, high["master"], low["master"]))
            continue
        if high["status"] is None or low["status"] is None:
            findings.add("bit %d has an unplaced tie" % bit)
            continue
        left, right = sorted((high, low), key=lambda component: component["x"])
        if left["y"] != right["y"] or left["x"] + width_of(left, masters, design["units"]) != right["x"]:
            findings.add("bit %d ties at (%d %d) and (%d %d) are not abutted in one row"
                         % (bit, high["x"], high["y"], low["x"], low["y"]))
        readers = 0
        for name, component in ((high_name, high), (low_name, low)):
            net = pins.get((name, TIE_OUTPUTS[component["master"]]))
            if net is None:
                continue
            readers += sum(1 for instance, _ in design["nets"][net]["connections"] if instance != name)
        if readers != 1:
            findings.add("bit %d has %d readers on its two ties, expected 1" % (bit, readers))
    return len(pairs)


def revision_read(design, pins):
    """The value that the readers take from the tie pairs: 1 for a bit whose
    reader hangs on the tie-high."""
    value = 0
    for name, component in design["components"].items():
        match = PAIR_NAME.match(name)
        if not match or match.group(3) != "high":
            continue
        net = pins.get((name, TIE_OUTPUTS.get(component["master"], "L_HI")))
        if net and any(instance != name for instance, _ in design["nets"][net]["connections"]):
            value |= 1 << int(match.group(2))
    return value


def read_used(path):
    """Names in the first column of the binding step's list of used spares."""
    if not path:
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


def check_spares(design, masters, directions, pins, findings, used=frozenset()):
    """Each spare group: one abutted run, every input of a free spare on its
    own tie and no output used; every used spare drives a net."""
    components = design["components"]
    groups = defaultdict(list)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(1)].append((name, component))
    cells = 0
    area = 0.0
    centres = []
    for group, members in sorted(groups.items()):
        ties = {name for name, component in members if component["master"] in TIE_OUTPUTS}
        if not ties:
            findings.add("%s has no tie cell" % group)
        placed = [component for _, component in members if component["status"] is not None]
        if len(placed) != len(members):
            findings.add("%s has %d unplaced cells" % (group, len(members) - len(placed)))
            continue
        run = sorted(placed, key=lambda component: component["x"])
        centres.append((sum(component["x"] for component in run) / len(run), run[0]["y"]))
        for first, second in zip(run, run[1:]):
            if second["y"] != first["y"] or first["x"] + width_of(first, masters, design["units"]) != second["x"]:
                findings.add("%s is not one abutted run at (%d %d)" % (group, second["x"], second["y"]))
                break
        for name, component in members:
            width, height = masters[component["master"]]["size"]
            area += width * height
            cells += 1
            if name in ties:
                continue
            if name in used:
                outputs = [pins.get((name, pin)) for pin, direction in directions[component["master"]].items()
                           if direction == "OUTPUT"]
                if not any(net is not None and len(design["nets"][net]["connections"]) > 1 for net in outputs):
                    findings.add("%s is listed as used but drives nothing" % name)
                continue
            for pin, direction in directions[component["master"]].items():
                net = pins.get((name, pin))
                if direction == "INPUT":
                    drivers = [] if net is None else [
                        instance for instance, _ in design["nets"][net]["connections"] if instance in ties]
                    if not drivers:
                        findings.add("%s/%s is not tied in its group" % (name, pin))
                elif net is not None and len(design["nets"][net]["connections"]) > 1:
                    findings.add("%s/%s drives net %s" % (name, pin, net))
    return len(groups), cells, area, centres, groups


def write_table(path, run, groups, units):
    """The spare groups, with the place of each group's first cell."""
    rows = []
    for group, members in sorted(groups.items(), key=lambda item: [int(part) for part in item[0].split("_")[1:]]):
        first = min((component for _, component in members), key=lambda component: component["x"])
        kinds = sorted(SPARE_NAME.match(name).group(2) for name, component in members
                       if component["master"] not in TIE_OUTPUTS)
        rows.append((group, "%.2f" % (first["x"] / units), "%.2f" % (first["y"] / units), first["orient"],
                     str(len(members)), " ".join(kinds)))
    heads = ("Group", "x (um)", "y (um)", "Orient", "Cells", "Kinds")
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    with open(path, "w") as handle:
        handle.write(".. Generated by eco/check_eco_cells.py from final.def of %s.\n" % run)
        handle.write("   Rerun make eco-tables to refresh it.\n\n")
        handle.write("The %d spare groups of %s are listed below with the lower left corner of\n" % (len(rows), run))
        handle.write("each group's first cell. The cells of a group stand side by side in one row,\n")
        handle.write("and their names are the group's name followed by the kind, or by tielo and\n")
        handle.write("a number for the tie cells.\n\n")
        handle.write(rule + "\n" + line(heads) + "\n" + rule + "\n")
        for row in rows:
            handle.write(line(row) + "\n")
        handle.write(rule + "\n")


def reach(design, centres, nearest):
    """Distance (um) from each logic cell to its nearest spare groups."""
    distances = [[] for _ in range(nearest)]
    for name, component in design["components"].items():
        master = component["master"]
        if component["status"] is None or SPARE_NAME.match(name) or re.search(r"fill|decap|tap", master):
            continue
        if not master.startswith("sg13g2_"):
            continue
        ranked = sorted(abs(component["x"] - x) + abs(component["y"] - y) for x, y in centres)
        for index in range(min(nearest, len(ranked))):
            distances[index].append(ranked[index] / design["units"])
    return [sorted(values) for values in distances]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("--bits", type=int, default=8)
    parser.add_argument("--groups", type=int, required=True, help="spare groups expected")
    parser.add_argument("--table", help="reStructuredText table of the spare groups to write")
    parser.add_argument("--run", default="this run", help="run that the table names")
    parser.add_argument("--used", help="list of the spares that a metal-only change uses")
    parser.add_argument("--revision", type=lambda text: int(text, 0),
                        help="revision that the tie pairs must give, such as 0x15")
    args = parser.parse_args()

    masters = {}
    read_lef(args.lef, masters)
    directions = pin_directions(args.lef)
    design = read_def(args.def_path)
    missing = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in masters and component["master"].startswith("sg13g2_")})
    if missing:
        sys.exit("check_eco_cells: no LEF size for %s" % ", ".join(missing))
    pins = net_of_pins(design)

    findings = Findings()
    pairs = check_pairs(design, masters, pins, args.bits, findings)
    used = read_used(args.used)
    groups, cells, area, centres, members = check_spares(design, masters, directions, pins, findings, used)
    if groups != args.groups:
        findings.add("%d spare groups, expected %d" % (groups, args.groups))
    for name in sorted(used - set(design["components"])):
        findings.add("used spare %s is not in the layout" % name)
    if args.revision is not None:
        revision = revision_read(design, pins)
        print("check_eco_cells: the tie pairs give revision 0x%02X" % revision)
        if revision != args.revision:
            findings.add("the tie pairs give revision 0x%02X, expected 0x%02X" % (revision, args.revision))

    print("check_eco_cells: %d revision tie pairs, %d spare groups, %d spare cells, %.1f um2"
          % (pairs, groups, cells, area) + (", %d of them used" % len(used) if args.used else ""))
    for rank, values in enumerate(reach(design, centres, 4), start=1):
        if values:
            print("check_eco_cells: group %d nearest to a logic cell, Manhattan distance: median %.0f um, "
                  "95%% %.0f um, largest %.0f um" % (rank, values[len(values) // 2],
                                                    values[int(0.95 * (len(values) - 1))], values[-1]))
    for line in findings.lines:
        print("check_eco_cells: " + line)
    if findings.lines:
        sys.exit("check_eco_cells: %d findings in %s" % (len(findings.lines), args.def_path))
    print("check_eco_cells: every tie pair abutted with one reader, every input of a free spare tied"
          + (", every used spare driving a net" if args.used else ""))
    if args.table:
        write_table(args.table, args.run, members, design["units"])


if __name__ == "__main__":
    main()
