#!/usr/bin/env python3
# Kit's antenna deck with a diode counted only where it is joined

# The kit's deck asks once, for a gate's whole net, whether a diode is on it, and then judges
# the ratio after every metal against the limit with a diode. A diode that only a higher metal
# joins does not protect the gate while the lower metals are etched. This copy counts a metal's
# area only where no diode is joined up to that metal, and judges every ratio against the limit
# without a diode.

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.rdb as rdb

EDITS = [
    # No net is taken as protected as a whole
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    # Each metal's ratio sees the diodes joined so far
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)\""),
    # Look for the rule tables beside the kit's deck
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = File.expand_path('{kit}')"),
]


def write_deck(kit_deck, out):
    text = Path(kit_deck).read_text()
    for old, new in EDITS:
        new = new.replace("{kit}", str(Path(kit_deck).parent))
        if text.count(old) != 1:
            sys.exit(f"strict_antenna: {kit_deck} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Write the strict copy of the deck
    # The deck resolves relative paths against the input's folder
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_strict.drc"
    write_deck(args.kit_deck, deck)

    # Run it on the whole layout
    report_path = work / "antenna_strict.lyrdb"
    report_path.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.cell}",
               "-rd", f"report={report_path}", "-rd", f"threads={args.threads}"]
    print("strict_antenna: " + " ".join(command), flush=True)
    with open(work / "antenna_strict.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ))
    if result.returncode != 0 or not report_path.exists():
        sys.exit(f"strict_antenna: the deck ended with {result.returncode}; see {work / 'antenna_strict.log'}")

    # Count the markers of each rule
    report = rdb.ReportDatabase("")
    report.load(str(report_path))
    counts = {}
    places = {}
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        counts[rule] = counts.get(rule, 0) + 1
        if rule not in places:
            values = [value.to_s() for value in item.each_value()]
            places[rule] = values[0][:120] if values else ""
    rules = sum(1 for _ in report.each_category())
    lines = [f"{args.cell}: strict antenna deck on {Path(args.gds).name}, {rules} rules"]
    for rule in sorted(counts):
        lines.append(f"  {rule}: {counts[rule]} markers, first at {places[rule]}")
    markers = sum(counts.values())
    verdict = "FAIL" if markers else "PASS"
    lines.append(f"{args.cell} strict antenna deck: {markers} markers: {verdict}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
