#!/usr/bin/env python3
"""Compare a timing model of the chip with flat timing at the same pins, at the model's corner.

For one path of each port group the model's figure is looked up in its Liberty tables at the conditions
of the functional constraints (the ports' input transition, 1.5 ns, on data and clock pins, and the
board's 10 pF load), and the flat figure is worked out from the slack that the flat run recorded for the
same pin at the same corner in the func mode, with that run's own delays, periods and uncertainties:

  input setup   = period - setup uncertainty - input delay (max) - setup slack
  input hold    = input delay (min) - hold slack - hold uncertainty
  clock-to-out  = period - setup uncertainty - output delay (max) - output setup slack
  shortest      = output hold slack + hold uncertainty - output delay (min)

The flat run's facts are read from a file of sign-off's timing facts (sta.tsv), or from one that
flow/views/views_flat.tcl writes in the same lines: 'clock', 'sdc' and 'slack' lines, ended by an 'end'
line. A file without its 'end' line, a line of these kinds that does not parse, or units other than ns
and fF fail.

The model's setup and hold tables hold the constraints' derates already; its clock-to-out tables do not, as
a top that reads the model derates them as any cell's delay. The model's clock-to-out is therefore taken
times the late derate of the same run (1.05), and its shortest clock-to-out (the early arcs, which carry an
sdf_cond) times the early derate (0.95), as such a top times them.

A model is not flat timing: its tables are interpolated between index points (the transition of 1.5 ns
lies between points at 1.2 and 2.33 ns). Each difference must stay within the tolerance: --tolerance ns
or --tolerance-pct of the flat figure, whichever is more (the reasoning is in the run record Hand-off
views). A figure that is missing or cannot be parsed on either side fails, as does a difference over the
tolerance. With --report-only the differences are printed and not judged; a missing figure still fails.
--split names a second flat run (the same model's own reference) to divide each difference into the
model's part and the part between the two flat runs.

--pads names the corner's pad Liberty: the model must map IOVDD, IOVSS, VDD and VSS to that file's iovdd,
iovss, vdd and vss voltages, each supply pin must take its own map, and nominal voltage and temperature
must be the file's. A supply that is missing or not a number fails.
"""

import argparse
import json
import pathlib
import re
import sys

# (port, figure, clock) for one path of each port group
SHORTEST = "clock-to-out, shortest"
ROWS = [("pa_data[0]", "setup"), ("pa_data[0]", "hold"), ("pa_valid", "setup"), ("pa_valid", "hold"),
        ("pc_data[0]", "setup"), ("pc_data[0]", "hold"), ("pc_valid", "setup"), ("pc_valid", "hold"),
        ("pb_data[0]", "clock-to-out"), ("pb_valid", "clock-to-out"), ("pd_data[0]", "clock-to-out"),
        ("pd_valid", "clock-to-out"), ("jtag_tdo", "clock-to-out"),
        ("pb_data[0]", SHORTEST), ("pb_valid", SHORTEST), ("pd_data[0]", SHORTEST), ("pd_valid", SHORTEST),
        ("jtag_tdo", SHORTEST)]

LIB_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])')


