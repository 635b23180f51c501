#!/usr/bin/env python3
# ============================================================================
# compare_pins.py  Pins of two abstract views, compared
# ============================================================================

"""Compare the pins of two abstract LEF views of the block.

Both grades of the block must fit the same slot on the chip, so their
abstracts must agree in outline and in every pin's name, direction, use,
layers and shapes, in the same order. Antenna figures may differ, because
they follow each layout's own wires. A block on another outline, such as the
compact derivative, is compared with --order-only: each pin's edge and
layers, and the order of the pins along each edge. Exit status 1 on any
difference.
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


def edge_order(size, pins):
    """Each pin's edge, and the pins of each edge in order along it."""
    width, height = float(size[0]), float(size[1])
    edges = {}
    along = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        x1, y1, x2, y2 = (float(value) for value in pin["shapes"][0][1])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        edges[pin["name"]] = edge
        along.setdefault(edge, []).append((y if edge in ("west", "east") else x, pin["name"]))
    return edges, {edge: [name for _, name in sorted(places)] for edge, places in along.items()}


def compare_order(reference, candidate):
    """Differences in edge, layers and order along the edges."""
    differences = []
    reference_edges, reference_order = edge_order(reference[1], reference[2])
    candidate_edges, candidate_order = edge_order(candidate[1], candidate[2])
    layers = {pin["name"]: sorted({shape[0] for shape in pin["shapes"]}) for pin in candidate[2]}
    for pin in reference[2]:
        name = pin["name"]
        if name not in reference_edges:
            continue
        if name not in candidate_edges:
            differences.append(f"pin {name} is missing")
            continue
        if candidate_edges[name] != reference_edges[name]:
            differences.append(f"pin {name}: edge {candidate_edges[name]}, expected {reference_edges[name]}")
        wanted = sorted({shape[0] for shape in pin["shapes"]})
        if layers[name] != wanted:
            differences.append(f"pin {name}: layers {layers[name]}, expected {wanted}")
    for name in sorted(set(candidate_edges) - set(reference_edges)):
        differences.append(f"pin {name} is not in the reference")
    if not differences:
        for edge, names in reference_order.items():
            others = candidate_order.get(edge, [])
            if names != others:
                first = next(index for index, (left, right) in enumerate(zip(names, others)) if left != right)
                differences.append(f"pin order differs on the {edge} edge from position {first}: "
                                   f"{others[first]}, expected {names[first]}")
    return differences, reference_order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="abstract LEF that the other must match")
    parser.add_argument("candidate", help="abstract LEF to compare")
    parser.add_argument("--order-only", action="store_true",
                        help="compare each pin's edge and layers and the order along each edge, not the shapes")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_pins: {error}")
        return 1

    if arguments.order_only:
        differences, order = compare_order(reference, candidate)
        for line in differences[:20]:
            print(f"compare_pins: {line}")
        if differences:
            print(f"compare_pins: {arguments.candidate} differs from {arguments.reference} in {len(differences)} ways")
            return 1
        print("compare_pins: " + ", ".join(f"{len(names)} pins on the {edge} edge" for edge, names in order.items())
              + ", each on its edge and layers, in the same order")
        return 0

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
