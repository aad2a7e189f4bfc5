#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import re
import sys

# OpenDB orientation names as DEF writes them
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
ODB_ORIENT = {value: key for key, value in DEF_ORIENT.items()}
UNROTATED = ("R0", "MX", "MY", "R180")


class CheckError(Exception):
    pass


# Settings and limits

def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value.strip('"')
    return settings


def read_limit(path, table, key):
    section = None
    for line in open(path):
        line = line.split("#")[0].strip()
        header = re.fullmatch(r"\[(\w+)\]", line)
        if header:
            section = header.group(1)
        elif section == table:
            match = re.fullmatch(rf'{key}\s*=\s*"?([^"]*)"?', line)
            if match:
                return match.group(1)
    raise CheckError(f"{path} has no {table}.{key}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def layer_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


# LEF: sizes, classes and pin directions of the masters

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters


# DEF: outline, rows, components, pins, nets and supply layers

def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*(?=-|$)", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text)
           .group(1).replace("(", " ").replace(")", " ").split()]
    xs, ys = die[0::2], die[1::2]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))
    design["die_points"] = list(zip(xs, ys))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units,
                     "sites": int(count_x) * int(count_y), "step": int(step_x) / units})
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "",
               "layer": None, "box": None}
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    supply_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    design["supply_layers"] = supply_layers
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, eps=1e-4):
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


# Checks

