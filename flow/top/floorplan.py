# Top floorplan planner

import json
import math
import re
import sys
from pathlib import Path

# Limits and margins in microns
CHANNEL_LIMIT = 12.0

# The strip holds a buffer for each tile-buffer port and their wires to the slice pins, and routes far more densely than
# the channels, so the slices take the arm's outer edge and leave the strip all the width that is left
STRIP_LEAST = 5.0
ARM_START_MARGIN = 1.08
EDGE_PIN_MARGIN = 2.0
PIN_DEPTH = 0.3

# Set the pins on the notch edges back from it by the wide-metal spacing of M4 and M5. The router takes the notch for
# a wide obstruction and marks every pin nearer to it, whatever its width, which no wire mends.
NOTCH_PIN_SETBACK = 0.072
ROW_HALO = (0.432, 0.27)

# Port groups on the outer edges, in order along each edge
WEST_GROUPS = ["axil_", "rst_axil_n", "clk_axil_out", "clk", "rst_n", "rast_", "scan_", "test_mode"]
SOUTH_GROUPS = ["lane_"]

# Slices along each arm, nearest the notch corner first
NORTH_ARM = [4, 5, 6, 7]
EAST_ARM = [0, 1, 2, 3]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def first_at_least(value, rules):
    """Smallest integer >= value with value % modulus == residue for every rule."""
    period = math.lcm(*[modulus for modulus, _ in rules])
    for candidate in range(value, value + period):
        if all(candidate % modulus == residue % modulus for modulus, residue in rules):
            return candidate
    raise ValueError(f"no position meets {rules}")


def last_at_most(value, rules):
    period = math.lcm(*[modulus for modulus, _ in rules])
    for candidate in range(value, value - period, -1):
        if all(candidate % modulus == residue % modulus for modulus, residue in rules):
            return candidate
    raise ValueError(f"no position meets {rules}")


def common_residue(values, modulus):
    counts = {}
    for value in values:
        counts[value % modulus] = counts.get(value % modulus, 0) + 1
    return max(counts, key=counts.get)


def slice_index(name):
    digits = re.search(r"(\d+)$", name)
    if not digits:
        raise ValueError(f"slice instance {name} has no index")
    return int(digits.group(1))


def pin_side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
    return [side for side, touches in sides.items() if touches]


