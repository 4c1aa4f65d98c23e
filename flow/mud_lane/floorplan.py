#!/usr/bin/env python3
"""Floorplan of the lane partition mud_lane, sized from its synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys

# Standard-cell utilization at placement: placed cell area over the core less the SRAMs
UTILIZATION = 0.62

# Placement adds port buffers, tie cells and repair buffers to the scan netlist. The factor
# was read from the first placed run (placed cell area over the scan netlist's area).
PLACEMENT_GROWTH = 1.05

# Site and row of the kit, and the grid that macros are placed on
SITE_X = 0.48
ROW_Y = 3.78
MACRO_GRID_X = 0.48

# Core inset from the die: one row at the pin edge and the opposite edge, a few sites at the sides
CORE_INSET_X = 1.92
CORE_INSET_Y = ROW_Y

# Die width: the SRAM strip plus a side channel of at least 45 um on each side
SIDE_CHANNEL = 45.0

# Keep-outs: all round each SRAM, and the gap between the back-to-back pair
HALO = 10.0
BACK_GAP = ROW_Y

# Lane pins lie on the bottom edge in this span, counted from the left end of the die
PIN_SPAN = (40.0, 640.0)

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Units by band: the logic band at the pin edge, the datapath band between the spectrum SRAMs
LOGIC_UNITS = ("u_intake", "u_dechirp", "u_ctrl", "u_reset_sync", "u_window_memory",
               "window_", "beat_", "answer_", "report_", "threshold", "users")
DATAPATH_UNITS = ("u_fft", "u_search", "u_cancel", "u_spectrum_a", "u_spectrum_b", "a_", "b_")

# Scan twins of the flops that synthesis uses
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    if not block:
        sys.exit(f"floorplan: no macro {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def liberty_areas(path):
    text = open(path).read()
    pattern = r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?area\s*:\s*([\d.]+)'
    return {match.group(1): float(match.group(2)) for match in re.finditer(pattern, text)}


def netlist_cells(path):
    text = open(path).read()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(", text, re.M):
        yield match.group(1), match.group(2)


def netlist_pins(path):
    """Each cell's name, master and the nets on its pins."""
    text = open(path).read()
    pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        nets = [net.strip().lstrip("\\").strip() for net in
                re.findall(r"\.\w+\(([^()]*)\)", match.group(3))]
        yield match.group(1), match.group(2), [net for net in nets if net]


def down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def band_of(name):
    if name.startswith(LOGIC_UNITS):
        return "logic"
    if name.startswith(DATAPATH_UNITS):
        return "datapath"
    return "other"


