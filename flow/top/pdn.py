# Top power mesh and via stack planner

import json
import sys
from pathlib import Path

# Pad sizes around a stack's vias (dbu)
M6_PAD_REACH = 100
M7_PAD_REACH = 120
HALF_WIDTH = {"M6": 16, "M7": 16}

# Cuts of a slice stack: V5 across the strap along the M6 pad, V7 along the M7 pad, each pitch leaving 48 nm between
# cuts; the pads reach past the outer cuts by more than the end enclosure (dbu)
V5_PITCH = 72
V5_HALF = 12
V7_PITCH = 80
V7_HALF = 16
CUT_END_REACH = 30
# Further V6 cuts stand two or more M7 tracks from each other, since neighbouring tracks leave cuts too close
TRACK_STEPS = (2, -2, 3, -3, 4, -4)

# Margin of a stack inside the line it lands on, and of a cut array inside its crossing (dbu)
LINE_MARGIN = 150

# Farthest an M6 jog takes a stack from its strap's centre to a free or shared M7 track (dbu)
JOG_REACH = 200
CUT_MARGIN = 20


class Tracks:
    """One layer's routing tracks, of which every n-th is reserved for chip routing."""

    def __init__(self, pattern, every):
        self.origin, self.count, self.step = pattern
        self.every = every

    def free_near(self, target, low, high, taken=()):
        """The free track nearest the target within [low, high], one that stacks already take if there is one."""
        first = max(0, -(-(low - self.origin) // self.step))
        last = min(self.count - 1, (high - self.origin) // self.step)
        candidates = [self.origin + k * self.step for k in range(first, last + 1) if k % self.every]
        if not candidates:
            return None
        return min(candidates, key=lambda position: (position not in taken, abs(position - target), position))

    def is_free(self, position):
        """On a track of this layer that is not reserved."""
        k, rest = divmod(position - self.origin, self.step)
        return rest == 0 and 0 <= k < self.count and k % self.every != 0

    def is_reserved(self, position):
        k, rest = divmod(position - self.origin, self.step)
        return rest == 0 and k % self.every == 0


def pair(center, width, spacing):
    """Power line below or left of the centre, ground line above or right of it."""
    return [("VDD", center - spacing // 2 - width, center - spacing // 2),
            ("VSS", center + spacing // 2, center + spacing // 2 + width)]


def overlap(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def main():
    results = Path(sys.argv[1])
    description = json.loads((results / "floorplan.json").read_text())
    plan = json.loads((results / "floorplan_plan.json").read_text())
    grid = json.loads((results / "pdn.json").read_text())
    dbu = plan["dbu"]
    die_x, die_y = plan["die"]
    corner_x, corner_y = plan["notch_corner"]
    slice_width, slice_height = plan["slice_size"]
    mesh = grid["mesh"]
    width, spacing, pitch = mesh["width"], mesh["spacing"], mesh["pitch"]
    half_pair = spacing // 2 + width
    m6 = Tracks(grid["tracks"]["M6"], grid["reserved_every"])
    m7 = Tracks(grid["tracks"]["M7"], grid["reserved_every"])

    # Stack rows in each layout's frame: the northern slice's own, and one in the middle of the channel beyond it for
    # the channel's straps, where a pair fits between the slices
    records = grid["records"]
    north_master, east_master = description["north_master"], description["east_master"]
    rows = list(records[north_master]["rows"])
    channel_row = slice_height + plan["channel"] // 2
    if plan["channel"] >= 2 * half_pair + 2 * LINE_MARGIN:
        rows.append(channel_row)

    north = sorted((s for s in plan["slices"].values() if s["arm"] == "north"), key=lambda s: s["origin"][1])
    east = sorted((s for s in plan["slices"].values() if s["arm"] == "east"), key=lambda s: s["origin"][0])

    # M8 rows: at the stack rows of each northern slice, across the northern arm
    m8 = []
    for place in north:
        for row in rows:
            center = place["origin"][1] + row
            if center + half_pair <= die_y:
                m8 += [(net, 0, low, corner_x, high) for net, low, high in pair(center, width, spacing)]

    # One narrower pair along the eastern strip, across the whole die, joins the two arms' meshes
    strip_low = max(place["box"][3] for place in east)
    strip_center = (strip_low + corner_y) // 2
    m8 += [(net, 0, low, die_x, high) for net, low, high in pair(strip_center, mesh["strip_width"], spacing)]
    strip_bottom = strip_center - spacing // 2 - mesh["strip_width"]

    # M8 rows at the eastern slices' stack rows, which all four share, along the whole eastern arm and on west through
    # the corner; the corner's rows between them keep the mesh pitch down from the northern arm
    east_rows = sorted(east[0]["origin"][1] + row for row in records[east_master]["rows"])
    for center in east_rows:
        if center - half_pair < 0 or center + half_pair + spacing > strip_bottom:
            raise SystemExit(f"pdn.py: the eastern stack row at {center / dbu} um leaves the arm")
        m8 += [(net, 0, low, die_x, high) for net, low, high in pair(center, width, spacing)]
    corner_rows = []
    center = north[0]["origin"][1] + rows[0] - pitch
    while center - half_pair >= 0:
        clear = all(abs(center - row) >= 2 * half_pair + spacing for row in east_rows)
        if clear and center + half_pair + spacing <= strip_bottom:
            corner_rows.append(center)
        center -= pitch
    for center in corner_rows:
        m8 += [(net, 0, low, corner_x, high) for net, low, high in pair(center, width, spacing)]

    # M9 columns at the mesh pitch over the whole L, the columns that reach past the notch corner stopping below it
    m9 = []
    center = east[0]["origin"][0] + plan["east_slice_size"][0] // 2
    while center - pitch >= half_pair:
        center -= pitch
    while center + half_pair <= die_x:
        for net, low, high in pair(center, width, spacing):
            m9.append((net, low, 0, high, die_y if high <= corner_x else corner_y))
        center += pitch

    shapes = [(net, "M8", *box) for net, *box in m8] + [(net, "M9", *box) for net, *box in m9]

    # Cut arrays where a row and a column of one net cross
    crossings = []
    for row_net, *row_box in m8:
        for column_net, *column_box in m9:
            if row_net != column_net:
                continue
            box = overlap(row_box, column_box)
            if box is None:
                continue
            counts = [max(1, (box[i + 2] - box[i] - 2 * CUT_MARGIN - mesh["cut"]) // mesh["cut_pitch"] + 1) for i in (0, 1)]
            crossings.append((row_net, *box, counts[1], counts[0]))

    # The top's own straps from its grid; the slices' straps get their stacks at the points of the slice's record
    vertical_straps = [(net, tuple(box)) for net, *box in grid["straps"] if box[3] - box[1] > box[2] - box[0]]
    vias = []
    stacks = []

    def slice_stack(net, x, y, strap, tracks):
        """Stack from a slice's M5 strap to an M8 row: V5 cuts across the strap, one M6 pad, and on each M7 track one
        V6 cut, an M7 pad and V7 cuts along it."""
        half = stack["v5_cuts"] // 2
        v5 = [x + k * V5_PITCH for k in range(-half, stack["v5_cuts"] - half)]
        v5 = [cx for cx in v5 if strap[0] <= cx - V5_HALF and cx + V5_HALF <= strap[1]]
        if not v5:
            raise SystemExit(f"pdn.py: the {net} stack at x {x / dbu} has no V5 cut on its strap")
        low = min(x - M6_PAD_REACH, min(v5) - V5_HALF - CUT_END_REACH, min(tracks) - M6_PAD_REACH)
        high = max(x + M6_PAD_REACH, max(v5) + V5_HALF + CUT_END_REACH, max(tracks) + M6_PAD_REACH)
        shapes.append((net, "M6", low, y - HALF_WIDTH["M6"], high, y + HALF_WIDTH["M6"]))
        vias.extend((net, "VIA56", cx, y) for cx in v5)
        half = stack["v7_cuts"] // 2
        v7 = [y + k * V7_PITCH for k in range(-half, stack["v7_cuts"] - half)]
        reach = max(M7_PAD_REACH, max(abs(cy - y) for cy in v7) + V7_HALF + CUT_END_REACH)
        for track in tracks:
            shapes.append((net, "M7", track - HALF_WIDTH["M7"], y - reach, track + HALF_WIDTH["M7"], y + reach))
            vias.append((net, "VIA67", track, y))
            vias.extend((net, "VIA78", track, cy) for cy in v7)
            stacks.append(("M8", net, track, y))
        return reach

    # Put a stack on every point of the slice's record in each slice, turned into the top's frame; each point must
    # land on free M6 and M7 tracks, on a strap of its net, and inside a mesh line of its net
    stack = grid["stack"]
    for master_name, places in ((north_master, north), (east_master, east)):
        record = records[master_name]["stacks"]
        if not any(record.values()):
            raise SystemExit(f"pdn.py: the via stack record of {master_name} lists no stack positions")
        track_count = stack["tracks"][master_name]
        half_strap = records[master_name]["strap_width"] // 2
        for place in places:
            ox, oy = place["origin"]
            for net, points in record.items():
                for sx, sy in points:
                    x, y = ox + sx, oy + sy
                    if not (m6.is_free(y) and m7.is_free(x)):
                        raise SystemExit(f"pdn.py: the {net} stack at ({sx / dbu}, {sy / dbu}) of {place['index']} misses a free M6 or M7 track")
                    centers = [ox + center for center in records[master_name]["straps"][net] if abs(center - sx) <= half_strap]
                    if not centers:
                        raise SystemExit(f"pdn.py: the {net} stack at ({sx / dbu}, {sy / dbu}) of {master_name} lies on no strap of its net")
                    strap = (centers[0] - half_strap, centers[0] + half_strap)
                    tracks = [x]
                    for step in TRACK_STEPS:
                        if len(tracks) == track_count:
                            break
                        other = x + step * m7.step
                        if m7.is_free(other) and all(abs(other - track) >= 2 * m7.step for track in tracks):
                            tracks.append(other)
                    if len(tracks) < track_count:
                        raise SystemExit(f"pdn.py: no {track_count} free M7 tracks beside the {net} stack at ({sx / dbu}, {sy / dbu}) of {master_name}")
                    reach = slice_stack(net, x, y, strap, tracks)
                    if not any(line_net == net and line[0] <= min(tracks) and max(tracks) <= line[2]
                               and line[1] + LINE_MARGIN // 2 <= y - reach and y + reach <= line[3] - LINE_MARGIN // 2
                               for line_net, *line in m8):
                        raise SystemExit(f"pdn.py: the {net} stack at ({sx / dbu}, {sy / dbu}) of {place['index']} lies on no M8 row of its net")
        points = sum(len(points) for points in record.values())
        print(f"pdn.py: {points} stacks in each {master_name} at the points of its record, on {track_count} M7 "
              f"track(s) each, with {stack['v5_cuts']} V5, {track_count} V6 and {track_count * stack['v7_cuts']} V7 cuts")
    (results / "slice_feeds.json").write_text(json.dumps(
        {"dbu": dbu, "points": [{"master": name, "net": net, "x": x, "y": y} for name in (north_master, east_master)
                                for net, points in records[name]["stacks"].items() for x, y in points]}, indent=0))

    # Stack from each of the top's own vertical M5 straps to an M8 row: V5 on the strap, then a short M6 jog to a free
    # M7 track, sharing tracks between stacks wherever they can, so that fewer are lost to the buses
    m6_taken, m7_taken = set(), set()
    for net, strap in vertical_straps:
        for line_net, *line in m8:
            box = overlap(strap, line) if line_net == net else None
            if box is None or box[3] - box[1] < 2 * LINE_MARGIN:
                continue
            center_x = (strap[0] + strap[2]) // 2
            y6 = m6.free_near((line[1] + line[3]) // 2, box[1] + LINE_MARGIN, box[3] - LINE_MARGIN, m6_taken)
            x7 = m7.free_near(center_x, max(line[0] + LINE_MARGIN, center_x - JOG_REACH), min(line[2] - LINE_MARGIN, center_x + JOG_REACH), m7_taken)
            if y6 is None or x7 is None:
                raise SystemExit(f"pdn.py: no free track for a stack on the {net} strap at x {center_x / dbu}")
            shapes.append((net, "M6", min(center_x, x7) - M6_PAD_REACH, y6 - HALF_WIDTH["M6"], max(center_x, x7) + M6_PAD_REACH, y6 + HALF_WIDTH["M6"]))
            shapes.append((net, "M7", x7 - HALF_WIDTH["M7"], y6 - M7_PAD_REACH, x7 + HALF_WIDTH["M7"], y6 + M7_PAD_REACH))
            vias += [(net, "VIA56", center_x, y6), (net, "VIA67", x7, y6), (net, "VIA78", x7, y6)]
            stacks.append(("M8", net, x7, y6))
            m6_taken.add(y6)
            m7_taken.add(x7)

    # Refuse any stack pad on a reserved track
    for net, layer, x0, y0, x1, y1 in shapes:
        if layer == "M6" and m6.is_reserved((y0 + y1) // 2) or layer == "M7" and m7.is_reserved((x0 + x1) // 2):
            raise SystemExit(f"pdn.py: a {net} stack pad lies on a reserved {layer} track")

    # Count the tracks that stacks take from the buses over the first slice of each arm
    first_north, first_east = north[0]["box"], east[0]["box"]
    m7_lost = {x for _, _, x, y in stacks if first_north[0] <= x <= first_north[2] and y >= first_north[1]}
    m6_lost = {y for _, _, x, y in stacks if first_east[1] <= y <= first_east[3] and x >= first_east[0]}
    budget = plan["m7_over_first_north_slice"]
    free = budget["free"] - len(m7_lost)
    print(f"pdn.py: {len(m8)} M8 rows, {len(m9)} M9 columns, {len(crossings)} crossings, {len(stacks)} stacks")
    print(f"pdn.py: stacks take {len(m7_lost)} M7 tracks over the first northern slice and {len(m6_lost)} M6 tracks "
          f"over the first eastern slice; {free} M7 tracks stay free there, {budget['needed']} needed "
          f"({100 * budget['needed'] / free:.0f}%)")

    # Write the plan for the stage
    lines = ["# Power mesh plan, written by flow/top/pdn.py", "", "set mesh_shapes {"]
    lines += [f"    {{{' '.join(str(v) for v in shape)}}}" for shape in shapes]
    lines += ["}", "", "set stack_vias {"]
    lines += [f"    {{{' '.join(str(v) for v in via)}}}" for via in vias]
    lines += ["}", "", "set mesh_crossings {"]
    lines += [f"    {{{' '.join(str(v) for v in crossing)}}}" for crossing in crossings]
    lines += ["}", ""]
    (results / "pdn_plan.tcl").write_text("\n".join(lines))
    summary = {"m8_lines": len(m8), "m9_lines": len(m9), "crossings": len(crossings), "stacks": len(stacks),
               "m7_lost_over_first_north_slice": len(m7_lost), "m6_lost_over_first_east_slice": len(m6_lost),
               "m7_free_after_stacks": free, "m7_needed": budget["needed"]}
    (results / "pdn_plan.json").write_text(json.dumps(summary, indent=1))


if __name__ == "__main__":
    main()