def main():
    description = json.loads(Path(sys.argv[1]).read_text())
    out_dir = Path(sys.argv[2])
    dbu = description["dbu"]
    um = lambda value: round(value * dbu)

    # Read the outline: bounding box and the notch corner
    points = [tuple(point) for point in description["outline"]]
    die_x = max(x for x, _ in points)
    die_y = max(y for _, y in points)
    inner = [p for p in points if 0 < p[0] < die_x and 0 < p[1] < die_y]
    if len(inner) != 1:
        raise SystemExit("floorplan.py: the outline is not an L with one notch corner")
    corner_x, corner_y = inner[0]
    print(f"floorplan.py: outline {die_x / dbu} x {die_y / dbu} um, notch corner at ({corner_x / dbu}, {corner_y / dbu})")

    # Read both slice abstracts: the northern slice faces the notch with its east edge and the corner with its south
    # edge, the eastern slice with its north and west edges
    def read_master(name, notch_side, corner_side):
        master = description["masters"][name]
        width, height = master["size"]
        signal = {pin: info for pin, info in master["pins"].items() if info["use"] not in ("POWER", "GROUND")}
        facing = lambda side: {pin for pin, info in signal.items() if side in pin_side(info["shapes"][0], width, height)}
        notch, corner = facing(notch_side), facing(corner_side)
        print(f"floorplan.py: {name} {width / dbu} x {height / dbu} um, {len(notch)} pins on its {notch_side} edge, "
              f"{len(corner)} on its {corner_side} edge")
        return {"name": name, "width": width, "height": height, "pins": signal, "notch": notch, "corner": corner}

    north_master = read_master(description["north_master"], "east", "south")
    east_master = read_master(description["east_master"], "north", "west")
    if (east_master["width"], east_master["height"]) != (north_master["height"], north_master["width"]):
        raise SystemExit("floorplan.py: the eastern slice's outline is not the northern slice's transposed")
    slice_width, slice_height = north_master["width"], north_master["height"]

    # Derive the grids a slice origin must keep so that its pins sit on the top's tracks
    tracks = description["tracks"]
    site_width, site_height = description["site"]
    m4_origin, _, m4_step = tracks["M4"]["y"]
    m5_origin, _, m5_step = tracks["M5"]["x"]

    def residue(master, side, axis, step):
        centers = [(s[axis] + s[axis + 2]) // 2 for name in master[side] for s in master["pins"][name]["shapes"]]
        return common_residue(centers, step)

    # Keep every slice origin on a whole period of the reserved M6 and M7 tracks, so that each layout's via stack
    # points, which its record gives on its own free tracks, land on free tracks of the top in every slice of its arm;
    # the slices' tracks start where the top's do
    m6_origin, _, m6_step = tracks["M6"]["y"]
    m7_origin, _, m7_step = tracks["M7"]["x"]
    every = description["reserved_every"]
    if (m6_origin, m6_step) != (m7_origin, m7_step):
        raise SystemExit("floorplan.py: M6 and M7 tracks differ, so the two arms cannot share the reserved phase")
    reserved_period = [(m6_step * every, 0)]

    # North arm: east pins on M4 rows of y, south pins on M5 columns of x
    north_along = [(m4_step, m4_origin - residue(north_master, "notch", 2, m4_step)), (site_height, 0)] + reserved_period
    north_cross = [(m5_step, m5_origin - residue(north_master, "corner", 1, m5_step))] + reserved_period

    # East arm, unrotated: north pins on M5 columns of x, west pins on M4 rows of y
    east_along = [(m5_step, m5_origin - residue(east_master, "notch", 1, m5_step)), (site_width, 0)] + reserved_period
    east_cross = [(m4_step, m4_origin - residue(east_master, "corner", 2, m4_step))] + reserved_period

    # Place slices along each arm with equal channels, at most the limit
    along_rules = north_along + east_along
    period = math.lcm(*[modulus for modulus, _ in along_rules])
    pitch = (slice_height + um(CHANNEL_LIMIT)) // period * period
    channel = pitch - slice_height
    north_first = first_at_least(corner_y + um(ARM_START_MARGIN), along_rules)
    east_first = first_at_least(corner_x + um(ARM_START_MARGIN), along_rules)
    north_cross_at = last_at_most(corner_x - um(STRIP_LEAST) - slice_width, north_cross)
    east_cross_at = last_at_most(corner_y - um(STRIP_LEAST) - east_master["height"], east_cross)

    if north_cross_at < 0 or east_cross_at < 0:
        raise SystemExit("floorplan.py: the slice does not fit across an arm with its strip")

    places = {}
    for position, index in enumerate(NORTH_ARM):
        origin = (north_cross_at, north_first + position * pitch)
        places[index] = {"master": north_master["name"], "orientation": "R0", "origin": origin,
                         "box": (origin[0], origin[1], origin[0] + slice_width, origin[1] + slice_height),
                         "tbuf_side": "east", "clock_side": "south", "arm": "north"}
    for position, index in enumerate(EAST_ARM):
        origin = (east_first + position * pitch, east_cross_at)
        places[index] = {"master": east_master["name"], "orientation": "R0", "origin": origin,
                         "box": (origin[0], origin[1], origin[0] + east_master["width"], origin[1] + east_master["height"]),
                         "tbuf_side": "north", "clock_side": "west", "arm": "east"}
    if places[NORTH_ARM[-1]]["box"][3] > die_y or places[EAST_ARM[-1]]["box"][2] > die_x:
        raise SystemExit("floorplan.py: four slices and their channels do not fit along an arm")

    north_strip = corner_x - (north_cross_at + slice_width)
    east_strip = corner_y - (east_cross_at + east_master["height"])
    print(f"floorplan.py: slice pitch {pitch / dbu} um, channels {channel / dbu} um, "
          f"strips {north_strip / dbu} um (north arm) and {east_strip / dbu} um (east arm)")

    instances = {slice_index(name): name for name in description["slices"]}
    if sorted(instances) != list(range(8)):
        raise SystemExit(f"floorplan.py: expected slices 0 to 7, found {sorted(instances)}")
    for index, name in instances.items():
        if description["slices"][name] != places[index]["master"]:
            raise SystemExit(f"floorplan.py: {name} is a {description['slices'][name]}, its arm takes {places[index]['master']}")
    masters = {north_master["name"]: north_master, east_master["name"]: east_master}

    # Put each tbuf_ port on the notch edge across from its slice pin
    pin_places = []
    placed = set()
    ports = description["ports"]
    for port, info in sorted(ports.items(), key=lambda item: natural_key(item[0])):
        reached = [(inst, pin) for inst, pin in info["slice_pins"]
                   if pin in masters[description["slices"][inst]]["notch"]]
        if not reached:
            continue
        if len(reached) != 1:
            raise SystemExit(f"floorplan.py: port {port} reaches {len(reached)} slice tbuf_ pins")
        inst, pin = reached[0]
        place = places[slice_index(inst)]
        layer, x0, y0, x1, y1 = masters[place["master"]]["pins"][pin]["shapes"][0]
        center = (place["origin"][0] + (x0 + x1) // 2, place["origin"][1] + (y0 + y1) // 2)
        inset = um(NOTCH_PIN_SETBACK) + um(PIN_DEPTH) // 2
        if place["tbuf_side"] == "east":
            pin_places.append((port, "M4", corner_x - inset, center[1], um(PIN_DEPTH), m4_step // 2))
        else:
            pin_places.append((port, "M5", center[0], corner_y - inset, m5_step // 2, um(PIN_DEPTH)))
        placed.add(port)

    # Spread the other ports along the corner's west and south edges, grouped by interface
    def grouped(groups):
        chosen = []
        for prefix in groups:
            members = [port for port in ports if port not in placed
                       and (port.startswith(prefix) if prefix.endswith("_") else port.split("[")[0] == prefix)]
            chosen += sorted(members, key=natural_key)
            placed.update(members)
        return chosen

    west = grouped(WEST_GROUPS)
    south = grouped(SOUTH_GROUPS)
    missing = sorted(set(ports) - placed, key=natural_key)
    if missing:
        raise SystemExit(f"floorplan.py: no edge for ports {missing[:5]}")

    def spread(count, low, high, origin, step):
        first = (low - origin + step - 1) // step
        last = (high - origin) // step
        if last - first + 1 < count:
            raise SystemExit("floorplan.py: too many ports for an edge")
        return [origin + (first + (i * (last - first)) // max(count - 1, 1)) * step for i in range(count)]

    for port, y in zip(west, spread(len(west), um(EDGE_PIN_MARGIN), corner_y - um(EDGE_PIN_MARGIN), m4_origin, m4_step)):
        pin_places.append((port, "M4", um(PIN_DEPTH) // 2, y, um(PIN_DEPTH), m4_step // 2))
    for port, x in zip(south, spread(len(south), um(EDGE_PIN_MARGIN), corner_x - um(EDGE_PIN_MARGIN), m5_origin, m5_step)):
        pin_places.append((port, "M5", x, um(PIN_DEPTH) // 2, m5_step // 2, um(PIN_DEPTH)))
    print(f"floorplan.py: {len(pin_places) - len(west) - len(south)} ports on the notch edges, {len(west)} west, {len(south)} south")

    # Reserve every fourth M6 and M7 track, clipped to the L
    every = description["reserved_every"]
    reserved = {}
    for layer in description["layer_widths"]:
        info = tracks[layer]
        horizontal = info["direction"] == "HORIZONTAL"
        origin, count, step = info["y"] if horizontal else info["x"]
        half = description["layer_widths"][layer] // 2
        rects = []
        for k in range(0, count, every):
            center = origin + k * step
            low, high = center - half, center + half
            notch_edge, far_edge, arm_end = (corner_y, die_x, corner_x) if horizontal else (corner_x, die_y, corner_y)
            spans = []
            if low < notch_edge:
                spans.append((low, min(high, notch_edge), far_edge))
            if high > notch_edge:
                spans.append((max(low, notch_edge), high, arm_end))
            for span_low, span_high, length in spans:
                rects.append((0, span_low, length, span_high) if horizontal else (span_low, 0, span_high, length))
        reserved[layer] = rects

    # Count M7 tracks over slice 4, against the signals of the slices beyond it
    m7_origin, m7_count, m7_step = tracks["M7"]["x"]
    x0, _, x1, _ = places[NORTH_ARM[0]]["box"]
    over = [k for k in range(m7_count) if x0 <= m7_origin + k * m7_step <= x1]
    over_reserved = [k for k in over if k % every == 0]
    crossing = sum(1 for name in north_master["corner"] if north_master["pins"][name]["use"] != "CLOCK") * (len(NORTH_ARM) - 1)
    budget = {"tracks": len(over), "reserved": len(over_reserved), "free": len(over) - len(over_reserved), "needed": crossing}
    print(f"floorplan.py: M7 over slice {NORTH_ARM[0]}: {budget['tracks']} tracks, {budget['free']} after reservation, "
          f"{crossing} needed by slices {NORTH_ARM[1]} to {NORTH_ARM[-1]} ({100 * crossing / budget['free']:.0f}%)")

    # Write the plan for the stages
    lines = ["# Floorplan plan, written by flow/top/floorplan.py", ""]
    lines.append("set slice_places {")
    for index in sorted(places):
        place = places[index]
        lines.append(f"    {instances[index]} {place['origin'][0] / dbu} {place['origin'][1] / dbu} {place['orientation']}")
    lines += ["}", "", "set slice_sides {"]
    lines += [f"    {instances[index]} {places[index]['tbuf_side']} {places[index]['clock_side']}" for index in sorted(places)]
    lines += ["}", "", f"set row_halo_x {ROW_HALO[0]}", f"set row_halo_y {ROW_HALO[1]}", "", "set pin_places {"]
    for port, layer, x, y, width, height in pin_places:
        lines.append(f"    {{{port}}} {layer} {x / dbu} {y / dbu} {width / dbu} {height / dbu}")
    lines += ["}", "", "set reserved_tracks {"]
    for layer, rects in reserved.items():
        lines.append(f"    {layer} {{")
        lines += [f"        {{{' '.join(str(v) for v in rect)}}}" for rect in rects]
        lines.append("    }")
    lines += ["}", ""]
    (out_dir / "floorplan_plan.tcl").write_text("\n".join(lines))

    plan = {
        "dbu": dbu, "die": [die_x, die_y], "notch_corner": [corner_x, corner_y], "pitch": pitch, "channel": channel,
        "strips": {"north": north_strip, "east": east_strip},
        "slices": {instances[index]: {**places[index], "index": index} for index in places},
        "slice_size": [slice_width, slice_height], "east_slice_size": [east_master["width"], east_master["height"]],
        "m7_over_first_north_slice": budget,
    }
    (out_dir / "floorplan_plan.json").write_text(json.dumps(plan, indent=1))


if __name__ == "__main__":
    main()
