"""Power by group from sign-off's power run: register files, clock tree, registers and logic."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

GROUPS = [
    ("register files, clock pins", "internal power of the register file instances"),
    ("register files, assigned", "power.macro_mw of each register file instance"),
    ("register files, leakage and outputs", "their leakage and switching"),
    ("clock buffers", "clkbuf* instances"),
    ("clock gates", "ICG cells"),
    ("registers", "flip-flops and latches"),
    ("buffers and inverters", "BUF and INV cells off the clock"),
    ("other logic", "every other cell"),
    ("hardened blocks", "each block's own run"),
]


class PowerError(Exception):
    pass


def group_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock buffers"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if re.match(r"(BUF|INV|HB)", cell):
        return "buffers and inverters"
    return "other logic"


def level_groups(folder, blocks, macro_mw):
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, instances_path):
        if not os.path.isfile(path):
            raise PowerError(f"no {path}")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise PowerError(f"no power_mw in {report_path}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise PowerError(f"no power check in {report_path}")

    # Sum each instance's internal, switching and leakage power into its group
    sums = {name: 0.0 for name, _ in GROUPS}
    leakage = 0.0
    register_files = 0
    block_count = 0
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                internal, switching, leak = (float(row[key]) * 1000 for key in ("internal_w", "switching_w", "leakage_w"))
            except (KeyError, ValueError):
                raise PowerError(f"unparsed line in {instances_path}: {row}")
            leakage += leak
            if row["cell"] in blocks:
                block_count += 1
                continue
            group = group_of(row["instance"], row["cell"])
            if group == "register files":
                register_files += 1
                sums["register files, clock pins"] += internal
                sums["register files, leakage and outputs"] += switching + leak
            else:
                sums[group] += internal + switching + leak

    # Add the power that sign-off assigns to each register file and to each hardened block
    if register_files:
        if macro_mw is None:
            raise PowerError(f"{register_files} register files, but no power.macro_mw for them in the limits")
        sums["register files, assigned"] = register_files * macro_mw
    for note in power.get("notes", []):
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            sums["hardened blocks"] += float(match.group(2)) * blocks_of(instances_path, match.group(1))
    total = sum(sums.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"] + 0.05:
        raise PowerError(f"groups add to {total:.2f} mW, sign-off gives {figures['power_mw']:.2f} mW in {report_path}")
    return sums, leakage, figures, register_files, block_count


# The register file's assigned power from the level's limits
def assigned_power(level):
    path = os.path.join("signoff", f"{level}.limits.toml")
    if not os.path.isfile(path):
        raise PowerError(f"no {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return limits.get("power", {}).get("macro_mw", {}).get("fakeregfile_64x64")


def blocks_of(instances_path, cell):
    with open(instances_path) as handle:
        return sum(1 for row in csv.DictReader(handle, delimiter="\t") if row["cell"] == cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run, for the header")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and the folder of its sign-off run")
    parser.add_argument("--out", help="report file; default: print")
    args = parser.parse_args()
    levels = [entry.split("=", 1) for entry in args.level]
    blocks = {name for name, _ in levels}
    try:
        results = [(name, *level_groups(folder, blocks, assigned_power(name))) for name, folder in levels]
    except PowerError as error:
        print(f"power groups: FAIL, {error}")
        sys.exit(1)

    lines = [f"Generated by flow/handoff/power_groups.py from run {args.run}; do not edit.",
             "Power on the workload at SS by group, in mW, from sign-off's power/instances.tsv and report.json", ""]
    lines.append(f"  {'group':38s}" + "".join(f"{name:>16s}" for name, *_ in results))
    for group, _ in GROUPS:
        lines.append(f"  {group:38s}" + "".join(f"{sums[group]:16.2f}" for _, sums, *_ in results))
    lines.append(f"  {'total':38s}" + "".join(f"{figures['power_mw']:16.2f}" for _, _, _, figures, *_ in results))
    lines.append(f"  {'of which leakage':38s}" + "".join(f"{leakage:16.2f}" for _, _, leakage, *_ in results))
    lines.append(f"  {'sign-off clock figure':38s}"
                 + "".join(f"{figures.get('clock_power_mw', float('nan')):16.2f}" for _, _, _, figures, *_ in results))
    lines.append("")
    lines.append("Groups: " + "; ".join(f"{name}, {text}" for name, text in GROUPS) + ".")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
