#!/usr/bin/env python3
"""Floorplan and scan check of mud_top and mud_lane against the plan's targets."""

import argparse
import re
import sys

# Targets of the plan's floorplan
SLOT_UM2 = 7.0e6
MAX_CHANNEL = 40.0
LANE_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 5.0
SRAM_HALO = 10.0
LANE_PIN_SPAN = (40.0, 640.0)
TOP_LAYERS = ("Metal2", "TopMetal1")
LANE_LAYERS = ("Metal2", "Metal5")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_CHAINS = tuple(range(16, 23))
LANE_CHAINS = (0, 1, 2, 3)
LANE_ORIENT = {"lane0": "FS", "lane1": "FS", "lane2": "FS", "lane3": "N"}
# Top SRAMs stand upright: the user-state SRAMs in the region beside lane 3 with their pins facing
# each other, the result FIFO in the corridor with its pins facing the lanes
TOP_SRAMS = {
    "u_tracker.u_count_memory.u_macro": ("region", "east"),
    "u_tracker.u_loop_memory.u_macro": ("region", "west"),
    "u_result_fifo.u_memory.u_macro": ("corridor", "east"),
}
# The elbow lies within one cell of the global router from the box's centre
ELBOW_TOLERANCE = 7.2
NOTCH_PORTS = ("clk", "rst_n", "win_")
BOTTOM_PORTS = ("res_", "reg_", "scan_", "test_mode")
NOT_CELLS = ("fill", "decap", "tap", "antenna")


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if rects:
                    pins[pin.group(1)] = rects[0]
            macros[name] = dict(size=(float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                                kind=kind.group(1) if kind else "", pins=pins)
    return macros


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = dict(unit=unit)
    area = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    points = [(float(x) / unit, float(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points
    rows = [(float(x) / unit, float(y) / unit, int(count), float(step) / unit) for x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    design["rows"] = rows

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = dict(master=master, x=float(x) / unit, y=float(y) / unit,
                                                      orient=orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = dict(master=match.group(2), x=None, y=None,
                                                                     orient=None)
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and re.search(r"USE\s+(POWER|GROUND)", entry) is None:
            box = None
            if layer and place:
                px, py = float(place.group(2)), float(place.group(3))
                box = ((px + float(layer.group(2))) / unit, (py + float(layer.group(3))) / unit,
                       (px + float(layer.group(4))) / unit, (py + float(layer.group(5))) / unit)
            pins[name.group(1).replace("\\", "")] = dict(layer=layer.group(1) if layer else None, box=box)
    design["pins"] = pins

    nets = {}
    wires = []
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer, route in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^N+;]*)", entry):
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", route):
                if x != "*" and y != "*":
                    wires.append((layer, float(x) / unit, float(y) / unit))
    design["nets"] = nets
    design["wires"] = wires

    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append(tuple(float(v) / unit for v in box))
    design["blockages"] = blockages
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def is_cell(component, macros):
    """A placed standard cell, as against a lane or an SRAM."""
    return component["x"] is not None and component["master"] in macros \
        and macros[component["master"]]["kind"].startswith("CORE")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# DEF orientations as maps of a master's point (x, y) to the placed instance, before its shift
ORIENT_MAPS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_side(component, macros):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = macros[component["master"]]["size"]
    turn = ORIENT_MAPS[component["orient"]]
    corners = [turn(x, y) for x, y in ((0, 0), (width, height))]
    x0, x1 = sorted(c[0] for c in corners)
    y0, y1 = sorted(c[1] for c in corners)
    centres = [turn((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in macros[component["master"]]["pins"].values()]
    if not centres:
        return None
    sides = {"west": all(x - x0 < (x1 - x0) / 4 for x, _ in centres),
             "east": all(x1 - x < (x1 - x0) / 4 for x, _ in centres),
             "down": all(y - y0 < (y1 - y0) / 4 for _, y in centres),
             "up": all(y1 - y < (y1 - y0) / 4 for _, y in centres)}
    found = [side for side, held in sides.items() if held]
    return found[0] if len(found) == 1 else "several"


def lane_slots(design):
    slots = {}
    for name, component in design["components"].items():
        if component["master"] == "mud_lane":
            number = re.search(r"\[(\d+)\]", name)
            if number:
                slots[f"lane{number.group(1)}"] = component
    return slots


def trace_chain(design, start, end):
    """Scan flops from input pin start to output pin end, through buffers and inverters."""
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net
    flops = 0
    net = by_pin.get(("PIN", start))
    seen = set()
    while net is not None:
        # Search the buffer tree below this net for the next scan input or the chain's end
        found = None
        queue = [net]
        while queue and found is None:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                master = design["components"].get(inst, {}).get("master", "")
                if inst == "PIN" and pin == end:
                    return flops
                if pin == "SCD":
                    found = by_pin.get((inst, "Q"))
                    break
                # Repair may put buffers or inverter pairs between links
                output = {"buf": "X", "dlygate": "X", "inv": "Y"}
                kind = re.match(r"sg13g2_(buf|dlygate|inv)", master)
                if pin == "A" and kind and (inst, output[kind.group(1)]) in by_pin:
                    queue.append(by_pin[(inst, output[kind.group(1)])])
        if found is None:
            return None
        flops += 1
        net = found
    return None


def check_top(checks, design, macros, settings):
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    checks.report("top outline is an L", len(die) == 6, f"{len(die)} corners, bounding box {width:.2f} x {height:.2f} um")
    if len(die) != 6:
        return

    # Notch: the corner of the bounding box that the outline leaves out
    inner = [(x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    elbow_x, elbow_y = inner[0]
    notch = (elbow_x, elbow_y, xs[-1], ys[-1])
    in_upper_right = (xs[-1], ys[-1]) not in die
    checks.report("notch is the upper-right corner", in_upper_right,
                  f"elbow at ({elbow_x:.2f}, {elbow_y:.2f})")
    centre = (xs[0] + width / 2, ys[0] + height / 2)
    # The notch holds the whole upper-right quarter and exceeds it by less than a router cell
    quarter = (0 <= centre[0] - elbow_x <= ELBOW_TOLERANCE and 0 <= centre[1] - elbow_y <= ELBOW_TOLERANCE)
    checks.report("notch holds the upper-right quarter of the box", quarter,
                  f"elbow {elbow_x - centre[0]:+.2f}, {elbow_y - centre[1]:+.2f} um from the box's centre, "
                  f"from 0 to -{ELBOW_TOLERANCE:g}")
    area = width * height - (xs[-1] - elbow_x) * (ys[-1] - elbow_y)
    checks.report("L area within the slot", area <= SLOT_UM2, f"{area / 1e6:.3f} mm2 against {SLOT_UM2 / 1e6:g} mm2")

    inside = [name for name, c in design["components"].items()
              if c["x"] is not None and c["master"] in macros
              and overlap(box_of(c, macros), notch)]
    loose = [name for name, c in design["components"].items()
             if c["x"] is not None and c["master"] not in macros
             and notch[0] < c["x"] < notch[2] and notch[1] < c["y"] < notch[3]]
    checks.report("notch holds no cells", not inside and not loose, f"{len(inside) + len(loose)} in the notch")
    pins_in = [name for name, p in design["pins"].items() if p["box"] and overlap(p["box"], notch)]
    checks.report("notch holds no pins", not pins_in, f"{len(pins_in)} in the notch")
    wires_in = [w for w in design["wires"] if notch[0] + 1 < w[1] < notch[2] and notch[1] + 1 < w[2] < notch[3]]
    checks.report("notch holds no wires", not wires_in, f"{len(wires_in)} wire points in the notch")

    # Lanes: orientation, pin sides and channels
    lanes = lane_slots(design)
    checks.report("four lanes placed", len(lanes) == 4 and all(c["x"] is not None for c in lanes.values()),
                  ", ".join(sorted(lanes)))
    for slot, orient in LANE_ORIENT.items():
        if slot in lanes:
            got = lanes[slot]["orient"]
            checks.report(f"{slot} orientation", got == orient, f"{got}, wanted {orient}")
            side = pin_side(lanes[slot], macros)
            wanted = "up" if orient == "FS" else "down"
            checks.report(f"{slot} pins face the spine or band", side == wanted, f"pins {side}, wanted {wanted}")
    lower = sorted((c for s, c in lanes.items() if s != "lane3"), key=lambda c: c["x"])
    for left, right in zip(lower, lower[1:]):
        gap = right["x"] - box_of(left, macros)[2]
        checks.report("channel between lanes", 0 < gap <= MAX_CHANNEL, f"{gap:.2f} um, at most {MAX_CHANNEL:g}")
        channel = (box_of(left, macros)[2], 0.0, right["x"], box_of(right, macros)[3])
        inside = [n for n, c in design["components"].items() if is_cell(c, macros) and overlap(box_of(c, macros), channel)]
        checks.report("channel holds no cells", not inside, f"{len(inside)} cells in the channel")
    if lower:
        corridor = lower[0]["x"]
        spine_bottom = max(box_of(c, macros)[3] for c in lower)
        checks.report("lower lanes under the waist", spine_bottom < elbow_y,
                      f"spine {elbow_y - spine_bottom:.2f} um high")
    else:
        corridor = 0.0

    # Top SRAMs: place, pin side, halos and clearance of lane 3's pins
    srams = {name: c for name, c in design["components"].items()
             if c["master"].startswith("RM_IHPSG13") and c["x"] is not None}
    checks.report("top SRAMs placed", sorted(srams) == sorted(TOP_SRAMS), f"{len(srams)} of {len(TOP_SRAMS)}")
    areas = {"corridor": (0.0, ys[0], corridor, min((box_of(c, macros)[3] for c in lower), default=0.0))}
    if "lane3" in lanes:
        areas["region"] = (box_of(lanes["lane3"], macros)[2], lanes["lane3"]["y"], elbow_x, ys[-1])
    for name, sram in srams.items():
        place, facing = TOP_SRAMS.get(name, (None, None))
        box = box_of(sram, macros)
        area = areas.get(place)
        within = area is not None and area[0] <= box[0] and box[2] <= area[2] and area[1] <= box[1] and box[3] <= area[3]
        checks.report(f"{name} in the {place or 'plan'}", within, f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}")
        side = pin_side(sram, macros)
        checks.report(f"{name} pins face {facing}", side == facing, f"{sram['orient']}, pins {side}")
        halo = (box[0] - SRAM_HALO, box[1] - SRAM_HALO, box[2] + SRAM_HALO, box[3] + SRAM_HALO)
        crowd = [n for n, c in design["components"].items() if is_cell(c, macros) and overlap(box_of(c, macros), halo)
                 and not any(word in c["master"] for word in NOT_CELLS)]
        checks.report(f"{name} halo of {SRAM_HALO:g} um", not crowd, f"{len(crowd)} cells inside")
        others = [n for n, c in design["components"].items()
                  if n != name and c["master"] in macros and c["x"] is not None
                  and macros[c["master"]]["kind"] == "BLOCK" and overlap(box_of(c, macros), box)]
        checks.report(f"{name} overlaps no macro", not others, ", ".join(others) or "clear")
        if "lane3" in lanes:
            pins_x0 = lanes["lane3"]["x"] + LANE_PIN_SPAN[0]
            pins_x1 = lanes["lane3"]["x"] + LANE_PIN_SPAN[1]
            waist = (pins_x0, spine_bottom if lower else ys[0], pins_x1, lanes["lane3"]["y"])
            under = overlap(box, waist)
            checks.report(f"{name} clear of lane 3's pins", not under, f"x {box[0]:.2f} to {box[2]:.2f}")

    # Ports by edge
    wrong = []
    for name, pin in design["pins"].items():
        if not pin["box"]:
            wrong.append(name)
            continue
        x0, y0, x1, y1 = pin["box"]
        on_notch = abs(y1 - elbow_y) < 0.01 and x0 >= elbow_x
        on_bottom = abs(y0 - ys[0]) < 0.01 and x1 <= corridor
        if name.startswith(NOTCH_PORTS) and not on_notch:
            wrong.append(name)
        elif name.startswith(BOTTOM_PORTS) and not on_bottom:
            wrong.append(name)
    checks.report("ports on their edges", not wrong and design["pins"],
                  f"{len(design['pins'])} ports, misplaced: {', '.join(wrong[:6]) or 'none'}")

    check_layers(checks, "top", design, settings, TOP_LAYERS)

    # Scan chains of the top's own flops
    scan_flops = sum(1 for c in design["components"].values() if c["master"].startswith("sg13g2_sdf"))
    linked = 0
    for chain in TOP_CHAINS:
        count = trace_chain(design, f"scan_in[{chain}]", f"scan_out[{chain}]")
        checks.report(f"top scan chain {chain}", bool(count), f"{count} scan flops" if count else "not linked")
        linked += count or 0
    checks.report("top scan flops all in chains", scan_flops > 0 and linked >= scan_flops,
                  f"{linked} linked of {scan_flops}")


def check_layers(checks, level, design, settings, layers):
    low, high = layers
    got = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checks.report(f"{level} routing layers", got == layers, f"{got[0]} to {got[1]}, wanted {low} to {high}")
    top = LAYER_ORDER.index(high)
    above = [w for w in design["wires"] if w[0] in LAYER_ORDER and LAYER_ORDER.index(w[0]) > top]
    checks.report(f"{level} signal wires below {LAYER_ORDER[top + 1]}", not above, f"{len(above)} wire points above")


def check_lane(checks, design, macros, settings):
    die = design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    rows = design["rows"]
    if not rows:
        checks.report("lane utilization", False, "no rows in the lane layout")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    srams = [c for c in design["components"].values() if c["master"].startswith("RM_IHPSG13")]
    sram_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in srams)
    cells = 0.0
    for c in design["components"].values():
        master = c["master"]
        if master in macros and macros[master]["kind"].startswith("CORE") and \
                not any(word in master for word in NOT_CELLS):
            width, height = macros[master]["size"]
            cells += width * height
    utilization = 100.0 * cells / (core_area - sram_area)
    checks.report("lane utilization", abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {(core_area - sram_area) / 1e6:.3f} mm2 (core less {len(srams)} SRAMs), "
                  f"target {LANE_UTILIZATION:g}%")
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    pins = [p["box"] for p in design["pins"].values() if p["box"]]
    edge = all(abs(b[1] - min(ys)) < 0.01 for b in pins)
    span = all(LANE_PIN_SPAN[0] <= b[0] and b[2] <= LANE_PIN_SPAN[1] for b in pins)
    checks.report("lane pins on one edge", pins and edge, f"{len(pins)} pins, {width:.2f} x {height:.2f} um lane")
    checks.report("lane pins within their span", pins and span,
                  f"{LANE_PIN_SPAN[0]:g} to {LANE_PIN_SPAN[1]:g} um of the pin edge")
    check_layers(checks, "lane", design, settings, LANE_LAYERS)
    for chain in LANE_CHAINS:
        count = trace_chain(design, f"scan_in[{chain}]", f"scan_out[{chain}]")
        checks.report(f"lane scan chain {chain}", bool(count), f"{count} scan flops" if count else "not linked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-config")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells, SRAMs and the lane's abstract")
    args = parser.parse_args()

    checks = Checks()
    macros = read_lef(args.lef)
    print(f"check_floorplan: {len(macros)} masters from {len(args.lef)} LEF files")

    print(f"check_floorplan: top {args.top_def}")
    top = read_def(args.top_def)
    missing = sorted({c["master"] for c in top["components"].values()} - set(macros))
    checks.report("top masters known", not missing, ", ".join(missing[:5]) or "all")
    if not missing:
        check_top(checks, top, macros, read_settings(args.top_config))

    if args.lane_def and args.lane_config:
        print(f"check_floorplan: lane {args.lane_def}")
        lane = read_def(args.lane_def)
        check_lane(checks, lane, macros, read_settings(args.lane_config))
    else:
        checks.report("lane layout given", False, "no lane DEF or settings, so its targets are unchecked")

    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
