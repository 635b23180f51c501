#!/usr/bin/env python3
# ============================================================================
# compare_pins.py  Pins of two abstract views, compared
# ============================================================================

"""Compare the pins of two abstract LEF views of the block.

Both grades of the block must fit the same slot on the chip, so their
abstracts must agree in outline and in every pin's name, direction, use,
layers and shapes, in the same order. Antenna figures may differ, because
they follow each layout's own wires. Exit status 1 on any difference.
"""

import argparse
import re
import sys


def read_abstract(path):
    """Return (macro name, size, pins), pins as a list of (name, facts)."""
    with open(path) as channel:
        lines = channel.read().splitlines()

    macro = None
    size = None
    pins = []
    current = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and macro is None:
            macro = words[1]
        elif keyword == "SIZE" and current is None and macro is not None:
            size = (words[1], words[3])
        elif keyword == "PIN":
            current = {"name": words[1], "direction": None, "use": None, "shapes": []}
            layer = None
        elif current is not None and keyword == "END" and len(words) > 1 and words[1] == current["name"]:
            pins.append(current)
            current = None
        elif current is None:
            continue
        elif keyword == "DIRECTION":
            current["direction"] = words[1]
        elif keyword == "USE":
            current["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise ValueError(f"{path}: pin {current['name']} has a shape before its layer")
            current["shapes"].append((layer, tuple(f"{float(value):.3f}" for value in words[1:5])))
    if current is not None:
        raise ValueError(f"{path}: pin {current['name']} has no END")
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="abstract LEF that the other must match")
    parser.add_argument("candidate", help="abstract LEF to compare")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_pins: {error}")
        return 1

    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"macro {candidate[0]}, expected {reference[0]}")
    if reference[1] != candidate[1]:
        differences.append(f"size {' x '.join(candidate[1])}, expected {' x '.join(reference[1])}")

    reference_pins = reference[2]
    candidate_pins = candidate[2]
    reference_names = [pin["name"] for pin in reference_pins]
    candidate_names = [pin["name"] for pin in candidate_pins]
    for name in sorted(set(reference_names) - set(candidate_names)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(candidate_names) - set(reference_names)):
        differences.append(f"pin {name} is not in the reference")
    if not differences and reference_names != candidate_names:
        first = next(index for index, (left, right) in enumerate(zip(reference_names, candidate_names)) if left != right)
        differences.append(f"pin order differs from position {first}: {candidate_names[first]}, expected {reference_names[first]}")

    by_name = {pin["name"]: pin for pin in candidate_pins}
    for pin in reference_pins:
        other = by_name.get(pin["name"])
        if other is None:
            continue
        for fact in ("direction", "use", "shapes"):
            if pin[fact] != other[fact]:
                differences.append(f"pin {pin['name']}: {fact} {other[fact]}, expected {pin[fact]}")

    if differences:
        for line in differences[:20]:
            print(f"compare_pins: {line}")
        if len(differences) > 20:
            print(f"compare_pins: and {len(differences) - 20} more differences")
        print(f"compare_pins: {arguments.candidate} differs from {arguments.reference} in {len(differences)} ways")
        return 1

    shapes = sum(len(pin["shapes"]) for pin in reference_pins)
    layers = sorted({shape[0] for pin in reference_pins for shape in pin["shapes"]})
    print(f"compare_pins: {len(reference_pins)} pins with {shapes} shapes on {', '.join(layers)} "
          f"and the outline {' x '.join(reference[1])} um are equal, in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
