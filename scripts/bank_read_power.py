#!/usr/bin/env python3
# ============================================================================
# bank_read_power.py  Constant bank read power from counted accesses
# ============================================================================
"""Sign-off's power check takes the bank's memory enable and read enable as
independent, so a bank that reads in a fraction q of the cycles is charged
about q squared of its read energy. This script counts the reads instead,
from the bank probe's log of the same workload window, prices each at the
read energy of the macro's Liberty and gives the sign-off figure with the
banks' rows replaced by the counted power."""

import argparse
import json
import re
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
READ_WHEN = "A_MEN & !A_WEN & A_REN"


class CheckError(Exception):
    pass


def read_energy(liberty):
    """Rise energy of the clock pin for a read, in pJ."""
    text = open(liberty).read()
    clock = re.search(r"pin\(A_CLK\)\s*\{(.*?)\n\s*pin\(", text, re.S)
    if not clock:
        raise CheckError(f"{liberty}: no pin A_CLK")
    wanted = READ_WHEN.replace(" ", "")
    for block in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.e]+)\)', clock.group(1)):
        if block.group(1).replace(" ", "") == wanted:
            return float(block.group(2))
    raise CheckError(f"{liberty}: no read energy on A_CLK when {READ_WHEN}")


def probe_counts(log):
    banks = {}
    for line in open(log):
        if not line.startswith("bank probe:"):
            continue
        match = re.match(r"bank probe: (\S+) reads (\d+) writes (\d+) edges (\d+) from ([0-9.]+) to ([0-9.]+) ns", line)
        if not match:
            raise CheckError(f"{log}: unparsed line: {line.strip()}")
        name, reads, writes, edges, start, end = match.groups()
        banks[name] = (int(reads), int(writes), int(edges), float(start), float(end))
    if len(banks) != 2:
        raise CheckError(f"{log}: {len(banks)} banks counted, 2 expected")
    if not any(line.strip() == "BENCH PASS" for line in open(log)):
        raise CheckError(f"{log}: the workload did not end in BENCH PASS")
    return banks


def signoff_figures(folder):
    report = json.load(open(f"{folder}/report.json"))
    total = report["figures"]["power_mw"]
    window = report["figures"]["workload_ns"]
    banks = 0.0
    count = 0
    with open(f"{folder}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CheckError(f"{folder}/power/instances.tsv: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{folder}/power/instances.tsv: unparsed line: {line.strip()}")
            if fields[1] == MACRO:
                banks += float(fields[-1]) * 1e3
                count += 1
    if count != 2:
        raise CheckError(f"{folder}: {count} constant bank instances in the power table, 2 expected")
    return total, window, banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--probe", required=True, help="log of the workload run with the bank probe")
    parser.add_argument("--liberty", required=True, help="the 512x64 macro's Liberty at sign-off's power corner")
    parser.add_argument("--signoff", required=True, help="sign-off power run folder")
    parser.add_argument("--goal", type=float, help="power goal in mW that the counted figure must meet")
    parser.add_argument("--label", default="", help="run named in the output")
    arguments = parser.parse_args()

    try:
        energy = read_energy(arguments.liberty)
        banks = probe_counts(arguments.probe)
        total, window, signoff_banks = signoff_figures(arguments.signoff)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"bank_read_power: {error}")
        print("bank_read_power: FAIL")
        return 1

    failed = False
    counted = 0.0
    for name, (reads, writes, edges, start, end) in sorted(banks.items()):
        if abs((end - start) - window) > 2.0:
            print(f"bank_read_power: probe window {end - start:.3f} ns differs from sign-off's {window:.3f} ns")
            failed = True
        power = reads * energy / window
        counted += power
        print(f"{name:48s} reads {reads:6d} of {edges:6d} edges ({100.0 * reads / edges:5.1f}%), {power:7.3f} mW")

    corrected = total - signoff_banks + counted
    print(f"{'read energy, pJ':48s} {energy:10.4f}")
    print(f"{'banks, sign-off, mW':48s} {signoff_banks:10.3f}")
    print(f"{'banks, counted reads, mW':48s} {counted:10.3f}")
    print(f"{'total, sign-off, mW':48s} {total:10.3f}")
    print(f"{'total with counted bank reads, mW':48s} {corrected:10.3f}  {arguments.label}")
    if arguments.goal is not None and corrected > arguments.goal:
        print(f"bank_read_power: {corrected:.3f} mW with counted bank reads is over the goal of {arguments.goal} mW")
        failed = True
    print("bank_read_power: FAIL" if failed else "bank_read_power: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
