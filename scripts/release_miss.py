#!/usr/bin/env python3
"""Release misses of one level

A wide level is judged at the release bars. Where such a run fails, its run without the
release bars may stand only if every failed check is a release miss that signoff/pending
lists, as a row 'release:LEVEL:CHECK' or 'release:LEVEL:CHECK:ITEM' with its reason. This
script reads the release run's report and exits 0 only in that case.
"""

import argparse
import json
import sys
from pathlib import Path


def listed_misses(pending, level):
    misses = {}
    for line in Path(pending).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(":")
        if parts[0] == "release" and len(parts) in (3, 4) and parts[1] == level:
            misses[tuple(parts[2:])] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the release run")
    parser.add_argument("level", help="the level's name, as in its configuration")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the release run
    try:
        report = json.loads(Path(args.report).read_text())
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"release-miss: cannot read {args.report}: {error}")
        return 1
    if not report.get("release"):
        print(f"release-miss: {args.report} is not a release run")
        return 1
    print(f"release-miss: {report.get('name')} ended {verdict} at the release bars")
    if verdict == "PASS":
        print("release-miss: nothing to list, the release run stands")
        return 1

    # Match every failed item against the listed misses
    misses = listed_misses(args.pending, args.level)
    unlisted = []
    failed_checks = 0
    for name, check in checks.items():
        if check.get("status") != "fail":
            continue
        failed_checks += 1
        items = [item["name"] for item in check.get("items", []) if item.get("status") == "fail"] or [""]
        for item in items:
            key = (name, item) if (name, item) in misses else (name,)
            if key in misses:
                print(f"release-miss: {name}:{item} is listed: {misses[key]}")
            else:
                unlisted.append(f"{name}:{item}" if item else name)
    if failed_checks == 0:
        print(f"release-miss: the run ended {verdict} with no failed check; it cannot be explained by a listed miss")
        return 1
    for key in unlisted:
        print(f"release-miss: {key} failed and is not a listed release miss")
    if unlisted:
        return 1
    print(f"release-miss: every failed item of {args.level} is a listed release miss; its run without the release bars stands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
