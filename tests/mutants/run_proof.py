#!/usr/bin/env python3
# Mutant equivalence proofs
import argparse
import concurrent.futures
import csv
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
PACKAGES = {"1bin": "mud_pkg.sv", "wide": "mud_pkg_wide.sv", "eco": "mud_pkg_wide.sv"}
REVISIONS = {"eco": ROOT / "eco" / "lane_enable" / "rtl.patch"}
CELL_MODELS = [ROOT / "tb" / "cells" / "sg13g2_slgcp_1.sv"]
CLOCK = HERE / "common" / "formal_clock.v"
SUFFIX = "_mutant"
print_lock = threading.Lock()


def say(label, text):
    with print_lock:
        print(f"[{label}] {text}", flush=True)


def load_config(directory):
    config_path = directory / "proof.toml"
    if not config_path.is_file():
        raise RuntimeError(f"{config_path} is missing")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    config.setdefault("engine", "abc scorr; pdr")
    config.setdefault("lemmas", [])
    config.setdefault("sources", [])
    return config


def unbounded(engine):
    words = engine.replace(";", " ").split()
    if words[0] == "abc":
        return words[-1] == "pdr"
    return words[0] == "smtbmc" and "--basecase" not in words


def declared_names(text):
    return re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE)


# Apply a grade's revision patch to a copy of rtl/, or use rtl/ itself
def grade_sources(label, grade, build):
    if grade not in REVISIONS:
        return ROOT / "rtl"
    revision = build / "revision"
    shutil.copytree(ROOT / "rtl", revision / "rtl")
    patch = REVISIONS[grade]
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], cwd=revision,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    say(label, f"applied {patch.relative_to(ROOT)} to a copy of rtl/ in {revision}")
    return revision / "rtl"


# Copy the set of one grade, and a patched and renamed copy of it
def prepare_sources(label, directory, config, grade, build):
    sources = list(config["sources"])
    for name in sources:
        if not (ROOT / "rtl" / name).is_file():
            raise RuntimeError(f"rtl/{name} does not exist")
    rtl = grade_sources(label, grade, build)

    reference = build / "reference"
    reference.mkdir(parents=True)
    shutil.copy(rtl / PACKAGES[grade], reference / "mud_pkg.sv")
    for name in sources:
        shutil.copy(rtl / name, reference / name)
    files = [reference / "mud_pkg.sv"] + [reference / name for name in sources]
    say(label, f"copied the {grade} grade's package and {len(sources)} files of rtl/ to {reference}")

    patch = directory / "mutant.patch"
    if not patch.is_file():
        return files

    tree = build / "patched"
    shutil.copytree(rtl, tree / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], cwd=tree,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    changed = sorted(path.name for path in (tree / "rtl").glob("*.sv")
                     if path.read_bytes() != (rtl / path.name).read_bytes())
    if not changed:
        raise RuntimeError(f"{patch.name} changes nothing")
    outside = [name for name in changed if name not in sources and name != PACKAGES[grade]]
    if outside:
        raise RuntimeError(f"{patch.name} changes {', '.join(outside)}, which the proof does not read")
    say(label, f"applied {patch.name}, which changes {', '.join(changed)}")

    mutant = build / "mutant"
    mutant.mkdir()
    texts = {"mud_pkg.sv": (tree / "rtl" / PACKAGES[grade]).read_text()}
    for name in sources:
        texts[name] = (tree / "rtl" / name).read_text()
    names = sorted({name for text in texts.values() for name in declared_names(text)}, key=len, reverse=True)
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    renamed = []
    for name, text in texts.items():
        path = mutant / name.replace(".sv", SUFFIX + ".sv")
        path.write_text(pattern.sub(lambda match: match.group(1) + SUFFIX, text))
        renamed.append(path)
    say(label, f"renamed {', '.join(sorted(names))} with the suffix {SUFFIX} in {mutant}")
    return files + renamed


