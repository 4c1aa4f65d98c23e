#!/usr/bin/env python3
# Lane pin budgets against flat timing

import argparse
import csv
import sys
from pathlib import Path

GROUPS = ["win", "rpt", "ans", "cfg", "sts", "scan"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="the lane's port delays in functional mode")
    parser.add_argument("--setup", required=True, help="flat slack of each lane's pin groups, slow corner")
    parser.add_argument("--hold", required=True, help="the same at the fast corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = {}
    with open(args.budgets) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            group = row["port"].split("_")[0]
            budgets.setdefault(group, {}).setdefault(f"{row['kind']}_{row['side']}", set()).add(float(row["budget_ns"]))
    flat = {}
    for name, path in (("setup", args.setup), ("hold", args.hold)):
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                flat.setdefault((row["lane"], row["group"]), {})[name] = row[f"{name}_ns"]
                flat[row["lane"], row["group"]]["pins"] = row["pins"]
    if not budgets or not flat:
        sys.exit("lane budgets: no budgets or no flat slacks")

    rows = []
    for (lane, group), slacks in sorted(flat.items(), key=lambda item: (item[0][0], GROUPS.index(item[0][1]))):
        entry = budgets.get(group, {})
        def figure(key):
            values = entry.get(key, set())
            return "/".join(f"{value:g}" for value in sorted(values))
        rows.append([lane, group, slacks["pins"], figure("input_max"), figure("input_min"), figure("output_max"),
                     figure("output_min"), slacks.get("setup", ""), slacks.get("hold", "")])
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "group", "pins", "input_max_ns", "input_min_ns", "output_max_ns", "output_min_ns",
                         "flat_setup_slow_ns", "flat_hold_fast_ns"])
        writer.writerows(rows)
    for row in rows:
        print("  ".join(row))
    print(f"lane budgets: wrote {args.out}")


if __name__ == "__main__":
    main()