class Missing(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [(m[1], "string") if m[1] is not None else (m[2], "word") if m[2] is not None else (m[3], "punct")
              for m in LIB_TOKEN.finditer(text)]
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            raise SyntaxError("the file ends inside a group")
        token = tokens[at]
        if expected and token[0] != expected:
            raise SyntaxError(f"'{expected}' expected, found '{token[0]}' (token {at})")
        at += 1
        return token[0]

    def statements(group):
        nonlocal at
        while at < len(tokens) and tokens[at][0] != "}":
            name = take()
            following = take()
            if following == ":":
                value = take()
                take(";") if at < len(tokens) and tokens[at][0] == ";" else None
                group.attrs.setdefault(name, []).append(value)
            elif following == "(":
                args = []
                while tokens[at][0] != ")":
                    token = take()
                    if token != ",":
                        args.append(token)
                take(")")
                if at < len(tokens) and tokens[at][0] == "{":
                    take("{")
                    child = Group(name, args)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if at < len(tokens) and tokens[at][0] == ";":
                        take(";")
                    group.attrs.setdefault(name, []).append(args)
            else:
                raise SyntaxError(f"statement '{name}' not understood")

    root = Group("root", [])
    statements(root)
    if at != len(tokens):
        raise SyntaxError("text after the last group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SyntaxError("no single library group")
    return libraries[0]


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Missing(f"{what}: a value that is not a number ({text[:40]})")


def lookup(table, templates, conditions, what):
    """The table's value at the conditions, bilinear between its index points, linear beyond its ends."""
    template = templates.get(table.args[0] if table.args else "")
    if table.args and table.args[0] == "scalar":
        rows = table.attrs.get("values")
        return numbers(rows[0][0], what)[0]
    if template is None:
        raise Missing(f"{what}: table template {table.args} is not defined")
    variables = [template.attrs[f"variable_{n}"][0] for n in (1, 2) if f"variable_{n}" in template.attrs]
    indexes = []
    for n in range(1, len(variables) + 1):
        source = table.attrs.get(f"index_{n}") or template.attrs.get(f"index_{n}")
        if not source:
            raise Missing(f"{what}: no index_{n}")
        indexes.append(numbers(source[0][0], what))
    if "values" not in table.attrs:
        raise Missing(f"{what}: the table has no values")
    rows = [numbers(row, what) for row in table.attrs["values"][0]]
    points = []
    for variable in variables:
        if variable not in conditions:
            raise Missing(f"{what}: no condition for the table variable {variable}")
        points.append(conditions[variable])

    def weights(index, x):
        if len(index) == 1:
            return [(0, 1.0)]
        k = max(0, min(len(index) - 2, sum(1 for value in index if value <= x) - 1))
        t = (x - index[k]) / (index[k + 1] - index[k])
        return [(k, 1 - t), (k + 1, t)]

    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(values) != len(indexes[0]):
            raise Missing(f"{what}: {len(values)} values for {len(indexes[0])} index points")
        return sum(w * values[k] for k, w in weights(indexes[0], points[0]))
    if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
        raise Missing(f"{what}: the values do not fit the indexes")
    return sum(wi * wj * rows[i][j] for i, wi in weights(indexes[0], points[0]) for j, wj in weights(indexes[1], points[1]))


def model_figure(cell, templates, port, figure, clock, conditions):
    pins = [g for g in cell.walk() if g.kind == "pin" and g.args and g.args[0] == port]
    if len(pins) != 1:
        raise Missing(f"the model has {len(pins)} pins {port}")
    arcs = [g for g in pins[0].find("timing") if g.attrs.get("related_pin", [None])[0] == clock]
    kind = {"setup": "setup_rising", "hold": "hold_rising", "clock-to-out": "rising_edge", SHORTEST: "rising_edge"}[figure]
    arcs = [g for g in arcs if g.attrs.get("timing_type", [None])[0] == kind]
    if figure in ("clock-to-out", SHORTEST):
        arcs = [g for g in arcs if ("sdf_cond" in g.attrs) == (figure == SHORTEST)]  # the early arcs carry an sdf_cond
        tables = ("cell_rise", "cell_fall")
    else:
        tables = ("rise_constraint", "fall_constraint")
    if len(arcs) != 1:
        raise Missing(f"the model has {len(arcs)} {kind} arcs of {port} to {clock}")
    found = [lookup(table, templates, conditions, f"{port} {figure}") for name in tables for table in arcs[0].find(name)]
    if not found:
        raise Missing(f"the {kind} arc of {port} has no table")
    return min(found) if figure == SHORTEST else max(found)


def read_facts(path):
    """The flat run's facts; Missing where the file is cut short or a line that is read does not parse."""
    slacks, delays, periods, uncertainty, transitions, loads, derates = {}, {}, {}, {}, {}, {}, {}
    endpoints, worst_at = {}, {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "end":
                ended = True
            elif words[0] == "slack" and len(words) >= 7:
                side, kind, value, end, start = words[1], words[2], float(words[4]), words[5], words[6]
                pin = start if kind in ("setup", "hold") else end
                key = (pin, kind)
                slacks[key] = min(slacks.get(key, value), value)
                endpoints[key] = end
                if (end, kind) not in worst_at or value < worst_at[(end, kind)][0]:
                    worst_at[(end, kind)] = (value, start)
            elif words[0] == "slack":
                raise ValueError("too few words")
            elif words[0] == "clock" and len(words) >= 3:
                periods[words[1]] = float(words[2])
            elif words[0] == "sdc" and len(words) >= 2 and words[1] == "set_cmd_units":
                units = dict(zip(words[2::2], words[3::2]))
                if units.get("-time", "1ns") != "1ns" or units.get("-capacitance", "1fF") != "1fF":
                    raise ValueError(f"units {units.get('-time')} and {units.get('-capacitance')}, not 1ns and 1fF")
            elif words[0] == "sdc" and len(words) >= 2 and words[1] in ("set_input_delay", "set_output_delay"):
                clock = next((w.split(":", 1)[1] for w in words if w.startswith("clocks:")), None)
                side = "max" if "-max" in words else "min"
                for port in (w.split(":", 1)[1] for w in words if w.startswith("ports:")):
                    delays[(port, side)] = (float(words[2]), clock)
            elif words[0] == "sdc" and len(words) >= 2 and words[1] == "set_clock_uncertainty":
                uncertainty[(words[-1], words[2].lstrip("-"))] = float(words[3])
            elif words[0] == "sdc" and len(words) >= 2 and words[1] == "set_input_transition":
                transitions[words[-1].split(":", 1)[1]] = float(words[2])
            elif words[0] == "sdc" and len(words) >= 2 and words[1] == "set_load":
                loads[words[-1].split(":", 1)[1]] = float(words[3]) / 1000.0  # fF to pF
            elif words[0] == "sdc" and len(words) >= 2 and words[1] == "set_timing_derate" and len(words) == 4:
                derates[words[2].lstrip("-")] = float(words[3])
        except (ValueError, IndexError) as problem:
            raise Missing(f"{path}, line {number}, not understood ({problem}): {line[:80]}")
    if not ended:
        raise Missing(f"{path} has no 'end' line: the run that wrote it did not finish")
    return slacks, delays, periods, uncertainty, transitions, loads, derates, endpoints, worst_at


class NotReported(Exception):
    """A port's input hold path that a report of the worst path at each endpoint does not hold."""


def flat_figure(facts, port, figure, per_endpoint=False):
    slacks, delays, periods, uncertainty = facts[:4]
    side = "min" if figure in ("hold", SHORTEST) else "max"
    if (port, side) not in delays:
        raise Missing(f"the flat run holds no {side} delay of {port}")
    delay, clock = delays[(port, side)]
    kind = {"setup": "setup", "hold": "hold", "clock-to-out": "output setup", SHORTEST: "output hold"}[figure]
    if (port, kind) not in slacks:
        endpoints, worst_at = facts[7], facts[8]
        end = endpoints.get((port, "setup"))
        if per_endpoint and kind == "hold" and end and (end, "hold") in worst_at and worst_at[(end, "hold")][1] != port:
            value, start = worst_at[(end, "hold")]
            raise NotReported(f"the report holds the worst hold path at each endpoint, and at {end}, where {port}'s "
                              f"setup path ends, that path starts at {start} ({value:.3f} ns), so {port}'s own is not in it")
        raise Missing(f"the flat run holds no {kind} slack of {port}")
    if clock not in periods or (clock, "setup" if side == "max" else "hold") not in uncertainty:
        raise Missing(f"the flat run holds no period or uncertainty of {clock}")
    slack = slacks[(port, kind)]
    if figure == "hold":
        return delay - slack - uncertainty[(clock, "hold")], clock
    if figure == SHORTEST:
        return slack + uncertainty[(clock, "hold")] - delay, clock
    return periods[clock] - uncertainty[(clock, "setup")] - delay - slack, clock


def supply_rows(library, pads_path):
    """(verdict, what, note) for each supply of the model against the pad Liberty of its corner."""
    try:
        pads = parse_liberty(pads_path.read_text())
    except (OSError, SyntaxError, IndexError) as problem:
        return [("FAIL", "supplies", f"the pad Liberty {pads_path} cannot be read: {problem}")]

    def voltages(group, where):
        found = {}
        for args in group.attrs.get("voltage_map", []):
            if len(args) != 2:
                raise Missing(f"{where}: voltage_map {args} not understood")
            name = args[0].lower()
            if name in found:
                raise Missing(f"{where}: {args[0]} mapped twice")
            found[name] = numbers(args[1], f"{where}: voltage_map of {args[0]}")[0]
        return found

    rows = []
    try:
        model, kit = voltages(library, "the model"), voltages(pads, pads_path.name)
    except Missing as problem:
        return [("FAIL", "supplies", str(problem))]
    cell = library.find("cell")[0]
    for name in ("IOVDD", "IOVSS", "VDD", "VSS"):
        what = f"supply {name}"
        pins = [g for g in cell.find("pg_pin") if g.args and g.args[0] == name]
        if name.lower() not in kit:
            rows.append(("FAIL", what, f"{pads_path.name} maps no {name.lower()}"))
        elif name.lower() not in model:
            rows.append(("FAIL", what, f"the model maps no voltage to {name}"))
        elif len(pins) != 1 or pins[0].attrs.get("voltage_name", [None])[0] != name:
            rows.append(("FAIL", what, f"the model's pg_pin {name} does not take the voltage_name {name}"))
        elif abs(model[name.lower()] - kit[name.lower()]) > 0.005:
            rows.append(("FAIL", what, f"the model maps {model[name.lower()]:.2f} V, {pads_path.name} "
                                       f"{kit[name.lower()]:g} V"))
        else:
            rows.append(("PASS", what, f"{model[name.lower()]:.2f} V, as {pads_path.name}"))
    for attribute, unit in (("nom_voltage", "V"), ("nom_temperature", "C")):
        what = attribute.replace("_", " ")
        try:
            values = [numbers(group.attrs[attribute][0], f"{attribute}")[0] for group in (library, pads)]
        except (KeyError, Missing) as problem:
            rows.append(("FAIL", what, f"not given or not a number ({problem})"))
            continue
        verdict = "PASS" if abs(values[0] - values[1]) <= 0.005 else "FAIL"
        rows.append((verdict, what, f"model {values[0]:g} {unit}, {pads_path.name} {values[1]:g} {unit}"))
    return rows


def make_bad(source, target):
    """A copy with three faults: pa_valid's setup arc gone, a word in pc_data[0]'s hold table, jtag_tdo 1 ns late."""
    text = source.read_text()

    def pin_span(name):
        start = text.index(f'pin("{name}")')
        return start, text.index('\n    pin(', start + 1) if '\n    pin(' in text[start + 1:] else len(text)

    start, end = pin_span("pa_valid")
    block = text[start:end]
    setup = block.index("timing_type : setup_rising")
    arc_start = block.rindex("timing()", 0, setup)
    depth, at = 0, block.index("{", arc_start)
    while True:
        depth += {"{": 1, "}": -1}.get(block[at], 0)
        at += 1
        if depth == 0:
            break
    text = text[:start] + block[:arc_start] + block[at:] + text[end:]
    start, end = pin_span("pc_data[0]")
    block = text[start:end]
    hold = block.index("timing_type : hold_rising")
    values = block.index('values("', hold) + len('values("')
    block = block[:values] + "x.yz" + block[block.index(",", values):]
    text = text[:start] + block + text[end:]
    start, end = pin_span("jtag_tdo")
    block = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)\)',
                   lambda m: m[1] + ",".join(f'"{",".join(f"{float(v) + 1.0:.5f}" for v in row.strip().strip(chr(34)).split(","))}"'
                                              for row in re.findall(r'"[^"]*"', m[2])) + ")", text[start:end])
    text = text[:start] + block + text[end:]
    target.write_text(text)
    print(f"views_check_lib: {target} written from {source} with three faults")


