#!/usr/bin/env python3
"""Print the chip's port timing at the pads, per corner, as a reStructuredText table for the Integration
notes (section Port timing at the pads).

The figures are read from the hand-off timing models, build/views/dvt_chip_CORNER.lib (make views), one
for each of the slow, typical and fast corners, at the conditions of the functional constraints: the
ports' input transition (1.5 ns) on data and clock pins and the board's load (10 pF) on outputs. For each
port group the table gives the worst pin of the group:

  input setup    the largest setup requirement of a pin against the rising clock edge at its pad
  input hold     the largest hold requirement
  clock-to-out   the longest delay from the clock edge at its pad to an output pin (late arcs), and the
                 shortest (early arcs, the groups with an sdf_cond)

The models' setup and hold tables hold the constraints' derates already; their delay arcs do not, since a
top that reads a model derates its arcs as any cell's. The clock-to-out figures are therefore the late arcs
times the late cell derate (1.05) and the early arcs times the early cell derate (0.95), both read from
constraints/board.sdc; this is how the run record Hand-off views compares the slow model with sign-off.

Each figure is held against the board's budget in the specification's limits (signoff/dvt_chip.limits.toml,
func mode): clock period P, setup and hold uncertainty Us and Uh, input delay Imax and Imin, output delay
Omax and Omin (JTAG: percent of the period):

  setup          at most P - Imax - Us
  hold           at most Imin - Uh
  clock-to-out   longest at most P - Omax - Us; shortest at least Uh - Omin

The table's last column is the least margin over the three corners.

The script fails (exit 1) when a model file is missing or does not parse, when a group does not have its
number of pins, when a pin lacks its arc or its table, when a table value is not a number, when a budget
cannot be read, or when a figure misses its budget. --bad runs four bad inputs (a missing corner, a
removed arc, a word in a table, a clock-to-out 25 ns late) and succeeds only if each of them fails.

Usage: integration_timing.py [--views build/views] [--out FILE]
       integration_timing.py --bad
"""

import argparse
import fnmatch
import pathlib
import re
import shutil
import sys
import tempfile
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from views_check_lib import Missing, lookup, parse_liberty  # noqa: E402  the one Liberty reader of the views

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]

# label, pin name pattern, number of pins (Interface, section Pins), direction, clock
GROUPS = [
    ("Port A: ``pa_data[7:0]``, ``pa_valid``", r"pa_data\[\d+\]|pa_valid", 9, "input", "io_clk"),
    ("Port C: ``pc_data[15:0]``, ``pc_par``, ``pc_valid``", r"pc_data\[\d+\]|pc_par|pc_valid", 18, "input", "io_clk"),
    ("``pb_ready``, ``pd_ready``", r"pb_ready|pd_ready", 2, "input", "io_clk"),
    ("Port B: ``pb_data[15:0]``, ``pb_par``, ``pb_valid``", r"pb_data\[\d+\]|pb_par|pb_valid", 18, "output", "io_clk"),
    ("Port D: ``pd_data[7:0]``, ``pd_valid``, ``pd_sob``", r"pd_data\[\d+\]|pd_valid|pd_sob", 10, "output", "io_clk"),
    ("``pa_ready``, ``pc_ready``", r"pa_ready|pc_ready", 2, "output", "io_clk"),
    ("``jtag_tms``, ``jtag_tdi``", r"jtag_tms|jtag_tdi", 2, "input", "jtag_tck"),
    ("``jtag_tdo``", r"jtag_tdo", 1, "output", "jtag_tck"),
]


def board_conditions(board_sdc):
    """Input transition and cell derates from the board constraints; each must be there exactly once."""
    text = board_sdc.read_text()
    found = {}
    for key, pattern in (("transition", r"^set_input_transition\s+([0-9.]+)\s+\[all_inputs\]\s*$"),
                         ("early", r"^set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s*$"),
                         ("late", r"^set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$")):
        values = re.findall(pattern, text, flags=re.M)
        if len(values) != 1:
            raise Missing(f"{board_sdc}: {len(values)} lines give the {key} figure, not one")
        found[key] = float(values[0])
    return found


