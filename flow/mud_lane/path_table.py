#!/usr/bin/env python3
"""Table of the worst paths in a timing report: start, end, logic depth and slack."""

import argparse
import re
import sys

# Cells that only repeat or invert a signal, which layout adds and removes
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack", block, re.M)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"^.*\s[\^v] (\S+)/\S+ \((\S+)\)$", arrival, re.M)

        # Cells between the launching register or port and the end point
        ends = (cells[0][0], cells[-1][0]) if cells else ()
        stages = [cell for cell in cells if cell[0] not in ends]
        logic = [cell for cell in stages if not cell[1].startswith(REPEATERS)]
        yield dict(start=start.group(1), end=end.group(1), group=group.group(1) if group else "",
                   slack=float(slack.group(1)), depth=len(logic), buffers=len(stages) - len(logic))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--group", default="clk")
    args = parser.parse_args()

    rows = [path for path in paths(open(args.report).read()) if path["group"] == args.group]
    rows.sort(key=lambda path: path["slack"])
    print(f"{'slack':>7} {'depth':>5} {'reps':>4}  start -> end")
    for path in rows[:args.count]:
        print(f"{path['slack']:7.3f} {path['depth']:5d} {path['buffers']:4d}  {path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