def facts_file(path):
    return path / "sta.tsv" if path.is_dir() else path


def flat_figures(facts, library, templates, port, figure, per_endpoint=False):
    """(model, flat, clock) for one row; Missing where a figure cannot be had."""
    flat, clock = flat_figure(facts, port, figure, per_endpoint)
    try:
        return model_of(facts, library, templates, port, figure, clock) + (flat, clock)
    except Missing as problem:
        problem.clock = clock
        raise


def model_of(facts, library, templates, port, figure, clock):
    transitions, loads, derates = facts[4], facts[5], facts[6]
    if clock not in transitions:
        raise Missing(f"the flat run holds no input transition of {clock}")
    conditions = {"related_pin_transition": transitions[clock], "input_net_transition": transitions[clock]}
    if figure in ("clock-to-out", SHORTEST):
        if port not in loads:
            raise Missing(f"the flat run holds no load on {port}")
        conditions["total_output_net_capacitance"] = loads[port]
    else:
        if port not in transitions:
            raise Missing(f"the flat run holds no input transition of {port}")
        conditions["constrained_pin_transition"] = transitions[port]
    model = model_figure(library, templates, port, figure, clock, conditions)
    if figure in ("clock-to-out", SHORTEST):
        # the model's delay arcs are written without derates, which the top applies to them as to any
        # cell's; its setup and hold checks hold the derates already
        side = "early" if figure == SHORTEST else "late"
        if side not in derates:
            raise Missing(f"the flat run holds no {side} derate")
        model *= derates[side]
    return (model,)


