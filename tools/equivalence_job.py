#!/usr/bin/env python3
# ============================================================================
# equivalence_job.py  Inputs and job file for eqcheck
# ============================================================================

import argparse
import os
import re
import shutil
import sys

JOB = """\
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
{hinted}hints: ['inputs/stages']
threads: {threads}
budget_wall_s: {budget}
report_json: report.json
log_file: eqcheck.log
"""

# Findings of the reference for which an x of the RTL may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


# The ports are dropped from the header and their declaration becomes a wire,
# so that whatever drives them in the netlist stays in place.
def remove_ports(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,|,\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence_job: no output declaration of {port}")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    arguments = parser.parse_args()

    # eqcheck refuses a path through a link, so everything below is real
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "inputs")

    # netlist without the scan outputs
    with open(arguments.netlist) as source:
        netlist = remove_ports(source.read(), arguments.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)

    # synthesis stages as hints
    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(arguments.stages, stages)

    # A hints file names the settings that its synthesis run needs.
    hinted = ""
    hints_file = os.path.join(stages, "hints.lec")
    if os.path.exists(hints_file):
        for line in open(hints_file):
            match = re.match(r"#\s*the job needs\s+(\w+:\s*\S+)", line)
            if match:
                hinted += match.group(1) + "\n"

    findings = set()
    for line in open(os.path.join(inputs, "reference.findings")):
        if line.split():
            findings.add(line.split()[0])
    if "stop" in findings:
        sys.exit("equivalence_job: the reference was not written")
    golden_x = "dont_care" if findings & X_FINDINGS else "free"

    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    job = JOB.format(top=arguments.top, libraries=quoted(arguments.liberty), golden_x=golden_x,
                     clocks=quoted(arguments.clock), constants=constants, hinted=hinted,
                     threads=arguments.threads, budget=arguments.budget)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)
    print(f"equivalence_job: {work}/job.yaml, golden_x {golden_x}, "
          f"ports removed: {' '.join(arguments.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
