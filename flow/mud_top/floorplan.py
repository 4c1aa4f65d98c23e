#!/usr/bin/env python3
"""L-shaped floorplan of mud_top, derived from the lane's outline."""

import argparse
import json
import math
import os
import re
import sys

# Fixed widths of the plan's floorplan. The corridor takes the upright FIFO beside the wires to
# the bottom ports, and rounds up to 268.8 um. The router's grid makes a waist of 143 um a spine
# of 144 um. The band is at least as high, so that the elbow lies on or below half the box's
# height and the notch holds the whole upper-right quarter; an even number of rows keeps lane 3
# on an even row, and the band becomes 150.84 um.
CORRIDOR = 266.0
CHANNEL = 20.0
WAIST = 143.0

# Keep-out round the top's SRAMs
SRAM_HALO = 10.0

# Height at the corridor's foot left to the port logic, and the cell density allowed above it
CORRIDOR_PORTS = 300.0
CORRIDOR_DENSITY = 30

# Pins keep clear of corners and spread at most this far apart. The window pins get twice the
# pitch, so that their port buffers stand in one row and each wire drops straight into the
# spine, and keep further from the elbow, where the notch leaves few tracks along its edge.
PIN_CORNER = 10.0
WINDOW_CORNER = 30.0
PIN_PITCH = 1.68
WINDOW_PIN_PITCH = 3.36

# Placement grid of macros: x on both sites (0.48) and vertical tracks (0.42), y on rows
GRID_X = 3.36
GRID_Y = 3.78

# The global router's cell, 15 Metal2 pitches. The notch's edges lie on its grid: a cell that
# the notch cuts keeps too few tracks for the window pins inside it, and clk's wide wire
# overflowed there.
GCELL = 7.2

# Core inset from the outline on every edge: a row at the bottom and top, a few sites at the
# sides. Rows that start on the outline put half a follow-pin rail and the cells' Activ and
# poly overhang past it; inset, every shape of the layout lies inside the L. Both insets keep
# the rows on the macros' grid.
CORE_INSET_X = 1.92
CORE_INSET_Y = 3.78

# Plan's first lane estimate, for use before the lane has an abstract
PLAN_LANE = (880.0, 1175.0)

