#!/usr/bin/env python3
# Port slacks by a timing view against the layout

import argparse
import csv
import math
import sys
from pathlib import Path


def read(path):
    with open(path) as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"compare: {path} has no ports")
    return rows


def value(text):
    number = float(text)
    return math.inf if abs(number) >= 1e20 else number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="port slacks of the routed layout")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="constraints of both sessions, for the ports held constant")
    parser.add_argument("--exempt", nargs="*", default=[], help="PORT:CHECK pairs that the view cannot model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty, flat = read(args.liberty), read(args.flat)
    held = set()
    for line in Path(args.sdc).read_text().splitlines():
        if line.startswith("set_case_analysis"):
            held.update(line.split("{")[1].split("}")[0].split())
    exempt = set(args.exempt)
    faults = []
    skipped = []
    if set(liberty) != set(flat):
        faults.append(f"ports differ: {sorted(set(liberty) ^ set(flat))[:10]}")
    worst = {}
    compared = 0
    for port in sorted(set(liberty) & set(flat)):
        if port in held:
            skipped.append(f"{port} (held constant)")
            continue
        for check in ("setup_ns", "hold_ns"):
            if f"{port}:{check[:-3]}" in exempt:
                skipped.append(f"{port} {check[:-3]} (view {liberty[port][check]}, layout {flat[port][check]})")
                continue
            model, measured = value(liberty[port][check]), value(flat[port][check])
            if math.isinf(model) and math.isinf(measured):
                continue
            compared += 1
            gap = model - measured
            if abs(gap) > abs(worst.get(check, 0.0)):
                worst[check] = gap
            if math.isinf(model) or math.isinf(measured) or abs(gap) > args.tolerance:
                faults.append(f"{port} {check[:-3]}: view {liberty[port][check]}, layout {flat[port][check]}")
    if not compared:
        faults.append("no port is timed")
    verdict = "FAIL" if faults else "PASS"
    lines = [f"{args.name}: {compared} port checks of the timing view against the layout's timing, "
             f"{len(faults)} beyond the tolerance",
             f"  largest difference: setup {worst.get('setup_ns', 0.0):+.3f} ns, hold {worst.get('hold_ns', 0.0):+.3f} ns, "
             f"tolerance {args.tolerance:.3f} ns",
             f"  not compared: {', '.join(skipped) if skipped else 'none'}",
             f"  timing view: {verdict}"]
    lines += [f"  {fault}" for fault in faults[:20]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
