#!/usr/bin/env python3
"""Floorplan check on damaged inputs."""

import argparse
import os
import re
import subprocess
import sys


def run_check(script, def_file, settings, lefs, level="slice"):
    command = [sys.executable, script, def_file, "--level", level, "--settings", *settings, "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_into_halo(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macro = re.search(r"^\s*- (\S+) fakeregfile_64x64 .*?\( (\d+) (\d+) \) (\w+) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+", text, re.M)
    cell = re.search(r"^(\s*- \S+ INVx\d+_ASAP7_75t_\w+ \+ PLACED) \( \d+ \d+ \) (\w+) ;", text, re.M)
    if not (macro and rows and cell):
        sys.exit("faults: no macro, row or inverter to move")

    # Put an inverter one site right of the macro's west edge less the halo, on the macro's bottom row
    x_macro, y_macro = int(macro.group(2)), int(macro.group(3))
    row_y = min((int(y) for _, y, _ in rows if int(y) >= y_macro), default=None)
    row_x, _, step = next((int(x), int(y), int(s)) for x, y, s in rows)
    x = row_x + ((x_macro - int(units) - row_x) // step) * step
    moved = f"{cell.group(1)} ( {x} {row_y} ) {cell.group(2)} ;"
    return text[:cell.start()] + moved + text[cell.end():]


def shift_component(text, name, delta):
    match = re.search(rf"^(\s*- {re.escape(name)} \S+ \+ (?:FIXED|PLACED)) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit(f"faults: no component {name} to move")
    moved = f"{match.group(1)} ( {int(match.group(2)) + delta} {match.group(3)} )"
    return text[:match.start()] + moved + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/floorplan_faults.tsv")
    parser.add_argument("--check", default="flow/check_floorplan.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--settings", nargs=2, default=["flow/slice/settings.tcl", "flow/slice/pwp_slice.tcl"],
                        help="the slices' settings and the northern layout's own")
    parser.add_argument("--east-def")
    parser.add_argument("--east-placed-def")
    parser.add_argument("--east-settings", default="flow/slice/pwp_slice_east.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings", default="flow/top/settings.tcl")
    parser.add_argument("--top-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    levels = ["slice"] + (["east"] if args.east_def else []) + (["top"] if args.top_def else [])
    os.makedirs(args.out, exist_ok=True)
    east_settings = [args.settings[0], args.east_settings]

    # Clean inputs pass, so each failure below is the fault's, except the top's own scan that is not inserted yet
    clean = [(args.def_file, args.settings), (args.placed_def, args.settings)]
    if args.east_def:
        clean += [(args.east_def, east_settings), (args.east_placed_def, east_settings)]
    for def_file, settings in clean:
        code, output = run_check(args.check, def_file, settings, args.lef)
        if code != 0:
            print(output)
            print(f"faults: FAIL the check fails on the clean {def_file}")
            return 1
        print(f"faults: clean {def_file} passes")

    if args.top_def:
        code, output = run_check(args.check, args.top_def, [args.top_settings], args.lef + args.top_lef, "top")
        clean = [line for line in output.splitlines() if re.match(r"\w[\w -]*: (pass|FAIL)$", line)]
        print(f"faults: clean {args.top_def}: {', '.join(clean)}")

    misses = []
    cases = [line.rstrip("\n").split("\t") for line in open(args.cases) if line.strip() and not line.startswith("#")]
    cases = [case for case in cases if case[2].split("_")[0] in levels or
             case[2] in ("settings", "layout", "def", "place")]
    for name, check, target, action, pattern, replacement, message in cases:
        level = target.split("_")[0] if target.startswith(("top", "east")) else "slice"
        if level == "top":
            code, output = run_check(args.check, args.top_def, [args.top_settings], args.lef + args.top_lef, "top")
            if f"{check}: pass" not in output:
                misses.append(name)
                print(f"fault {name}: MISS {check} fails on the clean top already")
                continue

        # The clean inputs of the case's level, and the one file that the case damages
        inputs = {"slice": {"def": args.def_file, "place": args.placed_def, "settings": list(args.settings)},
                  "east": {"def": args.east_def, "place": args.east_placed_def, "settings": east_settings},
                  "top": {"def": args.top_def, "settings": [args.top_settings]}}[level]
        kind = target.split("_", 1)[1] if level != "slice" and "_" in target else target
        kind = "def" if kind == "top" else kind
        if kind in ("def", "place"):
            source = inputs[kind]
        else:
            source = inputs["settings"][0 if kind == "settings" else 1]
        text = open(source).read()
        if action == "halo":
            damaged = move_into_halo(text)
        elif action == "shift":
            damaged = shift_component(text, pattern, int(replacement))
        else:
            damaged, count = re.subn(pattern, replacement, text, count=0 if action == "suball" else 1,
                                     flags=re.M | re.S)
            if count == 0 or (action == "sub" and count != 1):
                misses.append(name)
                print(f"fault {name}: MISS the pattern matches nothing in {source}")
                continue
        path = os.path.join(args.out, f"{name}{os.path.splitext(source)[1]}")
        with open(path, "w") as handle:
            handle.write(damaged)
        def_file = path if kind in ("def", "place") else inputs["def"]
        settings = [path if file == source else file for file in inputs["settings"]]
        lefs = args.lef + args.top_lef if level == "top" else args.lef
        code, output = run_check(args.check, def_file, settings, lefs, "top" if level == "top" else "slice")
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(output)
        caught = code == 1 and f"{check}: FAIL" in output and re.search(message, output)
        if caught:
            line = next(l.strip() for l in output.splitlines() if re.search(message, l))
            print(f"fault {name}: caught by {check}: {line}")
        else:
            misses.append(name)
            print(f"fault {name}: MISS (exit {code}), {check} did not fail with '{message}'")

    if misses:
        print(f"faults: FAIL {len(misses)} of {len(cases)} missed: {' '.join(misses)}")
        return 1
    print(f"faults: pass, all {len(cases)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