def budgets(limits_path):
    """Per port group: period, uncertainties, input and output delays and load of the func mode."""
    limits = tomllib.loads(limits_path.read_text())
    timing = limits.get("timing", {})
    clocks = {c["name"]: c for c in timing.get("clock", []) if "func" in c.get("modes", [])}
    ports = [p for p in timing.get("port", []) if "func" in p.get("modes", [])]
    result = {}
    for label, pattern, count, direction, clock in GROUPS:
        if clock not in clocks:
            raise Missing(f"{limits_path}: no func clock {clock}")
        period = float(clocks[clock]["period_ns"])
        hold_u, setup_u = (float(v) for v in clocks[clock]["uncertainty_ns"])
        first = re.split(r"\|", pattern)[0].replace("\\[\\d+\\]", "[0]")
        matches = [p for p in ports
                   if any(fnmatch.fnmatchcase(first, name) for name in ([p["name"]] if isinstance(p["name"], str) else p["name"]))]
        if len(matches) != 1:
            raise Missing(f"{limits_path}: {len(matches)} func port entries match {first}, not one")
        entry = matches[0]
        if "input_ns" in entry or "output_ns" in entry:
            low_in, high_in = entry.get("input_ns", [None, None])
            low_out, high_out = entry.get("output_ns", [None, None])
        else:
            low_in, high_in = (period * v / 100.0 for v in entry["input_pct"])
            low_out, high_out = (period * v / 100.0 for v in entry["output_pct"])
        key = "input" if direction == "input" else "output"
        low, high = (low_in, high_in) if key == "input" else (low_out, high_out)
        if low is None or high is None or "load_ff" not in entry:
            raise Missing(f"{limits_path}: the entry for {first} gives no {key} budget or load")
        result[label] = dict(period=period, setup_u=setup_u, hold_u=hold_u, low=float(low), high=float(high),
                             load_pf=float(entry["load_ff"]) / 1000.0)
    return result


def group_pins(cell, pattern, count, direction):
    pins = [g for g in cell.walk() if g.kind == "pin" and g.args and re.fullmatch(pattern, g.args[0])]
    if len(pins) != count:
        raise Missing(f"{len(pins)} pins match {pattern}, not {count}")
    for pin in pins:
        if pin.attrs.get("direction", [None])[0] != direction:
            raise Missing(f"{pin.args[0]} is not an {direction}")
    return pins


def arcs(pin, clock, timing_type, early=None):
    found = [g for g in pin.find("timing") if g.attrs.get("related_pin", [None])[0] == clock
             and g.attrs.get("timing_type", [None])[0] == timing_type]
    if early is not None:
        found = [g for g in found if ("sdf_cond" in g.attrs) == early]
    if len(found) != 1:
        raise Missing(f"{pin.args[0]}: {len(found)} {timing_type} arcs to {clock}{'' if early is None else (' (early)' if early else ' (late)')}, not one")
    return found[0]


def values(arc, names, templates, conditions, what):
    tables = [t for name in names for t in arc.find(name)]
    if len(tables) != len(names):
        raise Missing(f"{what}: {len(tables)} of the tables {', '.join(names)}")
    return [lookup(t, templates, conditions, what) for t in tables]


def corner_figures(lib_path, board, budget):
    """{label: (first, second)}: setup and hold for inputs, longest and shortest clock-to-out for outputs."""
    if not lib_path.is_file():
        raise Missing(f"the model {lib_path} is missing (make views)")
    try:
        library = parse_liberty(lib_path.read_text())
    except (SyntaxError, IndexError) as problem:
        raise Missing(f"the model {lib_path} does not parse: {problem}")
    units = (library.attrs.get("time_unit", [None])[0], library.attrs.get("capacitive_load_unit", [None])[0])
    if units != ("1ns", ["1", "pF"]):
        raise Missing(f"{lib_path}: units {units}, not 1ns and 1 pF")
    cells = library.find("cell")
    if len(cells) != 1:
        raise Missing(f"{lib_path} holds {len(cells)} cells, not one")
    templates = {g.args[0]: g for g in library.find("lu_table_template") if g.args}
    figures = {}
    for label, pattern, count, direction, clock in GROUPS:
        pins = group_pins(cells[0], pattern, count, direction)
        slew = board["transition"]
        if direction == "input":
            conditions = {"related_pin_transition": slew, "constrained_pin_transition": slew}
            setup = max(max(values(arcs(p, clock, "setup_rising"), ("rise_constraint", "fall_constraint"), templates,
                                   conditions, f"{p.args[0]} setup")) for p in pins)
            hold = max(max(values(arcs(p, clock, "hold_rising"), ("rise_constraint", "fall_constraint"), templates,
                                  conditions, f"{p.args[0]} hold")) for p in pins)
            figures[label] = (setup, hold)
        else:
            conditions = {"input_net_transition": slew, "total_output_net_capacitance": budget[label]["load_pf"]}
            longest = max(max(values(arcs(p, clock, "rising_edge", early=False), ("cell_rise", "cell_fall"), templates,
                                     conditions, f"{p.args[0]} clock-to-out")) for p in pins)
            shortest = min(min(values(arcs(p, clock, "rising_edge", early=True), ("cell_rise", "cell_fall"), templates,
                                      conditions, f"{p.args[0]} clock-to-out")) for p in pins)
            figures[label] = (longest * board["late"], shortest * board["early"])
    return figures


