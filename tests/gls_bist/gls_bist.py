#!/usr/bin/env python3
"""Memory BIST on the chip netlist through the JTAG port: good macro models and one stuck bit per case.

The bench plays the committed TAP sequences in Serial Vector Format (tap/*.svf, written by scripts/gen_svf.py)
with its SVF player: reset and IDCODE, BIST start, poll, result and error counters, then a second start and a
stop. The result file's BIST_STATUS compare carries the good word; with a stuck data bit, or a write-mask bit
stuck enabled in u_seg_out port A or u_chroma port B, that compare must fail and read exactly the case's word. The io_reset case pulses io_rst_n during the first run on good memories, then
resets both domains and runs the BIST again; both runs must read the good word.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BENCH = [os.path.join(HERE, "svf_player.sv"), os.path.join(HERE, "gls_bist_tb.sv")]
MODELS = os.path.join(ROOT, "tests", "xcheck", "models.f")
BONDPAD = os.path.join(ROOT, "tests", "scan_flush", "bondpad_70x70.v")
SVF_DIR = os.path.join(ROOT, "tap")
BAD_SVF_DIR = os.path.join(ROOT, "tests", "cases", "svf_bad")

# the instruction codes come from the generator of the SVF files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gen_svf  # noqa: E402

# the bench's plusarg of each file, and the file
SVF_FILES = {"reset": "reset_idcode.svf", "start": "bist_start.svf", "poll": "bist_poll.svf",
             "result": "bist_result.svf", "stop": "bist_stop.svf"}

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
# one write-mask bit stuck enabled in the macro model of a masked port, and the fail bit of that port alone
MASK_CASES = {
    "seg_out_mask": 0b000000000100,
    "chroma_mask": 0b001000000000,
}
DONE = gen_svf.DONE
PASS = gen_svf.PASS
GOOD = gen_svf.GOOD_STATUS
IO_RESET = "io_reset"
DEFAULT_CASES = ["good"] + list(MACROS) + list(MASK_CASES) + [IO_RESET]
SELF_TEST = "seg_in"

# the bad cases: name, macro with a stuck bit, expected status, bench plusargs, files replaced, and the
# failure lines that each must print
SELF_TESTS = [
    (SELF_TEST + "_expect_good", SELF_TEST, GOOD, [], {},
     [r"FAIL seg_in: BIST_STATUS 0x001a, expected 0x0006"]),
    ("seg_out_mask_expect_good", "seg_out_mask", GOOD, [], {},
     [r"FAIL seg_out_mask: BIST_STATUS 0x0022, expected 0x0006"]),
    ("good_disturbed", "good", GOOD, ["+disturb"], {},
     [r"FAIL seg_in A: BIST_EN changed next to MEN or BIST_MEN high", r"FAIL seg_in A: macro clock pulse of 1\.000 ns",
      r"FAIL u_clk_mux_fifo_c: core_clk to io_clk with 1\.000 ns low", r"FAIL u_clk_mux_fifo_c: io_clk to core_clk with 2\.237 ns low",
      r"FAIL u_clk_mux_fifo_c: macro clock pin high for 1\.000 ns", r"FAIL u_clk_mux_fifo_c: macro clock pin low for 1\.000 ns",
      r"FAIL u_clk_mux_fifo_c: io_clk and core_clk gates both pass their clock",
      r"FAIL u_clk_mux_fifo_c: gate output unknown", r"FAIL u_clk_mux_fifo_c: macro clock pin unknown"]),
    ("svf_wrong_code", "good", GOOD, [], {"start": os.path.join(BAD_SVF_DIR, "bist_start.svf")},
     [r"FAIL svf \S*svf_bad/bist_start\.svf line \d+: SDR 15 read 0x0, expected 0x1 mask 0x7",
      r"FAIL svf \S*svf_bad/bist_start\.svf: no BIST_CTRL scan"]),
    ("svf_not_played", "good", GOOD, [], {"poll": os.path.join(BAD_SVF_DIR, "bist_poll.svf")},
     [r"FAIL svf \S*svf_bad/bist_poll\.svf line \d+: statement LOOP is not played"]),
]


def expected_status(case):
    if case in ("good", IO_RESET):
        return GOOD
    fails = MASK_CASES[case] if case in MASK_CASES else MACROS[case][1]
    return (fails << 3) | DONE


def case_run(case):
    if case == IO_RESET:
        return (case, "good", GOOD, ["+io_reset"], {})
    return (case, case, expected_status(case), [], {})


def check_macros(netlist):
    with open(netlist) as source:
        text = source.read()
    missing = []
    for name, (model, _) in MACROS.items():
        if not re.search(r"^\s*" + model + r"\s+\\u_core\.u_" + name + r"\.u_macro\s", text, re.M):
            missing.append(f"{model} \\u_core.u_{name}.u_macro")
    for name in ("seg_in", "seg_out", "fifo_b", "fifo_c"):
        for side in ("io", "core"):
            if not re.search(r"^\s*sg13g2_slgcp_1\s+\\u_core\.u_clk_mux_" + name + r"\.u_gate_" + side + r"\.u_cell\s",
                             text, re.M):
                missing.append(f"sg13g2_slgcp_1 \\u_core.u_clk_mux_{name}.u_gate_{side}.u_cell")
    if missing:
        sys.exit("gls_bist: the netlist lacks " + ", ".join(missing))


def svf_arguments(svf_dir, replaced):
    arguments = []
    for key, name in SVF_FILES.items():
        arguments.append(f"+svf_{key}={os.path.relpath(replaced.get(key, os.path.join(svf_dir, name)))}")
    for key, instruction in (("bist_ctrl", "BIST_CTRL"), ("bist_status", "BIST_STATUS"), ("err_count", "ERR_COUNT")):
        arguments.append(f"+ir_{key}={gen_svf.INSTRUCTIONS[instruction][0]:x}")
    return arguments


def run_case(simulator, netlist, out, name, case, expect, plusargs, svf, timeout):
    command = shlex.split(simulator) + ["-f", MODELS, BONDPAD, netlist] + BENCH + [
        "--top", "gls_bist_tb", f"+expect={expect:04x}"] + svf
    if case != "good":
        command.append(f"+corrupt={case}")
    command += plusargs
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
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="a netlist of dvt_chip")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", nargs="+", choices=DEFAULT_CASES, default=DEFAULT_CASES,
                        help="good macro models, the macro that holds a stuck bit, the masked port that holds a "
                        "stuck-enabled mask bit, or io_rst_n pulses in a run on good macro models")
    parser.add_argument("--svf-dir", default=SVF_DIR, help="the folder of the five SVF files (default: tap/)")
    parser.add_argument("--self-test", action="store_true",
                        help=f"the bad cases, which must fail: {SELF_TEST} holds a stuck bit, and seg_out_mask a "
                        "stuck-enabled mask bit, but the good status is expected; good memories with the BIST_EN and clock pins of u_seg_in and the io_clk gate of "
                        "u_clk_mux_fifo_c disturbed in mid-run; a start file with a wrong instruction code; a poll file with a statement that the player "
                        "does not play. The exit status is 1 when every bad case failed with its own failure lines, "
                        "and 0 when one did not, which the -bad target then reports")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds per case")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        sys.exit("gls_bist: SIMULATOR names no simulator command")
    needed = [MODELS, BONDPAD, args.netlist] + BENCH + [os.path.join(args.svf_dir, name) for name in SVF_FILES.values()]
    if args.self_test:
        needed += [path for run in SELF_TESTS for path in run[4].values()]
    for path in needed:
        if not os.path.exists(path):
            sys.exit(f"gls_bist: {path} is missing")
    check_macros(args.netlist)
    os.makedirs(args.out, exist_ok=True)

    # name, macro with a stuck bit, expected status, bench plusargs, files replaced
    if args.self_test:
        runs = [run[:5] for run in SELF_TESTS]
    else:
        runs = [case_run(case) for case in args.cases]
    results = []
    for name, case, expect, plusargs, replaced in runs:
        results.append(run_case(simulator, args.netlist, args.out, name, case, expect, plusargs,
                                svf_arguments(args.svf_dir, replaced), args.timeout))
    failed = [passed for passed, _ in results].count(False)
    print(f"gls_bist: {len(results) - failed} of {len(results)} cases passed on {args.netlist}")
    if failed:
        print(f"FAIL gls_bist: {failed} of {len(results)} cases failed")
    if not args.self_test:
        return 1 if failed else 0

    # every bad case must fail, and with its own failure lines
    missed = 0
    for (name, *_, patterns), (passed, lines) in zip(SELF_TESTS, results):
        absent = [pattern for pattern in patterns if not any(re.match(pattern, line) for line in lines)]
        if passed or absent:
            missed += 1
            print(f"gls_bist: self-test {name} was not caught: " + ("it passed" if passed else "no line " + ", ".join(absent)))
        else:
            print(f"gls_bist: self-test {name} failed as it must")
    print(f"gls_bist: self-test: {len(SELF_TESTS) - missed} of {len(SELF_TESTS)} bad cases failed as they must")
    return 0 if missed else 1


if __name__ == "__main__":
    sys.exit(main())
