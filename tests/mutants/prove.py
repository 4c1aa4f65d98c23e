#!/usr/bin/env python3
"""Formal runs of mutant survivors

Each directory under tests/mutants/ holds one mutation: mutant.patch, a harness and one or
more SymbiYosys jobs (*.sby). A job reads the unmodified sources as rtl/NAME.sv, the mutated
copy as mutant/NAME.sv (every module of a patched file renamed NAME_mutant, also where the
mutated copy instantiates it) and the clock gate's cell model as cells/NAME.sv. A survivor
is proved when every job of its directory ends PASS in prove mode.
"""

import argparse
import csv
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
GRADES = ("1bin", "wide", "eco")


def patched_files(patch_text):
    return [m.group(1) for m in re.finditer(r"^\+\+\+ b/(\S+)", patch_text, re.M)]


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", str(folder), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")


def lay_out(proof, grade, out):
    """Copy the grade's sources, the mutated copy and the harness into out."""
    if out.exists():
        shutil.rmtree(out)
    tree = out / "tree"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if grade in ("wide", "eco"):
        shutil.copy(ROOT / "rtl" / "mud_pkg_wide.sv", tree / "rtl" / "mud_pkg.sv")
    if grade == "eco":
        apply_patch(ROOT / "eco" / "lane_enable" / "rtl.patch", tree)
    shutil.copytree(tree / "rtl", out / "rtl")
    shutil.copytree(ROOT / "tb" / "cells", out / "cells")

    # Mutate a copy, then rename the modules of each patched file throughout it
    patch = proof / "mutant.patch"
    apply_patch(patch, tree)
    changed = patched_files(patch.read_text())
    if not changed or any(not name.startswith("rtl/") for name in changed):
        raise RuntimeError(f"{patch} must change files under rtl/ only")
    shutil.copytree(tree / "rtl", out / "mutant")
    modules = []
    for name in changed:
        modules += re.findall(r"^\s*module\s+(\w+)", (tree / name).read_text(), re.M)
    for source in (out / "mutant").glob("*.sv"):
        text = source.read_text()
        for module in modules:
            text = re.sub(rf"\b{module}\b(?=\s*(#|\(|\w))", f"{module}_mutant", text)
        source.write_text(text)
    shutil.rmtree(tree)

    for item in proof.iterdir():
        if item.suffix in (".sv", ".sby", ".v"):
            shutil.copy(item, out / item.name)
    return modules


def read_status(job_dir):
    status = job_dir / "status"
    if not status.exists():
        return None
    return status.read_text().split()[0] if status.read_text().split() else None


def run_job(proof, job, grade, out_root, timeout):
    """Run one job; return (verdict, detail, seconds)."""
    out = out_root / f"{proof.name}.{grade}" / job
    start = time.time()
    try:
        sby_text = (proof / f"{job}.sby").read_text()
        if not re.search(r"^\s*mode\s+prove\s*$", sby_text, re.M):
            return "UNDECIDED", f"{job}.sby is not in prove mode", 0.0
        lay_out(proof, grade, out)
        with open(out / "run.log", "w") as log:
            result = subprocess.run(["timeout", str(timeout), "sby", "-f", f"{job}.sby"], cwd=out,
                                    stdout=log, stderr=subprocess.STDOUT)
    except (OSError, RuntimeError) as error:
        return "UNDECIDED", str(error), time.time() - start
    seconds = time.time() - start
    status = read_status(out / job)
    if result.returncode == 124:
        return "UNDECIDED", f"timed out after {timeout} s", seconds
    if status == "PASS" and result.returncode == 0:
        return "PROVED", "sby status PASS", seconds
    if status == "FAIL":
        traces = sorted(str(p) for p in (out / job).glob("engine_*/trace*.vcd"))
        return "FAILED", "counterexample " + (traces[0] if traces else "(no trace written)"), seconds
    tail = (out / "run.log").read_text().strip().splitlines()[-1:] if (out / "run.log").exists() else []
    return "UNDECIDED", f"sby status {status}, exit {result.returncode}: {' '.join(tail)}", seconds


