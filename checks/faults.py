"""Damaged inputs for the project's own checks, and the judgement of their runs."""

import argparse
import os
import re
import shutil
import sys


def read_cases(path):
    cases = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (7, 8):
            sys.exit(f"faults: {path} has a line of {len(fields)} fields: {line.strip()}")
        name, check, source, action, target, change, expected = fields[:7]
        cases[name] = {"check": check, "input": source, "action": action, "target": target, "change": change,
                       "expected": expected, "plusargs": fields[7] if len(fields) == 8 else ""}
    return cases


def fail(message):
    print(f"faults: cannot prepare: {message}")
    sys.exit(2)


# Edits of a DEF

def lef_sizes(paths, units):
    sizes = {}
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def place_beside(text, flop_master, mover_master, lefs):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(lefs, units)
    flop = re.search(rf"^\s*- (\S+) {re.escape(flop_master)} \+ PLACED \( (\d+) (\d+) \) (\w+) ;", text, re.M)
    mover = re.search(rf"^(\s*- (\S+) {re.escape(mover_master)} \+ (?:PLACED|FIXED)) \( \d+ \d+ \) \w+ ;", text, re.M)
    if not flop or not mover or flop_master not in sizes:
        fail(f"no placed {flop_master} or {mover_master} in the DEF")
    x = int(flop.group(2)) + sizes[flop_master][0]
    moved = f"{mover.group(1)} ( {x} {flop.group(3)} ) {flop.group(4)} ;"
    print(f"faults: {mover.group(2)} moved beside {flop.group(1)}, abutting its east edge")
    return text[:mover.start()] + moved + text[mover.end():], {"moved": re.escape(mover.group(2))}


def net_block(text, net):
    section = re.search(r"^NETS \d+ ;", text, re.M)
    pattern = re.compile(rf"^    - {re.escape(net)} .*?;\s*$", re.M | re.S)
    match = pattern.search(text, section.end()) if section else None
    if not match:
        fail(f"no net {net} in the NETS of the DEF")
    return match


def change_net_layer(text, net, change):
    old, new = change.split()
    block = net_block(text, net)
    edited, count = re.subn(rf"\b(NEW|ROUTED) {old} \(", rf"\1 {new} (", block.group(0))
    if count == 0:
        fail(f"net {net} has no wire on {old}")
    print(f"faults: {count} wires of {net} moved from {old} to {new}")
    return text[:block.start()] + edited + text[block.end():], {}


def add_wire(text, net, wire):
    block = net_block(text, net)
    body = block.group(0).rstrip()[:-1].rstrip()
    edited = f"{body}\n      NEW {wire} ;\n" if "ROUTED" in body else f"{body}\n      + ROUTED {wire} ;\n"
    print(f"faults: net {net} gets the wire {wire}")
    return text[:block.start()] + edited + text[block.end():], {}