def manifest_lines(views):
    """What the manifest says of the models and of the layout they were built from."""
    path = views / "MANIFEST"
    if not path.is_file():
        raise Missing(f"{path} is missing (make views)")
    lines, inputs = [], []
    for line in path.read_text().splitlines():
        if line.startswith("# input "):
            words = line.split()
            inputs.append(f"{words[2]} sha256 {words[4][:12]}")
        elif re.match(r"dvt_chip_\w+\.lib \|", line):
            fields = [f.strip() for f in line.split("|")]
            lines.append(f"{fields[0]} sha256 {fields[4][:12]}, built at {fields[5][:7]}{'-dirty' if fields[5].endswith('-dirty') else ''}")
    order = [f"dvt_chip_{corner}.lib" for _, corner in CORNERS]
    lines = sorted((line for line in lines if line.split()[0] in order), key=lambda line: order.index(line.split()[0]))
    if len(lines) != len(CORNERS):
        raise Missing(f"{path} lists {len(lines)} of the {len(CORNERS)} timing models")
    return lines, inputs


def fmt(value):
    return f"{value:.2f}"


def table(views, board_sdc, limits):
    board = board_conditions(board_sdc)
    budget = budgets(limits)
    per_corner = {name: corner_figures(views / f"dvt_chip_{corner}.lib", board, budget) for name, corner in CORNERS}
    models, inputs = manifest_lines(views)
    rows, missed = [], []
    for label, pattern, count, direction, clock in GROUPS:
        b = budget[label]
        if direction == "input":
            kinds = [("setup", 0, b["period"] - b["high"] - b["setup_u"], "at most",
                      f"{b['period']:g} - {b['high']:g} - {b['setup_u']:g}"),
                     ("hold", 1, b["low"] - b["hold_u"], "at most", f"{b['low']:g} - {b['hold_u']:g}")]
        else:
            kinds = [("clock-to-out, longest", 0, b["period"] - b["high"] - b["setup_u"], "at most",
                      f"{b['period']:g} - {b['high']:g} - {b['setup_u']:g}"),
                     ("clock-to-out, shortest", 1, b["hold_u"] - b["low"], "at least", f"{b['hold_u']:g} - {b['low']:g}")]
        for figure, index, limit, sense, formula in kinds:
            got = [per_corner[name][label][index] for name, _ in CORNERS]
            margin = min(limit - v for v in got) if sense == "at most" else min(v - limit for v in got)
            if margin < 0:
                missed.append(f"{label} {figure}: margin {margin:+.2f} ns")
            rows.append([label, f"{figure} ({clock})"] + [fmt(v) for v in got]
                        + [f"{sense} {fmt(limit)} ({formula})", f"{margin:+.2f}"])
    head = ["Pins", "Figure (clock)", "Slow (ns)", "Typical (ns)", "Fast (ns)", "Budget (ns)", "Least margin (ns)"]
    out = [".. Generated by scripts/integration_timing.py; do not edit. Models:"]
    out += [f"   {line}" for line in models]
    out += [f"   layout: {', '.join(inputs)}" if inputs else "   layout: not listed in the manifest"]
    out += [f"   conditions: {board['transition']:g} ns input transition, {budget[GROUPS[3][0]]['load_pf']:g} pF load, "
            f"clock-to-out derated {board['late']:g} (longest) and {board['early']:g} (shortest)", ""]
    out += [".. list-table::", "   :header-rows: 1", "   :widths: 26 16 9 9 9 21 10", ""]
    for row in [head] + rows:
        out += [f"   * - {row[0]}"] + [f"     - {text}" for text in row[1:]]
    return "\n".join(out) + "\n", missed


