#!/usr/bin/env python3
"""Flat timing report of every mode and corner"""

import argparse
import re
import sys
from pathlib import Path

LANES = ["0", "1", "2", "3"]
HOPS = ["window", "report", "answer"]
NUMBER = r"-?\d+\.\d+"


class Missing(Exception):
    """A section of a summary is absent or not understood."""


def section(lines, header):
    """Rows of each lane below a table header, up to the next line that is not a lane's."""
    for index, line in enumerate(lines):
        if re.match(header, line):
            rows = []
            for row in lines[index + 1:]:
                if not row.split() or row.split()[0] not in LANES:
                    break
                rows.append(row.split())
            return rows
    raise Missing(f"no table headed '{header}'")


def read_summary(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Missing("the session stopped before its end")
    figures = {}

    # Whole design
    for check in ("setup", "hold"):
        match = next((re.match(rf"^{check}\s+({NUMBER})\s+({NUMBER})\s+(\d+)$", line) for line in lines
                      if re.match(rf"^{check}\s", line)), None)
        if not match:
            raise Missing(f"no {check} line")
        figures[check] = (float(match[1]), float(match[2]), int(match[3]))
    for check in ("max_delay/setup", "min_delay/hold"):
        if not any(line.startswith(f"{check} group ") for line in lines):
            raise Missing(f"no {check} path group")

    # Paths across each lane's boundary
    rows = section(lines, r"^lane\s+setup wns")
    if sorted(row[0] for row in rows) != LANES:
        raise Missing("the boundary table does not cover every lane")
    figures["boundary"] = min(min(float(row[1]), float(row[2])) for row in rows)

    # Reset release at each lane
    rows = section(lines, r"^lane\s+reset\s")
    if sorted((row[0], row[1]) for row in rows) != sorted((lane, kind) for lane in LANES
                                                          for kind in ("synchronizer", "lane")):
        raise Missing("the reset table does not cover every lane")
    figures["reset"] = min(float(row[2]) for row in rows)

    # Hops at the lane boundary
    rows = section(lines, r"^lane\s+hop\s")
    if sorted((row[0], row[1]) for row in rows) != sorted((lane, hop) for lane in LANES for hop in HOPS):
        raise Missing("the skew table does not cover every hop of every lane")
    figures["hops"] = min(min(float(row[-2]), float(row[-1])) for row in rows)
    skew = re.search(rf"^largest skew at the lane boundary ({NUMBER}) ns", "\n".join(lines), re.M)
    if skew:
        figures["skew"] = skew[1]
    elif any(line.startswith("clocks are ideal") for line in lines):
        figures["skew"] = "ideal"
    else:
        raise Missing("no skew at the lane boundary")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    rows = []
    sections = []
    faults = []
    for path in args.summaries:
        view = Path(path).parent.name
        print(f"flat: reading {path}", flush=True)
        try:
            figures = read_summary(path)
        except (Missing, OSError, ValueError, IndexError) as error:
            faults.append(f"{view}: can't read {path}: {error}")
            continue
        rows.append((view, figures))
        sections.append(f"== {view}\n{Path(path).read_text().strip()}\n")
        for key, name in (("boundary", "across a lane boundary"), ("reset", "of rst_n at a lane"),
                          ("hops", "on a boundary hop")):
            if figures[key] < 0:
                faults.append(f"{view}: negative slack {name}, {figures[key]:.3f} ns")
        for check in ("setup", "hold"):
            if figures[check][0] < 0:
                faults.append(f"{view}: {check} WNS {figures[check][0]:.3f} ns on {figures[check][2]} endpoints")

    header = Path(args.summaries[0]).read_text().splitlines() if Path(args.summaries[0]).is_file() else []
    lines = [line for line in header if line.startswith(("clocks:",))]
    lines.append("")
    lines.append(f"{'view':12s} {'setup wns':>10s} {'setup tns':>10s} {'failing':>8s} "
                 f"{'hold wns':>10s} {'hold tns':>10s} {'failing':>8s} {'rst_n':>8s} {'skew':>8s}")
    for view, figures in rows:
        setup, hold = figures["setup"], figures["hold"]
        lines.append(f"{view:12s} {setup[0]:10.3f} {setup[1]:10.3f} {setup[2]:8d} "
                     f"{hold[0]:10.3f} {hold[1]:10.3f} {hold[2]:8d} {figures['reset']:8.3f} {figures['skew']:>8s}")
    lines.append("")
    lines += faults
    lines.append("flat timing: " + ("FAIL" if faults else "PASS"))
    Path(args.out).write_text("\n".join(lines) + "\n\n" + "\n".join(sections))
    print("\n".join(lines))
    print(f"flat: wrote {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
