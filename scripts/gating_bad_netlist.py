#!/usr/bin/env python3
# ============================================================================
# gating_bad_netlist.py  Netlist with one clock gate bypassed
# ============================================================================

import argparse
import re
import sys


def net_pattern(net):
    if net.startswith("\\"):
        return re.escape(net) + r"(?=\s)"
    return r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])"


def main():
    parser = argparse.ArgumentParser(description="Remove a clock gate and join its GCLK net to its CLK net")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--instance", help="gate to remove; the first of --cell if not given")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instance = re.compile(rf"^[ \t]*{re.escape(arguments.cell)}\s+(\\\S+|\w+)\s*\(([^;]*?)\)\s*;[ \t]*\n", re.M)
    found = None
    for match in instance.finditer(text):
        if arguments.instance is None or match.group(1).lstrip("\\") == arguments.instance:
            found = match
            break
    if found is None:
        print(f"gating_bad_netlist: no {arguments.cell} {arguments.instance or ''} in {arguments.netlist}")
        return 1

    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(2)))
    if "GCLK" not in pins or "CLK" not in pins:
        print(f"gating_bad_netlist: {found.group(1)} has no GCLK or CLK connection")
        return 1
    gated, clock = pins["GCLK"].strip(), pins["CLK"].strip()
    joined = clock + " " if clock.startswith("\\") else clock

    # The gated net's own declaration goes, so that the joined net is not
    # declared twice.
    text = text[:found.start()] + text[found.end():]
    text = re.sub(rf"^[ \t]*wire\s+{net_pattern(gated)}\s*;[ \t]*\n", "", text, count=1, flags=re.M)
    text, count = re.subn(net_pattern(gated), lambda _: joined, text)
    if count == 0:
        print(f"gating_bad_netlist: net {gated} of {found.group(1)} has no loads")
        return 1

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"gating_bad_netlist: removed {found.group(1).lstrip(chr(92))}, "
          f"{count} connections of {gated} moved to {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
