#!/usr/bin/env python3
"""Setup and hold with the metal fill as grounded neighbours, against the same layout without it.

    FILL_TOOL="LAYOUT_COMMAND" python3 scripts/fill_timing.py --def final.def --out DIR [--jobs N]
    python3 scripts/fill_timing.py --out DIR --summary [--signoff report.json]
    python3 scripts/fill_timing.py --out tests/cases/fill_timing_bad --summary --signoff tests/cases/fill_timing_bad/report.json

The first form runs flow/fill_timing.tcl in the layout tool that FILL_TOOL names: three extractions (without the
fill, with the fill as the database holds it, and with the fill as a grounded net), then static timing of every mode at the slow and the
fast corner on each, one process a step. Then, as the second form alone does, it reads the results and prints,
for every mode and corner, the slack of each and the loss to the grounded fill, the larger effect. A check fails (exit 1) where a result is
missing or unparsed, where the timing with the fill is negative, and, with --signoff, where sign-off's slack
of that mode and corner is smaller than the loss: sign-off reads no fill, so its slack must hold the loss as
margin. The folder tests/cases/fill_timing_bad holds results that break each of these, and must fail.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift", "capture", "mbist", "jtag"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
VARIANTS = ["none", "fill", "ground"]
HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(HERE), "flow", "fill_timing.tcl")
RESULT = re.compile(r"^fill_timing: (\w+) (\w+) (\w+) setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns$")
WORST = re.compile(r"^fill_timing: (\w+) (\w+) (\w+) worst (setup|hold) (-?[0-9.]+) ns (\S+) -> (\S+)$")


def step(tool, env, log):
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(tool) + [SCRIPT], env={**os.environ, **env}, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    return status, log


def run(tool, def_file, out, jobs):
    os.makedirs(out, exist_ok=True)
    base = {"FILL_DEF": def_file, "FILL_OUT": out}
    with ThreadPoolExecutor(jobs) as pool:
        extracts = [pool.submit(step, tool, {**base, "FILL_STEP": "extract", "FILL_VARIANT": variant},
                                os.path.join(out, f"extract_{variant}.out")) for variant in VARIANTS]
        for job in extracts:
            status, log = job.result()
            if status:
                print(f"fill_timing: FAIL extraction exit {status}, see {log}")
                return False
        runs = [pool.submit(step, tool, {**base, "FILL_STEP": "sta", "FILL_VARIANT": variant, "FILL_MODE": mode,
                                         "FILL_CORNER": corner}, os.path.join(out, f"sta_{variant}_{mode}_{corner}.out"))
                for variant in VARIANTS for mode in MODES for corner in CORNERS]
        failed = [log for status, log in (job.result() for job in runs) if status]
    for log in failed:
        print(f"fill_timing: FAIL timing run stopped, see {log}")
    return not failed


def summary(out, signoff):
    found, worst, faults = {}, {}, []
    for variant in VARIANTS:
        for mode in MODES:
            for corner in CORNERS:
                log = os.path.join(out, f"sta_{variant}_{mode}_{corner}.out")
                if not os.path.exists(log):
                    faults.append(f"no result of {variant} {mode} {corner}: {log} is missing")
                    continue
                for line in open(log):
                    line = line.strip()
                    match = RESULT.match(line)
                    if match and match.groups()[:3] == (variant, mode, corner):
                        found[(variant, mode, corner)] = (float(match.group(4)), float(match.group(5)))
                    match = WORST.match(line)
                    if match and match.groups()[:3] == (variant, mode, corner):
                        worst[(variant, mode, corner, match.group(4))] = (match.group(6), match.group(7))
                if (variant, mode, corner) not in found:
                    faults.append(f"no slack line for {variant} {mode} {corner} in {log}")
    figures = None
    if signoff:
        try:
            figures = json.load(open(signoff))["figures"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"sign-off's figures could not be read from {signoff}: {error}")
    print("fill_timing: mode corner: slack without fill / with the fill as extracted / with the fill grounded "
          "(loss to the grounded fill), for setup and hold; then sign-off's slack less that loss")
    for mode in MODES:
        for corner, full in CORNERS.items():
            none, fill, ground = (found.get((variant, mode, corner)) for variant in VARIANTS)
            if none is None or fill is None or ground is None:
                continue
            losses = [none[0] - ground[0], none[1] - ground[1]]
            text = f"{mode} {corner}: " + ", ".join(
                f"{kind} {none[at]:.3f} / {fill[at]:.3f} / {ground[at]:.3f} ({losses[at]:+.3f})"
                for at, kind in enumerate(("setup", "hold")))
            broken = [kind for at, kind in enumerate(("setup", "hold", "setup", "hold")) if (fill + ground)[at] < 0]
            if figures is not None:
                keys = [f"{kind}_slack_{mode}_{full}_ns" for kind in ("setup", "hold")]
                missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
                if missing:
                    faults.append(f"sign-off has no figure {', '.join(missing)}")
                else:
                    held = [figures[key] for key in keys]
                    text += f"; sign-off setup {held[0]:.3f}, hold {held[1]:.3f}"
                    for kind, margin, loss in zip(("setup", "hold"), held, losses):
                        if margin < max(loss, 0.0):
                            broken.append(f"sign-off's {kind} slack {margin:.3f} ns does not hold the fill's loss of {loss:.3f} ns")
                        else:
                            text += f", {kind} less the loss {margin - max(loss, 0.0):.3f}"
            if broken:
                faults.append(f"{mode} {corner}: " + "; ".join(
                    kind if " " in kind else f"{kind} slack with the fill is negative" for kind in sorted(set(broken))))
                text = "FAIL " + text
            print("fill_timing: " + text)
            for kind in ("setup", "hold"):
                if ("ground", mode, corner, kind) in worst:
                    start, end = worst[("ground", mode, corner, kind)]
                    print(f"fill_timing:   worst {kind} with the fill: {start} -> {end}")
    for fault in faults:
        print(f"fill_timing: FAIL {fault}")
    print(f"fill_timing: {len(faults)} failed" if faults else "fill_timing: every check passes")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--summary", action="store_true", help="only read the results in --out")
    parser.add_argument("--signoff", help="sign-off's report.json, whose slack must hold the fill's loss")
    args = parser.parse_args()
    if not args.summary:
        tool = os.environ.get("FILL_TOOL")
        if not tool or not args.def_file:
            sys.exit("fill_timing: FAIL give --def and the layout tool's command in FILL_TOOL")
        if not os.path.exists(args.def_file):
            sys.exit(f"fill_timing: FAIL no {args.def_file}")
        if not run(tool, args.def_file, args.out, args.jobs):
            sys.exit(1)
    sys.exit(0 if summary(args.out, args.signoff) else 1)


main()
