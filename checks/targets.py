"""Targets that the sign-off command does not measure."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


class Results:
    def __init__(self, title):
        self.lines = [title, ""]
        self.failed = False

    def add(self, name, value, limit, passed, note=""):
        verdict = "pass" if passed else "FAIL"
        line = f"{name:38s} {value:>14s}  {limit:>16s}  {verdict}{'  ' + note if note else ''}"
        self.lines.append(line)
        print(f"  {line}", flush=True)
        self.failed |= not passed

    def cannot(self, name, reason):
        line = f"{name:38s} {'not run':>14s}  {'':>16s}  FAIL  {reason}"
        self.lines.append(line)
        print(f"  {line}", flush=True)
        self.failed = True

    def write(self, path, label):
        verdict = "FAIL" if self.failed else "pass"
        self.lines += ["", f"{label}: {verdict}"]
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print(f"{label}: {verdict} (report {path})")
        return 1 if self.failed else 0


# Layout targets: slice utilization, channels between slices, SLVT share of each level
def layout_targets(args):
    from layout import CheckError, Layout, is_fill, read_settings, setting, signal_pin_count

    results = Results("Targets from the routed layouts")
    print("targets: layout", flush=True)
    layouts = {}
    for name, def_path, settings_path in args.level:
        try:
            layouts[name] = (Layout(def_path, args.lef), read_settings(settings_path), settings_path)
        except CheckError as error:
            results.cannot(f"{name} layout", str(error))

    # Count cells by kind; fill and decap cells take the free sites after routing and are no part of utilization
    def census(layout, settings, settings_path):
        fill_patterns = setting(settings, "fill_cells", settings_path).split()
        tap = setting(settings, "tap_master", settings_path)
        counts = {"cells": 0, "slvt": 0, "cell_area": 0, "tap_area": 0, "macro_area": 0}
        for inst in layout.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight()
            if master.isBlock():
                counts["macro_area"] += area
            elif is_fill(master.getName(), fill_patterns):
                continue
            elif master.getName() == tap:
                counts["tap_area"] += area
            elif signal_pin_count(master) > 0:
                counts["cells"] += 1
                counts["slvt"] += master.getName().endswith("_SL")
                counts["cell_area"] += area
        return counts

    for name, (layout, settings, settings_path) in layouts.items():
        try:
            counts = census(layout, settings, settings_path)
        except CheckError as error:
            results.cannot(f"{name} census", str(error))
            continue
        if counts["cells"] == 0:
            results.cannot(f"{name} SLVT share", "no logic cells in the layout")
            continue
        share = 100.0 * counts["slvt"] / counts["cells"]
        results.add(f"{name} SLVT share of {counts['cells']} cells", f"{share:.1f}%", f"<= {args.slvt:.0f}%",
                    share <= args.slvt, f"{counts['slvt']} SLVT")

        if name.startswith("slice"):
            core = layout.core_box()
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            used = counts["cell_area"] + counts["tap_area"] + counts["macro_area"]
            utilization = 100.0 * used / core_area
            results.add(f"{name} utilization, routed", f"{utilization:.1f}%", f"<= {args.utilization:.0f}%",
                        utilization <= args.utilization + 1e-9,
                        f"cells {layout.um(layout.um(counts['cell_area'])):.0f}, taps "
                        f"{layout.um(layout.um(counts['tap_area'])):.0f}, macros "
                        f"{layout.um(layout.um(counts['macro_area'])):.0f} of {layout.um(layout.um(core_area)):.0f} um2")

        if name == "top":
            channels(layout, args, results)
    return results.write(args.report, "targets")


def channels(layout, args, results):
    points = [(point.getX(), point.getY()) for point in layout.block.getDieAreaPolygon().getPoints()]
    x0, y0 = min(p[0] for p in points), min(p[1] for p in points)
    x1, y1 = max(p[0] for p in points), max(p[1] for p in points)
    inner = [p for p in points if x0 < p[0] < x1 and y0 < p[1] < y1]
    if len(inner) != 1:
        results.cannot("top channels", "the outline is not an L with one inner corner")
        return
    notch_x, notch_y = inner[0]
    slices = []
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() in args.slice_master:
            box = inst.getBBox()
            slices.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(slices) != args.slices:
        results.cannot("top channels", f"{len(slices)} slices in the layout, not {args.slices}")
        return

    # Slices west of the notch stack upward in the north arm, the others run eastward in the east arm
    widest = 0.0
    worst = ""
    for arm, axis in (("north", 1), ("east", 0)):
        members = sorted((s for s in slices if ((s[1] + s[3]) / 2 < notch_x) == (arm == "north")), key=lambda s: s[1 + axis])
        for a, b in zip(members, members[1:]):
            gap = layout.um(b[1 + axis] - a[3 + axis])
            if gap > widest:
                widest, worst = gap, f"{a[0]} to {b[0]} in the {arm} arm"
    results.add("top widest channel between slices", f"{widest:.2f} um", f"<= {args.channel:.0f} um",
                widest <= args.channel + 1e-6, worst)


# Flat timing: slack of each mode and corner, and the core clock's spread over all registers of all levels
def timing_targets(args):
    results = Results("Flat timing across the hierarchy")
    print("targets: flat timing", flush=True)
    for session in args.session:
        mode, corner = session.split("_")
        summary = os.path.join(args.flat, session, "summary.txt")
        if not os.path.isfile(summary):
            results.cannot(f"{mode} {corner}", f"no {summary}")
            continue
        figures = {}
        resets = []
        for line in open(summary):
            key, _, value = line.strip().partition(" ")
            if key == "reset":
                resets.append(value.split())
            else:
                figures[key] = value
        try:
            setup, setup_total = float(figures["setup_wns"]), float(figures["setup_tns"])
            hold, hold_total = float(figures["hold_wns"]), float(figures["hold_tns"])
        except (KeyError, ValueError) as error:
            results.cannot(f"{mode} {corner}", f"unparsed summary {summary}: {error}")
            continue
        parasitics = figures.get("top_spef", "?")
        if "unannotated" not in figures:
            results.cannot(f"{mode} {corner}", f"no count of unannotated drivers in {summary}")
            continue
        results.lines.append(f"  {mode} {corner}: {figures['unannotated']} drivers without parasitics, "
                             f"listed in {os.path.join(args.flat, session, 'unannotated.rpt')}")
        if corner == args.setup_corner:
            results.add(f"{mode} setup at {corner} (WNS, TNS ps)", f"{setup:.1f} {setup_total:.0f}", ">= 0", setup >= 0,
                        f"top parasitics {os.path.basename(parasitics)}")
        if corner == args.hold_corner:
            results.add(f"{mode} hold at {corner} (WNS, TNS ps)", f"{hold:.1f} {hold_total:.0f}", ">= 0", hold >= 0)

        # Synchronized resets timed as ordinary paths from their last stage
        if mode == "func":
            if len(resets) != 3 or any(len(words) != 3 for words in resets):
                results.cannot(f"reset paths at {corner}", f"{len(resets)} reset lines in {summary}, expected 3")
            else:
                for name, setup_slack, hold_slack in resets:
                    worst = float(setup_slack) if corner == args.setup_corner else float(hold_slack)
                    kind = "setup" if corner == args.setup_corner else "hold"
                    results.add(f"{name} {kind} at {corner} (ps)", f"{worst:.1f}", ">= 0", worst >= 0)

        # Spread of the core clock's arrival over the registers of every level
        if mode != args.skew_mode:
            continue
        arrivals = os.path.join(args.flat, session, "clock_arrivals.txt")
        if not os.path.isfile(arrivals):
            results.cannot(f"core skew at {corner}", f"no {arrivals}")
            continue
        times = {}
        for number, line in enumerate(open(arrivals), 1):
            words = line.split()
            if len(words) != 3:
                results.cannot(f"core skew at {corner}", f"unparsed line {number} of {arrivals}")
                times = None
                break
            if words[0] == args.clock:
                parts = words[1].split("/")
                level = parts[0] if len(parts) > 2 else "top"
                times.setdefault(level, []).append((float(words[2]), words[1]))
        if times is None:
            continue
        everything = [entry for entries in times.values() for entry in entries]
        if len(everything) < args.least_registers:
            results.cannot(f"core skew at {corner}", f"{len(everything)} registers, fewer than {args.least_registers}")
            continue
        early, late = min(everything), max(everything)
        levels = ", ".join(f"{level} {min(t)[0]:.0f}-{max(t)[0]:.0f}" for level, t in sorted(times.items()))
        results.add(f"core skew at {corner}, {len(everything)} registers", f"{late[0] - early[0]:.1f} ps",
                    f"<= {args.skew:.0f} ps", late[0] - early[0] <= args.skew,
                    f"earliest {early[1]}, latest {late[1]}")
        results.lines.append(f"  arrivals by level (ps): {levels}")
        print(f"  arrivals by level (ps): {levels}", flush=True)
    return results.write(args.report, "flat timing")


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="utilization, channels and SLVT share from the routed layouts")
    layout.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "SETTINGS"), required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    layout.add_argument("--utilization", type=float, default=53.0)
    layout.add_argument("--slvt", type=float, default=35.0)
    layout.add_argument("--channel", type=float, default=12.0)
    layout.add_argument("--slices", type=int, default=8)
    layout.add_argument("--slice-master", nargs="+", default=["pwp_slice", "pwp_slice_east"])
    layout.add_argument("--report", required=True)

    timing = commands.add_parser("timing", help="slack and core skew from the flat timing sessions")
    timing.add_argument("--flat", required=True, help="folder of the sessions, one folder MODE_CORNER each")
    timing.add_argument("--session", nargs="+", default=["func_SS", "func_FF", "shift_SS", "shift_FF"])
    timing.add_argument("--setup-corner", default="SS")
    timing.add_argument("--hold-corner", default="FF")
    timing.add_argument("--skew-mode", default="func")
    timing.add_argument("--clock", default="clk")
    timing.add_argument("--skew", type=float, default=100.0)
    timing.add_argument("--least-registers", type=int, default=1000)
    timing.add_argument("--report", required=True)

    args = parser.parse_args()
    return layout_targets(args) if args.command == "layout" else timing_targets(args)


if __name__ == "__main__":
    sys.exit(main())
