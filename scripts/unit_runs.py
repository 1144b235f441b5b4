#!/usr/bin/env python3
"""Runs the unit benches of a run list and the mutant kills of tests/mutants in the current tree.

A unit run passes when the simulator exits 0 and the log has no line starting with FAIL or ERROR; a run
marked 'miss' in the list must fail, and is reported as a listed miss. A mutant kill passes when its bench passes on the tree's RTL, its patch changes a copy of the
RTL, and the same bench then exits nonzero with a log line that matches the entry's 'fails' pattern.
"""

import argparse
import concurrent.futures
import glob
import os
import queue
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

KILL_KEYS = ("mutant", "top", "plusargs", "fails")


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            cpus.extend(range(int(low), int(high) + 1))
        else:
            cpus.append(int(part))
    return cpus


def read_runs(path):
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) == 4:
            fields.append("")
        if len(fields) != 5 or not all(fields[:3]) or fields[4] not in ("", "miss"):
            raise SystemExit(f"FAIL {path} line {number}: not 'name | files | top | plusargs [| miss]': {line}")
        runs.append({"name": fields[0], "files": fields[1], "top": fields[2], "plusargs": fields[3],
                     "miss": fields[4] == "miss"})
    return runs


def read_kill(path):
    entry = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, sep, value = line.partition("=")
        key = key.strip()
        if not sep or key not in KILL_KEYS or key in entry:
            raise SystemExit(f"FAIL {path} line {number}: not understood: {line}")
        entry[key] = value.strip()
    missing = [key for key in KILL_KEYS if key not in entry and key != "plusargs"]
    if missing:
        raise SystemExit(f"FAIL {path}: no {', '.join(missing)}")
    folder = Path(path).parent
    entry.setdefault("plusargs", "")
    entry["name"] = folder.name
    entry["files"] = str(folder / "files.f")
    entry["patch"] = str(folder / "mutant.patch")
    try:
        re.compile(entry["fails"])
    except re.error as error:
        raise SystemExit(f"FAIL {path}: pattern {entry['fails']!r}: {error}")
    return entry


def expand_options(args, plusargs):
    words = []
    for word in shlex.split(plusargs):
        # a random start state of one module, in the simulator's own options
        if word.startswith("@random_start="):
            seed, sep, module = word.partition("=")[2].partition(":")
            if not args.random_start or not sep or not seed.isdigit() or not module:
                raise SystemExit(f"FAIL {word}: needs SEED:MODULE and the simulator's --random-start template")
            words += shlex.split(args.random_start.format(seed=seed, module=module))
        elif word.startswith("@"):
            raise SystemExit(f"FAIL {word}: not understood")
        else:
            words.append(word)
    return words


def simulate(args, cpus, files, top, plusargs, log):
    cpu = cpus.get()
    try:
        command = ["taskset", "-c", str(cpu)] + shlex.split(args.sim) + [
            "-f", files, "--top", top, "--seed", "1"] + expand_options(args, plusargs)
        start = time.time()
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        lines = Path(log).read_text(errors="replace").splitlines()
        return status, lines, time.time() - start
    finally:
        cpus.put(cpu)


def verdict(status, lines, need_pass):
    if status is None:
        return False, "timed out"
    failed = [line for line in lines if line.startswith(("FAIL", "ERROR"))]
    passed = [line for line in lines if line.startswith("PASS")]
    if status != 0 or failed or (need_pass and not passed):
        reason = failed[0] if failed else f"exit {status}, {len(passed)} PASS lines"
        return False, reason
    ended = [line for line in lines if line.strip() and "warning" not in line]
    return True, passed[-1] if passed else (ended[-1] if ended else "exit 0")


def run_unit(args, cpus, run):
    log = os.path.join(args.out, run["name"] + ".log")
    status, lines, seconds = simulate(args, cpus, run["files"], run["top"], run["plusargs"], log)
    good, line = verdict(status, lines, False)
    if run["miss"]:
        if good:
            return False, f"FAIL {run['name']}: passes, but the list marks it a miss [{log}]"
        return True, f"MISS {run['name']}: {line} (a listed miss) [{seconds:.0f} s, {log}]"
    word = "PASS" if good else "FAIL"
    return good, f"{word} {run['name']}: {line} [{seconds:.0f} s, {log}]"


