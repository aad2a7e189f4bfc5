"""Manufacturability rules on the routed layouts."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import CheckError, Layout, is_fill, read_settings, setting, signal_pin_count, special_shapes, wire_shapes

FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB\d)")


# List every violation in the report; the console shows the first ten
def listing(out, lines):
    out += [f"  {line}" for line in lines[:10]]
    if len(lines) > 10:
        out.append(f"  and {len(lines) - 10} more, listed in the report")
        out.append(("report only", [f"  {line}" for line in lines[10:]]))


# Padding: no other cell within the padding of a flop or a cell with many signal pins, in the same row
def check_padding(layout, settings, settings_path, out):
    sites = int(setting(settings, "padding_sites", settings_path))
    least_pins = int(setting(settings, "padding_least_signal_pins", settings_path))
    fill_patterns = setting(settings, "fill_cells", settings_path).split()
    site = layout.site_width()
    reach = sites * site

    # Collect the standard cells of each row; fill and decap cells carry no pins and fill the free sites after routing
    rows = {}
    padded_count = 0
    fill_count = 0
    padded_masters = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.getType().startswith("CORE"):
            continue
        if is_fill(master.getName(), fill_patterns):
            fill_count += 1
            continue
        name = master.getName()
        if name not in padded_masters:
            padded_masters[name] = bool(FLOP_PATTERN.match(name)) or signal_pin_count(master) >= least_pins
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName(), name, padded_masters[name]))
        padded_count += padded_masters[name]

    # Compare each pair of neighbours in a row
    violations = []
    for y, cells in rows.items():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if not (left[4] or right[4]):
                continue
            gap = right[0] - left[1]
            if gap < reach:
                padded = left if left[4] else right
                violations.append((padded[2], padded[3], left[2] if padded is right else right[2], layout.um(gap),
                                   layout.um(left[1]), layout.um(y)))
    out.append(f"padding: {padded_count} padded cells (flops and cells with {least_pins} or more signal pins) of "
               f"{sum(len(c) for c in rows.values())} in {len(rows)} rows; {fill_count} fill and decap cells not counted")
    out.append(f"padding: {sites} site of {layout.um(site):.3f} um on each side, {len(violations)} violations")
    listing(out, [f"VIOLATION {cell} ({master}) and {neighbour} {gap:.3f} um apart at x {x:.3f}, y {y:.3f}"
                  for cell, master, neighbour, gap, x, y in violations])
    return len(violations)


# Clock tree: nets above the leaf level on the level's clock layers, other layers only as pin stubs
def clock_tree_nets(layout, clock_ports):
    nets = {}
    pending = []
    for port in clock_ports:
        bterm = layout.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise CheckError(f"no clock port {port} with a net")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        sinks = 0
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            gate = master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK"
            buffer = BUFFER_PATTERN.match(master.getName()) and not master.isBlock()
            if not buffer:
                sinks += 1
            if buffer or gate:
                for output in inst.getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        pending.append(output.getNet())
        sinks += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        nets[net.getName()] = (net, sinks)
    return nets


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def within(box, pins, reach):
    return any(box[0] >= p[0] - reach and box[1] >= p[1] - reach and box[2] <= p[2] + reach and box[3] <= p[3] + reach
               for p in pins)


def check_clock_layers(layout, clock_ports, layers, stub_reach, out):
    tree = clock_tree_nets(layout, clock_ports)
    upper = {name: net for name, (net, sinks) in tree.items() if sinks == 0}
    leaves = len(tree) - len(upper)
    reach = int(round(stub_reach * layout.dbu))
    lengths = {}
    stubs = {}
    violations = []
    unrouted = []
    for name, net in sorted(upper.items()):
        pins = pin_boxes(net)
        shapes = list(wire_shapes(net))
        if not shapes:
            unrouted.append(name)
            continue
        for layer, box, is_via in shapes:
            if is_via:
                continue
            length = max(box[2] - box[0], box[3] - box[1]) - min(box[2] - box[0], box[3] - box[1])
            lengths[layer] = lengths.get(layer, 0) + length
            if layer in layers:
                continue
            if within(box, pins, reach):
                stubs[layer] = stubs.get(layer, 0) + length
            else:
                violations.append((name, layer, layout.um(length), layout.um(box[0]), layout.um(box[1])))
    out.append(f"clock layers: {len(tree)} clock nets from {' '.join(clock_ports)}, {leaves} at the leaf level "
               f"(driving register, clock gate, macro or port pins), {len(upper)} above it, held to {' and '.join(layers)}")
    out.append(f"clock layers: a wire on another layer counts as a pin stub when it lies within {stub_reach} um of a pin "
               f"of its net")
    for layer in sorted(lengths, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        kind = "allowed" if layer in layers else f"stubs {layout.um(stubs.get(layer, 0)):.1f} um"
        out.append(f"  {layer}: {layout.um(lengths[layer]):9.1f} um ({kind})")
    listing(out, [f"VIOLATION {name} has no routed wire" for name in unrouted]
            + [f"VIOLATION {name}: {length:.3f} um on {layer} at ({x:.3f}, {y:.3f}), away from its pins"
               for name, layer, length, x, y in violations])
    out.append(f"clock layers: {len(violations) + len(unrouted)} violations")
    return len(violations) + len(unrouted)


# Reserved tracks: every n-th M6 and M7 track in the layer's own direction stays free of our wires and vias
def reserved_tracks(layout, layer_name, every):
    layer = layout.tech.findLayer(layer_name)
    if layer is None:
        raise CheckError(f"no layer {layer_name}")
    grid = layout.block.findTrackGrid(layer)
    if grid is None:
        raise CheckError(f"{layout.path} has no TRACKS for {layer_name}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    count = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
    if count != 1:
        raise CheckError(f"{layer_name} has {count} track patterns in its direction; the rule needs one")
    origin, tracks, step = grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0)
    half = layer.getWidth() // 2
    centers = [origin + k * step for k in range(0, tracks, every)]
    return horizontal, origin, step * every, half, centers


def check_reserved(layout, layers, every, expected_grid, out):
    grids = {}
    for layer_name in layers:
        horizontal, origin, period, half, centers = reserved_tracks(layout, layer_name, every)
        grids[layer_name] = (horizontal, origin, period, half)
        if expected_grid is not None:
            offset, pitch = (int(round(value * layout.dbu)) for value in expected_grid)
            if origin != offset or period != pitch * every:
                raise CheckError(f"{layer_name} tracks start at {layout.um(origin)} um every {layout.um(period / every)} um, "
                                 f"not at the settings' {expected_grid[0]} every {expected_grid[1]}")
        out.append(f"reserved tracks: {layer_name} {'horizontal' if horizontal else 'vertical'}, {len(centers)} reserved, "
                   f"centres {layout.um(origin):.3f} um + k x {layout.um(period):.3f} um, {layout.um(2 * half):.3f} um wide")

    def hits(box, layer_name):
        horizontal, origin, period, half = grids[layer_name]
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        index = max(0, (low - half - origin) // period + 1)
        center = origin + index * period
        return center - half < high

    shapes = {layer: 0 for layer in layers}
    violations = []
    for net in layout.block.getNets():
        for layer, box, is_via in [*special_shapes(net), *wire_shapes(net)]:
            if layer not in grids:
                continue
            shapes[layer] += 1
            if hits(box, layer):
                violations.append((net.getName(), layer, "via" if is_via else "wire", layout.um(box[0]), layout.um(box[1]),
                                   layout.um(box[2]), layout.um(box[3])))

    # Every slice instance must stand unrotated on a whole period of the reserved tracks, so that its own level's
    # check, made in its frame on the same track grid, holds at its place in the top
    placed = []
    for inst in layout.block.getInsts():
        if not inst.getMaster().isBlock() or inst.getMaster().getName().startswith("fakeregfile"):
            continue
        x, y = inst.getOrigin()
        orient = inst.getOrient()
        for layer_name, (horizontal, origin, period, half) in grids.items():
            offset = (y if horizontal else x) % period
            if orient != "R0" or offset:
                violations.append((inst.getName(), layer_name, f"instance {orient}, phase {layout.um(offset):.3f} um",
                                   layout.um(x), layout.um(y), layout.um(x), layout.um(y)))
        placed.append(f"{inst.getName()} ({inst.getMaster().getName()}) {orient}")
    if placed:
        out.append(f"reserved tracks: {len(placed)} block instances checked for orientation and track phase: "
                   + ", ".join(placed))
    out.append("reserved tracks: " + ", ".join(f"{count} shapes on {layer}" for layer, count in shapes.items())
               + f", {len(violations)} violations")
    listing(out, [f"VIOLATION {name}: {kind} on {layer} ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f}) on a reserved track"
                  for name, layer, kind, x0, y0, x1, y1 in violations])
    return len(violations)


def check_level(name, def_path, settings_path, lefs, args):
    print(f"rules: {name}: reading {def_path}", flush=True)
    settings = read_settings(settings_path)
    layout = Layout(def_path, lefs)
    results = {}
    lines = []
    started = time.time()

    # One section a rule; a rule that cannot run counts as failed
    if name.startswith("slice"):
        clock_layers = setting(settings, "cts_layers", settings_path).split()
        every = int(setting(settings, "top_reserved_every", settings_path))
        expected = (float(setting(settings, "top_track_offset", settings_path)),
                    float(setting(settings, "top_track_pitch", settings_path)))
    else:
        low, high = setting(settings, "clock_layers", settings_path).split("-")
        clock_layers = [f"M{i}" for i in range(int(low[1:]), int(high[1:]) + 1)]
        every = int(setting(settings, "reserved_every", settings_path))
        expected = None
    reserved_layers = args.reserved_layers
    for rule, function in (("padding", lambda: check_padding(layout, settings, settings_path, lines)),
                           ("clock layers", lambda: check_clock_layers(layout, args.clock_ports, clock_layers,
                                                                       args.stub_reach, lines)),
                           ("reserved tracks", lambda: check_reserved(layout, reserved_layers, every, expected, lines))):
        print(f"rules: {name}: {rule}", flush=True)
        first = len(lines)
        try:
            results[rule] = function()
        except CheckError as error:
            lines.append(f"{rule}: cannot run: {error}")
            results[rule] = None
        for line in lines[first:]:
            if isinstance(line, str):
                print(f"  {line}", flush=True)
    print(f"rules: {name}: checked in {time.time() - started:.0f} s", flush=True)
    return results, lines


def main():
    parser = argparse.ArgumentParser(description="Manufacturability rules on routed layouts.")
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "SETTINGS"), required=True,
                        help="slice, slice_east or top, its routed DEF and its settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--reserved-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--stub-reach", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    summary = []
    report = []
    failed = False
    for name, def_path, settings_path in args.level:
        try:
            results, lines = check_level(name, def_path, settings_path, args.lef, args)
        except CheckError as error:
            print(f"rules: {name}: FAIL cannot read the inputs: {error}")
            report.append(f"{name}: cannot read the inputs: {error}")
            summary.append(f"{name:6s} all rules           not run")
            failed = True
            continue
        report += [f"[{name}] {def_path}"]
        for line in lines:
            report += [line] if isinstance(line, str) else line[1]
        report.append("")
        for rule, count in results.items():
            if count is None:
                summary.append(f"{name:6s} {rule:18s}  not run")
                failed = True
            else:
                summary.append(f"{name:6s} {rule:18s} {count:5d} violations")
                failed |= count > 0

    verdict = "FAIL" if failed else "pass"
    text = ["Manufacturability rules on the routed layouts", ""] + report + ["Summary"] + summary + ["", f"rules: {verdict}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("rules: summary")
    for line in summary:
        print(f"  {line}")
    print(f"rules: {verdict} (report {args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
