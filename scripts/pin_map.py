#!/usr/bin/env python3
# Pin map of both levels
"""Write the pin map of the lane and the top, with each pin's place, clock and port budget.

The lane's pins come from its abstract (LEF), the top's from its routed DEF. The budgets are
the input and output delays of each mode's constraints, counted from the clock's mean
arrival at the registers.
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def read_budgets(paths):
    """Port delays of each level and mode, from the resolved constraints' budget tables"""
    budgets = {}
    for path in paths:
        level, mode = Path(path).parent.name.split(".")[:2]
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                entry = budgets.setdefault((level, row["port"]), {})
                entry.setdefault("clock", row["clock"])
                entry[f"{mode}_{row['side']}"] = row["budget_ns"]
    return budgets


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S).group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$", body, re.M):
        name = match.group(1)
        block = body[match.end():body.index(f"END {name}", match.end())]
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        layer = re.search(r"LAYER (\S+)", block).group(1)
        rect = [float(v) for v in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block).groups()]
        pins.append((name, direction, layer, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
    return pins, width, height


def def_pins(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA(.*?);", text, re.S).group(1).replace("(", " ").replace(")", " ").split()]
    width, height = max(die[0::2]), max(die[1::2])
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        layer = re.search(r"LAYER (\S+)", block).group(1)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        pins.append((name, direction, layer, int(place.group(1)) / units, int(place.group(2)) / units))
    return pins, width, height


def edge(x, y, width, height):
    distances = {"bottom": y, "top": height - y, "left": x, "right": width - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--budgets", nargs="+", required=True, help="budgets.tsv of each level and mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    budgets = read_budgets(args.budgets)

    rows = []
    for level, (pins, width, height) in (
        ("mud_lane", lef_pins(args.lane_lef, "mud_lane")),
        ("mud_top", def_pins(args.top_def)),
    ):
        for name, direction, layer, x, y in pins:
            side = edge(x, y, width, height)
            if level == "mud_top" and side == "right" and y > height / 2 - 5:
                side = "notch"
            if level == "mud_top" and abs(y - height / 2) < 5 and x > width / 2:
                side = "notch"
            entry = budgets.get((level, name), {})
            rows.append([level, name, direction.lower(), layer, f"{x:.2f}", f"{y:.2f}", side, entry.get("clock", "")]
                        + [entry.get(key, "") for key in ("func_max", "func_min", "shift_max", "shift_min")])
        print(f"pin map: {level}: {len(pins)} pins")

    if not rows:
        sys.exit("pin map: no pins found")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "pin", "direction", "layer", "x_um", "y_um", "edge", "clock",
                         "func_max_ns", "func_min_ns", "shift_max_ns", "shift_min_ns"])
        writer.writerows(rows)
    print(f"pin map: wrote {len(rows)} pins to {out}")


if __name__ == "__main__":
    main()
