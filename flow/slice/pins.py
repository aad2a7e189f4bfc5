#!/usr/bin/env python3
"""Slice pin placement from the data flow."""

import json
import re
import sys

# Least distance between neighbouring pins, in tracks. At the top every south pin needs a via at its edge in one arm
# or the other, and three tracks leave room for it. The east edge keeps two, because the staging macro's M4
# obstruction leaves only its upper half to the tile-buffer pins.
SOUTH_GAP = 3
EAST_GAP = 2

# Free tracks kept on each side of the clock pin
CLOCK_GAP = 4

# Clearance of the east pins from the macro obstruction below them (um)
MACRO_CLEARANCE = 0.3


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def free_tracks(low, high, offset, pitch, blocked):
    tracks = []
    first = int((low - offset) / pitch) + 1
    last = int((high - offset) / pitch)
    for k in range(first, last + 1):
        position = offset + k * pitch
        if not any(start <= position <= end for start, end in blocked):
            tracks.append(round(position, 4))
    return tracks


def spread(names, tracks, what, least_gap):
    """Even spread of names over tracks, in order, at least least_gap track positions apart."""
    if len(names) == 0:
        return {}
    step = len(tracks) / len(names)
    if step < least_gap:
        sys.exit(f"pins: {len(names)} pins of {what} need {least_gap} tracks each, {len(tracks)} are free")
    return {name: tracks[int(step * i + step / 2)] for i, name in enumerate(names)}


def strap_bands(offset, pitch, width, spacing, low, high, keep_out):
    bands = []
    position = offset
    while position < high:
        for center in (position, position + spacing):
            bands.append((center - width / 2 - keep_out, center + width / 2 + keep_out))
        position += pitch
    return bands


