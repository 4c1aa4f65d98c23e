#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

DOMAINS = {"clk": 0, "reg_clk": 1}


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        # The database escapes the brackets of flattened names
        line = line.replace("\\[", "[").replace("\\]", "]")
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = {"domain": words[2], "length": int(words[3]), "steps": []}
            chains[int(words[1])] = current
        elif words[0] == "flop":
            current["steps"].append(("flop", words[1], words[2]))
        elif words[0] == "block":
            current["steps"].append(("block", words[1], int(words[2]), int(words[3])))
    return chains


def chain_flops(chain, block_chains):
    """Flops of a chain in order from its scan input, as (name, data source), blocks expanded"""
    flops = []
    for step in chain["steps"]:
        if step[0] == "flop":
            flops.append((step[1], step[2]))
        else:
            _, instance, index, length = step
            inner = block_chains.get(index) if block_chains else None
            if inner is None or inner["length"] != length:
                flops.extend((f"{instance}/chain{index}[{k}]", "unknown") for k in range(length))
            else:
                flops.extend((f"{instance}/{name}", source) for name, source in chain_flops(inner, None))
    return flops


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def prepare_netlist(source, target, break_flop=None):
    """Copy a netlist, renaming instances that share a name with a net, which Verilator rejects"""
    text = Path(source).read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        cut = match.end(2) - match.start(0)
        return match.group(0)[:cut] + "_cell" + match.group(0)[cut:]

    text = re.sub(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", rename, text, flags=re.M)

    if break_flop:
        # Tie the scan input of one flop low, as a broken chain would be
        pattern = r"^\s*sg13g2_sdf\w+\s+" + re.escape(verilog_name(break_flop).rstrip()) + r"(_cell)?\s*\("
        found = re.search(pattern, text, re.M)
        if not found:
            sys.exit(f"scan: flop {break_flop} not found in {source}")
        end = text.find(";", found.start())
        instance = text[found.start():end]
        broken, count = re.subn(r"\.SCD\((.*?)\)(?=\s*[,)])", ".SCD(1'b0)", instance, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"scan: flop {break_flop} has no scan input")
        text = text[:found.start()] + broken + text[end:]
        print(f"scan: tied the scan input of {break_flop} low in {target}")

    Path(target).write_text(text)
    if renamed:
        print(f"scan: renamed {renamed} instances of {Path(source).name} that share a name with a net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--captures", type=int, default=4)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--expect-broken", action="store_true")
    args = parser.parse_args()

    if args.runs < 3:
        sys.exit("scan: unknown captured bits show only as differences between runs, so at least three are needed")
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    block_chains = read_chains(args.block_chains) if args.block_chains else None
    flops = {chain: chain_flops(chains[chain], block_chains) for chain in chains}
    for chain in sorted(chains):
        entry = chains[chain]
        if entry["domain"] not in DOMAINS:
            sys.exit(f"scan: chain {chain} is on no known clock ({entry['domain']})")
        print(f"scan: chain {chain} on {entry['domain']}, {entry['length']} flops")

    # The longest chain sets the shift cycles of a pattern; none may be longer than a block's own
    longest = max(entry["length"] for entry in chains.values())
    print(f"scan: {len(chains)} chains, the longest has {longest} flops, so a pattern takes {longest} shift cycles")
    if block_chains:
        limit = max(entry["length"] for entry in block_chains.values())
        over = [chain for chain in sorted(chains) if chains[chain]["length"] > limit]
        if over:
            sys.exit(f"scan: chains {', '.join(map(str, over))} are longer than the longest block chain "
                     f"({limit} flops)")
        print(f"scan: no chain is longer than the longest block chain ({limit} flops)")

    # Copy the netlists, with one chain broken where asked
    break_flop = None
    if args.break_chain is not None:
        chain_names = [step[1] for step in chains[args.break_chain]["steps"] if step[0] == "flop"]
        if not chain_names:
            sys.exit(f"scan: chain {args.break_chain} has no flop of this level to break")
        break_flop = chain_names[len(chain_names) // 2]
    netlists = []
    for index, netlist in enumerate(args.netlist):
        target = build / f"netlist{index}.v"
        prepare_netlist(netlist, target, break_flop if index == 0 else None)
        netlists.append(str(target))

    # Build
    start = time.time()
    define = ["+define+SCAN_TOP"] if args.level == "top" else []
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "+define+FUNCTIONAL", *define, "--top-module", "scan_tb", "-Mdir", str(build / "obj"),
               *args.model, *netlists, args.testbench]
    print(f"scan: building the {args.level} testbench in {build}")
    with open(build / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print((build / "build.log").read_text()[-3000:])
        sys.exit("scan: the build failed")
    print(f"scan: built in {time.time() - start:.0f} s")

    # Run from several start states: every flop and memory bit at 0, then at 1, then at random.
    # A captured bit that differs between runs depends on a state that scan did not set.
    starts = ["zeros", "ones"] + [f"seed {run}" for run in range(1, args.runs - 1)]
    plusargs = []
    for chain, entry in chains.items():
        plusargs += [f"+length{chain}={entry['length']}", f"+domain{chain}={DOMAINS[entry['domain']]}"]
    plusargs.append(f"+captures={args.captures}")
    shift = {chain: [] for chain in chains}
    captures = {chain: [] for chain in chains}
    for run, state in enumerate(starts, 1):
        start = time.time()
        log_path = build / f"run{run}.log"
        reset = {"zeros": 0, "ones": 1}.get(state, 2)
        with open(log_path, "w") as log:
            subprocess.run([str(build / "obj" / "Vscan_tb"), f"+verilator+seed+{run}",
                            f"+verilator+rand+reset+{reset}", *plusargs], stdout=log, stderr=subprocess.STDOUT)
        text = log_path.read_text()
        if "SCAN done" not in text:
            print(text[-2000:])
            sys.exit(f"scan: run {run} did not finish")
        for match in re.finditer(r"^SCAN chain (\d+) shift (pass|FAIL)(.*)$", text, re.M):
            shift[int(match.group(1))].append((match.group(2), match.group(3).strip()))
        for match in re.finditer(r"^CAPTURE (\d+) (\d+) ([01]*)$", text, re.M):
            captures[int(match.group(2))].append((int(match.group(1)), match.group(3)))
        print(f"scan: run {run} from {state} finished in {time.time() - start:.0f} s")

    # Judge each chain: every shift exact, every captured bit the same from every start state
    passed = 0
    failed = 0
    broken = []
    for chain in sorted(chains):
        entry = chains[chain]
        problems = []
        results = shift[chain]
        if len(results) != args.runs:
            problems.append(f"shift result missing in {args.runs - len(results)} runs")
        for verdict, detail in results:
            if verdict != "pass":
                problems.append(f"shift {detail}")
                break
        patterns = {}
        for pattern, bits in captures[chain]:
            patterns.setdefault(pattern, []).append(bits)
        if sorted(patterns) != list(range(args.captures)) or \
                any(len(runs) != args.runs or any(len(b) != entry["length"] for b in runs) for runs in patterns.values()):
            problems.append("capture missing or short")
        else:
            unknown = sorted({k for runs in patterns.values() for k in range(entry["length"])
                              if len({b[k] for b in runs}) > 1})
            if unknown:
                listed = [flops[chain][entry["length"] - 1 - k] for k in unknown]
                with open(build / f"unknown_chain{chain}.txt", "w") as listing:
                    listing.writelines(f"{name} {source}\n" for name, source in listed)

                # A read register captures what its SRAM holds, which is not scan state: mask
                # those bits, as a pattern generator would, and fail on any other
                from_logic = [name for name, source in listed if source != "memory"]
                masked = len(listed) - len(from_logic)
                if masked:
                    print(f"scan: chain {chain}: {masked} captured bits at SRAM read registers masked")
                if from_logic:
                    problems.append(f"{len(from_logic)} captured bits unknown outside the SRAM read registers, "
                                    f"for example {', '.join(from_logic[:2])}")
        if problems:
            failed += 1
            if any(p.startswith("shift") for p in problems):
                broken.append(chain)
            print(f"chain {chain:2d} {entry['domain']:7s} {entry['length']:5d} flops  FAIL  {'; '.join(problems)}")
        else:
            passed += 1
            print(f"chain {chain:2d} {entry['domain']:7s} {entry['length']:5d} flops  pass")
    print(f"{passed} passed, {failed} failed")

    if args.expect_broken:
        if broken == [args.break_chain]:
            print(f"scan: chain {args.break_chain} was found broken, and only it, as expected")
            return 0
        print(f"scan: expected chain {args.break_chain} alone to fail the shift, found {broken}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
