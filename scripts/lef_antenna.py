#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py  Antenna areas of the block pins in the abstract
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LEFS = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + sorted(
    glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "*.lef")))
DEFAULT_MODEL = "OXIDE1"
TOLERANCE = 0.0005


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def cell_antennas(paths):
    """{(macro, pin): {"gate": {model: area}, "diff": area}} of every cell LEF."""
    found = {}
    for path in paths:
        macro = pin = None
        model = DEFAULT_MODEL
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin, model = words[1], DEFAULT_MODEL
                found[(macro, pin)] = {"gate": defaultdict(float), "diff": 0.0}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "ANTENNAMODEL":
                model = words[1]
            elif pin and words[0] == "ANTENNAGATEAREA":
                found[(macro, pin)]["gate"][model] += float(words[1])
            elif pin and words[0] == "ANTENNADIFFAREA":
                found[(macro, pin)]["diff"] += float(words[1])
    return found


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("lef_antenna: no %s section in the DEF" % name)
    return match.group(1)


def pin_loads(def_path):
    """{block pin: [(master, cell pin)]} of the net that each signal pin is on."""
    text = open(def_path).read()
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    pin_net = {}
    for name, net, rest in re.findall(r"^\s*- (\S+) \+ NET (\S+)([^;]*);", section(text, "PINS"), re.M):
        if "USE POWER" not in rest and "USE GROUND" not in rest:
            pin_net[name] = net
    wanted = set(pin_net.values())
    connections = {}
    for net, listed in re.findall(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section(text, "NETS"), re.M):
        if net in wanted:
            connections[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", listed)
    loads = {}
    for name, net in pin_net.items():
        loads[name] = [(masters[instance], pin) for instance, pin in connections.get(net, [])
                       if instance != "PIN"]
    return loads


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def pin_entries(lines):
    """(name, first line, last line) of every PIN entry of the macro."""
    entries = []
    name = start = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN" and name is None:
            name, start = words[1], index
        elif name and words[:2] == ["END", name]:
            entries.append((name, start, index))
            name = None
    return entries


def stated(lines):
    """Gate areas by model and diffusion area that a PIN entry already holds.

    The layout tool writes one gate area for each layer on which more gates
    join the pin, each the total so far, so the largest one is the pin's.
    """
    gate = defaultdict(float)
    diff = 0.0
    model = DEFAULT_MODEL
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "ANTENNAMODEL":
            model = words[1]
        elif words[0] == "ANTENNAGATEAREA":
            gate[model] = max(gate[model], float(words[1]))
        elif words[0] == "ANTENNADIFFAREA":
            diff = max(diff, float(words[1]))
    return gate, diff


def main():
    parser = argparse.ArgumentParser(description="antenna areas of the block pins in the abstract LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", required=True, help="abstract LEF as the layout tool wrote it")
    parser.add_argument("--out", required=True, help="abstract LEF to write")
    arguments = parser.parse_args()

    cells = cell_antennas(CELL_LEFS)
    loads = pin_loads(arguments.def_file)
    lines = open(arguments.lef).read().splitlines()

    # Gate and diffusion areas that each pin's net reaches inside the block
    faults = []
    reached = {}
    for name, pins in loads.items():
        gate = defaultdict(float)
        diff = 0.0
        for master, pin in pins:
            if (master, pin) not in cells:
                faults.append("%s: no LEF pin %s/%s" % (name, master, pin))
                continue
            for model, area in cells[(master, pin)]["gate"].items():
                gate[model] += area
            diff += cells[(master, pin)]["diff"]
        reached[name] = (gate, diff)

    # Figures already in the abstract must agree, missing ones are added on
    # the pin's own layer, as the kit's cell LEFs state theirs.
    output = []
    done = 0
    agreed = added = 0
    for name, start, end in pin_entries(lines):
        output += lines[done:start]
        entry = lines[start:end + 1]
        done = end + 1
        if not any(re.match(r"\s*USE\s+SIGNAL\b", line) for line in entry):
            output += entry
            continue
        if name not in reached:
            faults.append("%s: pin of the abstract is not a pin of the DEF" % name)
            output += entry
            continue
        gate, diff = reached.pop(name)
        have_gate, have_diff = stated(entry)
        if have_gate or have_diff:
            models = set(gate) | set(have_gate)
            if abs(have_diff - diff) > TOLERANCE or any(
                    abs(have_gate.get(model, 0.0) - gate.get(model, 0.0)) > TOLERANCE for model in models):
                faults.append("%s: abstract states gate %s and diffusion %.4f, the routed net reaches gate %s "
                              "and diffusion %.4f" % (
                                  name, dict(have_gate) or 0, have_diff, dict(gate) or 0, diff))
            agreed += 1
            output += entry
            continue
        layer = next((line.split()[1] for line in entry if line.split()[:1] == ["LAYER"]), None)
        if layer is None:
            faults.append("%s: pin has no layer" % name)
            output += entry
            continue
        indent = re.match(r"\s*", entry[1]).group(0)
        figures = []
        if diff > 0:
            figures.append("%sANTENNADIFFAREA %.6f LAYER %s ;" % (indent, diff, layer))
        for model, area in sorted(gate.items()):
            if area > 0:
                figures.append("%sANTENNAMODEL %s ;" % (indent, model))
                figures.append("%sANTENNAGATEAREA %.6f LAYER %s ;" % (indent, area, layer))
        use = next(index for index, line in enumerate(entry) if re.match(r"\s*USE\s", line))
        output += entry[:use + 1] + figures + entry[use + 1:]
        added += 1
    output += lines[done:]
    for name in sorted(reached):
        faults.append("%s: pin of the DEF is missing from the abstract" % name)

    if faults:
        for fault in faults:
            print("lef_antenna: FAIL  %s" % fault)
        print("lef_antenna: %d faults in %s" % (len(faults), arguments.lef))
        return 1

    note = "# Antenna areas of the pins checked or added by scripts/lef_antenna.py"
    first = 1 if output and output[0].startswith("#") else 0
    output.insert(first, note)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("lef_antenna: %d signal pins, %d as the abstract states them, %d added, in %s"
          % (agreed + added, agreed, added, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