def main(plan_file, out_file):
    with open(plan_file) as handle:
        plan = json.load(handle)
    x0, y0, x1, y1 = plan["die"]
    ports = sorted(plan["ports"], key=lambda port: bit_key(port["name"]))
    by_group = {}
    for port in ports:
        by_group.setdefault(bit_key(port["name"])[0], []).append(port["name"])

    def group(*bases):
        return [name for base in bases for name in by_group.get(base, [])]

    # Keep clear of the power straps on M5 and of their neighbouring tracks
    grid = plan["grid"]
    keep_out = grid["keep_out"]
    margin = grid["edge_margin"]
    south_blocked = strap_bands(grid["m5_offset"], grid["m5_pitch"], grid["m5_width"], grid["m5_pitch"] / 2,
                                x0, x1, keep_out)

    # Keep the east pins above the macros that touch the east edge, whose obstruction covers M4
    east_blocked = []
    for macro in plan["macros"]:
        mx0, my0, mx1, my1 = macro["box"]
        if mx1 >= x1 - 0.1:
            east_blocked.append((my0 - MACRO_CLEARANCE, my1 + MACRO_CLEARANCE))

    placed = {}

    # East edge, from the south: response next to the staging macros, then completion and request toward the scoreboard
    east_order = group("tbuf_rsp_valid", "tbuf_rsp_tag") + group("tbuf_rsp_data") + \
        group("tbuf_cpl_valid", "tbuf_cpl_parity", "tbuf_cpl_mask", "tbuf_cpl_quad") + \
        group("tbuf_req_credit", "tbuf_req_valid", "tbuf_req_parity", "tbuf_req_tag", "tbuf_req_quad")
    east_tracks = free_tracks(y0 + margin, y1 - margin, plan["tracks"]["M4"][0], plan["tracks"]["M4"][1],
                              east_blocked)
    for name, y in spread(east_order, east_tracks, "the east edge", EAST_GAP).items():
        placed[name] = ("east", x1, y)

    # Clock in the middle of the south edge
    m5_offset, m5_pitch = plan["tracks"]["M5"]
    middle = (x0 + x1) / 2
    clock_track = min(free_tracks(middle - 1.0, middle + 1.0, m5_offset, m5_pitch, south_blocked),
                      key=lambda x: abs(x - middle))
    placed["clk"] = ("south", clock_track, y0)

    # West of the clock: test ports, then the quad inputs with both lanes of one bit side by side
    lanes = list(zip(group("quad_word0"), group("quad_word1")))
    quad_order = group("scan_in", "scan_out", "scan_en", "scan_mode", "rst_n", "cfg_tbuf_credits") + \
        group("quad_valid", "quad_eob", "quad_eob_parity", "quad_credit") + [name for pair in lanes for name in pair]
    west_tracks = free_tracks(x0 + margin, clock_track - CLOCK_GAP * m5_pitch, m5_offset, m5_pitch, south_blocked)
    for name, x in spread(quad_order, west_tracks, "the south edge west of the clock", SOUTH_GAP).items():
        placed[name] = ("south", x, y0)

    # East of the clock: packer handshakes and the response quad word, up to the staging macros
    staging = sorted((m for m in plan["macros"] if m["role"] == "staging"), key=lambda m: m["index"])
    staging_west = min(m["box"][0] for m in staging) - keep_out
    pack_order = group("pack_req", "pack_req_parity", "pack_ready", "pack_ready_parity", "pack_eob",
                       "pack_eob_parity", "pack_blocked", "pack_clearing", "pack_cpl", "pack_cpl_parity",
                       "pack_err_underflow", "pack_rsp_valid", "pack_rsp_quad")
    pack_tracks = free_tracks(clock_track + CLOCK_GAP * m5_pitch, staging_west, m5_offset, m5_pitch, south_blocked)
    for name, x in spread(pack_order, pack_tracks, "the south edge east of the clock", SOUTH_GAP).items():
        placed[name] = ("south", x, y0)

    # Response colours: each pixel fills its half of its staging pair's channel at the least gap, from its macro's
    # side, and the rest stands over its own macro, whose obstruction ends below M5. Pins further west are not
    # reached: the staging and scoreboard macros leave the colours one corridor westward, which the global route
    # overflowed (140 edges).
    data = group("pack_rsp_data")
    for pixel in range(0, 4, 2):
        left, right = staging[pixel], staging[pixel + 1]
        channel = (left["box"][2] + keep_out, right["box"][0] - keep_out)
        middle = (channel[0] + channel[1]) / 2
        parting = SOUTH_GAP * m5_pitch / 2
        for p, span, macro in ((pixel, (channel[0], middle - parting), left),
                               (pixel + 1, (middle + parting, channel[1]), right)):
            bits = data[64 * p:64 * (p + 1)]
            inside = free_tracks(span[0], span[1], m5_offset, m5_pitch, south_blocked)
            over = free_tracks(macro["box"][0] + keep_out, macro["box"][2] - keep_out, m5_offset, m5_pitch,
                               south_blocked)

            # Fill the channel from the macro's side, then the macro from the channel's side
            toward_channel = macro is left
            inside = inside if toward_channel else inside[::-1]
            over = over[::-1] if toward_channel else over
            slots = inside[::SOUTH_GAP][:len(bits)]
            slots += over[::SOUTH_GAP][:len(bits) - len(slots)]
            if len(slots) < len(bits):
                sys.exit(f"pins: pixel {p} has {len(slots)} places for {len(bits)} pins")
            for name, x in zip(bits, sorted(slots)):
                placed[name] = ("south", x, y0)

    missing = [port["name"] for port in ports if port["name"] not in placed]
    if missing:
        sys.exit(f"pins: no place for {len(missing)} ports, first {missing[:5]}")

    # Report the closest pins on each edge
    for edge, pitch in (("east", plan["tracks"]["M4"][1]), ("south", m5_pitch)):
        positions = sorted(x if edge == "south" else y for side, x, y in placed.values() if side == edge)
        closest = min(b - a for a, b in zip(positions, positions[1:]))
        print(f"pins: {len(positions)} on the {edge} edge from {positions[0]:.3f} to {positions[-1]:.3f} um, "
              f"closest {closest / pitch:.0f} tracks apart")

    # Write the placement
    layers = {"east": plan["layers"]["vertical_edge"], "south": plan["layers"]["horizontal_edge"]}
    with open(out_file, "w") as handle:
        handle.write("# Slice pin placement, generated by flow/slice/pins.py\n\n")
        for name, (edge, x, y) in sorted(placed.items(), key=lambda item: bit_key(item[0])):
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layers[edge]} -location {{{x:.4f} {y:.4f}}} "
                         "-force_to_die_boundary\n")
    print(f"pins: {len(placed)} placed, {len(east_order)} east, {len(placed) - len(east_order)} south")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
