#!/usr/bin/env python3
# Pin map of both levels
"""Write the pin map of the lane and the top, with each pin's place and port budget.

The lane's pins come from its abstract (LEF), the top's from its routed DEF. The budget of
each pin in functional mode is the most specific [[timing.port]] entry of the level's
sign-off configuration and the limits that it includes.
"""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    entries = list(config.get("timing", {}).get("port", []))
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        entries += tomllib.loads(Path(include).read_text()).get("timing", {}).get("port", [])
    return entries


def budget(entries, pin, mode):
    best = None
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        bare = re.sub(r"\[\d+\]$", "", pin)
        for name in names:
            if fnmatch.fnmatchcase(pin, name) or fnmatch.fnmatchcase(bare, name):
                rank = 0 if name == "*" else 1
                if best is None or rank > best[0]:
                    best = (rank, entry)
    if best is None:
        return "", ""
    entry = best[1]
    return entry.get("input_ns", ["", ""])[1], entry.get("output_ns", ["", ""])[1]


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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for level, config, (pins, width, height) in (
        ("mud_lane", "signoff/mud_lane.toml", lef_pins(args.lane_lef, "mud_lane")),
        ("mud_top", "signoff/mud_top.toml", def_pins(args.top_def)),
    ):
        entries = read_config(config)
        for name, direction, layer, x, y in pins:
            side = edge(x, y, width, height)
            if level == "mud_top" and side == "right" and y > height / 2 - 5:
                side = "notch"
            if level == "mud_top" and abs(y - height / 2) < 5 and x > width / 2:
                side = "notch"
            input_ns, output_ns = budget(entries, name, "func")
            rows.append([level, name, direction.lower(), layer, f"{x:.2f}", f"{y:.2f}", side,
                         input_ns if direction == "INPUT" else "", output_ns if direction == "OUTPUT" else ""])
        print(f"pin map: {level}: {len(pins)} pins")

    if not rows:
        sys.exit("pin map: no pins found")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "pin", "direction", "layer", "x_um", "y_um", "edge",
                         "input_delay_max_ns", "output_delay_max_ns"])
        writer.writerows(rows)
    print(f"pin map: wrote {len(rows)} pins to {out}")


if __name__ == "__main__":
    main()
