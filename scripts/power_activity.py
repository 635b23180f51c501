#!/usr/bin/env python3
# ============================================================================
# power_activity.py  Window of a value dump, one bit a signal
# ============================================================================

import argparse
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class DumpError(Exception):
    pass


def identifier_codes():
    number = 0
    while True:
        code = ""
        value = number
        while True:
            code += chr(33 + value % 94)
            value //= 94
            if value == 0:
                break
        yield code
        number += 1


# ----------------------------------------------------------------------------
# Declarations
# ----------------------------------------------------------------------------

def bit_names(name, declared_range, width):
    """Names of a variable's bits, least significant first."""
    if declared_range is None:
        if width == 1:
            return [(name, None)]
        return [(name, index) for index in range(width)]
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", declared_range)
    if not match:
        raise DumpError(f"range {declared_range} of {name} is not understood")
    left = int(match.group(1))
    right = int(match.group(2)) if match.group(2) is not None else left
    step = 1 if left >= right else -1
    indices = list(range(right, left + step, step))
    if len(indices) != width:
        raise DumpError(f"{name} {declared_range} declares {width} bits")
    return [(name, index) for index in indices]


def read_header(stream, scope):
    """Reads the declarations up to $enddefinitions. Returns the time unit,
    as written and in ns, and the names of the bits of each code under the
    scope."""
    words = []
    for line in stream:
        words.extend(line.split())
        if "$enddefinitions" in line:
            break
    else:
        raise DumpError("no $enddefinitions in the dump")

    unit_ns = None
    path = []
    codes = {}
    position = 0
    while position < len(words):
        word = words[position]
        end = words.index("$end", position)
        statement = words[position + 1:end]
        position = end + 1
        if word == "$timescale":
            match = re.fullmatch(r"(1|10|100)(fs|ps|ns|us)", "".join(statement))
            if not match:
                raise DumpError(f"time scale {' '.join(statement)} is not understood")
            unit = match.group(0)
            unit_ns = int(match.group(1)) * UNITS[match.group(2)]
        elif word == "$scope":
            path.append(statement[1])
        elif word == "$upscope":
            path.pop()
        elif word == "$var":
            kind, width, code, name = statement[:4]
            declared_range = statement[4] if len(statement) > 4 else None
            if kind == "real" or path[:len(scope)] != scope:
                continue
            flat = ".".join(path[len(scope):] + [name])
            bits = codes.setdefault(code, [])
            entries = bit_names(flat, declared_range, int(width))
            if bits and len(bits) != len(entries):
                raise DumpError(f"code {code} is declared with {len(bits)} and {len(entries)} bits")
            if not bits:
                bits.extend([] for _ in entries)
            for offset, entry in enumerate(entries):
                if entry not in bits[offset]:
                    bits[offset].append(entry)
    if unit_ns is None:
        raise DumpError("no $timescale in the dump")
    if not codes:
        raise DumpError(f"no signal under the scope {'.'.join(scope)}")
    return unit, unit_ns, codes


def declaration(code, name, index):
    """A one-bit declaration in the netlist's spelling of the name."""
    reference = f"\\{name}" if re.search(r"[^A-Za-z0-9_]", name) else name
    if index is None:
        return f"$var wire 1 {code} {reference} $end"
    return f"$var wire 1 {code} {reference} [{index}] $end"


# ----------------------------------------------------------------------------
# Value changes
# ----------------------------------------------------------------------------

def write_changes(stream, output, outputs, begin, end):
    """Copies the changes up to the end of the window, one bit a line."""
    previous = {}
    first_time = None
    last_time = None
    for line in stream:
        kind = line[:1]
        if kind == "#":
            time = int(line[1:])
            if first_time is None:
                first_time = time
            last_time = time
            if time > end:
                break
            output.write(line)
            continue
        if kind in ("b", "B"):
            value, code = line[1:].split()
        elif kind in ("0", "1", "x", "X", "z", "Z"):
            value, code = kind, line[1:].strip()
        else:
            continue
        bits = outputs.get(code)
        if bits is None:
            continue
        width = len(bits)
        old = previous.get(code)

        # Two-state words are compared as numbers, which is the common case
        if value.isdigit():
            number = int(value, 2)
            changed = number ^ old if isinstance(old, int) else (1 << width) - 1
            previous[code] = number
            changes = []
            while changed:
                lowest = changed & -changed
                offset = lowest.bit_length() - 1
                changes.append(f"{(number >> offset) & 1}{bits[offset]}\n")
                changed ^= lowest
            output.write("".join(changes))
            continue

        if len(value) < width:
            value = value.rjust(width, "x" if value[0] in "xXzZ" else "0")
        value = value[-width:][::-1].lower()
        if isinstance(old, int):
            old = format(old, f"0{width}b")[::-1]
        changes = []
        for offset in range(width):
            if old is None or old[offset] != value[offset]:
                changes.append(f"{value[offset]}{bits[offset]}\n")
        previous[code] = value
        output.write("".join(changes))

    if first_time is None:
        raise DumpError("the dump holds no value change")
    if first_time > begin:
        raise DumpError(f"the dump starts at {first_time}, after the window's start at {begin}")
    if last_time < end:
        raise DumpError(f"the dump ends at {last_time}, before the window's end at {end}")
    output.write(f"#{end}\n")


def main():
    parser = argparse.ArgumentParser(description="Window of a value dump, one bit a signal")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the design in the dump")
    parser.add_argument("--begin-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split(".")
    try:
        with open(arguments.dump) as stream:
            unit, unit_ns, codes = read_header(stream, scope)
            begin = round(arguments.begin_ns / unit_ns)
            end = round(arguments.end_ns / unit_ns)
            if end <= begin:
                raise DumpError(f"window {arguments.begin_ns} to {arguments.end_ns} ns is empty")

            fresh = identifier_codes()
            outputs = {}
            declarations = []
            for code, positions in codes.items():
                bits = []
                for names in positions:
                    bit = next(fresh)
                    bits.append(bit)
                    declarations.extend(declaration(bit, name, index) for name, index in names)
                outputs[code] = bits

            with open(arguments.out, "w") as output:
                output.write(f"$timescale {unit} $end\n")
                for level in scope:
                    output.write(f"$scope module {level} $end\n")
                output.write("\n".join(declarations) + "\n")
                output.write("$upscope $end\n" * len(scope))
                output.write("$enddefinitions $end\n")
                write_changes(stream, output, outputs, begin, end)
    except (DumpError, OSError, ValueError) as error:
        print(f"power_activity: {error}", file=sys.stderr)
        return 1

    bit_count = sum(len(bits) for bits in outputs.values())
    print(f"power_activity: {bit_count} bits under {len(declarations)} names, "
          f"{begin} to {end} in units of {unit}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
