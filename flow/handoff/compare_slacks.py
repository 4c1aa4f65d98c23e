#!/usr/bin/env python3
# Port slacks of original and resolved constraints

import argparse
import csv
import math
import sys
from pathlib import Path

EXACT = 0.001


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"compare: {path} has no ports")
    return {row["port"]: row for row in rows}


def value(text):
    number = float(text)
    return math.inf if abs(number) >= 1e20 else number


def difference(first, second):
    if math.isinf(first) and math.isinf(second):
        return 0.0
    return first - second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    original = read(folder / "original.tsv")
    resolved = read(folder / "resolved.tsv")
    original_off = read(folder / "original_off.tsv")
    resolved_off = read(folder / "resolved_off.tsv")
    faults = []
    if not (set(original) == set(resolved) == set(original_off) == set(resolved_off)):
        faults.append("the sessions timed different ports")

    # Without reconvergence credit the two must agree exactly
    worst_off = 0.0
    for port in sorted(set(original_off) & set(resolved_off)):
        for check in ("setup_ns", "hold_ns"):
            gap = difference(value(original_off[port][check]), value(resolved_off[port][check]))
            worst_off = max(worst_off, abs(gap))
            if abs(gap) > EXACT or math.isnan(gap):
                faults.append(f"{port} {check[:-3]}: {original_off[port][check]} against {resolved_off[port][check]} "
                              "without reconvergence credit")

    # With it, an output loses the credit that its launch register shared with the reference
    worst_input = 0.0
    worst_credit = 0.0
    constrained = 0
    for port in sorted(set(original) & set(resolved)):
        for check in ("setup_ns", "hold_ns"):
            before, after = value(original[port][check]), value(resolved[port][check])
            if not math.isinf(before):
                constrained += 1
            gap = difference(before, after)
            if original[port]["direction"] == "input":
                worst_input = max(worst_input, abs(gap))
                if abs(gap) > EXACT:
                    faults.append(f"{port} {check[:-3]}: {before} against {after}")
            else:
                worst_credit = max(worst_credit, gap)
                if gap < -EXACT or math.isnan(gap):
                    faults.append(f"{port} {check[:-3]}: resolved {after} is above the original {before}")
    if not constrained:
        faults.append("no port is constrained")

    verdict = "FAIL" if faults else "PASS"
    lines = [f"{args.name}: {len(original)} ports, {constrained} constrained checks",
             f"  without reconvergence credit: largest difference {worst_off:.3f} ns",
             f"  with it: inputs differ by at most {worst_input:.3f} ns, outputs are lower by up to "
             f"{worst_credit:.3f} ns",
             f"  resolved constraints: {verdict}"]
    lines += [f"  {fault}" for fault in faults[:20]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