def mutant_copy(args, entry):
    root = Path(args.out) / entry["name"]
    if root.exists():
        shutil.rmtree(root)
    shutil.copytree("rtl", root / "rtl")
    with open(entry["patch"]) as handle:
        applied = subprocess.run(["patch", "-p1", "-s", "-N", "--no-backup-if-mismatch", "-r", "-", "-d", str(root)], stdin=handle,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        return None, f"{entry['patch']} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    changed = [path for path in sorted((root / "rtl").rglob("*"))
               if path.is_file() and Path("rtl", path.relative_to(root / "rtl")).read_bytes() != path.read_bytes()]
    if not changed:
        return None, f"{entry['patch']} changes no file of rtl/"
    listed = []
    for line in Path(entry["files"]).read_text().splitlines():
        stripped = line.strip()
        listed.append(str(root / stripped) if stripped.startswith("rtl/") else line)
    files = root / "files.f"
    files.write_text("\n".join(listed) + "\n")
    if not any(str(root / "rtl") in line for line in listed):
        return None, f"{entry['files']} lists no rtl/ file, so the mutant would not be simulated"
    return str(files), ", ".join(str(path.relative_to(root)) for path in changed)


def run_kill(args, cpus, entry):
    name = entry["name"]
    log = os.path.join(args.out, name + ".design.log")
    status, lines, seconds = simulate(args, cpus, entry["files"], entry["top"], entry["plusargs"], log)
    good, line = verdict(status, lines, True)
    if not good:
        return False, f"FAIL {name}: the bench does not pass on the design: {line} [{log}]"
    files, changed = mutant_copy(args, entry)
    if files is None:
        return False, f"FAIL {name}: {changed}"
    mutant_log = os.path.join(args.out, name + ".mutant.log")
    status, lines, mutant_seconds = simulate(args, cpus, files, entry["top"], entry["plusargs"], mutant_log)
    pattern = re.compile(entry["fails"])
    hits = [text for text in lines if pattern.search(text)]
    if status is None:
        return False, f"FAIL {name}: the mutant run timed out [{mutant_log}]"
    if status == 0 or not hits:
        return False, (f"FAIL {name}: mutant not killed ({entry['mutant']}): exit {status}, "
                       f"{len(hits)} lines match {entry['fails']!r} [{mutant_log}]")
    return True, (f"PASS {name}: {entry['mutant']}; design: {line} [{seconds:.0f} s]; "
                  f"mutant ({changed}): {hits[0]} [{mutant_seconds:.0f} s]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", help="run list, a line 'name | files | top | plusargs' each")
    parser.add_argument("--kills", help="glob of kill.txt files")
    parser.add_argument("--expect-kills", type=int, help="number of kill.txt files the glob must find")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="the simulator's command, before its options")
    parser.add_argument("--cpus", default="12-14")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--random-start", default="",
                        help="the simulator's options for a random start, with {seed} and {module}")
    args = parser.parse_args()
    if not args.runs and not args.kills:
        raise SystemExit("FAIL give --runs, --kills or both")

    os.makedirs(args.out, exist_ok=True)
    runs = read_runs(args.runs) if args.runs else []
    kill_files = sorted(glob.glob(args.kills)) if args.kills else []
    if args.kills and not kill_files:
        raise SystemExit(f"FAIL no kill entries match {args.kills}")
    if args.expect_kills is not None and len(kill_files) != args.expect_kills:
        raise SystemExit(f"FAIL {len(kill_files)} kill entries match {args.kills}, {args.expect_kills} expected")
    kills = [read_kill(path) for path in kill_files]

    cpus = queue.Queue()
    for cpu in cpu_list(args.cpus):
        cpus.put(cpu)
    with concurrent.futures.ThreadPoolExecutor(max_workers=cpus.qsize()) as pool:
        unit_jobs = [pool.submit(run_unit, args, cpus, run) for run in runs]
        kill_jobs = [pool.submit(run_kill, args, cpus, entry) for entry in kills]
        unit_results = [job.result() for job in unit_jobs]
        kill_results = [job.result() for job in kill_jobs]

    for _, line in unit_results + kill_results:
        print(line)
    failed = 0
    if runs:
        good = sum(result for result, _ in unit_results)
        failed += len(runs) - good
        misses = sum(run["miss"] for run in runs)
        print(f"unit_runs: {good - misses} of {len(runs) - misses} unit runs passed, {misses} listed misses, "
              f"{len(runs) - good} failed")
    if kills:
        good = sum(result for result, _ in kill_results)
        failed += len(kills) - good
        print(f"unit_runs: {good} of {len(kills)} mutants killed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
