#!/usr/bin/env python3
"""Equivalence of a netlist with its RTL reference, by eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

EXIT_WORDS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="work folder, one per level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", help="folder of synthesis stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    parser.add_argument("--invert-gate", action="store_true",
                        help="alter the netlist copy: one NAND2 becomes an AND2")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only if eqcheck finds the netlist different")
    parser.add_argument("--label", default=None)
    return parser.parse_args()


def remove_outputs(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_run: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_run: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Keep each removed output as a wire, since cells inside still drive it
    for port in ports:
        pattern = r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_run: no output declaration of {port}")
    return text


def invert_one_gate(text):
    # Turn the first NAND2 that drives a named net into an AND2
    match = re.search(r"^(\s*)sg13g2_nand2_1(\s+\S+\s*\((?:[^;]*?))\.Y\(([^)]*)\)", text, re.M)
    if not match:
        sys.exit("eqcheck_run: no sg13g2_nand2_1 to invert")
    instance = match.group(2).split("(")[0].strip()
    altered = match.group(1) + "sg13g2_and2_1" + match.group(2) + ".X(" + match.group(3) + ")"
    print(f"eqcheck_run: inverted {instance} (sg13g2_nand2_1 to sg13g2_and2_1, output {match.group(3).strip()})",
          flush=True)
    return text[:match.start()] + altered + text[match.end():]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, args, boxes):
    constants = ", ".join(args.constant).replace("=", ": ")
    lines = [
        "input_paths:",
        f"  - {quoted(['in/reference.v', boxes])}",
        f"  - {quoted(['in/netlist.v', boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks: glitches and crossings are left to the crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    args = parse_args()
    label = args.label or args.top

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("report.json", "eqcheck.log", "run.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # Copy the reference, its black boxes and the hints
    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    boxes = "in/reference.v.boxes"
    shutil.copy(args.reference + ".boxes", os.path.join(work, boxes))
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))

    # Copy the netlist without the scan outputs
    with open(args.netlist) as handle:
        text = handle.read()
    text = remove_outputs(text, args.top, args.remove_port)
    if args.invert_gate:
        text = invert_one_gate(text)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)

    write_job(os.path.join(work, "job.yaml"), args, boxes)
    print(f"eqcheck_run: {label}: {args.netlist} against {args.reference}, "
          f"clocks {' '.join(args.clock)}, constants {' '.join(args.constant) or 'none'}", flush=True)

    # Run in the real folder and keep the verdict line
    start = time.monotonic()
    verdict = ""
    with open(os.path.join(work, "run.log"), "w") as log:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
            if "Found difference" in line or "ladder" in line or "Verdict:" in line:
                print("  " + line.rstrip()[:400], flush=True)
        code = process.wait()
    seconds = time.monotonic() - start
    words = EXIT_WORDS.get(code, f"exit {code}")
    if not verdict:
        verdict = f"exit {code}, no verdict line; see {work}/run.log"

    if args.expect_difference:
        passed = code == 1
        outcome = "the altered netlist was found different" if passed else f"expected a difference, got: {words}"
    else:
        passed = code == 0
        outcome = words
    print(f"eqcheck {label}: {'PASS' if passed else 'FAIL'} ({outcome}, exit {code}, {seconds:.0f} s)")
    if not passed:
        print(f"  {verdict[:1000]}")
        print(f"  report: {work}/report.json, log: {work}/run.log")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
