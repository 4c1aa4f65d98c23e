#!/usr/bin/env python3
# Resolved constraints for integration

import argparse
import csv
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")
BOUND = re.compile(r"^set_(max|min)_delay\s+(.*-ignore_clock_latency.*?)\s+(-?[\d.]+)\s*$")
PORTS = r"-{}\s+\[get_ports \{{([^}}]+)\}}\]"


def shift(rest, side, shifts):
    """Arrival that a bound ignoring clock latency must absorb at its ports"""
    total = 0.0
    for option, kind, sign in (("from", "input", 1), ("to", "output", -1)):
        ports = re.search(PORTS.format(option), rest)
        if not ports:
            continue
        found = {shifts.get((port, kind, side)) for port in ports.group(1).split()}
        found.discard(None)
        if len(found) > 1:
            sys.exit(f"resolve: the ports of one bound count from different arrivals: {rest}")
        total += sign * (found.pop() if found else 0.0)
    return total


def read_arrivals(path):
    with open(path) as handle:
        return {row["pin"]: (float(row["early_ns"]), float(row["late_ns"]))
                for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="constraints as written by the timing session")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--budgets", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    text = Path(args.raw).read_text().replace("\\\n", " ")
    lines = []
    budgets = []
    clocks = {}
    shifts = {}
    for line in text.splitlines():
        if line.startswith("#") and not lines:
            continue
        match = DELAY.match(line)
        if not match:
            lines.append(line)
            continue
        kind, value, rest = match.group(1), float(match.group(2)), match.group(3)
        side = "max" if " -max" in rest else "min" if " -min" in rest else "both"
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", rest)
        clock = clock.group(1) if clock else ""
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", rest)
        if not port:
            sys.exit(f"resolve: no port in: {line}")
        reference = re.search(r"\s*-reference_pin \[get_pins \{([^}]+)\}\]", rest)
        arrival = 0.0
        if reference:
            if reference.group(1) not in arrivals:
                sys.exit(f"resolve: no arrival measured at {reference.group(1)}")
            early, late = arrivals[reference.group(1)]
            if side == "both":
                sys.exit(f"resolve: a delay with a reference pin needs -min or -max: {line}")
            # Launch of an input and capture of an output by the outside register
            if kind == "input":
                arrival = late if side == "max" else early
                resolved = value + arrival
            else:
                arrival = early if side == "max" else late
                resolved = value - arrival
            rest = rest.replace(reference.group(0), "")
            clocks[clock] = (reference.group(1), early, late)
        else:
            resolved = value
        lines.append(f"set_{kind}_delay {resolved:.4f} {rest}")
        shifts[(port.group(1), kind, side)] = arrival
        budgets.append([port.group(1), kind, clock, side, f"{value:.4f}", f"{arrival:.4f}", f"{resolved:.4f}"])

    # A bound that ignores clock latency also ignored the reference register's arrival, so it
    # takes the arrival that the resolved delays now hold at its ports
    for index, line in enumerate(lines):
        match = BOUND.match(" ".join(line.split()))
        if match:
            side, rest, value = match.group(1), match.group(2), float(match.group(3))
            moved = shift(rest, side, shifts)
            if moved:
                lines[index] = f"set_{side}_delay {rest} {value + moved:.4f}"

    if not budgets:
        sys.exit(f"resolve: {args.raw} has no port delays")
    header = [f"# {args.title}", "#",
              "# Port delays count from the clock edge at the clock port. Each one holds the port's",
              "# budget plus the mean arrival of its clock at the registers, which the original",
              "# constraints take from a reference register: late for an input's launch and an",
              "# output's hold, early for an input's hold and an output's setup."]
    for clock, (pin, early, late) in sorted(clocks.items()):
        header.append(f"#   {clock}: early {early:.3f} ns, late {late:.3f} ns, at {pin}")
    header.append("# Written by flow/handoff/resolve_sdc.py.")
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    with open(args.budgets, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["port", "kind", "clock", "side", "budget_ns", "arrival_ns", "resolved_ns"])
        writer.writerows(budgets)
    print(f"resolve: {len(budgets)} port delays, clocks {', '.join(sorted(clocks)) or 'ideal'}; wrote {args.out}")


if __name__ == "__main__":
    main()