def run(views, board_sdc, limits, out=None):
    try:
        text, missed = table(views, board_sdc, limits)
    except (Missing, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as problem:
        print(f"integration_timing: FAIL {problem}", file=sys.stderr)
        return 1
    if out:
        out.write_text(text)
    else:
        sys.stdout.write(text)
    for line in missed:
        print(f"integration_timing: FAIL budget missed: {line}", file=sys.stderr)
    return 1 if missed else 0


def bad(views, board_sdc, limits):
    """Four bad copies of the views; each must fail."""
    slow = views / f"dvt_chip_{CORNERS[0][1]}.lib"
    if not slow.is_file():
        print(f"integration_timing: FAIL {slow} is missing, so the bad inputs cannot be made")
        return 1
    text = slow.read_text()

    def pin_block(source, name):
        start = source.index(f'pin("{name}")')
        end = source.find("\n    pin(", start + 1)
        return start, len(source) if end < 0 else end

    def without_arc(source, name, kind):
        start, end = pin_block(source, name)
        block = source[start:end]
        at = block.index(f"timing_type : {kind}")
        arc = block.rindex("timing()", 0, at)
        depth, k = 0, block.index("{", arc)
        while True:
            depth += {"{": 1, "}": -1}.get(block[k], 0)
            k += 1
            if depth == 0:
                break
        return source[:start] + block[:arc] + block[k:] + source[end:]

    def with_word(source, name):
        start, end = pin_block(source, name)
        block = source[start:end]
        at = block.index('values("', block.index("timing_type : hold_rising")) + len('values("')
        block = block[:at] + "x.yz" + block[block.index(",", at):]
        return source[:start] + block + source[end:]

    def late(source, name):
        start, end = pin_block(source, name)
        block = re.sub(r'(values\()([^)]*)\)',
                       lambda m: m[1] + re.sub(r"-?\d+\.\d+", lambda v: f"{float(v[0]) + 25.0:.5f}", m[2]) + ")",
                       source[start:end])
        return source[:start] + block + source[end:]

    cases = [("the typical model missing", None),
             ("pa_valid without its setup arc", without_arc(text, "pa_valid", "setup_rising")),
             ("a word in pc_data[0]'s hold table", with_word(text, "pc_data[0]")),
             ("jtag_tdo 25 ns late", late(text, "jtag_tdo"))]
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, content in cases:
            folder = pathlib.Path(scratch) / re.sub(r"\W+", "_", name)
            folder.mkdir()
            shutil.copy(views / "MANIFEST", folder / "MANIFEST")
            for _, corner in CORNERS:
                shutil.copy(views / f"dvt_chip_{corner}.lib", folder / f"dvt_chip_{corner}.lib")
            if content is None:
                (folder / f"dvt_chip_{CORNERS[1][1]}.lib").unlink()
            else:
                (folder / slow.name).write_text(content)
            print(f"integration_timing: bad input: {name}", file=sys.stderr)
            code = run(folder, board_sdc, limits, out=folder / "table.rst")
            print(f"integration_timing: {'failed, as it must' if code else 'PASSED, which it must not'}: {name}",
                  file=sys.stderr)
            failed += code != 0
    print(f"integration_timing: bad inputs: {failed} of {len(cases)} failed", file=sys.stderr)
    return 0 if failed == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("build/views"))
    parser.add_argument("--board", type=pathlib.Path, default=pathlib.Path("constraints/board.sdc"))
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/dvt_chip.limits.toml"))
    parser.add_argument("--out", type=pathlib.Path, help="write the table here instead of to standard output")
    parser.add_argument("--bad", action="store_true", help="run the bad inputs; succeed only if each fails")
    args = parser.parse_args()
    if args.bad:
        return bad(args.views, args.board, args.limits)
    return run(args.views, args.board, args.limits, args.out)


if __name__ == "__main__":
    sys.exit(main())
