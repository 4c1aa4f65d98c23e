#!/usr/bin/env python3
"""Four-state reset simulation of mud_top, by poppy."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TESTBENCH = "tests/reset4/reset4_tb.sv"
DONE_LINE = "reset4: no control output unknown after reset"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--design", default="designs/mud_top.json")
    parser.add_argument("--lane-design", default="designs/mud_lane.json")
    parser.add_argument("--lane-netlist", help="synthesized lane in place of its RTL")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="simulate a copy of the RTL in which SIGNAL of FILE has lost its reset")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the simulation finds an unknown output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--label", default="reset4")
    parser.add_argument("--testbench", default=TESTBENCH)
    return parser.parse_args()


def drop_reset(files, build, spec):
    # Copy the RTL and delete the one reset assignment of SIGNAL in FILE
    name, signal = spec.split(":")
    copy_dir = os.path.join(build, "rtl")
    shutil.rmtree(copy_dir, ignore_errors=True)
    os.makedirs(copy_dir)
    copied = []
    for path in files:
        target = os.path.join(copy_dir, os.path.basename(path))
        shutil.copy(path, target)
        copied.append(target)
    target = os.path.join(copy_dir, name)
    with open(target) as handle:
        text = handle.read()
    pattern = r"^\s*if \(!\w*rst_n\w*\) begin\n(?:.*\n)*?(\s*" + re.escape(signal) + r"\s*<=\s*[^;]*;\n)"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"reset4: no reset assignment of {signal} in {name}")
    text = text[:match.start(1)] + text[match.end(1):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"reset4: removed '{match.group(1).strip()}' from the reset branch of {name}", flush=True)
    return copied


def main():
    args = parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

    with open(args.design) as handle:
        files = json.load(handle)["files"]
    if args.lane_netlist:
        with open(args.lane_design) as handle:
            lane_only = {path for path in json.load(handle)["files"]
                         if not path.startswith("rtl/mud_pkg")} - {"rtl/mud_reset_sync.sv", "rtl/mud_clock_gate.sv"}
        files = [path for path in files if path not in lane_only] + [os.path.abspath(args.lane_netlist)]
    if args.drop_reset:
        files = drop_reset(files, build, args.drop_reset)

    # Kit models: SRAM behaviour, and every standard cell for the clock gate and the netlist
    options = [
        "+define+FUNCTIONAL",
        f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "-v", f"{cells}/sg13g2_stdcell.v",
        "-v", f"{cells}/sg13g2_udp.v",
    ]
    options += [os.path.abspath(path) for path in files]
    options.append(os.path.abspath(args.testbench))
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(options) + "\n")

    command = ["poppy", "sim", "-f", file_list, "--top", "reset4_tb", "--seed", str(args.seed),
               "--threads", str(args.threads), "--timescale", "1ns/1ps", "-nospecify"]
    lane = "lane netlist" if args.lane_netlist else "lane RTL"
    print(f"{args.label}: simulating mud_top ({lane}) in four states, log in {build}/sim.log", flush=True)

    start = time.monotonic()
    unknown_lines = []
    unknown_count = 0
    done = False
    with open(os.path.join(build, "sim.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "reset4:" in line or "rror" in line:
                print("  " + line.rstrip(), flush=True)
            if "is unknown at" in line:
                unknown_lines.append(line.strip())
            if DONE_LINE in line:
                done = True
            summary = re.search(r"(\d+) unknown outputs", line)
            if summary:
                unknown_count = int(summary.group(1))
        code = process.wait()
    seconds = time.monotonic() - start
    unknown_count = max(unknown_count, len(unknown_lines))

    clean = code == 0 and done and unknown_count == 0
    if args.expect_fail:
        passed = unknown_count > 0
        outcome = (f"the simulation found {unknown_count} unknown outputs, as it must" if passed
                   else f"expected unknown outputs, found none (exit {code})")
    else:
        passed = clean
        if passed:
            outcome = "no control output unknown"
        elif unknown_lines:
            outcome = f"{unknown_count} unknown outputs, first: {unknown_lines[0]}"
        else:
            outcome = f"simulation ended with exit {code} before its last check"
    print(f"{args.label}: {'PASS' if passed else 'FAIL'} ({outcome}, {seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
