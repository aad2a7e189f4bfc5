#!/usr/bin/env python3
"""Slice abstract with pin access windows."""

import re
import sys

# Window cut into the pin's own layer of the obstruction, in um: along the edge beside the pin, and into the slice.
# The top reaches a pin whose layer runs along the edge in its arm by a via, whose metal and the patch that makes up
# the layer's least area reach past the pin along the edge; the abstract's solid obstruction, which covers the pins,
# otherwise shorts them. Each window reaches far enough that those of neighbouring pins join, leaving no sliver of
# obstruction between two pins: the northern slice's east pins stand two tracks apart, the other edges' pins three.
# A side with no pin beside it reaches further, so that the last pin of a group keeps the wide-metal spacing to the
# obstruction beyond it. The window goes a spacing deeper than a via's metal at the pin's outer end, and a side stays
# shut where another net's wire of the slice reaches its edge.
ALONG = {"south": 0.072, "north": 0.072, "east": 0.048, "west": 0.072}
GROUP_END = 0.072
DEPTH = 0.048
SPACING = 0.012


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"MACRO (\S+)\n(.*?)\nEND \1", text, re.S)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
    pins = []
    for name, body in re.findall(r"  PIN (\S+)\n(.*?)\n  END \1", macro.group(2), re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\s+((?:RECT[^;]+;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                pins.append((name, layer, tuple(map(float, rect))))
    return text, float(size.group(1)), float(size.group(2)), pins


def wire_points(def_path, layers):
    """Points of the routed signal wires on the given layers from the slice's DEF, by net: {layer: [(net, x, y)]}."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    points = {layer: [] for layer in layers}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        net = block.split()[0].replace("\\", "")
        for layer, path in re.findall(r"(?:ROUTED|NEW) (M\d) (?:\d+ )?((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
            if layer not in points:
                continue
            last = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", path):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points[layer].append((net, x, y))
    return points


def windows(pins, width, height, points):
    """Window boxes by layer around each pin on an edge. A side of a window stays shut where the slice's own wire of
    another net ends within it or within a spacing of it; the count of such sides is returned too."""
    # Leave out the wires inside the pins themselves, which the abstract shows
    own = {}
    for name, layer, (x0, y0, x1, y1) in pins:
        own.setdefault((layer, name.replace("\\", "")), []).append((x0 - 0.012, y0 - 0.012, x1 + 0.012, y1 + 0.012))
    points = {layer: [(net, x, y) for net, x, y in entries
                      if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in own.get((layer, net), []))]
              for layer, entries in points.items()}
    def edge_of(x0, y0, x1, y1):
        sides = {"south": abs(y0) < 1e-6, "north": abs(y1 - height) < 1e-6,
                 "east": abs(x1 - width) < 1e-6, "west": abs(x0) < 1e-6}
        return next((side for side, touches in sides.items() if touches), None)

    # Pin spans along each edge, to tell the ends of groups
    spans = {}
    for name, layer, (x0, y0, x1, y1) in pins:
        edge = edge_of(x0, y0, x1, y1)
        spans.setdefault(edge, []).append((y0, y1) if edge in ("east", "west") else (x0, x1))

    def reach(edge, low, high, toward):
        if any((toward < 0 and other[1] <= low and low - other[1] < 2 * GROUP_END) or
               (toward > 0 and other[0] >= high and other[0] - high < 2 * GROUP_END) for other in spans[edge]):
            return ALONG[edge]
        return GROUP_END

    cut = {}
    shut = 0
    for name, layer, (x0, y0, x1, y1) in pins:
        edge = edge_of(x0, y0, x1, y1)
        if edge in ("south", "north"):
            before, after = reach(edge, x0, x1, -1), reach(edge, x0, x1, 1)
            y_low, y_high = (-1.0, DEPTH) if edge == "south" else (height - DEPTH, height + 1.0)
            low, high, along = (x0 - before, y_low, x0, y_high), (x1, y_low, x1 + after, y_high), 0
        elif edge in ("east", "west"):
            before, after = reach(edge, y0, y1, -1), reach(edge, y0, y1, 1)
            x_low, x_high = (width - DEPTH, width + 1.0) if edge == "east" else (-1.0, DEPTH)
            low, high, along = (x_low, y0 - before, x_high, y0), (x_low, y1, x_high, y1 + after), 1
        else:
            sys.exit(f"slice_abstract: pin {name} is on no edge")
        box = [min(low[0], x0), min(low[1], y0), max(high[2], x1), max(high[3], y1)]
        for side, index, pin_edge in ((low, along, (x0, y0)[along]), (high, along + 2, (x1, y1)[along])):
            near = [p for net, *p in points[layer] if net != name.replace("\\", "")
                    and side[0] - SPACING <= p[0] <= side[2] + SPACING and side[1] - SPACING <= p[1] <= side[3] + SPACING]
            if near:
                box[index] = pin_edge
                shut += 1
        cut.setdefault(layer, []).append(tuple(box))
    return cut, shut


def subtract(rect, holes):
    """Rectangles covering rect less the holes, cut into horizontal bands at every hole edge."""
    x0, y0, x1, y1 = rect
    ys = sorted({y0, y1} | {min(max(v, y0), y1) for h in holes for v in (h[1], h[3])})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        if high - low < 1e-9:
            continue
        gaps = sorted((max(h[0], x0), min(h[2], x1)) for h in holes if h[1] < high - 1e-9 and h[3] > low + 1e-9)
        start = x0
        for gap_low, gap_high in gaps:
            if gap_low > start + 1e-9:
                pieces.append((start, low, gap_low, high))
            start = max(start, gap_high)
        if x1 > start + 1e-9:
            pieces.append((start, low, x1, high))
    return pieces


def main(lef_path, def_path, out_path):
    text, width, height, pins = read_lef(lef_path)
    points = wire_points(def_path, {layer for _, layer, _ in pins})
    cut, shut = windows(pins, width, height, points)

    # Write the obstruction of each pin layer as the rectangle less the windows
    def rewrite(match):
        layer, rect = match.group(1), tuple(map(float, match.group(2).split()))
        if layer not in cut:
            return match.group(0)
        pieces = subtract(rect, cut[layer])
        return f"    LAYER {layer} ;\n" + "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in pieces)

    obstruction = re.search(r"  OBS\n(.*?)  END\n", text, re.S)
    body = re.sub(r"    LAYER (\S+) ;\n\s+RECT\s+([-\d. ]+?) ;\n", rewrite, obstruction.group(1))
    open(out_path, "w").write(text[:obstruction.start(1)] + body + text[obstruction.end(1):])
    print(f"slice_abstract: {sum(len(boxes) for boxes in cut.values())} pin windows on {' and '.join(sorted(cut))}, "
          f"{shut} sides left shut by the slice's own wires of other nets")


if __name__ == "__main__":
    main(*sys.argv[1:])