class Checker:
    def __init__(self, args):
        self.args = args
        self.settings = read_settings(args.settings)
        self.masters = read_lefs(args.lef)
        self.design = read_def(args.def_file)
        self.failures = []
        missing = sorted({c["master"] for c in self.design["components"].values()} - set(self.masters))
        if missing:
            raise CheckError(f"no LEF for masters {' '.join(missing[:5])}")

    def setting(self, name):
        if name not in self.settings:
            raise CheckError(f"{' '.join(self.args.settings)} does not set {name}")
        return self.settings[name]

    def run(self, name, function):
        try:
            messages = function()
        except CheckError as error:
            messages = [f"FAIL {error}"]
        failed = [message for message in messages if message.startswith("FAIL")]
        for message in messages:
            print(f"  {message}")
        print(f"{name}: {'FAIL' if failed else 'pass'}")
        if failed:
            self.failures.append(name)

    def macros(self):
        return {name: c for name, c in self.design["components"].items()
                if self.masters[c["master"]]["class"] == "BLOCK"}

    def standard_cells(self):
        return {name: c for name, c in self.design["components"].items()
                if self.masters[c["master"]]["class"] == "CORE"}

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the DEF has no rows")
        height = self.masters_site_height()
        return (min(r["x"] for r in rows), min(r["y"] for r in rows),
                max(r["x"] + r["sites"] * r["step"] for r in rows), max(r["y"] for r in rows) + height)

    def legalized(self):
        if not hasattr(self, "legal"):
            rows = {round(row["y"], 3): row for row in self.design["rows"]}
            self.legal = True
            for component in self.standard_cells().values():
                row = rows.get(round(component["y"], 3)) if component["x"] is not None else None
                if row is None or abs((component["x"] - row["x"]) / row["step"]
                                      - round((component["x"] - row["x"]) / row["step"])) > 1e-3:
                    self.legal = False
                    break
        return self.legal

    def masters_site_height(self):
        heights = {self.masters[c["master"]]["size"][1] for c in self.standard_cells().values()}
        return min(heights)

    # Outline and utilization
    def check_utilization(self):
        messages = []
        target = float(self.setting("target_utilization"))
        growth = float(self.setting("routed_growth"))
        if abs(target - self.args.target) > 1e-9:
            messages.append(f"FAIL settings target_utilization {target} is not the specification's {self.args.target}")
        core = self.core()
        site_width = self.design["rows"][0]["step"]
        row_height = self.masters_site_height()
        width, height = core[2] - core[0], core[3] - core[1]
        expected = (int(self.setting("core_sites")) * site_width, int(self.setting("core_rows")) * row_height)
        if abs(width - expected[0]) > 1e-3 or abs(height - expected[1]) > 1e-3:
            messages.append(f"FAIL core {width:.2f} x {height:.2f} um differs from the settings' "
                            f"{expected[0]:.2f} x {expected[1]:.2f} um")
        else:
            messages.append(f"core {width:.2f} x {height:.2f} um as the settings give")
        core_area = width * height
        cells = taps = macros = 0.0
        for component in self.design["components"].values():
            master = self.masters[component["master"]]
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macros += area
            elif fnmatch.fnmatch(component["master"], self.setting("tap_master")):
                taps += area
            else:
                cells += area
        placed = (cells + taps + macros) / core_area
        routed = (cells * growth + taps + macros) / core_area
        messages.append(f"cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2")
        messages.append(f"placed utilization {100 * placed:.1f}%, bound {100 * target:.1f}%")
        if placed > target + 1e-9:
            messages.append(f"FAIL placed utilization {100 * placed:.1f}% exceeds the {100 * target:.0f}% target")

        # The growth was sized on the synthesized netlist, and placement's buffers are part of it
        messages.append(f"note: routed estimate {100 * routed:.1f}% with cells grown by {growth:.2f}, not held here")
        if target - routed > self.args.slack:
            messages.append(f"note: the outline is {100 * (target - routed):.1f} points larger than the target needs")
        return messages

    # Macros keep their halo clear of standard cells and rows
    def check_keep_outs(self):
        messages = []
        halo = float(self.setting("tap_halo"))
        zones = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                 for name, box in ((n, box_of(c, self.masters)) for n, c in self.macros().items())}
        if not zones:
            raise CheckError("no macros in the DEF")
        intruders = []
        loose = 0
        for name, component in self.standard_cells().items():
            if component["x"] is None:
                continue
            if not self.legalized():
                loose += any(overlap(box_of(component, self.masters), zone) for zone in zones.values())
                continue
            box = box_of(component, self.masters)
            for macro, zone in zones.items():
                if overlap(box, zone):
                    intruders.append(f"{name} ({component['master']}) at {box[0]:.3f} {box[1]:.3f} in the halo of {macro}")
        height = self.masters_site_height()
        for row in self.design["rows"]:
            row_box = (row["x"], row["y"], row["x"] + row["sites"] * row["step"], row["y"] + height)
            for macro, zone in zones.items():
                if overlap(row_box, zone):
                    intruders.append(f"a row at y {row['y']:.3f} runs into the halo of {macro}")
        for intruder in intruders[:10]:
            messages.append(f"FAIL {intruder}")
        if len(intruders) > 10:
            messages.append(f"FAIL and {len(intruders) - 10} more in macro halos")
        if not intruders:
            what = "cells and rows" if self.legalized() else "rows"
            messages.append(f"{len(zones)} macros with a {halo} um halo clear of {what}")
        if not self.legalized():
            messages.append(f"note: {loose} cells of the unlegalized placement lie in halos; legalization finds no row there")
        return messages

    # Pin edges and layers: tile-buffer pins on one edge, the rest on another, the clock in the middle of its edge
    def check_pins(self):
        messages = []
        x0, y0, x1, y1 = self.design["die"]
        tbuf_edge = self.setting("pin_edge_tbuf")
        top_edge = self.setting("pin_edge_top")
        layers = {edge: self.setting("pin_layer_vertical_edge") for edge in ("east", "west")}
        layers.update({edge: self.setting("pin_layer_horizontal_edge") for edge in ("north", "south")})
        counts = {tbuf_edge: 0, top_edge: 0}
        faults = []
        clock = None
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["box"] is None:
                faults.append(f"{name} is not placed")
                continue
            px0, py0, px1, py1 = pin["box"]
            edge = "east" if abs(px1 - x1) < 1e-3 else "south" if abs(py0 - y0) < 1e-3 else \
                "west" if abs(px0 - x0) < 1e-3 else "north" if abs(py1 - y1) < 1e-3 else "inside"
            wanted = tbuf_edge if name.startswith("tbuf_") else top_edge
            if edge != wanted:
                faults.append(f"{name} is on the {edge} edge, not the {wanted}")
                continue
            if pin["layer"] != layers[edge]:
                faults.append(f"{name} is on {pin['layer']}, not {layers[edge]}")
            counts[edge] += 1
            if name == self.args.clock:
                clock = (px0 + px1) / 2 if edge in ("north", "south") else (py0 + py1) / 2
        if clock is None:
            faults.append(f"no clock pin {self.args.clock} on the {top_edge} edge")
        else:
            middle = (x0 + x1) / 2 if top_edge in ("north", "south") else (y0 + y1) / 2
            axis = "x" if top_edge in ("north", "south") else "y"
            if abs(clock - middle) > self.args.clock_window:
                faults.append(f"clock pin at {axis} {clock:.3f} is {abs(clock - middle):.3f} um from the middle {middle:.3f}")
            else:
                messages.append(f"clock pin {self.args.clock} at {axis} {clock:.3f}, {abs(clock - middle):.3f} um from the middle")
        messages += [f"FAIL {fault}" for fault in faults[:10]]
        if len(faults) > 10:
            messages.append(f"FAIL and {len(faults) - 10} more pin faults")
        messages.append(f"{counts[tbuf_edge]} tbuf_ pins {tbuf_edge} on {layers[tbuf_edge]}, "
                        f"{counts[top_edge]} pins {top_edge} on {layers[top_edge]}")
        return messages

    # No instance rotated: the kit's rules check rejects every cell whose gates turn by 90 degrees
    def check_orientations(self):
        messages = []
        rotated = []
        counts = {}
        for name, component in sorted(self.design["components"].items()):
            if component["orient"] is None:
                continue
            orient = ODB_ORIENT.get(component["orient"], component["orient"])
            counts[orient] = counts.get(orient, 0) + 1
            if orient not in UNROTATED:
                rotated.append(f"{name} ({component['master']}) has orientation {orient}")
        messages += [f"FAIL {fault}" for fault in rotated[:10]]
        if len(rotated) > 10:
            messages.append(f"FAIL and {len(rotated) - 10} more rotated instances")
        messages.append(", ".join(f"{count} {orient}" for orient, count in sorted(counts.items())) +
                        f"; allowed are {' '.join(UNROTATED)}")
        return messages

    # Macro orientation, grid and status
    def check_macros(self):
        messages = []
        legal = self.legal_orientations()
        core = self.core()
        site_width = self.design["rows"][0]["step"]
        row_height = self.masters_site_height()
        boxes = {}
        for name, component in sorted(self.macros().items()):
            orient = ODB_ORIENT.get(component["orient"], component["orient"])
            box = box_of(component, self.masters)
            if component["status"] != "FIXED":
                messages.append(f"FAIL {name} is {component['status']}, not FIXED")
            if orient not in legal:
                messages.append(f"FAIL {name} has orientation {orient}, legal are {' '.join(legal)}")
            if abs(((box[0] - core[0]) / site_width) - round((box[0] - core[0]) / site_width)) > 1e-3 or \
                    abs(((box[1] - core[1]) / row_height) - round((box[1] - core[1]) / row_height)) > 1e-3:
                messages.append(f"FAIL {name} is off the site grid")
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                messages.append(f"FAIL {name} leaves the core")
            for other, other_box in boxes.items():
                if overlap(box, other_box):
                    messages.append(f"FAIL {name} overlaps {other}")
            boxes[name] = box
            messages.append(f"{name} {orient} at {box[0]:.3f} {box[1]:.3f}")
        master = self.setting("macro_master")
        count = sum(1 for c in self.macros().values() if c["master"] == master)
        if count != self.args.macros:
            messages.append(f"FAIL {count} {master} macros, expected {self.args.macros}")
        return messages

    def legal_orientations(self):
        if "macro_orientations" in self.settings:
            return self.settings["macro_orientations"].split()
        for script in self.args.stage_script:
            match = re.search(r"check_macros\s+\{([^}]*)\}", open(script).read())
            if match:
                return match.group(1).split()
        raise CheckError("neither the settings nor the stage scripts give the legal macro orientations")

    # Scan chains from scan_in[c] to scan_out[c]
    def check_chains(self):
        messages = []
        components = self.design["components"]
        nets = self.design["nets"]
        count = int(self.settings.get("scan_first_port", 0)) + int(self.settings.get("scan_chain_count", self.args.chains))
        if count != self.args.chains:
            messages.append(f"FAIL settings give {count} chains, the specification {self.args.chains}")
        excluded = self.settings.get("scan_exclude_patterns", self.args.synchronizers).split()

        def is_synchronizer(name):
            return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in excluded)

        def pin_direction(instance, pin):
            master = self.masters[components[instance]["master"]]
            return master["pins"].get(pin, {}).get("direction", "INOUT")

        def is_scan_flop(instance):
            return re.match(self.args.scan_flop, components[instance]["master"]) is not None

        def is_buffer(instance):
            return re.search(self.args.buffer, components[instance]["master"]) is not None

        # Map each instance output and port to its net
        pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                pin_net[(instance, pin)] = net

        def successors(net, seen):
            found = []
            if net in seen:
                return found
            seen.add(net)
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        found.append(("port", pin))
                    continue
                if pin_direction(instance, pin) != "INPUT":
                    continue
                if is_scan_flop(instance) and pin == self.args.scan_input:
                    found.append(("flop", instance))
                elif self.masters[components[instance]["master"]]["class"] == "BLOCK" and pin.startswith("scan_in["):
                    found.append(("block", f"{instance}/{pin}"))
                elif is_buffer(instance):
                    for out_pin, info in self.masters[components[instance]["master"]]["pins"].items():
                        if info["direction"] == "OUTPUT" and (instance, out_pin) in pin_net:
                            found += successors(pin_net[(instance, out_pin)], seen)
            return found

        on_chain = {}
        segments = {}
        for c in range(count):
            start = f"scan_in[{c}]"
            end = f"scan_out[{c}]"
            net = pin_net.get(("PIN", start))
            if net is None:
                messages.append(f"FAIL {start} drives no net")
                continue
            chain = []
            blocks = set()
            while True:
                found = [f for f in successors(net, set()) if f[0] != "port" or f[1].startswith("scan_out")]
                if len(found) != 1:
                    where = chain[-1] if chain else start
                    what = "nothing" if not found else " and ".join(f[1] for f in found)
                    messages.append(f"FAIL chain {c} is broken after {where}: it reaches {what}")
                    chain = None
                    break
                kind, name = found[0]
                if kind == "port":
                    if name != end:
                        messages.append(f"FAIL chain {c} ends at {name}, not {end}")
                        chain = None
                    break
                if name in chain:
                    messages.append(f"FAIL chain {c} loops at {name}")
                    chain = None
                    break
                chain.append(name)
                if kind == "block":
                    blocks.add(name)
                    instance, pin = name.split("/", 1)
                    segments.setdefault(c, []).append(instance)
                    exit_pin = pin.replace("scan_in", "scan_out")
                    if (instance, exit_pin) not in pin_net:
                        messages.append(f"FAIL chain {c} enters {instance} at {pin} and finds no {exit_pin}")
                        chain = None
                        break
                    net = pin_net[(instance, exit_pin)]
                    continue
                output = [p for p, info in self.masters[components[name]["master"]]["pins"].items()
                          if info["direction"] == "OUTPUT" and (name, p) in pin_net]
                if len(output) != 1:
                    messages.append(f"FAIL {name} has no single connected output")
                    chain = None
                    break
                net = pin_net[(name, output[0])]
            if chain is None:
                continue
            chain = [name for name in chain if name not in blocks]
            for name in chain:
                on_chain.setdefault(name, []).append(c)
            if self.args.chains_per_block:
                block = c // self.args.chains_per_block
                wanted = [f"u_slice{block}"] if block < len(self.macros()) else []
                if segments.get(c, []) != wanted:
                    messages.append(f"FAIL chain {c} passes {' '.join(segments.get(c, [])) or 'no block'}, "
                                    f"not {' '.join(wanted) or 'no block'}")
            if chain and is_synchronizer(chain[-1]):
                messages.append(f"FAIL chain {c} ends at the synchronizer flop {chain[-1]}")
            through = f" through {' '.join(segments[c])}" if segments.get(c) else ""
            messages.append(f"chain {c}: {start} to {end}{through}, {len(chain)} flops")

        # Every scan flop on exactly one chain, every other flop a synchronizer
        scan_flops = [name for name in components if is_scan_flop(name)]
        off_chain = [name for name in scan_flops if name not in on_chain]
        twice = [name for name, chains in on_chain.items() if len(chains) > 1]
        plain = [name for name, c in components.items()
                 if re.match(self.args.plain_flop, c["master"]) and not is_synchronizer(name)]
        scanned_synchronizers = [name for name in scan_flops if is_synchronizer(name)]
        for label, names in (("scan flops on no chain", off_chain), ("scan flops on several chains", twice),
                             ("flops without scan outside the synchronizers", plain),
                             ("synchronizer flops on a chain", scanned_synchronizers)):
            if names:
                messages.append(f"FAIL {len(names)} {label}, first {' '.join(names[:3])}")
        messages.append(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, "
                        f"{sum(1 for n in components if is_synchronizer(n) and re.match(self.args.plain_flop, components[n]['master']))}"
                        " synchronizer flops kept out")
        return messages

    # Top outline as the settings give it
    def check_outline(self):
        numbers = [float(v) for v in self.setting("die_outline").split()]
        wanted = sorted(zip(numbers[0::2], numbers[1::2]))
        found = sorted(self.design["die_points"])
        if len(wanted) != len(found) or any(abs(a - c) > 1e-3 or abs(b - d) > 1e-3
                                            for (a, b), (c, d) in zip(wanted, found)):
            return [f"FAIL die outline {found} differs from the settings' {wanted}"]
        x0, y0, x1, y1 = self.design["die"]
        return [f"die outline of {len(found)} corners as the settings give, bounding box {x1 - x0:.2f} x {y1 - y0:.2f} um"]

    def notch(self):
        points = self.design["die_points"]
        x0, y0, x1, y1 = self.design["die"]
        inner = [p for p in points if x0 < p[0] < x1 and y0 < p[1] < y1]
        if len(inner) != 1:
            raise CheckError("the die is not an L with one inner corner")
        return inner[0]

    # Slices inside the L, apart by at most the channel limit, with no cell over them
    def check_top_keep_outs(self):
        messages = []
        notch_x, notch_y = self.notch()
        x0, y0, x1, y1 = self.design["die"]
        notch = (notch_x, notch_y, x1, y1)
        slices = {name: box_of(c, self.masters) for name, c in self.macros().items()}
        for name, box in sorted(slices.items()):
            if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3 or overlap(box, notch):
                messages.append(f"FAIL {name} leaves the outline")
            for other, other_box in slices.items():
                if other < name and overlap(box, other_box):
                    messages.append(f"FAIL {name} overlaps {other}")
        for arm, axis in (("north", 1), ("east", 0)):
            members = sorted((box for box in slices.values() if (box[1] >= notch_y - 1e-3) == (arm == "north")),
                             key=lambda box: box[axis])
            for a, b in zip(members, members[1:]):
                channel = b[axis] - a[axis + 2]
                if channel > self.args.channel + 1e-3:
                    messages.append(f"FAIL a channel of {channel:.3f} um in the {arm} arm exceeds {self.args.channel} um")
            if len(members) > 1:
                widest = max(b[axis] - a[axis + 2] for a, b in zip(members, members[1:]))
                messages.append(f"{arm} arm: {len(members)} slices, widest channel {widest:.3f} um")
        covered = [name for name, c in self.standard_cells().items() if c["x"] is not None
                   and any(overlap(box_of(c, self.masters), box) for box in slices.values())]
        if covered:
            messages.append(f"FAIL {len(covered)} cells over slices, first {' '.join(covered[:3])}")
        return messages

    # Top pins: tile buffer on the notch edge of its slice's arm, lane port south, the rest west
    def check_top_pins(self):
        messages = []
        notch_x, notch_y = self.notch()
        x0, y0, x1, y1 = self.design["die"]
        widths = {}
        for name in self.design["pins"]:
            base = name.split("[")[0]
            widths[base] = widths.get(base, 0) + 1
        faults = []
        counts = {}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["box"] is None:
                faults.append(f"{name} is not placed")
                continue
            px0, py0, px1, py1 = pin["box"]
            if abs(px0 - x0) < 1e-3:
                edge = "west"
            elif abs(py0 - y0) < 1e-3:
                edge = "south"
            elif -1e-3 < notch_x - px1 < self.args.notch_setback and py0 >= notch_y - 1e-3:
                edge = "notch west"
            elif -1e-3 < notch_y - py1 < self.args.notch_setback and px0 >= notch_x - 1e-3:
                edge = "notch south"
            else:
                edge = "other"
            base = name.split("[")[0]
            if name.startswith("tbuf_"):
                index = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
                slice_index = index // max(1, widths[base] // self.args.slices)
                wanted = "notch south" if slice_index < self.args.slices // 2 else "notch west"
            elif name.startswith("lane_"):
                wanted = "south"
            else:
                wanted = "west"
            if edge != wanted:
                faults.append(f"{name} is on the {edge} edge, not the {wanted}")
            counts[edge] = counts.get(edge, 0) + 1
        messages += [f"FAIL {fault}" for fault in faults[:10]]
        if len(faults) > 10:
            messages.append(f"FAIL and {len(faults) - 10} more pin faults")
        messages.append(", ".join(f"{count} pins {edge}" for edge, count in sorted(counts.items())))
        return messages

    # Slice orientations by instance
    def check_top_orientation(self):
        messages = []
        rules = [rule.split("=") for rule in self.args.orientation]
        for name, component in sorted(self.macros().items()):
            orient = ODB_ORIENT.get(component["orient"], component["orient"])
            wanted = next((o for pattern, o in rules if fnmatch.fnmatchcase(name, pattern)), None)
            if wanted is None:
                messages.append(f"FAIL {name} matches no orientation rule")
            elif orient != wanted:
                messages.append(f"FAIL {name} has orientation {orient}, not {wanted}")
            else:
                messages.append(f"{name} {orient}")
            if component["status"] != "FIXED":
                messages.append(f"FAIL {name} is {component['status']}, not FIXED")
        if len(self.macros()) != self.args.slices:
            messages.append(f"FAIL {len(self.macros())} slices, expected {self.args.slices}")
        return messages

    # Routing layers of the flow and of the layout
    def check_layers(self):
        messages = []
        top = layer_number(read_limit(self.args.limits, "routing", "top_layer"))
        supply_top = layer_number(read_limit(self.args.limits, "routing", "top_supply_layer"))
        low, high = layer_range(self.setting(self.args.signal_setting))
        if low < 1 or high > top:
            messages.append(f"FAIL signal layers M{low}-M{high} leave M1-M{top}")
        else:
            messages.append(f"signal layers M{low}-M{high} within M1-M{top}")
        clock_text = self.setting(self.args.clock_setting).replace(" ", "-") if " " in self.setting(self.args.clock_setting) \
            else self.setting(self.args.clock_setting)
        clock = layer_range(clock_text)
        wanted = layer_range(self.args.clock_layers)
        if clock != wanted:
            messages.append(f"FAIL clock layers M{clock[0]}-M{clock[1]}, the specification's are {self.args.clock_layers}")
        else:
            messages.append(f"clock layers {self.args.clock_layers}")
        clock_wire = layer_number(self.setting("clock_layer"))
        if not wanted[0] <= clock_wire <= wanted[1]:
            messages.append(f"FAIL the clock wire model is on M{clock_wire}, outside {self.args.clock_layers}")
        pin_layers = {pin["layer"] for pin in self.design["pins"].values() if pin["layer"]}
        for layer in sorted(pin_layers | self.design["wire_layers"]):
            if layer_number(layer) > top:
                messages.append(f"FAIL pins or wires on {layer}, above M{top}")
        for layer in sorted(self.design["supply_layers"]):
            if layer_number(layer) > supply_top:
                messages.append(f"FAIL supply wires on {layer}, above M{supply_top}")
        messages.append(f"pins on {' '.join(sorted(pin_layers))}, supplies on {' '.join(sorted(self.design['supply_layers']))}")
        return messages