def rst_table(table):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in table:
        lines += [f"   * - {row[0]}"] + [f"     - {text}" for text in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=pathlib.Path, required=True)
    parser.add_argument("--facts", type=pathlib.Path,
                        help="the flat run's facts: sign-off's timing folder of the func mode at the slow corner, "
                             "or a facts file of flow/views/views_flat.tcl (or its folder)")
    parser.add_argument("--name", default="the flat run", help="what the flat run is, for the messages")
    parser.add_argument("--label", default="Flat", help="the flat run in the table's head")
    parser.add_argument("--report", type=pathlib.Path, help="sign-off's report.json, for the run's name")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns, the least allowed difference")
    parser.add_argument("--tolerance-pct", type=float, default=2.0, help="percent of the flat figure, where that is more")
    parser.add_argument("--report-only", action="store_true", help="print the differences, judge none")
    parser.add_argument("--split", type=pathlib.Path, help="with --report-only: facts of the model's own flat run")
    parser.add_argument("--split-name", default="the model's flat run")
    parser.add_argument("--split-label", default="Own flat", help="the second flat run in the table's head")
    parser.add_argument("--per-endpoint", action="store_true",
                        help="the facts hold only the worst path at each endpoint, as sign-off's report does")
    parser.add_argument("--pads", type=pathlib.Path, help="the corner's pad Liberty, for the supply voltages")
    parser.add_argument("--make-bad", type=pathlib.Path, help="write a corrupted copy of --lib here and stop")
    parser.add_argument("--table", type=pathlib.Path, help="also write the table here, as reStructuredText")
    args = parser.parse_args()
    if args.make_bad:
        return make_bad(args.lib, args.make_bad)
    if not args.facts:
        parser.error("--facts is needed")
    if args.split and not args.report_only:
        parser.error("--split goes with --report-only")

    try:
        library = parse_liberty(args.lib.read_text())
    except (OSError, SyntaxError, IndexError) as problem:
        print(f"FAIL the model {args.lib} cannot be read: {problem}")
        return 1
    cells = library.find("cell")
    templates = {g.args[0]: g for g in library.find("lu_table_template") if g.args}
    if len(cells) != 1:
        print(f"FAIL the model {args.lib} holds no single cell")
        return 1
    sources = [(args.name, facts_file(args.facts))] + ([(args.split_name, facts_file(args.split))] if args.split else [])
    runs = []
    for name, path in sources:
        if not path.is_file():
            print(f"FAIL the facts of {name} are missing: {path}")
            return 1
        try:
            runs.append(read_facts(path))
        except Missing as problem:
            print(f"FAIL the facts of {name} cannot be read: {problem}")
            return 1
    run = f"{args.name}, {sources[0][1]}"
    if args.report:
        try:
            report = json.loads(args.report.read_text())
        except (OSError, ValueError) as problem:
            print(f"FAIL sign-off's report {args.report} cannot be read: {problem}")
            return 1
        run = f"{args.name}, sign-off {report.get('version')} run in {args.report.parent.as_posix()} " \
              f"(verdict {report.get('verdict')}), {sources[0][1]}"

    failed = 0
    skipped = 0
    rows = []
    for port, figure in ROWS:
        model = flat = clock = difference = allowed = other = None
        try:
            model, flat, clock = flat_figures(runs[0], cells[0], templates, port, figure, args.per_endpoint)
            difference = model - flat
            if args.split:
                split_model, other, split_clock = flat_figures(runs[1], cells[0], templates, port, figure)
                if split_clock != clock or abs(split_model - model) > 0.0005:
                    raise Missing(f"the two flat runs give other conditions (clock {clock} and {split_clock}, "
                                  f"model {model:.3f} and {split_model:.3f} ns)")
            if args.report_only:
                verdict = "REPORT"
                note = f"model {model:.3f} ns, {args.name} {flat:.3f} ns, difference {difference:+.3f} ns"
                if other is not None:
                    note += f" = {model - other:+.3f} model against {args.split_name} ({other:.3f} ns) " \
                            f"{other - flat:+.3f} {args.split_name} against {args.name}"
            else:
                allowed = max(args.tolerance, args.tolerance_pct / 100.0 * abs(flat))
                verdict = "PASS" if abs(difference) <= allowed else "FAIL"
                note = f"model {model:.3f} ns, {args.name} {flat:.3f} ns, difference {difference:+.3f} ns, allowed {allowed:.3f} ns"
        except NotReported as problem:
            verdict, note = "SKIP", str(problem)
        except Missing as problem:
            verdict, note, clock = "FAIL", str(problem), clock or getattr(problem, "clock", None)
        failed += verdict == "FAIL"
        skipped += verdict == "SKIP"
        print(f"{verdict} {port} {figure} ({clock or '?'}): {note}")
        rows.append((port, figure, clock or "?", model, flat, difference, allowed, other, verdict))

    supplies = supply_rows(library, args.pads) if args.pads else []
    for verdict, what, note in supplies:
        print(f"{verdict} {what}: {note}")
    failed_supplies = sum(verdict == "FAIL" for verdict, what, note in supplies)
    print()

    def cell(value, form="{:.3f}"):
        return "missing" if value is None else form.format(value)

    if args.report_only:
        flat, own = args.label, args.split_label
        head = ["Port", "Figure", "Clock", "Model (ns)", f"{flat} (ns)", f"Model - {flat.lower()} (ns)"]
        if args.split:
            head += [f"{own} (ns)", f"Model - {own.lower()} (ns)", f"{own} - {flat.lower()} (ns)"]
        table = [head]
        for p, f, c, m, s, d, a, o, v in rows:
            line = [p, f, c, cell(m), cell(s), cell(d, "{:+.3f}")]
            if args.split:
                line += [cell(o), cell(None if m is None or o is None else m - o, "{:+.3f}"),
                         cell(None if o is None or s is None else o - s, "{:+.3f}")]
            table.append(line if v not in ("FAIL", "SKIP") else line[:3] + [{"FAIL": "missing", "SKIP": "not in report"}[v]] * (len(head) - 3))
    else:
        head = ["Port", "Figure", "Clock", "Model (ns)", f"{args.label} (ns)", f"Model - {args.label.lower()} (ns)",
                "Allowed (ns)", "Within"]
        table = [head] + [[p, f, c, cell(m), cell(s), cell(d, "{:+.3f}"), cell(a), {"PASS": "yes", "SKIP": "not in report"}.get(v, "no")]
                          for p, f, c, m, s, d, a, o, v in rows]
    widths = [max(len(row[n]) for row in table) for n in range(len(head))]
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    if args.report_only:
        print(f"\nviews_check_lib: {args.lib} against {run}: {len(rows) - failed - skipped} of {len(rows)} figures "
              f"reported, not judged; {skipped} not in the report; {failed} missing")
    else:
        print(f"\nviews_check_lib: {args.lib} against {run}: {len(rows) - failed - skipped} of {len(rows)} within "
              f"{args.tolerance:.3f} ns or {args.tolerance_pct:g}% of the flat figure, {skipped} not in the report, "
              f"{failed} failed")
    if args.pads:
        print(f"views_check_lib: {args.lib} supplies against {args.pads}: {len(supplies) - failed_supplies} of "
              f"{len(supplies)} agree, {failed_supplies} failed")
    if args.table:
        args.table.write_text(rst_table(table))
    return 1 if failed or failed_supplies else 0


if __name__ == "__main__":
    sys.exit(main())
