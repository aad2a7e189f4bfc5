#!/usr/bin/env python3
"""Eastern slice pin placement from the data flow."""

import json
import sys

from pins import bit_key, free_tracks, spread, strap_bands

# Least distance between neighbouring pins, in tracks. The north edge carries the whole tile-buffer bank on M5
# between the power straps, where two tracks is all the room there is; the west edge has room for three.
NORTH_GAP = 2
WEST_GAP = 3

# Free tracks kept on each side of the clock pin
CLOCK_GAP = 4

# Clearance of the north pins from the staging column's M5-free strip and of pin spans from macro edges (um)
MACRO_CLEARANCE = 0.3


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

    grid = plan["grid"]
    keep_out = grid["keep_out"]
    margin = grid["edge_margin"]
    m4_offset, m4_pitch = plan["tracks"]["M4"]
    m5_offset, m5_pitch = plan["tracks"]["M5"]
    staging = sorted((m for m in plan["macros"] if m["role"] == "staging"), key=lambda m: m["index"])
    placed = {}

    # North edge, west of the staging column, whose pins face west: a pin over the column would have to run down
    # its whole height on M5. From the west: requests and completions, then the response nearest the column.
    north_blocked = strap_bands(grid["m5_offset"], grid["m5_pitch"], grid["m5_width"], grid["m5_pitch"] / 2,
                                x0, x1, keep_out)
    column_west = min(m["box"][0] for m in staging) - MACRO_CLEARANCE
    north_order = group("tbuf_req_credit", "tbuf_req_valid", "tbuf_req_parity", "tbuf_req_tag", "tbuf_req_quad") + \
        group("tbuf_cpl_valid", "tbuf_cpl_parity", "tbuf_cpl_mask", "tbuf_cpl_quad") + \
        group("tbuf_rsp_valid", "tbuf_rsp_tag") + group("tbuf_rsp_data")
    north_tracks = free_tracks(x0 + margin, column_west, m5_offset, m5_pitch, north_blocked)
    for name, x in spread(north_order, north_tracks, "the north edge", NORTH_GAP).items():
        placed[name] = ("north", x, y1)

    # Clock in the middle of the west edge
    middle = (y0 + y1) / 2
    clock_track = min(free_tracks(middle - 1.0, middle + 1.0, m4_offset, m4_pitch, []), key=lambda y: abs(y - middle))
    placed["clk"] = ("west", x0, clock_track)
    clock_window = [(clock_track - CLOCK_GAP * m4_pitch, clock_track + CLOCK_GAP * m4_pitch)]

    # Response colours: each pixel's bits straight west of its staging macro, so that the read data run along the
    # rows to the edge
    data = group("pack_rsp_data")
    for p, macro in enumerate(staging):
        bits = data[64 * p:64 * (p + 1)]
        low, high = macro["box"][1] + MACRO_CLEARANCE, macro["box"][3] - MACRO_CLEARANCE
        tracks = free_tracks(low, high, m4_offset, m4_pitch, clock_window)
        for name, y in spread(bits, tracks, f"pixel {p} on the west edge", WEST_GAP).items():
            placed[name] = ("west", x0, y)

    # South of the staging column: test ports, reset and configuration at the south corner, then the quad inputs
    # with both lanes of one bit side by side, then the packer handshakes and the response quad word nearest the
    # colours
    lanes = list(zip(group("quad_word0"), group("quad_word1")))
    south_order = group("scan_in", "scan_out", "scan_en", "scan_mode", "rst_n", "cfg_tbuf_credits") + \
        group("quad_valid", "quad_eob", "quad_eob_parity", "quad_credit") + [name for pair in lanes for name in pair] + \
        group("pack_req", "pack_req_parity", "pack_ready", "pack_ready_parity", "pack_eob", "pack_eob_parity",
              "pack_blocked", "pack_clearing", "pack_cpl", "pack_cpl_parity", "pack_err_underflow", "pack_rsp_valid",
              "pack_rsp_quad")
    column_south = min(m["box"][1] for m in staging) - MACRO_CLEARANCE
    south_tracks = free_tracks(y0 + margin, column_south, m4_offset, m4_pitch, clock_window)
    for name, y in spread(south_order, south_tracks, "the west edge south of the staging column", WEST_GAP).items():
        placed[name] = ("west", x0, y)

    missing = [port["name"] for port in ports if port["name"] not in placed]
    if missing:
        sys.exit(f"pins: no place for {len(missing)} ports, first {missing[:5]}")

    # Report the closest pins on each edge
    for edge, pitch in (("north", m5_pitch), ("west", m4_pitch)):
        positions = sorted(x if edge == "north" else y for side, x, y in placed.values() if side == edge)
        closest = min(b - a for a, b in zip(positions, positions[1:]))
        print(f"pins: {len(positions)} on the {edge} edge from {positions[0]:.3f} to {positions[-1]:.3f} um, "
              f"closest {closest / pitch:.0f} tracks apart")

    # Write the placement
    layers = {"west": plan["layers"]["vertical_edge"], "north": plan["layers"]["horizontal_edge"]}
    with open(out_file, "w") as handle:
        handle.write("# Eastern slice pin placement, generated by flow/slice/pins_east.py\n\n")
        for name, (edge, x, y) in sorted(placed.items(), key=lambda item: bit_key(item[0])):
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layers[edge]} -location {{{x:.4f} {y:.4f}}} "
                         "-force_to_die_boundary\n")
    print(f"pins: {len(placed)} placed, {len(north_order)} north, {len(placed) - len(north_order)} west")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
