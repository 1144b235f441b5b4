#!/usr/bin/env python3
"""Memory BIST on the chip netlist through the JTAG port: good macro models and one stuck bit per case."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BENCH = [os.path.join(ROOT, "tb", "jtag_driver.sv"), os.path.join(HERE, "gls_bist_tb.sv")]
MODELS = os.path.join(ROOT, "tests", "xcheck", "models.f")
BONDPAD = os.path.join(ROOT, "tests", "scan_flush", "bondpad_70x70.v")

# macro instance u_core.u_NAME.u_macro, its kit model and its fail bits: BIST_STATUS bits 14:3, one per macro
# port, as the "Fail bits" table of the test access port description lists them
MACROS = {
    "seg_in": ("RM_IHPSG13_2P_512x16_c2_bm_bist", 0b000000000011),
    "seg_out": ("RM_IHPSG13_2P_512x16_c2_bm_bist", 0b000000001100),
    "fifo_b": ("RM_IHPSG13_2P_256x16_c2_bm_bist", 0b000000110000),
    "fifo_c": ("RM_IHPSG13_2P_256x16_c2_bm_bist", 0b000011000000),
    "chroma": ("RM_IHPSG13_2P_256x32_c2_bm_bist", 0b001100000000),
    "coef0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 0b010000000000),
    "coef1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 0b100000000000),
}
DONE = 0b010
PASS = 0b100
GOOD = DONE | PASS
DEFAULT_CASES = ["good"] + list(MACROS)
SELF_TEST = "seg_in"


def expected_status(case):
    return GOOD if case == "good" else (MACROS[case][1] << 3) | DONE


def check_macros(netlist):
    with open(netlist) as source:
        text = source.read()
    missing = []
    for name, (model, _) in MACROS.items():
        if not re.search(r"^\s*" + model + r"\s+\\u_core\.u_" + name + r"\.u_macro\s", text, re.M):
            missing.append(f"{model} \\u_core.u_{name}.u_macro")
    if missing:
        sys.exit("gls_bist: the netlist lacks " + ", ".join(missing))


def run_case(simulator, netlist, out, name, case, expect, disturb, timeout):
    command = shlex.split(simulator) + ["-f", MODELS, BONDPAD, netlist] + BENCH + [
        "--top", "gls_bist_tb", f"+expect={expect:04x}"]
    if case != "good":
        command.append(f"+corrupt={case}")
    if disturb:
        command.append("+disturb")
    log_path = os.path.join(out, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        log.write("command: " + " ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
            ended = "ended"
        except subprocess.TimeoutExpired:
            status, ended = None, f"no end within {timeout:.0f} s"
        except OSError as error:
            status, ended = None, f"the simulator did not start: {error}"
    seconds = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    # the line of each macro port stays in the log
    for line in lines:
        if re.match(r"(PASS|FAIL) |gls_bist:|.*error", line, re.I) and not line.startswith("gls_bist: port "):
            print(line)
    if status is None:
        print(f"FAIL {name}: {ended}")
    elif status != 0:
        print(f"FAIL {name}: the simulator exited with status {status}")
    passed = status == 0 and f"PASS {'good' if case == 'good' else case}: BIST_STATUS 0x{expect:04x}" in lines \
        and not any(line.startswith("FAIL ") for line in lines)
    print(f"gls_bist: {name} {'passed' if passed else 'failed'} in {seconds:.0f} s, log {log_path}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="a netlist of dvt_chip")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", nargs="+", choices=["good"] + list(MACROS), default=DEFAULT_CASES,
                        help="good macro models, or the macro that holds a stuck bit")
    parser.add_argument("--self-test", action="store_true",
                        help=f"the bad cases, which must fail: {SELF_TEST} holds a stuck bit but the good status is "
                        "expected; and good memories with the BIST_EN and clock pins of u_seg_in disturbed in mid-run")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds per case")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        sys.exit("gls_bist: SIMULATOR names no simulator command")
    for path in [MODELS, BONDPAD, args.netlist] + BENCH:
        if not os.path.exists(path):
            sys.exit(f"gls_bist: {path} is missing")
    check_macros(args.netlist)
    os.makedirs(args.out, exist_ok=True)

    # name, macro with a stuck bit, expected status, pins disturbed
    if args.self_test:
        runs = [(SELF_TEST + "_expect_good", SELF_TEST, GOOD, False), ("good_disturbed", "good", GOOD, True)]
    else:
        runs = [(case, case, expected_status(case), False) for case in args.cases]
    results = [run_case(simulator, args.netlist, args.out, *run, args.timeout) for run in runs]
    failed = results.count(False)
    print(f"gls_bist: {len(results) - failed} of {len(results)} cases passed on {args.netlist}")
    if failed:
        print(f"FAIL gls_bist: {failed} of {len(results)} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