def prove_toml(proof, grade, out_root, timeout):
    """Run a directory that run_proof.py builds from its proof.toml."""
    print(f"mutant-proof: {proof.name} ({grade}) from proof.toml started", flush=True)
    start = time.time()

    # Give each run its own build folder, since parallel runs would otherwise share the lemmas' folders
    result = subprocess.run([sys.executable, str(HERE / "run_proof.py"), str(proof), "--grade", grade,
                             "--timeout", str(timeout), "--build", str(out_root / "toml" / f"{proof.name}.{grade}")],
                            capture_output=True, text=True)
    seconds = time.time() - start
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    verdict = last.split()[0] if last.split() and last.split()[0] in ("PROVED", "FAILED", "UNDECIDED") else "UNDECIDED"
    detail = last.split(": ", 1)[-1] if last else f"no verdict, exit {result.returncode}"
    print(f"mutant-proof: {proof.name} ({grade}) from proof.toml: {verdict} in {seconds:.0f} s, {detail}", flush=True)
    return verdict, [("proof.toml", verdict, detail, seconds)]


def prove(proof, grade, out_root, timeout):
    """Run every job of one directory; the mutation is proved only if all prove."""
    if (proof / "proof.toml").exists():
        return prove_toml(proof, grade, out_root, timeout)
    jobs = sorted(p.stem for p in proof.glob("*.sby"))
    if not jobs:
        return "UNDECIDED", [("-", "UNDECIDED", f"no .sby job in {proof}", 0.0)]
    results = []
    for job in jobs:
        print(f"mutant-proof: {proof.name} ({grade}) job {job} started", flush=True)
        verdict, detail, seconds = run_job(proof, job, grade, out_root, timeout)
        print(f"mutant-proof: {proof.name} ({grade}) job {job}: {verdict} in {seconds:.0f} s, {detail}", flush=True)
        results.append((job, verdict, detail, seconds))
    verdicts = {verdict for _, verdict, _, _ in results}
    if verdicts == {"PROVED"}:
        return "PROVED", results
    if "FAILED" in verdicts:
        return "FAILED", results
    return "UNDECIDED", results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=str(HERE / "survivors.csv"))
    parser.add_argument("--proof", help="run one directory instead of the table")
    parser.add_argument("--grade", choices=GRADES, default="wide")
    parser.add_argument("--expect", choices=("PROVED", "FAILED"), default="PROVED")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutants"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out_root = Path(args.out).resolve()
    out_root.mkdir(parents=True, exist_ok=True)

    # One directory on request
    if args.proof:
        verdict, _ = prove(Path(args.proof).resolve(), args.grade, out_root, args.timeout)
        print(f"mutant-proof: {Path(args.proof).name} ({args.grade}): {verdict}, expected {args.expect}")
        return 0 if verdict == args.expect else 1

    # Every directory that the table names, once a grade
    rows = list(csv.DictReader(open(args.table)))
    runs = sorted({(row["proof"], row["grade"]) for row in rows if row["proof"]})
    for name, grade in runs:
        if not ((HERE / name / "mutant.patch").exists() or (HERE / name / "proof.toml").exists()) or grade not in GRADES:
            print(f"mutant-proof: {args.table} names {name} ({grade}), which has no mutant.patch or no such grade")
            return 1
    print(f"mutant-proof: {len(runs)} proofs for {len(rows)} survivors, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(prove, HERE / run[0], run[1], out_root, args.timeout) for run in runs}
        outcome = {run: future.result() for run, future in futures.items()}

    # Summary, and a verdict against the table's expectations
    lines = []
    misses = 0
    for row in rows:
        key = (row["proof"], row["grade"])
        verdict = outcome[key][0] if row["proof"] else "NONE"
        expected = row["expected"]
        ok = {"proved": verdict == "PROVED", "differs": verdict == "FAILED"}.get(expected, True)
        misses += not ok
        jobs = "; ".join(f"{job} {v} {s:.0f} s" for job, v, _, s in outcome.get(key, (None, []))[1])
        lines.append(f"{row['level']} {row['draw']} {row['number']}: {verdict} (expected {expected})"
                     f"{' MISS' if not ok else ''} [{row['proof'] or 'no proof'}: {jobs}]")
    summary = out_root / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"mutant-proof: {len(rows) - misses} of {len(rows)} survivors as expected; summary in {summary}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