def shift_component(text, name, change):
    dx, dy = (int(v) for v in change.split())
    match = re.search(rf"^(\s*- {re.escape(name)} \S+ \+ (?:FIXED|PLACED)) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"no component {name}")
    moved = f"{match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"
    print(f"faults: {name} moved by ({dx}, {dy}) database units")
    return text[:match.start()] + moved + text[match.end():], {}


def substitute(text, pattern, replacement, every):
    edited, count = re.subn(pattern, replacement.replace("\\n", "\n"), text, count=0 if every else 1)
    if count == 0:
        fail(f"no match of {pattern}")
    print(f"faults: {count} substitutions of {pattern}")
    return edited, {}


# Edits of a SPEF and a netlist

def net_resistance(text, net, value):
    index = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    if not index:
        fail(f"no net {net} in the SPEF name map")
    block = re.search(rf"^\*D_NET \*{index.group(1)} .*?^\*END$", text, re.M | re.S)
    if not block:
        fail(f"no parasitics of {net}")
    # Edit only the resistor section, since coupling capacitors have the same four fields
    resistors = re.search(r"^\*RES$.*?(?=^\*END$)", block.group(0), re.M | re.S)
    if not resistors:
        fail(f"no resistors of {net}")
    edited, count = re.subn(r"^(\d+ \S+ \S+) \S+[ \t]*$", rf"\g<1> {value}", resistors.group(0), flags=re.M)
    print(f"faults: {count} resistors of {net} set to {value} ohm")
    start, end = block.start() + resistors.start(), block.start() + resistors.end()
    return text[:start] + edited + text[end:], {}


def tie_scan_input(text, chain, value, chain_file):
    if not chain_file or not os.path.isfile(chain_file):
        fail(f"no chain file given or found ({chain_file})")
    flops = []
    current = None
    for line in open(chain_file):
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif len(words) == 1 and current == int(chain) and line.startswith(" "):
            flops.append(words[0].replace("\\", ""))
    if not flops:
        fail(f"no chain {chain} in {chain_file}")
    flop = flops[len(flops) // 2]
    instance = re.search(rf"^(\s*SDFH\w+\s+\\?{re.escape(flop)}\s*\(.*?\.SI\()([^)]*)(\))", text, re.M | re.S)
    if not instance:
        fail(f"no scan input of {flop} in the netlist")
    print(f"faults: scan input of {flop}, flop {len(flops) // 2 + 1} of chain {chain}, tied to {value}")
    return text[:instance.start(2)] + value + text[instance.end(2):], {}


# A sign-off configuration of the top that includes the project's own and adds a table of settings

def top_config(config, table, names, value):
    lines = [f'include = "{config}"', "", f"[{table}]"]
    for name in names.split():
        lines.append(f"{name} = {value}")
        print(f"faults: {table}.{name} set to {value} in a configuration that includes {config}")
    return "\n".join(lines) + "\n"


def prepare(args):
    cases = read_cases(args.cases)
    if args.case not in cases:
        fail(f"no case {args.case} in {args.cases}")
    case = cases[args.case]
    out = args.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    sources = {"slice_def": args.slice_def, "top_def": args.top_def, "slice_spef": args.slice_spef,
               "slice_netlist": args.slice_netlist, "east_slice_netlist": args.east_slice_netlist,
               "top_sdc": args.top_sdc}
    names = {"slice_def": "slice.def", "top_def": "top.def", "slice_spef": "slice.spef", "slice_netlist": "slice.v",
             "east_slice_netlist": "slice_east.v", "top_sdc": "top_func.sdc"}
    chain_files = {"slice_netlist": args.slice_chains, "east_slice_netlist": args.east_slice_chains}
    fields = {}
    print(f"faults: {args.case}, {case['check']} check, {case['action']} on {case['input']}")

    if case["input"] == "missing_def":
        target = os.path.join(out, "missing.def")
    elif case["input"] == "top_config":
        if not os.path.isfile(args.top_config):
            fail(f"no top configuration {args.top_config}")
        if not case["target"].split():
            fail("the case names no setting")

        # Keep the file's name, since sign-off names the level's run after it
        target = os.path.join(out, os.path.basename(args.top_config))
        with open(target, "w") as handle:
            handle.write(top_config(args.top_config, case["action"], case["target"], case["change"]))
    elif case["input"] in sources:
        source = sources[case["input"]]
        if not source or not os.path.isfile(source):
            fail(f"no {case['input']} given or found ({source})")
        text = open(source).read()
        action, name, change = case["action"], case["target"], case["change"]
        if action == "beside":
            text, fields = place_beside(text, name, change, args.lef)
        elif action == "net_layer":
            text, fields = change_net_layer(text, name, change)
        elif action == "add_wire":
            text, fields = add_wire(text, name, change)
        elif action == "shift":
            text, fields = shift_component(text, name, change)
        elif action in ("sub", "suball"):
            text, fields = substitute(text, name, change, action == "suball")
        elif action == "net_res":
            text, fields = net_resistance(text, name, change)
        elif action == "tie_si":
            text, fields = tie_scan_input(text, name, change, chain_files.get(case["input"]))
        else:
            fail(f"unknown action {action}")
        target = os.path.join(out, names[case["input"]])
        with open(target, "w") as handle:
            handle.write(text)
    else:
        # Patch RTL or testbench files in a copy of both folders; several files are joined by '+', and each must match
        rtl = os.path.join(out, "rtl")
        shutil.copytree(args.rtl, rtl)
        shutil.copytree(args.tb, os.path.join(out, "tb"))
        for name in case["input"].split("+"):
            path = os.path.join(out, name)
            if not os.path.isfile(path):
                fail(f"no file {name}")
            print(f"faults: {name}")
            text, fields = substitute(open(path).read(), case["target"], case["change"], case["action"] == "suball")
            with open(path, "w") as handle:
                handle.write(text)
        target = rtl

    with open(os.path.join(out, "input.txt"), "w") as handle:
        handle.write(os.path.abspath(target) + "\n")
    with open(os.path.join(out, "plusargs.txt"), "w") as handle:
        handle.write(case["plusargs"] + "\n")
    expected = case["expected"]
    for key, value in fields.items():
        expected = expected.replace("{" + key + "}", value)
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        handle.write(expected + "\n")
    return 0


def judge(args):
    expected = open(os.path.join(args.out, "expected.txt")).read().strip()
    texts = []
    for path in args.log:
        if os.path.isfile(path):
            texts.append(open(path, errors="replace").read())
    found = next((m.group(0) for text in texts for m in [re.search(expected, text)] if m), None)
    name = os.path.basename(os.path.normpath(args.out))
    if args.status == 0:
        print(f"fault {name}: FAIL, the check passed on the damaged input")
        return 1
    if found is None:
        print(f"fault {name}: FAIL, the check failed (exit {args.status}) but not with /{expected}/")
        return 1
    print(f"fault {name}: caught, exit {args.status}: {found.strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Damaged inputs for the project's checks, and their judgement.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("--cases", default="tests/cases/check_faults.tsv")
    make.add_argument("--case", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--slice-def")
    make.add_argument("--top-def")
    make.add_argument("--slice-spef")
    make.add_argument("--slice-netlist")
    make.add_argument("--slice-chains")
    make.add_argument("--east-slice-netlist")
    make.add_argument("--east-slice-chains")
    make.add_argument("--top-sdc", default="constraints/pwp_top_func.sdc")
    make.add_argument("--top-config", default="signoff/pwp_top.toml")
    make.add_argument("--rtl", default="rtl")
    make.add_argument("--tb", default="tb")
    make.add_argument("--lef", nargs="*", default=[])
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--log", nargs="+", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