# Write the job: both copies and the harness in one design, one clock step a phase
def write_job(directory, config, files, timeout, build):
    engine = config["engine"]
    multiclock = config.get("multiclock", True)
    options = ["mode prove", f"multiclock {'on' if multiclock else 'off'}", f"timeout {timeout}"]
    if engine.startswith("abc"):
        options.append("aigsmt z3")
    if engine.startswith("smtbmc"):
        options.append(f"depth {config.get('depth', 20)}")
    harness = (directory / config.get("harness", "proof.sv")).resolve()
    models = [HERE / name for name in config.get("models", [])]
    inputs = [CLOCK] + files + CELL_MODELS + models + [harness]
    script = [
        f"read_verilog -formal {CLOCK.name}",
        "read_slang --top proof " + " ".join(path.name for path in inputs[1:]),
        "prep -top proof",
        "flatten",
        "memory_map",
        "opt_clean",
    ]
    script += config.get("script", [])
    if multiclock:
        script += [
        # Registers without an asynchronous reset keep an arbitrary start; every other state
        # element starts at zero in both copies, which the reset of the first cycle hides
            "setattr -set start_free 1 t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce %u %u %u %u %co:+[Q] w:* %i",
            "clk2fflogic",
            "select -set free_state a:start_free %co:+$ff[D] a:clk2fflogic %i",
            "setundef -zero -init t:$ff @free_state %d",
        ]
    text = "[options]\n" + "\n".join(options) + "\n\n[engines]\n" + engine + "\n\n[script]\n" + \
        "\n".join(script) + "\n\n[files]\n" + "\n".join(str(path) for path in inputs) + "\n"
    job = build / "job.sby"
    job.write_text(text)
    return job


def run_sby(label, job, timeout):
    workdir = job.with_suffix("")
    command = ["sby", "-f", "-j", "1", str(job.name)]
    say(label, f"running sby on {job} (limit {timeout} s)")
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=job.parent, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    log = open(job.parent / "sby.log", "w")
    last_report = start
    last_line = ""
    trace = None
    for line in process.stdout:
        log.write(line)
        last_line = line.strip()
        match = re.search(r"counterexample trace(?: \[\w+\])?: (\S+)", line)
        if match and "induct" not in match.group(1):
            trace = workdir.parent / match.group(1)
        if re.search(r"(starting process|finished|Status returned|returned|DONE|ERROR|summary: engine)", line):
            say(label, line.split("] ", 1)[-1].strip())
        elif time.monotonic() - last_report > 60:
            say(label, f"{int(time.monotonic() - start)} s: {line.split('] ', 1)[-1].strip()}")
            last_report = time.monotonic()
        if time.monotonic() - start > timeout + 300:
            process.kill()
            say(label, "sby ran past its own limit and was stopped")
            break
    process.wait()
    log.close()
    elapsed = round(time.monotonic() - start, 1)
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    return status, elapsed, trace, last_line


# Count the registers that start arbitrary in each copy, from the model that sby wrote
def free_starts(job):
    model = job.with_suffix("") / "model" / "design.il"
    if not model.is_file():
        return None
    text = model.read_text()
    initialised = set(re.findall(r"attribute \\init \S+\n\s*wire (?:width \d+ )?(\S+)", text))
    counts = {}
    for cell in re.finditer(r"attribute \\clk2fflogic 1\n\s*cell \$ff \S+\n(.*?)\n\s*end", text, re.S):
        q = re.search(r"connect \\Q (\S+)", cell.group(1))
        d = re.search(r"connect \\D \\(\w+)\.", cell.group(1))
        if q and q.group(1) not in initialised:
            copy = d.group(1) if d else "harness"
            counts[copy] = counts.get(copy, 0) + 1
    return counts


def prove(directory, grade, timeout, build_root, label=None):
    directory = Path(directory).resolve()
    label = label or f"{directory.name} {grade}"
    build = build_root / grade / directory.name
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    try:
        config = load_config(directory)
        if not unbounded(config["engine"]):
            raise RuntimeError(f"engine '{config['engine']}' is not an unbounded engine")
        files = prepare_sources(label, directory, config, grade, build)
        job = write_job(directory, config, files, timeout, build)
        status, elapsed, trace, last_line = run_sby(label, job, timeout)
        counts = free_starts(job) if config.get("multiclock", True) else None
        if counts is not None:
            say(label, "registers that start arbitrary: " +
                (", ".join(f"{copy} {count}" for copy, count in sorted(counts.items())) or "none"))
    except (RuntimeError, OSError, tomllib.TOMLDecodeError) as error:
        verdict = ("UNDECIDED", 0, f"error: {error}")
    else:
        if status == "PASS":
            verdict = ("PROVED", elapsed, f"sby PASS, {config['engine']}")
        elif status == "FAIL":
            where = trace if trace else f"see {build / 'sby.log'}"
            verdict = ("FAILED", elapsed, f"counterexample {where}")
        elif status == "TIMEOUT":
            verdict = ("UNDECIDED", elapsed, f"time-out, {config['engine']}")
        else:
            verdict = ("UNDECIDED", elapsed, f"sby {status}: {last_line}")
    (build / "verdict.txt").write_text(" ".join(str(part) for part in verdict) + "\n")
    return verdict