def main():
    parser = argparse.ArgumentParser(description="Holds a placed slice and its settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", default=["flow/slice/settings.tcl", "flow/slice/pwp_slice.tcl"])
    parser.add_argument("--limits", default="signoff/pwp_slice.limits.toml")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage-script", nargs="*", default=["flow/slice/global_place.tcl", "flow/slice/floorplan.tcl"])
    parser.add_argument("--target", type=float, default=0.53)
    parser.add_argument("--slack", type=float, default=0.03)
    parser.add_argument("--macros", type=int, default=6)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-window", type=float, default=1.0)
    parser.add_argument("--clock-layers", default="M4-M5")
    parser.add_argument("--signal-setting", default="signal_layers")
    parser.add_argument("--clock-setting", default="cts_layers")
    parser.add_argument("--scan-flop", default=r"SDF")
    parser.add_argument("--plain-flop", default=r"(DFF|DHL|DLL)")
    parser.add_argument("--scan-input", default="SI")
    parser.add_argument("--buffer", default=r"(BUF|HB\d|INV)")
    # The router keeps metal 72 nm off the notch, so the tile-buffer ports stand that far inside it
    parser.add_argument("--notch-setback", type=float, default=0.1)
    parser.add_argument("--synchronizers", default="*reset_sync*")
    parser.add_argument("--level", choices=["slice", "top"], default="slice")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--chains-per-block", type=int, default=0)
    parser.add_argument("--orientation", nargs="*", default=["u_slice[0-7]=R0"])
    args = parser.parse_args()
    if args.level == "top":
        top_defaults = {"settings": ["flow/top/settings.tcl"], "limits": "signoff/pwp_top.limits.toml",
                        "chains": 36, "clock_layers": "M6-M7", "clock_setting": "clock_layers", "chains_per_block": 4}
        for key, value in top_defaults.items():
            if getattr(args, key) == parser.get_default(key):
                setattr(args, key, value)

    print(f"floorplan check: {args.def_file}")
    try:
        checker = Checker(args)
    except (CheckError, OSError) as error:
        print(f"floorplan check: FAIL cannot read the inputs: {error}")
        return 1
    print(f"placement: {'legal' if checker.legalized() else 'global, not legalized'}")
    if args.level == "slice":
        checker.run("utilization", checker.check_utilization)
        checker.run("keep-outs", checker.check_keep_outs)
        checker.run("pin sides", checker.check_pins)
        checker.run("macro orientation", checker.check_macros)
        checker.run("cell orientation", checker.check_orientations)
    else:
        print("utilization: the target is the slice's; the top is held to its outline")
        checker.run("outline", checker.check_outline)
        checker.run("keep-outs", checker.check_top_keep_outs)
        checker.run("pin sides", checker.check_top_pins)
        checker.run("macro orientation", checker.check_top_orientation)
        checker.run("cell orientation", checker.check_orientations)
    checker.run("scan chains", checker.check_chains)
    checker.run("routing layers", checker.check_layers)
    if checker.failures:
        print(f"floorplan check: FAIL ({', '.join(checker.failures)})")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
