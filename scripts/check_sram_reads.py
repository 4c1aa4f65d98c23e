#!/usr/bin/env python3
"""SRAM read check of one routed level."""

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
KINDS = {"flop_data", "buffer", "other"}
READ_FIELDS = 9
SINK_FIELDS = 5
PIN = re.compile(r"^A_DOUT\[(\d+)\]$")
NUMBER = r"([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)"


class Missing(Exception):
    """A file, group or line that the check needs is absent or unreadable."""


def group(text, start):
    """Body of the Liberty group whose header begins at start."""
    opening = text.find("{", start)
    if opening < 0:
        raise Missing("unterminated Liberty group")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Missing("unterminated Liberty group")


def read_text(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what} ({path}) is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def sram_output(sram_libs, master, corner):
    """Read data width and the smallest max_capacitance of A_DOUT, in fF."""
    path = os.path.join(sram_libs, f"{master}_{corner}.lib")
    text = read_text(path, f"Liberty of {master} at {corner}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*" + NUMBER + r"\s*,\s*(ff|pf)\s*\)", text, re.IGNORECASE)
    if not unit:
        raise Missing(f"{path}: no capacitive_load_unit")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
    header = re.search(r"\bbus\s*\(\s*\"?A_DOUT\"?\s*\)", text)
    if not header:
        raise Missing(f"{path}: no bus A_DOUT")
    body = group(text, header.start())
    limits = [float(value) for value in re.findall(r"\bmax_capacitance\s*:\s*" + NUMBER, body)]
    if not limits:
        raise Missing(f"{path}: A_DOUT has no max_capacitance")
    bits = re.search(r"\bpin\s*\(\s*\"?A_DOUT\[(\d+):(\d+)\]\"?\s*\)", body)
    if not bits:
        raise Missing(f"{path}: A_DOUT has no bit range")
    width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
    return width, min(limits) * scale


def functional_data_pins(cells_text, master, cache):
    """Pins that a flop loads in normal operation, from its ff group (the test cell's, if any)."""
    if master in cache:
        return cache[master]
    header = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)", cells_text)
    pins = set()
    if header:
        body = group(cells_text, header.start())
        test = re.search(r"\btest_cell\s*\(\s*\)", body)
        if test:
            body = group(body, test.start())
        flop = re.search(r"\bff\s*\([^)]*\)", body)
        if flop:
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group(body, flop.start()))
            if state:
                pins = set(re.findall(r"[A-Za-z_]\w*", state.group(1)))
    cache[master] = pins
    return pins


def number(field, line_number, what):
    try:
        return float(field)
    except ValueError:
        raise Missing(f"line {line_number}: {what} '{field}' is not a number")


