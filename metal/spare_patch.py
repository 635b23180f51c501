#!/usr/bin/env python3
# ============================================================================
# spare_patch.py  Spare-cell patch from the release 1.4 logic netlist
# ============================================================================
"""Write the gates and connections that add the release 1.4 logic to the
routed 1.1 netlist.

The logic netlist is synthesized from metal/track_stall_logic.sv against the
spare cell types alone. Its inputs and outputs are bound to nets and pins of
the routed netlist by a port table. Each of its kept nets stands for a decode
term that the layout already holds: the nets of the routed netlist with the
same function are found by random simulation and proved equal by a SAT
miter, and the gates behind a kept net are dropped. The gates left are the
patch, each to be bound to a spare cell by the layout step.
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist_patch import (BUFFER, Design, Netlist, equal_functions,  # noqa: E402
                           is_output, read_liberty, register_key)

SPARE_TYPES = {"sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_buf_1",
               "sg13g2_mux2_1", "sg13g2_a21o_1"}
FLOP_TYPE = "sg13g2_sdfrbpq_1"
MAX_LOADS = 8


# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

def read_ports(path):
    """Lines of 'PORT KIND NAME': KIND is port, register, pin or new."""
    table = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in ("port", "register", "pin", "new"):
            raise SystemExit(f"{path}:{number}: expected 'PORT port|register|pin|new NAME'")
        table.append(tuple(words))
    return table


def expand(port, name, width):
    """A bus entry such as 'state[*] register u.state[*]' gives one entry a bit."""
    if "[*]" not in port:
        return [(port, name)]
    base = port.replace("[*]", "")
    return [(f"{base}[{bit}]", name.replace("[*]", f"[{bit}]")) for bit in width[base]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--routed", required=True, help="routed netlist of release 1.1")
    parser.add_argument("--logic", required=True, help="logic netlist on the spare types")
    parser.add_argument("--ports", required=True, help="port table of the logic netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="metal14_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    routed = Design(Netlist(args.routed), liberty)
    logic = Netlist(args.logic).top
    problems = []

    widths = {}
    for port in logic.ports:
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        if match:
            widths.setdefault(match.group(1), []).append(int(match.group(2)))

    # ------------------------------------------------------------------------
    # Binding of the logic's ports
    # ------------------------------------------------------------------------

    def register_output(name):
        cell = routed.cells_by_key.get(name)
        if cell is None:
            return None
        return routed.module.cells[cell][1].get("Q")

    def port_net(name):
        if routed.module.ports.get(name) == "input":
            # The flow buffers every input port: the buffer's output is the
            # port's net inside the block.
            loads = [load for load in routed.loads.get(name, [])
                     if load[0] == "<port>" or routed.module.cells[load[0]][0] != "sg13g2_antennanp"]
            if len(loads) == 1 and loads[0][0] != "<port>" and \
                    BUFFER.match(routed.module.cells[loads[0][0]][0]):
                return routed.module.cells[loads[0][0]][1]["X"]
            return name
        if routed.module.ports.get(name) == "output":
            return name
        return None

    bound = {}
    outputs = {}
    new_register = None
    for port, kind, name in read_ports(args.ports):
        for bit_port, bit_name in expand(port, name, widths):
            direction = logic.ports.get(bit_port)
            if direction is None:
                problems.append(f"port table names {bit_port}, which the logic netlist lacks")
                continue
            if kind == "new":
                if direction != "input":
                    problems.append(f"the new register {bit_name} must drive an input of the logic")
                new_register = (bit_port, bit_name)
                continue
            if kind == "port":
                net = port_net(bit_name)
            elif kind == "register":
                net = register_output(bit_name)
            else:
                cell_key, pin = bit_name.rsplit("/", 1)
                cell = routed.cells_by_key.get(cell_key)
                if cell == "<new>" or cell_key == (new_register or ("", ""))[1]:
                    net = ("<new>", pin)
                else:
                    net = routed.module.cells[cell][1].get(pin) if cell else None
            if net is None:
                problems.append(f"{bit_port}: {kind} {bit_name} is not in the routed netlist")
                continue
            if direction == "input":
                bound[bit_port] = net
            else:
                outputs[bit_port] = (bit_name, net)
    for port, direction in logic.ports.items():
        if direction == "input" and port not in bound and (new_register is None or port != new_register[0]):
            problems.append(f"input {port} of the logic is not bound")
        if direction == "output" and port not in outputs:
            problems.append(f"output {port} of the logic is not bound")
    if new_register is None:
        problems.append("the port table names no new register")
    if problems:
        for problem in problems:
            print("spare patch: " + problem, file=sys.stderr)
        raise SystemExit(1)

    # ------------------------------------------------------------------------
    # Logic gates joined to the routed netlist
    # ------------------------------------------------------------------------

    # The new register is a source of its own. Its D pin is the net of the
    # logic output that the port table binds to it.
    register_name = new_register[1]
    register_cell = register_name + "$_DFF_PN0_"
    register_net = args.prefix + "net_" + register_name.split(".")[-1]

    def joined(net):
        if net in bound:
            return bound[net]
        if net == new_register[0]:
            return register_net
        return args.prefix + "net_" + net.strip("_")

    gates = {}
    for cell, (master, pins) in logic.cells.items():
        if master not in SPARE_TYPES:
            problems.append(f"{cell} is a {master}, which is not a spare type")
        gates[cell] = (master, {pin: joined(net) for pin, net in pins.items()})

    register_d = None
    for port, (name, net) in outputs.items():
        if name.startswith(register_name + "/"):
            register_d = joined(port)
    output_drivers = {}
    for cell, (master, pins) in logic.cells.items():
        for pin, net in pins.items():
            if net in outputs:
                output_drivers[net] = (cell, pin)

    for cell, (master, pins) in gates.items():
        routed.module.cells[args.prefix + cell] = (master, pins)
    routed.module.cells[register_cell] = (FLOP_TYPE, {"Q": register_net, "D": register_d or ""})
    routed.driver.clear()
    routed.loads.clear()
    for name, (master, pins) in routed.module.cells.items():
        for pin, net in pins.items():
            if is_output(routed.outputs, master, pin):
                routed.driver[net] = (name, pin)
            else:
                routed.loads[net].append((name, pin))
    for port, direction in routed.module.ports.items():
        if direction == "input":
            routed.driver[port] = ("<port>", port)

    generator = random.Random(args.seed)
    patterns = {}

    def random_source(key):
        if key not in patterns:
            patterns[key] = generator.getrandbits(4096)
        return patterns[key]

    routed.simulate(random_source)

    # ------------------------------------------------------------------------
    # Kept nets: the decode terms that the layout holds
    # ------------------------------------------------------------------------

    kept = sorted(net for net in {n for _, pins in logic.cells.values() for n in pins.values()}
                  if not re.match(r"_\d+_$", net) and net not in logic.ports)
    by_value = {}
    for net, (cell, _) in routed.driver.items():
        if cell.startswith(args.prefix) or cell == register_cell:
            continue
        by_value.setdefault(routed.value.get(net, 0), []).append(net)

    candidates = {}
    for net in kept:
        name = joined(net)
        found = []
        for old in sorted(by_value.get(routed.value.get(name, 0), [])):
            if old == name:
                continue
            if equal_functions(routed, old, routed, name):
                found.append(old)
        usable = [old for old in found if len(routed.loads.get(old, [])) < MAX_LOADS]
        if not usable:
            problems.append(f"no net of the routed netlist with fewer than {MAX_LOADS} loads has the function of "
                            f"the kept net {net} ({len(found)} with it)")
        candidates[name] = usable

    # Gates left: the cones of the outputs down to the kept nets and ports
    needed = {}
    stack = [joined(port) for port in outputs]
    while stack:
        net = stack.pop()
        if net in candidates or net in bound.values() or net == register_net:
            continue
        source = routed.driver.get(net)
        if source is None or not source[0].startswith(args.prefix):
            continue
        cell = source[0]
        if cell in needed:
            continue
        needed[cell] = gates[cell[len(args.prefix):]]
        master, pins = needed[cell]
        for pin, input_net in pins.items():
            if not is_output(routed.outputs, master, pin):
                stack.append(input_net)

    if problems:
        for problem in problems:
            print("spare patch: " + problem, file=sys.stderr)
        raise SystemExit(1)

    # Role of each gate: the set term reads only the track port, the read
    # term feeds the response register alone, and the rest forms the
    # register's next state.
    track_nets = {bound[port] for port in ("track_valid", "track_ready") if port in bound}
    reads_track = {}

    def from_track(cell):
        if cell not in reads_track:
            master, pins = needed[cell]
            reads_track[cell] = True
            for pin, net in pins.items():
                if is_output(routed.outputs, master, pin):
                    continue
                driver = routed.driver.get(net, ("", ""))[0]
                if net not in track_nets and not (driver in needed and from_track(driver)):
                    reads_track[cell] = False
        return reads_track[cell]

    def cone(net):
        found = set()
        stack = [net]
        while stack:
            driver = routed.driver.get(stack.pop(), ("", ""))[0]
            if driver in needed and driver not in found:
                found.add(driver)
                master, pins = needed[driver]
                stack += [n for p, n in pins.items() if not is_output(routed.outputs, master, p)]
        return found

    next_state = cone(register_d)
    roles = {}
    for cell in needed:
        if from_track(cell):
            roles[cell] = "set"
        elif cell in next_state:
            roles[cell] = "next"
        else:
            roles[cell] = "read"

    # ------------------------------------------------------------------------
    # Patch for the layout step
    # ------------------------------------------------------------------------

    # Each output drives its pin through the net that the logic names; a pin
    # of the routed netlist that an output takes over is rewired.
    with open(args.out, "w") as handle:
        handle.write("# Generated by metal/spare_patch.py; do not edit.\n")
        handle.write(f"register {{{register_name}}} {FLOP_TYPE} {{{register_net}}} {{{register_d}}}\n")
        for cell, (master, pins) in sorted(needed.items()):
            handle.write(f"gate {{{cell}}} {master} {roles[cell]}\n")
        for net, nets in sorted(candidates.items()):
            handle.write(f"kept {{{net}}} {{{' '.join(nets)}}}\n")
        for cell, (master, pins) in sorted(needed.items()):
            for pin, net in sorted(pins.items()):
                handle.write(f"connect {{{cell}}} {pin} {{{net}}}\n")
        for port, (name, net) in sorted(outputs.items()):
            if name.startswith(register_name + "/"):
                continue
            cell_key, pin = name.rsplit("/", 1)
            handle.write(f"rewire {{{routed.cells_by_key[cell_key]}}} {pin} {{{joined(port)}}} {{{net}}}\n")

    with open(args.report, "w") as handle:
        handle.write(f"random patterns        4096 (seed {args.seed})\n")
        handle.write(f"logic gates            {len(gates)}\n")
        handle.write(f"gates on spares        {len(needed)}\n")
        for master in sorted({m for m, _ in needed.values()}):
            count = sum(1 for m, _ in needed.values() if m == master)
            handle.write(f"  {master:28s} {count}\n")
        handle.write(f"new register           {register_name} ({FLOP_TYPE})\n")
        for net, nets in sorted(candidates.items()):
            handle.write(f"kept net {net[len(args.prefix) + 4:]:14s} {len(nets)} nets of the layout: {' '.join(nets)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
