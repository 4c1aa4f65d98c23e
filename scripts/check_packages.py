#!/usr/bin/env python3
"""Package check of the two grades."""

import argparse
import difflib
import re
import sys

SIZING = "BINS_PER_CYCLE"
SIZING_LINE = re.compile(r"^(\s*localparam\b[^=;,]*\b" + SIZING + r"\s*=\s*)([^=;,]+?)(\s*;.*)$", re.S)
CONSTANT = re.compile(r"^\s*localparam\b([^=;]*?)\s*\b(\w+)\s*=\s*(.+?)\s*;")


class Failed(Exception):
    """The packages differ where they must not, or a package can't be read."""


def read_lines(path):
    try:
        with open(path, encoding="utf-8", newline="") as handle:
            lines = handle.read().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError) as error:
        raise Failed(f"{path}: can't be read ({error})") from error
    if not lines:
        raise Failed(f"{path}: empty")
    return lines


def keys(path, lines):
    """Each line as it must compare, with the title and the sizing value masked."""
    result = []
    sizing = []
    for number, line in enumerate(lines, start=1):
        if number == 1 and line.lstrip().startswith("//"):
            result.append("title comment")
            continue
        match = SIZING_LINE.match(line)
        if match:
            sizing.append((number, match.group(2)))
            result.append(match.group(1) + "<value>" + match.group(3))
            continue
        if re.search(r"\b" + SIZING + r"\s*=(?!=)", line.split("//")[0]):
            raise Failed(f"{path} line {number}: {SIZING} is set in a form the check does not read: {line.strip()}")
        result.append(line)

    if not sizing:
        raise Failed(f"{path}: no localparam {SIZING}")
    if len(sizing) > 1:
        numbers = ", ".join(str(number) for number, _ in sizing)
        raise Failed(f"{path}: {SIZING} is declared more than once, on lines {numbers}")
    return result, sizing[0]


def shown(line):
    return repr(line.rstrip("\r\n")) if line.strip() else f"a blank line {line!r}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="the 1-bin grade's package")
    parser.add_argument("other", help="the package that must match it but for the sizing value")
    args = parser.parse_args()

    # Read both packages
    try:
        released_lines = read_lines(args.released)
        other_lines = read_lines(args.other)
        released_keys, released_sizing = keys(args.released, released_lines)
        other_keys, other_sizing = keys(args.other, other_lines)
    except Failed as error:
        print(f"FAIL {error}")
        return 1
    print(f"comparing {args.released} ({len(released_lines)} lines) with {args.other} ({len(other_lines)} lines)")
    print(f"  title lines, allowed to differ: {shown(released_lines[0])} and {shown(other_lines[0])}")
    print(f"  {SIZING}, allowed to differ: {released_sizing[1]} (line {released_sizing[0]}) and "
          f"{other_sizing[1]} (line {other_sizing[0]})")

    # List the constants that must be equal
    for line in released_lines:
        match = CONSTANT.match(line)
        if match and match.group(2) != SIZING:
            print(f"  {match.group(2)}: type '{match.group(1).strip()}', value {match.group(3)}")

    # Compare line by line, aligned so that a line added or dropped is named alone
    faults = []
    matcher = difflib.SequenceMatcher(None, released_keys, other_keys, autojunk=False)
    for tag, released_start, released_end, other_start, other_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        pairs = max(released_end - released_start, other_end - other_start)
        for offset in range(pairs):
            released_index = released_start + offset
            other_index = other_start + offset
            if released_index < released_end and other_index < other_end:
                faults.append(f"{args.other} line {other_index + 1}: {shown(other_lines[other_index])} differs from "
                              f"{args.released} line {released_index + 1}: {shown(released_lines[released_index])}")
            elif released_index < released_end:
                faults.append(f"{args.released} line {released_index + 1}: {shown(released_lines[released_index])} "
                              f"has no counterpart in {args.other}")
            else:
                faults.append(f"{args.other} line {other_index + 1}: {shown(other_lines[other_index])} "
                              f"has no counterpart in {args.released}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"package check: FAIL, {len(faults)} line{'s differ' if len(faults) > 1 else ' differs'} beyond the title "
              f"and {SIZING}")
        return 1
    print(f"package check: PASS, the packages match but for the title and {SIZING}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