# Run a job once a grade, also when several rows or proofs need it
def prove_once(directory, grade, timeout, build_root, done, lock):
    key = (directory.name, grade)
    with lock:
        future = done.get(key)
        owner = future is None
        if owner:
            future = concurrent.futures.Future()
            done[key] = future
    if owner:
        try:
            future.set_result(prove(directory, grade, timeout, build_root))
        except Exception as error:
            future.set_result(("UNDECIDED", 0, f"error: {error}"))
    return future.result()


# Run a proof with the lemmas that its assumptions rest on
def prove_with_lemmas(directory, grade, timeout, build_root, done, lock):
    directory = (HERE / directory).resolve() if not Path(directory).is_absolute() else Path(directory)
    parts = []
    try:
        lemmas = load_config(directory).get("lemmas", [])
    except (RuntimeError, OSError, tomllib.TOMLDecodeError) as error:
        return "UNDECIDED", 0, f"{directory.name}: {error}"
    for lemma in lemmas:
        parts.append((lemma, prove_once(HERE / lemma, grade, timeout, build_root, done, lock)))
    main = prove_once(directory, grade, timeout, build_root, done, lock)
    verdict = main[0]
    if verdict == "PROVED" and any(result[0] != "PROVED" for _, result in parts):
        verdict = "UNDECIDED"
    notes = [f"{directory.name} {main[0]} in {main[1]} s ({main[2]})"]
    notes += [f"lemma {name} {result[0]} in {result[1]} s ({result[2]})" for name, result in parts]
    return verdict, round(main[1] + sum(result[1] for _, result in parts), 1), "; ".join(notes)


def run_table(table, jobs, timeout, build_root, summary):
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    done = {}
    lock = threading.Lock()

    def run_row(row):
        label = f"{row['level']} {row['draw']} {row['number']}"
        if not row["proof"]:
            return row, ("OPEN", 0, "no proof")
        say(label, f"proof {row['proof']}, grade {row['grade']}, expected {row['expected']}")
        result = prove_with_lemmas(row["proof"], row["grade"], timeout, build_root, done, lock)
        say(label, f"{result[0]} in {result[1]} s")
        return row, result

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_row, rows))

    failed = 0
    lines = []
    for row, (verdict, elapsed, note) in results:
        expected = row["expected"].split(":")[0].strip()
        flag = ""
        if expected == "proved" and verdict != "PROVED":
            failed += 1
            flag = " (expected proved)"
        lines.append(f"{row['level']},{row['draw']},{row['number']},{row['grade']}: {verdict}{flag} "
                     f"in {elapsed} s: {note}")
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{len(results) - failed} of {len(results)} rows as expected, summary in {summary}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to the RTL, or every row of a table")
    parser.add_argument("proof", nargs="?", help="proof directory")
    parser.add_argument("--grade", choices=sorted(PACKAGES), default="1bin")
    parser.add_argument("--table", help="survivor table, every row of which is run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of each proof in seconds")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutants"))
    parser.add_argument("--summary", default=None)
    parser.add_argument("--expect", choices=["proved", "failed"], default="proved")
    args = parser.parse_args()
    build_root = Path(args.build).absolute()

    if args.table:
        summary = Path(args.summary) if args.summary else build_root / "summary.txt"
        return 0 if run_table(args.table, args.jobs, args.timeout, build_root, summary) else 1
    if not args.proof:
        parser.error("give a proof directory or --table")

    verdict, elapsed, note = prove_with_lemmas(Path(args.proof).resolve(), args.grade, args.timeout, build_root,
                                               {}, threading.Lock())
    print(f"{verdict} {Path(args.proof).name} ({args.grade}) in {elapsed} s: {note}")
    return 0 if verdict == args.expect.upper() else 1


if __name__ == "__main__":
    sys.exit(main())
