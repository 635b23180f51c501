#!/usr/bin/env python3
# ============================================================================
# compare_spef.py  Hand-off parasitics against sign-off's, net by net
# ============================================================================

import argparse
import re
import sys

CAPACITANCE_UNITS = {"PF": 1000.0, "FF": 1.0}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1000.0}
CORNERS = {"slow": "slow, 1.08 V, 125 C", "fast": "fast, 1.32 V, -40 C"}


def fail(message):
    sys.exit("compare_spef: %s" % message)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Nets of the layout
# ----------------------------------------------------------------------------

def layout_nets(path):
    """Clock nets and port nets of the routed DEF, by name."""
    clocks, ports = set(), set()
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["NETS"]:
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and line.rstrip().endswith(";"):
                text = " ".join(statement)
                name = plain(text.split()[1])
                if "+ USE CLOCK" in text:
                    clocks.add(name)
                if re.search(r"\(\s*PIN\s", text):
                    ports.add(name)
                statement = []
    if not inside:
        fail("%s has no NETS section" % path)
    if not clocks or not ports:
        fail("%s gives %d clock nets and %d port nets" % (path, len(clocks), len(ports)))
    return clocks, ports


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def read_spef(path, wanted):
    """Total capacitance (fF) and resistance (ohm) of the wanted nets."""
    names = {}
    units = {}
    nets = {}
    net = None
    section = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3:
                    fail("%s:%d: unreadable unit line" % (path, number))
                table = CAPACITANCE_UNITS if key == "*C_UNIT" else RESISTANCE_UNITS
                if words[2] not in table:
                    fail("%s:%d: unknown unit %s" % (path, number, words[2]))
                units[key] = float(words[1]) * table[words[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = plain(words[1])
            elif key == "*D_NET":
                if len(words) != 3:
                    fail("%s:%d: unreadable *D_NET line" % (path, number))
                name = names.get(words[1], plain(words[1]))
                section = "net"
                net = None
                if name in wanted:
                    if "*C_UNIT" not in units or "*R_UNIT" not in units:
                        fail("%s: a net comes before the units" % path)
                    net = {"capacitance": float(words[2]) * units["*C_UNIT"], "resistance": 0.0, "resistors": 0}
                    nets[name] = net
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*END":
                if net is not None and net["resistors"] == 0 and section != "res":
                    fail("%s:%d: net has no *RES section" % (path, number))
                section = None
                net = None
                ended = True
            elif section == "res" and net is not None:
                if len(words) != 4:
                    fail("%s:%d: unreadable resistor line" % (path, number))
                net["resistance"] += float(words[3]) * units["*R_UNIT"]
                net["resistors"] += 1
    if not ended:
        fail("%s holds no complete net" % path)
    return nets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def percent(ours, theirs):
    return 100.0 * (ours - theirs) / theirs if theirs else 0.0


def main():
    parser = argparse.ArgumentParser(description="hand-off SPEF against sign-off's, on clock and port nets")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that both SPEFs describe")
    parser.add_argument("--ours", nargs=2, action="append", required=True, metavar=("CORNER", "SPEF"),
                        help="hand-off SPEF of a corner")
    parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("CORNER", "SPEF"),
                        help="sign-off's SPEF of the same corner")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--run", required=True, help="run that measured the parasitics")
    parser.add_argument("--largest", type=int, default=8, help="nets listed with the largest differences")
    arguments = parser.parse_args()

    ours = dict(arguments.ours)
    theirs = dict(arguments.signoff)
    if set(ours) != set(theirs) or not set(ours) <= set(CORNERS):
        fail("the corners of --ours (%s) and --signoff (%s) must match" % (" ".join(ours), " ".join(theirs)))
    clocks, ports = layout_nets(arguments.layout)
    groups = [("clock nets", clocks), ("port nets", ports)]
    wanted = clocks | ports

    summary = []
    largest = []
    for corner in [corner for corner in CORNERS if corner in ours]:
        mine = read_spef(ours[corner], wanted)
        other = read_spef(theirs[corner], wanted)
        for title, names in groups:
            missing = sorted(name for name in names if name not in mine or name not in other)
            if missing:
                fail("%d %s at the %s corner are missing from a SPEF, first %s (ours %s, sign-off's %s)"
                     % (len(missing), title, corner, missing[0], missing[0] in mine, missing[0] in other))
            rows = [(name, mine[name], other[name]) for name in sorted(names)]
            total = {side: sum(net[index]["capacitance"] for net in rows) for index, side in ((1, "ours"), (2, "other"))}
            resistance = {side: sum(net[index]["resistance"] for net in rows) for index, side in ((1, "ours"), (2, "other"))}
            capacitance_spread = [percent(a["capacitance"], b["capacitance"]) for _, a, b in rows]
            resistance_spread = [percent(a["resistance"], b["resistance"]) for _, a, b in rows if b["resistance"] > 0]
            summary.append([corner, title, "%d" % len(rows),
                            "%.1f" % total["ours"], "%.1f" % total["other"],
                            "%+.1f" % percent(total["ours"], total["other"]),
                            "%+.1f to %+.1f" % (min(capacitance_spread), max(capacitance_spread)),
                            "%.0f" % resistance["ours"], "%.0f" % resistance["other"],
                            "%+.1f" % percent(resistance["ours"], resistance["other"]),
                            "%+.1f to %+.1f" % (min(resistance_spread), max(resistance_spread))
                            if resistance_spread else "none"])
            for name, a, b in rows:
                largest.append((None, corner, title, name, a, b))

    def listing(key):
        chosen = []
        seen = set()
        for entry in sorted(largest, key=lambda entry: (-key(entry), entry[1], entry[3])):
            _, corner, title, name, a, b = entry
            if (name, title) in seen:
                continue
            seen.add((name, title))
            chosen.append(["``%s``" % name, title.split()[0], corner,
                           "%.2f" % a["capacitance"], "%.2f" % b["capacitance"],
                           "%+.1f" % percent(a["capacitance"], b["capacitance"]),
                           "%.1f" % a["resistance"], "%.1f" % b["resistance"],
                           "%+.1f" % percent(a["resistance"], b["resistance"])])
            if len(chosen) == arguments.largest:
                break
        return chosen

    lines = [
        ".. Generated by scripts/compare_spef.py from the hand-off SPEF and sign-off's. Do not edit.",
        "",
        "The parasitics of the hand-off SPEF are compared below with those that sign-off",
        "extracted from the same routed layout in %s, on every clock net and every net" % arguments.run,
        "that reaches a pin of the block. Capacitance is each net's total, coupling",
        "included, and resistance the sum of its resistors. A difference is the hand-off",
        "figure against sign-off's, in percent of sign-off's.",
        "",
    ]
    lines += rst_table(["Corner", "Nets", "Count", "C ours (fF)", "C sign-off (fF)", "Total (%)",
                        "Per net (%)", "R ours (ohm)", "R sign-off (ohm)", "Total (%)", "Per net (%)"], summary)
    header = ["Net", "Kind", "Corner", "C ours (fF)", "C sign-off (fF)", "C (%)",
              "R ours (ohm)", "R sign-off (ohm)", "R (%)"]
    lines += ["", "The nets with the largest difference in capacitance, in femtofarads, at either",
              "corner are listed below.", ""]
    lines += rst_table(header, listing(lambda entry: abs(entry[4]["capacitance"] - entry[5]["capacitance"])))
    lines += ["", "The nets with the largest difference in resistance, in ohms, are listed below.", ""]
    lines += rst_table(header, listing(lambda entry: abs(entry[4]["resistance"] - entry[5]["resistance"])))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for row in summary:
        print("compare_spef: %s %s, %s nets: capacitance %s %%, resistance %s %%" % (row[0], row[1], row[2], row[5], row[9]))
    print("compare_spef: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
