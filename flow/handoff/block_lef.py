"""Block abstract for the chip: obstructions on the outline only, reserved tracks open."""

import argparse
import re
import sys


def fail(message):
    print(f"block abstract: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    tracks = {}
    for axis, start, count, step, layers in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
        for layer in layers.split():
            tracks.setdefault(layer, []).append((axis, int(start) / scale, int(count), int(step) / scale))
    return points, tracks


def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
            layers[name] = {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and len(words) >= 2 and words[0] in ("DIRECTION", "WIDTH", "SPACING") and words[0] not in layers[name]:
            layers[name][words[0]] = words[1]
    return layers


# Split the outline polygon into rectangles, one band between each pair of neighbouring y values
def rectangles(points):
    edges = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        boxes += [(crossings[i], low, crossings[i + 1], high) for i in range(0, len(crossings) - 1, 2)]
    return boxes


# Cut each box into stripes along the layer's tracks, leaving open a corridor about every reserved track that holds a
# wire of the layer's width at its spacing
def open_tracks(boxes, horizontal, centres, half):
    stripes = []
    for x0, y0, x1, y1 in boxes:
        low, high = (y0, y1) if horizontal else (x0, x1)
        inside = [c for c in centres if c + half > low and c - half < high]
        edges = [low] + [value for c in inside for value in (c - half, c + half)] + [high]
        for start, end in zip(edges[::2], edges[1::2]):
            start, end = max(start, low), min(end, high)
            if end - start > 1e-6:
                stripes.append((x0, start, x1, end) if horizontal else (start, y0, end, y1))
    return stripes


# Keep a supply pin's shapes on the supply layer only; the rails' ends at the outline are no place to feed the block
def supply_pins(text, layer):
    kept = {}

    def trim(match):
        lines = match.group(0).splitlines()
        out = []
        current = None
        port = []
        for line in lines:
            words = line.split()
            if words[:1] == ["PORT"]:
                port = [line]
                current = None
            elif words[:1] == ["END"] and port and len(words) == 1:
                if any(entry.split()[:1] == ["RECT"] for entry in port):
                    out += port + [line]
                port = []
            elif port:
                if words[:1] == ["LAYER"]:
                    current = words[1]
                    port.append(line)
                elif words[:1] == ["RECT"]:
                    if current == layer:
                        port.append(line)
                        kept[match.group(1)] = kept.get(match.group(1), 0) + 1
                else:
                    port.append(line)
            else:
                out.append(line)

        # Drop a layer line left without shapes
        cleaned = []
        for index, line in enumerate(out):
            following = out[index + 1].split()[:1] if index + 1 < len(out) else []
            if line.split()[:1] == ["LAYER"] and following != ["RECT"]:
                continue
            cleaned.append(line)
        return "\n".join(cleaned) + "\n"

    pattern = re.compile(r"^  PIN (\S+)\n(?:(?!^  END \1\n).)*?USE (?:POWER|GROUND) ;.*?^  END \1\n", re.M | re.S)
    return pattern.sub(trim, text), kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written with every occupied layer obstructed")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reserved-layers", nargs="+", required=True)
    parser.add_argument("--reserved-every", type=int, required=True)
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins that the chip connects to")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points, tracks = read_def(args.def_path)
    tech = read_tech(args.tech_lef)
    outline = rectangles(points)
    print(f"block abstract: outline of {len(points)} corners in {len(outline)} rectangles", flush=True)

    # Reserved track centres of each layer in its own direction
    reserved = {}
    for layer in args.reserved_layers:
        if layer not in tech or "DIRECTION" not in tech[layer]:
            fail(f"no direction for {layer} in {args.tech_lef}")
        horizontal = tech[layer]["DIRECTION"] == "HORIZONTAL"
        grids = [grid for grid in tracks.get(layer, []) if grid[0] == ("Y" if horizontal else "X")]
        if len(grids) != 1:
            fail(f"{len(grids)} track grids for {layer} in its direction in {args.def_path}, one needed")
        _, start, count, step = grids[0]
        centres = [start + k * step for k in range(0, count, args.reserved_every)]
        half = float(tech[layer]["WIDTH"]) / 2 + float(tech[layer]["SPACING"])
        reserved[layer] = (horizontal, centres, half)
        print(f"block abstract: {layer} {len(centres)} reserved tracks from {start:.3f} um every "
              f"{step * args.reserved_every:.3f} um, open {half:.3f} um each side", flush=True)

    # Rewrite the obstructions: each occupied layer over the outline, the reserved layers in stripes
    text = open(args.lef).read()
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not section:
        fail(f"no OBS section in {args.lef}")
    layers = re.findall(r"^\s*LAYER (\S+) ;", section.group(1), re.M)
    if not set(args.reserved_layers) <= set(layers):
        print(f"block abstract: {' '.join(sorted(set(args.reserved_layers) - set(layers)))} not obstructed in {args.lef}")
    lines = ["  OBS", "    LAYER OVERLAP ;"] + [f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in outline]
    counts = {}
    for layer in layers:
        boxes = open_tracks(outline, *reserved[layer]) if layer in reserved else outline
        counts[layer] = len(boxes)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in boxes]
    lines.append("  END")
    text = text[:section.start()] + "\n".join(lines) + "\n" + text[section.end():]
    text, kept = supply_pins(text, args.supply_layer)
    if not kept:
        fail(f"no supply pin shape on {args.supply_layer} in {args.lef}")
    print("block abstract: supply pins on " + args.supply_layer + " only, "
          + ", ".join(f"{net} {count}" for net, count in sorted(kept.items())) + " shapes", flush=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print("block abstract: " + ", ".join(f"{layer} {count}" for layer, count in counts.items()) + " rectangles", flush=True)
    print(f"block abstract: {args.output}")


if __name__ == "__main__":
    main()