SLOT_MM2 = 7.0


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    if not block:
        sys.exit(f"floorplan: no macro {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def build(lane_w, lane_h, usr_w, usr_h, fifo_w, fifo_h):
    # Lower arm: corridor, then lanes 2, 1, 0 with channels between
    lane_x = {}
    x = up(CORRIDOR, GRID_X)
    for lane in (2, 1, 0):
        lane_x[lane] = x
        x = down(x + lane_w + CHANNEL, GRID_X)
    width = up(lane_x[0] + lane_w, GRID_X)

    # Spine over the lower lanes, band and lane 3 above it
    elbow_y = up(lane_h + WAIST, GCELL)
    height = up(max(elbow_y + WAIST + lane_h, 2 * elbow_y), 2 * GRID_Y)
    elbow_x = down(width / 2, GCELL)
    band_top = down(height - lane_h, GRID_Y)

    macros = []
    for lane in (2, 1, 0):
        macros.append(dict(slot=f"lane{lane}", kind="lane", x=lane_x[lane], y=0.0,
                           w=lane_w, h=lane_h, orient="MX", pins="up"))
    macros.append(dict(slot="lane3", kind="lane", x=0.0, y=band_top,
                       w=lane_w, h=lane_h, orient="R0", pins="down"))

    # User-state SRAMs upright against both sides of the region beside lane 3, pins facing each
    # other across it, bit 0 at the lower end. The loop memory takes the side at the elbow,
    # since its read data drives the answers. They stand at the region's top, so that the
    # matcher has the region's whole width where the reports arrive from the band.
    usr_y = down(height - CORE_INSET_Y - SRAM_HALO - usr_w, GRID_Y)
    count_x = up(lane_w + SRAM_HALO, GRID_X)
    loop_x = down(elbow_x - SRAM_HALO - usr_h, GRID_X)
    macros.append(dict(slot="count_memory", kind="user_state", x=count_x, y=usr_y,
                       w=usr_h, h=usr_w, orient="R90", pins="east"))
    macros.append(dict(slot="loop_memory", kind="user_state", x=loop_x, y=usr_y,
                       w=usr_h, h=usr_w, orient="MXR90", pins="west"))

    # Result FIFO upright in the corridor above its ports, pins facing the lanes. It stands
    # against the west edge, where it has no pins, to leave the port wires that pass it the
    # widest strip beside its read registers.
    fifo_x = up(CORE_INSET_X, GRID_X)
    fifo_y = up(CORRIDOR_PORTS + SRAM_HALO, GRID_Y)
    macros.append(dict(slot="fifo", kind="fifo", x=fifo_x, y=fifo_y,
                       w=fifo_h, h=fifo_w, orient="R90", pins="east"))

    # Keep cells out of the slivers between the SRAM halos and the edges of the region, and
    # between lane 0 and the die's edge, which only Metal2 along the sliver could reach
    blockages = [(lane_w, band_top, round(count_x - SRAM_HALO, 3), height),
                 (round(loop_x + usr_h + SRAM_HALO, 3), band_top, elbow_x, height)]
    if width - (lane_x[0] + lane_w) > 0:
        blockages.append((round(lane_x[0] + lane_w, 3), 0.0, width, lane_h))

    # Keep cells out of the channels between the lower lanes, which only carry wires
    for left, right in ((2, 1), (1, 0)):
        blockages.append((round(lane_x[left] + lane_w, 3), 0.0, lane_x[right], lane_h))

    # Thin out the corridor above the FIFO, up to the spine, since it carries the results, the
    # register port and scan down to the bottom edge. The placer leaves such an area all but
    # empty. The FIFO's read registers stand fixed beside its pins, where no partial blockage
    # may lie.
    sparse = [(0.0, up(fifo_y + fifo_w + SRAM_HALO, GRID_Y), lane_x[2], lane_h)]

    outline = [(0.0, 0.0), (width, 0.0), (width, elbow_y), (elbow_x, elbow_y),
               (elbow_x, height), (0.0, height)]
    core = inset(outline, CORE_INSET_X, CORE_INSET_Y)

    # End the core under the notch on a row edge. The row generator keeps a row that only
    # starts inside the core, and a row ending 0.36 um under the notch put its cells' pSD
    # past the L's edge.
    core[2] = (core[2][0], down(core[2][1], GRID_Y))
    core[3] = (core[3][0], down(core[3][1], GRID_Y))
    notch = (elbow_x, elbow_y, width, height)
    area = width * height - (width - elbow_x) * (height - elbow_y)

    edges = dict(
        window=dict(side="notch", y=elbow_y, x0=elbow_x + WINDOW_CORNER, x1=width - PIN_CORNER,
                    pitch=WINDOW_PIN_PITCH),
        bottom=dict(side="bottom", y=0.0, x0=PIN_CORNER, x1=lane_x[2] - PIN_CORNER,
                    pitch=PIN_PITCH),
    )

    channels = [round(lane_x[1] - (lane_x[2] + lane_w), 3),
                round(lane_x[0] - (lane_x[1] + lane_w), 3)]
    between = round(loop_x - SRAM_HALO - (count_x + usr_h + SRAM_HALO), 3)

    # Areas of the floorplan, for reports on the placed design
    zones = dict(corridor=(0.0, 0.0, lane_x[2], lane_h), spine=(0.0, lane_h, width, elbow_y),
                 band=(0.0, elbow_y, elbow_x, band_top), region=(lane_w, band_top, elbow_x, height))

    errors = []
    if max(channels) > CHANNEL + 1e-6:
        errors.append(f"channel {max(channels)} um over {CHANNEL}")
    if between <= 0:
        errors.append("user-state SRAMs overlap in the region beside lane 3")
    if usr_y + usr_w > height - SRAM_HALO:
        errors.append("user-state SRAMs do not fit in the region beside lane 3")
    if fifo_x + fifo_h + SRAM_HALO > lane_x[2] or fifo_y + fifo_w > lane_h - SRAM_HALO:
        errors.append("result FIFO does not fit in the corridor")
    misses = []
    if area / 1e6 > SLOT_MM2:
        misses.append(f"L area {area / 1e6:.3f} mm2 over the {SLOT_MM2:g} mm2 slot")

    return dict(lane=dict(w=lane_w, h=lane_h), width=width, height=height,
                elbow=dict(x=elbow_x, y=elbow_y), band_top=band_top,
                outline=outline, core=core, notch=notch, area_um2=round(area, 1),
                channels=channels, region_between=between, corridor=lane_x[2], macros=macros,
                blockages=blockages, sparse=sparse, zones=zones,
                edges=edges, halo=SRAM_HALO, errors=errors, misses=misses)


def inset(outline, dx, dy):
    """The L's six corners moved inward by dx on its upright edges and dy on its level ones."""
    (x0, y0), (x1, _), (_, ey), (ex, _), (_, y1), _ = outline
    return [(x0 + dx, y0 + dy), (round(x1 - dx, 3), y0 + dy), (round(x1 - dx, 3), round(ey - dy, 3)),
            (round(ex - dx, 3), round(ey - dy, 3)), (round(ex - dx, 3), round(y1 - dy, 3)),
            (x0 + dx, round(y1 - dy, 3))]


def polygon(points):
    return " ".join(f"{x:g} {y:g}" for x, y in points)


def write_make(plan, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/mud_top/floorplan.py; do not edit\n")
        out.write(f"export DIE_AREA = {polygon(plan['outline'])}\n")
        out.write(f"export CORE_AREA = {polygon(plan['core'])}\n")


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/mud_top/floorplan.py; do not edit\n")
        out.write(f"set floorplan_notch {{{' '.join(f'{v:g}' for v in plan['notch'])}}}\n")
        out.write(f"set floorplan_halo {plan['halo']:g}\n")
        out.write("set floorplan_blockages {}\n")
        for macro in plan["macros"]:
            out.write(f"dict set floorplan_macros {macro['slot']} "
                      f"{{kind {macro['kind']} x {macro['x']:g} y {macro['y']:g} "
                      f"orient {macro['orient']}}}\n")
        for box in plan["blockages"]:
            out.write(f"lappend floorplan_blockages {{{' '.join(f'{v:g}' for v in box)}}}\n")
        out.write(f"set floorplan_sparse_density {CORRIDOR_DENSITY}\n")
        out.write("set floorplan_sparse {}\n")
        for box in plan["sparse"]:
            out.write(f"lappend floorplan_sparse {{{' '.join(f'{v:g}' for v in box)}}}\n")
        for name, edge in plan["edges"].items():
            out.write(f"dict set floorplan_edges {name} "
                      f"{{y {edge['y']:g} x0 {edge['x0']:g} x1 {edge['x1']:g} "
                      f"pitch {edge['pitch']:g} side {edge['side']}}}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", help="the lane's abstract; its SIZE sets the lane")
    parser.add_argument("--lane-floorplan", help="the lane flow's floorplan.json, before its abstract exists")
    parser.add_argument("--lane-size", nargs=2, type=float, metavar=("W", "H"))
    parser.add_argument("--sram-lef-dir", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, .tcl and .json")
    args = parser.parse_args()

    if args.lane_lef and os.path.exists(args.lane_lef):
        lane_w, lane_h = lef_size(args.lane_lef, "mud_lane")
        source = args.lane_lef
    elif args.lane_floorplan and os.path.exists(args.lane_floorplan):
        die = json.load(open(args.lane_floorplan))["die"]
        lane_w, lane_h = die[2] - die[0], die[3] - die[1]
        source = args.lane_floorplan
    elif args.lane_size:
        lane_w, lane_h = args.lane_size
        source = "given size"
    else:
        lane_w, lane_h = PLAN_LANE
        source = "plan's estimate"

    usr = "RM_IHPSG13_1P_64x64_c2_bm_bist"
    fifo = "RM_IHPSG13_1P_256x32_c2_bm_bist"
    usr_w, usr_h = lef_size(os.path.join(args.sram_lef_dir, usr + ".lef"), usr)
    fifo_w, fifo_h = lef_size(os.path.join(args.sram_lef_dir, fifo + ".lef"), fifo)

    plan = build(lane_w, lane_h, usr_w, usr_h, fifo_w, fifo_h)
    plan["lane_source"] = source

    print(f"floorplan: lane {lane_w:g} x {lane_h:g} um ({source})")
    print(f"floorplan: bounding box {plan['width']:g} x {plan['height']:g} um, "
          f"elbow at ({plan['elbow']['x']:g}, {plan['elbow']['y']:g})")
    print(f"floorplan: L area {plan['area_um2'] / 1e6:.3f} mm2 against {SLOT_MM2:g} mm2")
    print(f"floorplan: channels {', '.join(f'{c:g}' for c in plan['channels'])} um between lanes, "
          f"{plan['region_between']:g} um between the user-state SRAMs' halos")
    for macro in plan["macros"]:
        print(f"floorplan: {macro['slot']:6} {macro['orient']:3} at ({macro['x']:g}, {macro['y']:g})")

    os.makedirs(args.out, exist_ok=True)
    write_make(plan, os.path.join(args.out, "floorplan.mk"))
    write_tcl(plan, os.path.join(args.out, "floorplan.tcl"))
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    # A missed target is for the floorplan check to judge; only a plan that cannot be built stops here
    for miss in plan["misses"]:
        print(f"floorplan: miss: {miss}")
    for error in plan["errors"]:
        print(f"floorplan: error: {error}")
    return 1 if plan["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
