#!/usr/bin/env python3
# ============================================================================
# compare_port_traces.py  Cycle-by-cycle comparison of two releases' port traces
# ============================================================================

import argparse
import os
import sys

IDENTITY_WORD = 0x001C >> 2


# ----------------------------------------------------------------------------
# Run logs
# ----------------------------------------------------------------------------

def log_problem(path):
    """The bench's own verdict, judged as the bench make file judges it."""
    if not os.path.isfile(path):
        return f"log {path} is missing"
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    if any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return f"log {path} reports a failure"
    verdicts = [line for line in lines if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        last = verdicts[-1].strip() if verdicts else "nothing"
        return f"log {path} does not end in BENCH PASS (last line: {last})"
    return None


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------

def read_trace(path):
    if not os.path.isfile(path):
        return None, None, f"trace {path} is missing"
    with open(path) as trace:
        lines = trace.read().splitlines()
    if not lines or not lines[0].startswith("# cycle "):
        return None, None, f"trace {path} has no header"
    fields = []
    for item in lines[0].split()[2:]:
        kind, name, width = item.split(":")
        fields.append((kind, name, int(width)))
    body = lines[1:]
    if not body:
        return None, None, f"trace {path} is empty"
    return fields, body, None


def compare_run(run, reference_dir, candidate_dir, labels, identity):
    problems = []
    for directory in (reference_dir, candidate_dir):
        problem = log_problem(os.path.join(directory, f"{run}.log"))
        if problem:
            problems.append(problem)
    reference_fields, reference, problem = read_trace(os.path.join(reference_dir, f"{run}.trace"))
    if problem:
        problems.append(problem)
    candidate_fields, candidate, problem = read_trace(os.path.join(candidate_dir, f"{run}.trace"))
    if problem:
        problems.append(problem)
    if reference is None or candidate is None:
        return problems, None
    if reference_fields != candidate_fields:
        return problems + ["the two traces have different fields"], None

    difference, result = compare_traces(reference_fields, reference, candidate, labels, identity)
    return problems + difference, None if problems else result


def compare_traces(reference_fields, reference, candidate, labels, identity):
    names = ["cycle"] + [name for _, name, _ in reference_fields]
    kinds = ["cycle"] + [kind for kind, _, _ in reference_fields]
    column = {name: index for index, name in enumerate(names)}
    aclk = column["aclk"]
    arvalid = column["axi_arvalid"]
    arready = column["axi_arready"]
    araddr = column["axi_araddr"]
    rvalid = column["axi_rvalid"]
    rdata = column["axi_rdata"]

    # The slave serves one access at a time and loads axi_rdata as it raises
    # axi_rvalid, and the register holds it until the next read response. A
    # read is accepted at an aclk edge, which is the clk edge after a sample
    # with aclk low.
    read_address = None
    identity_held = False
    identity_reads = 0
    previous_rvalid = "0"
    masked = 0

    for index in range(min(len(reference), len(candidate))):
        left = reference[index].split()
        right = candidate[index].split()
        if len(left) != len(names) or len(right) != len(names):
            return [f"line {index + 2} of a trace is incomplete"], None

        if left[rvalid] == "1" and previous_rvalid == "0":
            identity_held = read_address is not None and (read_address >> 2) == IDENTITY_WORD
            identity_reads += identity_held
        previous_rvalid = left[rvalid]

        if left != right:
            for position, name in enumerate(names):
                if left[position] == right[position]:
                    continue
                if position == rdata and identity_held and \
                        (int(left[position], 16), int(right[position], 16)) == identity:
                    masked += 1
                    continue
                port = name if kinds[position] == "out" else f"{name} (input)"
                return [f"cycle {left[0]}, port {port}: {labels[0]} {left[position]}, {labels[1]} {right[position]}"], None

        if left[aclk] == "0" and left[arvalid] == "1" and left[arready] == "1":
            read_address = int(left[araddr], 16)

    if len(reference) != len(candidate):
        shorter = labels[0] if len(reference) < len(candidate) else labels[1]
        return [f"the {shorter} trace is shorter ({labels[0]} {len(reference)} cycles, "
                f"{labels[1]} {len(candidate)} cycles)"], None

    return [], (len(reference), identity_reads, masked)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two releases, run by run.")
    parser.add_argument("--reference", required=True, help="folder of the reference release's traces and logs")
    parser.add_argument("--candidate", required=True, help="folder of the new release's traces and logs")
    parser.add_argument("--labels", nargs=2, default=["1.4", "1.5"])
    parser.add_argument("--identity", nargs=2, default=["0x5A530014", "0x5A530015"],
                        help="IDENTITY as each release reads it")
    parser.add_argument("runs", nargs="+", help="run names, each with NAME.trace and NAME.log in both folders")
    arguments = parser.parse_args()

    identity = tuple(int(value, 0) for value in arguments.identity)
    failed = False
    for run in arguments.runs:
        problems, result = compare_run(run, arguments.reference, arguments.candidate, arguments.labels, identity)
        if problems:
            failed = True
            for problem in problems:
                print(f"PORT TRACE FAIL run {run}: {problem}")
        else:
            cycles, identity_reads, masked = result
            print(f"port trace equal  run {run}: {cycles} cycles, {identity_reads} IDENTITY reads, "
                  f"their data set aside in {masked} cycles")

    if failed:
        print("PORT TRACE FAIL")
        return 1
    print(f"PORT TRACE PASS {len(arguments.runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