def band_areas(netlist, areas, passes=8, widest_net=40):
    """Cell area of each band. A cell that synthesis left unnamed takes the band of most of the
    named cells on its nets, in passes outward from them; clock, reset and scan nets are too
    wide to vote."""
    cells = list(netlist_pins(netlist))
    band = {name: band_of(name) for _, name, _ in cells}
    named = {name for _, name, _ in cells if not name.startswith("_")}
    members = {}
    for _, name, nets in cells:
        for net in nets:
            members.setdefault(net, []).append(name)
    known = {name: band[name] for name in named}
    for _ in range(passes):
        found = {}
        for _, name, nets in cells:
            if name in known:
                continue
            votes = {}
            for net in nets:
                if len(members[net]) > widest_net:
                    continue
                for other in members[net]:
                    if other in known:
                        votes[known[other]] = votes.get(known[other], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        known.update(found)
    totals = {"logic": 0.0, "datapath": 0.0, "other": 0.0}
    for cell, name, _ in cells:
        if not cell.startswith("RM_"):
            totals[known.get(name, "other")] += areas[cell]
    return {key: round(value, 1) for key, value in totals.items()}


def measure(netlist, areas):
    cell_area = 0.0
    scan_area = 0.0
    flops = {"logic": 0, "datapath": 0, "other": 0}
    macros = 0
    for cell, name in netlist_cells(netlist):
        if cell.startswith("RM_"):
            macros += 1
            continue
        cell_area += areas[cell]
        if cell not in SCAN_TWIN:
            continue
        scan_area += areas[SCAN_TWIN[cell]] - areas[cell]
        if name.startswith(LOGIC_UNITS):
            flops["logic"] += 1
        elif name.startswith(DATAPATH_UNITS):
            flops["datapath"] += 1
        else:
            flops["other"] += 1
    return dict(cell_area=cell_area, scan_area=scan_area, flops=flops, macros=macros)


def build(cells, sram_w, sram_h, side_channels=(SIDE_CHANNEL, SIDE_CHANNEL), band_split="registers",
          clear_channels=False):
    # Area to place, and the core that holds it at the target utilization
    placed = (cells["cell_area"] + cells["scan_area"]) * PLACEMENT_GROWTH
    sram_area = 3 * sram_w * sram_h
    core_area = placed / UTILIZATION + sram_area

    die_w = up(sram_w + sum(side_channels) + 2 * CORE_INSET_X, SITE_X)
    core_w = die_w - 2 * CORE_INSET_X
    core_h = up(core_area / core_w, ROW_Y)
    die_h = round(core_h + 2 * CORE_INSET_Y, 3)

    # Split the height left over by the SRAMs between the bands, in the ratio of their registers
    # or of their cell area. Cells that only synthesis names (buffers, gates between units) count
    # in neither.
    if band_split == "area":
        shares = cells["band_area"]
    else:
        shares = cells["flops"]
    logic_share = shares["logic"] / max(1, shares["logic"] + shares["datapath"])
    band_total = core_h - 3 * sram_h - BACK_GAP
    logic_band = down(band_total * logic_share, ROW_Y)

    # Stack from the pin edge: logic band, window SRAM, spectrum A, datapath band, spectrum B
    x0 = CORE_INSET_X
    y0 = CORE_INSET_Y
    left_share = side_channels[0] / sum(side_channels)
    sram_x = down(x0 + (core_w - sram_w) * left_share, MACRO_GRID_X)
    window_y = round(y0 + logic_band, 3)
    a_y = round(window_y + sram_h + BACK_GAP, 3)
    b_y = round(y0 + core_h - sram_h, 3)
    datapath_band = round(b_y - (a_y + sram_h), 3)

    macros = [
        dict(role="window", unit="u_window_memory", x=sram_x, y=window_y, orient="R0",
             pins="down, toward the logic band"),
        dict(role="spectrum_a", unit="u_spectrum_a", x=sram_x, y=a_y, orient="MX",
             pins="up, toward the datapath band"),
        dict(role="spectrum_b", unit="u_spectrum_b", x=sram_x, y=b_y, orient="R0",
             pins="down, toward the datapath band"),
    ]

    # Placement blockages: a halo round each SRAM, and the gap of the back-to-back pair
    blockages = []
    for macro in macros:
        blockages.append([
            max(x0, macro["x"] - HALO),
            max(y0, macro["y"] - HALO),
            min(x0 + core_w, macro["x"] + sram_w + HALO),
            min(y0 + core_h, macro["y"] + sram_h + HALO),
        ])

    # Keep cells out of the side channels beside the back-to-back pair as well, which are the
    # only way for vertical wires between the bands
    channels = []
    if clear_channels:
        pair = (window_y - HALO, a_y + sram_h + HALO)
        channels.append([x0, pair[0], sram_x - HALO, pair[1]])
        channels.append([sram_x + sram_w + HALO, pair[0], x0 + core_w, pair[1]])
        blockages.extend(channels)

    free_area = core_w * core_h - sram_area
    errors = []
    if logic_band < 2 * HALO or datapath_band < 2 * HALO:
        errors.append("a band is thinner than its halos")
    if PIN_SPAN[1] > die_w:
        errors.append("pin span runs past the die")

    return dict(
        die=[0.0, 0.0, die_w, die_h],
        core=[x0, y0, round(x0 + core_w, 3), round(y0 + core_h, 3)],
        macros=macros,
        blockages=[[round(value, 3) for value in box] for box in blockages],
        channels=[[round(value, 3) for value in box] for box in channels],
        sram=dict(master=SRAM, width=sram_w, height=sram_h),
        pins=dict(edge="bottom", x0=PIN_SPAN[0], x1=PIN_SPAN[1], layers=["Metal2", "Metal4"]),
        bands=dict(logic=logic_band, datapath=datapath_band, logic_share=round(logic_share, 3),
                   split=band_split),
        side_channels=[round(sram_x - x0, 3), round(x0 + core_w - sram_x - sram_w, 3)],
        estimate=dict(placed_cell_area=round(placed, 1), free_area=round(free_area, 1),
                      utilization=round(placed / free_area, 4), cells=cells),
        errors=errors,
    )


def write_make(plan, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/mud_lane/floorplan.py; do not edit\n")
        out.write("export DIE_AREA = %s\n" % " ".join(f"{value:g}" for value in plan["die"]))
        out.write("export CORE_AREA = %s\n" % " ".join(f"{value:g}" for value in plan["core"]))


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/mud_lane/floorplan.py; do not edit\n")
        out.write(f"set floorplan_sram_master {plan['sram']['master']}\n")
        for macro in plan["macros"]:
            out.write(f"dict set floorplan_macros {macro['role']} "
                      f"{{unit {macro['unit']} x {macro['x']:g} y {macro['y']:g} "
                      f"orient {macro['orient']}}}\n")
        for box in plan["blockages"]:
            out.write("lappend floorplan_blockages {%s}\n" % " ".join(f"{value:g}" for value in box))
        for box in plan["channels"]:
            out.write("lappend floorplan_channels {%s}\n" % " ".join(f"{value:g}" for value in box))
        pins = plan["pins"]
        out.write(f"set floorplan_pins {{x0 {pins['x0']:g} x1 {pins['x1']:g} "
                  f"layers {{{' '.join(pins['layers'])}}}}}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for cell areas")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, .tcl and .json")
    parser.add_argument("--side-channels", type=float, nargs=2, default=(SIDE_CHANNEL, SIDE_CHANNEL),
                        metavar=("LEFT", "RIGHT"), help="least widths of the channels beside the SRAM strip, um")
    parser.add_argument("--band-split", choices=["registers", "area"], default="registers",
                        help="what sets the ratio of the logic band to the datapath band")
    parser.add_argument("--clear-channels", action="store_true",
                        help="keep cells out of the side channels beside the window and spectrum A pair")
    args = parser.parse_args()

    sram_w, sram_h = lef_size(args.sram_lef, SRAM)
    areas = liberty_areas(args.liberty)
    cells = measure(args.netlist, areas)
    if args.band_split == "area":
        cells["band_area"] = band_areas(args.netlist, areas)
    if cells["macros"] != 3:
        sys.exit(f"floorplan: the netlist has {cells['macros']} SRAMs, not 3")
    plan = build(cells, sram_w, sram_h, args.side_channels, args.band_split, args.clear_channels)

    estimate = plan["estimate"]
    print(f"floorplan: {cells['cell_area']:.0f} um2 of cells, {cells['scan_area']:.0f} um2 more "
          f"for scan, {estimate['placed_cell_area']:.0f} um2 expected at placement")
    print(f"floorplan: die {plan['die'][2]:g} x {plan['die'][3]:g} um, core "
          f"{plan['core'][2] - plan['core'][0]:g} x {plan['core'][3] - plan['core'][1]:g} um")
    print(f"floorplan: free area {estimate['free_area']:.0f} um2, expected utilization "
          f"{100 * estimate['utilization']:.1f}%")
    print(f"floorplan: logic band {plan['bands']['logic']:g} um, datapath band "
          f"{plan['bands']['datapath']:g} um, split by {args.band_split} "
          f"(logic share {plan['bands']['logic_share']:g}), side channels "
          f"{' and '.join(f'{width:g}' for width in plan['side_channels'])} um")
    for macro in plan["macros"]:
        print(f"floorplan: {macro['role']:10} {macro['orient']:2} at ({macro['x']:g}, {macro['y']:g}), "
              f"pins {macro['pins']}")

    os.makedirs(args.out, exist_ok=True)
    write_make(plan, os.path.join(args.out, "floorplan.mk"))
    write_tcl(plan, os.path.join(args.out, "floorplan.tcl"))
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    for error in plan["errors"]:
        print(f"floorplan: error: {error}")
    return 1 if plan["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