def check(report, sram_libs, cells):
    """Faults of the report as (category, text) pairs, and a summary line."""
    lines = read_text(report, "report").splitlines()
    if not lines:
        raise Missing(f"report {report} is empty")
    cells_text = read_text(cells, "cell library")
    cells_name = os.path.basename(cells)
    faults = []
    unused = []
    srams = {}
    limits = {}
    data_pins = {}
    flops = {}
    liberties = []
    done = None
    reads = 0
    order = []

    for line_number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t") if line.startswith("read\t") else line.split()
        tag = fields[0]
        if done is not None:
            raise Missing(f"line {line_number}: text after the last line")
        if tag == "database" and len(fields) == 2:
            continue
        if tag == "liberty" and len(fields) == 2:
            liberties.append(os.path.basename(fields[1]))
            continue
        if tag == "done" and len(fields) == 2 and fields[1].isdigit():
            done = int(fields[1])
            continue
        if tag == "sram" and len(fields) == 4 and fields[3].isdigit():
            name, master, count = fields[1], fields[2], int(fields[3])
            if name in srams:
                raise Missing(f"line {line_number}: SRAM {name} listed twice")
            if master not in limits:
                corner_limits = [sram_output(sram_libs, master, corner) for corner in CORNERS]
                widths = {width for width, limit in corner_limits}
                if len(widths) != 1:
                    raise Missing(f"{master}: A_DOUT width differs between corners")
                limits[master] = (widths.pop(), min(limit for width, limit in corner_limits))
                print(f"sram reads: {master} A_DOUT limit "
                      + ", ".join(f"{limit:.1f} fF {corner}" for (width, limit), corner in zip(corner_limits, CORNERS)))
            srams[name] = master
            order.append(name)
            data_pins[name] = set()
            width = limits[master][0]
            if count != width:
                faults.append(("connection", f"{name}: {count} read data pins in the layout, {width} in the Liberty"))
            continue
        if tag != "read" or len(fields) < READ_FIELDS or (len(fields) - READ_FIELDS) % SINK_FIELDS:
            raise Missing(f"line {line_number}: cannot parse '{line}'")

        name, pin, net, count, length, wire, pins, total = fields[1:READ_FIELDS]
        if name not in srams:
            raise Missing(f"line {line_number}: read pin of {name} before its SRAM line")
        if not PIN.match(pin) or pin in data_pins[name]:
            raise Missing(f"line {line_number}: pin '{pin}' of {name} is not a new read data pin")
        if not count.isdigit() or int(count) * SINK_FIELDS != len(fields) - READ_FIELDS:
            raise Missing(f"line {line_number}: sink count '{count}' does not match its sinks")
        data_pins[name].add(pin)
        reads += 1
        where = f"{name}/{pin}"
        # A bit that the logic never reads has no read register, and synthesis leaves its pin
        # open or driving nothing: list it, since there is no read to register
        if net == "-" or int(count) == 0:
            unused.append(where)
            continue
        where = f"{where} (net {net})"
        count = int(count)
        if count > 1:
            faults.append(("sink", f"{where}: {count} sinks, one register's data pin allowed"))

        known = True
        for index in range(count):
            start = READ_FIELDS + index * SINK_FIELDS
            sink, master, sink_pin, kind, capacitance = fields[start:start + SINK_FIELDS]
            if kind not in KINDS:
                raise Missing(f"line {line_number}: sink kind '{kind}' is not one of {sorted(KINDS)}")
            if kind != "flop_data":
                faults.append(("sink", f"{where}: sink {sink}/{sink_pin} ({master}) is {kind.replace('_', ' ')}"))
            elif sink_pin not in functional_data_pins(cells_text, master, flops):
                faults.append(("sink", f"{where}: {sink}/{sink_pin} ({master}) is not the flop's functional data pin"))
            if capacitance == "-":
                faults.append(("capacitance", f"{where}: input capacitance of {sink}/{sink_pin} unknown"))
                known = False
            else:
                number(capacitance, line_number, "sink capacitance")

        if length == "-":
            faults.append(("wire", f"{where}: no routed wire, so no extracted capacitance"))
            continue
        length = number(length, line_number, "length")
        wire = number(wire, line_number, "wire capacitance")
        number(pins, line_number, "pin capacitance")
        total = number(total, line_number, "total capacitance")
        if length > 0 and wire <= 0:
            faults.append(("wire", f"{where}: {length:.2f} um of wire but no extracted capacitance"))
        limit = limits[srams[name]][1]
        if known and total > limit:
            faults.append(("capacitance", f"{where}: {total:.2f} fF over the limit of {limit:.1f} fF"
                                          f" ({wire:.2f} fF wire, {length:.1f} um)"))

    if done is None:
        raise Missing("report has no last line, so the session stopped early")
    if not srams:
        raise Missing("report lists no SRAM")
    if done != reads:
        raise Missing(f"report's last line counts {done} read pins, {reads} listed")
    if cells_name not in liberties:
        raise Missing(f"report was not made with {cells_name}")
    for name in order:
        if len(data_pins[name]) != limits[srams[name]][0]:
            faults.append(("connection", f"{name}: {len(data_pins[name])} read data pins listed,"
                                         f" {limits[srams[name]][0]} expected"))
    for where in unused:
        print(f"sram reads: {where} is not read")
    return faults, f"{reads} read data pins of {len(srams)} SRAMs, {len(unused)} of them not read"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--sram-libs", required=True, help="folder of the SRAMs' Liberty files")
    parser.add_argument("--cells", required=True, help="standard cells' Liberty at the slow corner")
    parser.add_argument("--expect-fault", metavar="CATEGORY",
                        help="pass only if every fault found is of this category")
    args = parser.parse_args()

    print(f"sram reads: checking {args.report}")
    try:
        faults, summary = check(args.report, args.sram_libs, args.cells)
    except Missing as error:
        faults, summary = [("report", str(error))], "report unreadable"
    for category, text in faults:
        print(f"FAULT {category}: {text}")
    print(f"sram reads: {summary}, {len(faults)} faults")

    if args.expect_fault:
        categories = {category for category, text in faults}
        if categories == {args.expect_fault}:
            print(f"sram reads: failed on its {args.expect_fault} fault as expected")
            return 0
        print(f"sram reads: expected {args.expect_fault} faults alone, found {sorted(categories) or 'none'}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
