#!/usr/bin/env python3
"""Flat timing report of every mode and corner"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    rows = []
    sections = []
    for path in args.summaries:
        text = Path(path).read_text()
        view = Path(path).parent.name
        checks = {match[0]: (float(match[1]), float(match[2]), int(match[3]))
                  for match in re.findall(r"^(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)", text, re.M)}
        if set(checks) != {"setup", "hold"}:
            sys.exit(f"flat: {path} has no setup and hold figures")
        skew = re.search(r"^largest skew at the lane boundary (-?[\d.]+) ns", text, re.M)
        rows.append((view, checks["setup"], checks["hold"], skew.group(1) if skew else "-"))
        sections.append(f"== {view}\n{text.strip()}\n")

    header = Path(args.summaries[0]).read_text().splitlines()
    lines = [line for line in header if line.startswith(("clocks:", "parasitics:"))]
    lines.append("")
    lines.append(f"{'view':12s} {'setup wns':>10s} {'setup tns':>10s} {'failing':>8s} "
                 f"{'hold wns':>10s} {'hold tns':>10s} {'failing':>8s} {'skew':>8s}")
    failed = False
    for view, setup, hold, skew in rows:
        lines.append(f"{view:12s} {setup[0]:10.3f} {setup[1]:10.3f} {setup[2]:8d} "
                     f"{hold[0]:10.3f} {hold[1]:10.3f} {hold[2]:8d} {skew:>8s}")
        failed |= setup[0] < 0 or hold[0] < 0
    lines.append("")
    lines.append("flat timing: " + ("FAIL, negative slack" if failed else "PASS"))
    report = "\n".join(lines) + "\n\n" + "\n".join(sections)
    Path(args.out).write_text(report)
    print("\n".join(lines))
    print(f"flat: wrote {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
