#!/usr/bin/env python3
"""Nets of a routed slice whose wire shuts a side of an edge pin's access window."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
import slice_abstract  # noqa: E402


def read_def_pins(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not placed:
            continue
        if placed.group(3) != "N":
            sys.exit(f"edge wires: pin {name} has orientation {placed.group(3)}")
        x, y = int(placed.group(1)), int(placed.group(2))
        box = tuple(v / units for v in (x + int(layer.group(2)), y + int(layer.group(3)),
                                        x + int(layer.group(4)), y + int(layer.group(5))))
        pins.append((name, layer.group(1), box))
    return width, height, pins


def main(def_path):
    width, height, pins = read_def_pins(def_path)
    if not pins:
        sys.exit(f"edge wires: no signal pins in {def_path}")
    points = slice_abstract.wire_points(def_path, {layer for _, layer, _ in pins})
    offenders = set()

    # Try each net with wire near an edge alone, so that a shut side names its net
    margin = slice_abstract.DEPTH + 2 * slice_abstract.SPACING
    near_edge = {}
    for layer, entries in points.items():
        for net, x, y in entries:
            if x < margin or y < margin or x > width - margin or y > height - margin:
                near_edge.setdefault(net, {l: [] for l in points})[layer].append((net, x, y))
    for net, net_points in sorted(near_edge.items()):
        if slice_abstract.windows(pins, width, height, net_points)[1]:
            offenders.add(net)
    for net in sorted(offenders):
        print(net)


if __name__ == "__main__":
    main(sys.argv[1])
