#!/usr/bin/env python3
# ============================================================================
# manifest.py  Names, sizes and checksums of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

VIEWS = [
    ("zaratite.gds", "GDS, SRAM macros merged"),
    ("zaratite.lef", "Abstract LEF"),
    ("zaratite_slow.lib", "Liberty, slow corner, 1.08 V, 125 C"),
    ("zaratite_fast.lib", "Liberty, fast corner, 1.32 V, -40 C"),
    ("zaratite.v", "Netlist"),
    ("zaratite_slow.spef", "SPEF, slow corner"),
    ("zaratite_fast.spef", "SPEF, fast corner"),
    ("zaratite_func.sdc", "SDC, ``func`` mode"),
    ("zaratite_shift.sdc", "SDC, ``shift`` mode"),
]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def previous_checksums(path):
    """Checksums by file name from an earlier manifest."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^.*``(\S+)``\s+[\d,]+\s+(?:\S.*?\s+)?([0-9a-f]{64})\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    if not found:
        raise SystemExit("manifest: no checksums in %s" % path)
    return found


def without_obstructions(path):
    """The abstract without its OBS sections, which follow the routing."""
    with open(path) as handle:
        return re.sub(r"\n\s*OBS\b.*?\n\s*END\b", "", handle.read(), flags=re.S)


def without_antenna(path):
    """The abstract without its OBS sections and antenna figures, which
    follow each layout's own wires."""
    with open(path) as handle:
        text = re.sub(r"\n\s*OBS\b.*?\n\s*END\b", "", handle.read(), flags=re.S)
    return re.sub(r"\n\s*ANTENNA\w+[^;]*;", "", text)


def without_references(path):
    """The constraints with the register that each port budget counts from
    taken out."""
    with open(path) as handle:
        return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin", handle.read())


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="run that the views come from")
    parser.add_argument("--previous", help="manifest of the earlier release, for a column of changes")
    parser.add_argument("--previous-name", default="the earlier release")
    parser.add_argument("--previous-lef", help="abstract of the earlier release")
    parser.add_argument("--previous-sdc-dir", help="folder of the earlier release's constraints by mode")
    arguments = parser.parse_args()

    # The folder must hold the views and nothing else.
    names = [name for name, _ in VIEWS]
    present = set(os.listdir(arguments.dir)) if os.path.isdir(arguments.dir) else set()
    missing = [name for name in names if name not in present]
    extra = sorted(present - set(names))
    for name in missing:
        print("manifest: FAIL  view %s is missing from %s" % (name, arguments.dir))
    for name in extra:
        print("manifest: FAIL  %s in %s is not a view" % (name, arguments.dir))
    empty = [name for name in names if name in present and os.path.getsize(os.path.join(arguments.dir, name)) == 0]
    for name in empty:
        print("manifest: FAIL  view %s is empty" % name)
    if missing or extra or empty:
        return 1

    earlier = previous_checksums(arguments.previous) if arguments.previous else {}
    rows = []
    for name, content in VIEWS:
        path = os.path.join(arguments.dir, name)
        digest = checksum(path)
        row = [content, "``%s``" % name, "{:,}".format(os.path.getsize(path)), digest]
        if arguments.previous:
            if name not in earlier:
                raise SystemExit("manifest: %s has no entry for %s" % (arguments.previous, name))
            change = "same" if earlier[name] == digest else "changed"
            if change == "changed" and name.endswith(".lef") and arguments.previous_lef:
                if checksum(arguments.previous_lef) != earlier[name]:
                    raise SystemExit("manifest: %s is not the abstract that %s lists"
                                     % (arguments.previous_lef, arguments.previous))
                same = without_obstructions(path) == without_obstructions(arguments.previous_lef)
                if same:
                    change = "obstructions only"
                elif without_antenna(path) == without_antenna(arguments.previous_lef):
                    change = "antenna figures"
                else:
                    change = "pins or outline"
            if change == "changed" and name.endswith(".sdc") and arguments.previous_sdc_dir:
                earlier_sdc = os.path.join(arguments.previous_sdc_dir, name)
                if checksum(earlier_sdc) != earlier[name]:
                    raise SystemExit("manifest: %s is not the file that %s lists" % (earlier_sdc, arguments.previous))
                if without_references(path) == without_references(earlier_sdc):
                    change = "reference registers"
            row.insert(3, change)
        rows.append(row)
    header = ["View", "File", "Bytes", "SHA-256"]
    if arguments.previous:
        header.insert(3, "From %s" % arguments.previous_name)
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if index == 2 else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    source = arguments.run or "the current layout"
    lines = [
        ".. Generated by scripts/manifest.py after make handoff. Do not edit.",
        "",
        "The hand-off folder of %s holds the views below, each with its size and" % source,
        "SHA-256 checksum." if not arguments.previous else
        "SHA-256 checksum, and whether it changed from %s." % arguments.previous_name,
        "",
        rule, line(header), rule,
    ] + [line(row) for row in rows] + [rule]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d views in %s, written to %s" % (len(rows), arguments.dir, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
