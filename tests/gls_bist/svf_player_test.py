#!/usr/bin/env python3
"""The bench's SVF player alone, without the chip: it must play every generated TAP sequence without a
statement it does not understand, and must report, and not play, each statement and file of the bad cases.

Usage: SIMULATOR="..." svf_player_test.py --out DIR [--svf-dir tap]
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BENCH = [os.path.join(HERE, "svf_player.sv"), os.path.join(HERE, "svf_player_tb.sv")]
BAD = os.path.join(ROOT, "tests", "cases", "svf_bad")

# bad file: the failure lines it must print (line number, text), and the count of statements reported
BAD_CASES = {
    "unsupported.svf": [
        (3, "STATE while TRST is ON (jtag_trst_n low)"),
        (7, "TDI sets bits above its length of 8"),
        (8, "SDR 16 without TDI, and no earlier SDR of that length"),
        (9, "TDI holds 'G', not a hex digit"),
        (10, "RUNTEST counts are played in TCK cycles only"),
        (11, "RUNTEST of 20 TCK cycles exceeds its MAXIMUM"),
        (12, "RUNTEST is played in IDLE only"),
        (13, "STATE is played with one of RESET and IDLE only"),
        (14, "ENDDR is played with IDLE only"),
        (15, "TRST is played with ON or OFF only"),
        (16, "HDR is played with length 0 only"),
        (17, "the bench's TCK of 20.0 MHz is faster than FREQUENCY 1.0E+07 HZ"),
        (18, "SDR needs a length from 1 to 64"),
        (19, "statement PIO is not played"),
        (20, "SDR gives TDI twice"),
        (21, "SDR needs a bracketed value after each of TDI, TDO, MASK and SMASK"),
        (22, "SDR has no field TDX"),
        (23, "RUNTEST ENDSTATE is played with IDLE only"),
        (24, "RUNTEST without a count or a time"),
        (25, "RUNTEST does not take 'EXTRA' there"),
        (26, "FREQUENCY needs a frequency and HZ"),
        (27, "TDI needs a bracketed hex value, not '1'"),
    ],
    "unclosed.svf": [(3, "a bracketed value is not closed at the end of the file")],
    "unterminated.svf": [(3, "the last statement has no ';'")],
    "empty.svf": [(0, "the file holds no statement")],
    "empty_statement.svf": [(3, "an empty statement")],
    "stray_bracket.svf": [(3, "a closing bracket without an opening one")],
    "no_such_file.svf": [(0, "the file cannot be read")],
}
FIRST = "reset_idcode.svf"
SUMMARY = re.compile(r"svf_player_tb: (.*): (\d+) statements not understood or not supported, (\d+) scans")


def play(simulator, path, log_path, before=None):
    command = shlex.split(simulator) + BENCH + ["--top", "svf_player_tb", f"+svf={os.path.relpath(path)}"]
    if before:
        command.append(f"+before={os.path.relpath(before)}")
    with open(log_path, "w") as log:
        log.write("command: " + " ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=120).returncode
        except (subprocess.TimeoutExpired, OSError) as error:
            return None, [f"the simulator did not end: {error}"]
    with open(log_path) as log:
        lines = log.read().splitlines()
    return status, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--svf-dir", default=os.path.join(ROOT, "tap"))
    args = parser.parse_args()
    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        sys.exit("svf_player_test: SIMULATOR names no simulator command")
    os.makedirs(args.out, exist_ok=True)
    failed = 0

    good = sorted(name for name in os.listdir(args.svf_dir) if name.endswith(".svf"))
    if not good:
        print(f"FAIL svf_player_test: no .svf file in {args.svf_dir}")
        failed += 1
    # each file after the reset sequence, which releases jtag_trst_n and leaves the port in Run-Test/Idle
    first = os.path.join(args.svf_dir, FIRST)
    if FIRST not in good:
        print(f"FAIL svf_player_test: no {FIRST} in {args.svf_dir}")
        failed += 1
    for name in good:
        status, lines = play(simulator, os.path.join(args.svf_dir, name), os.path.join(args.out, "good_" + name + ".log"),
                             None if name == FIRST else first)
        summary = next((SUMMARY.match(line) for line in lines if SUMMARY.match(line)), None)
        problems = [line for line in lines if line.startswith("FAIL ")]
        if status != 0 or summary is None or summary.group(2) != "0" or int(summary.group(3)) == 0 or problems:
            print(f"FAIL svf_player_test: {name} is not played whole: " + "; ".join(problems or [f"status {status}"]))
            failed += 1
        else:
            print(f"svf_player_test: {name} played, {summary.group(3)} scans")

    for name, expected in BAD_CASES.items():
        path = os.path.join(BAD, name)
        status, lines = play(simulator, path, os.path.join(args.out, "bad_" + name + ".log"))
        reported = [line for line in lines if line.startswith("FAIL svf ")]
        missing = [f"line {number}: {text}" for number, text in expected
                   if f"FAIL svf {os.path.relpath(path)} line {number}: {text}" not in reported]
        summary = next((SUMMARY.match(line) for line in lines if SUMMARY.match(line)), None)
        played = summary is None or summary.group(3) != "0"
        if status != 0 or missing or len(reported) != len(expected) or played:
            print(f"FAIL svf_player_test: {name}: {len(reported)} failure lines for {len(expected)} expected"
                  + ("; missing " + "; ".join(missing) if missing else "") + ("; scans were played" if played else ""))
            for line in reported:
                print("  " + line)
            failed += 1
        else:
            print(f"svf_player_test: {name}: the {len(expected)} failure lines, nothing played")
    total = len(good) + len(BAD_CASES)
    print(f"svf_player_test: {total - failed} of {total} files as they must be")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
