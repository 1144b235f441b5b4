#!/usr/bin/env python3
"""Prints the slack of each mode and corner, the check results and the main figures of a sign-off
report (report.json) as reStructuredText tables, for the run records in runs/."""
import argparse
import json
import sys

MODES = ["func", "shift", "capture", "mbist", "jtag"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FIGURES = [
    ("die_width_um", "Die width (um)", "{:.2f}"), ("die_height_um", "Die height (um)", "{:.2f}"),
    ("die_area_um2", "Die area (um2)", "{:,.0f}"), ("core_width_um", "Core width (um)", "{:.2f}"),
    ("core_height_um", "Core height, rows (um)", "{:.2f}"), ("core_area_um2", "Core area (um2)", "{:,.0f}"),
    ("placed_cells", "Placed cells (no fill)", "{:,.0f}"), ("cell_area_um2", "Cell area (um2)", "{:,.0f}"),
    ("macro_area_um2", "Macro area (um2)", "{:,.0f}"), ("utilisation_pct", "Utilization (%)", "{:.2f}"),
    ("wire_length_um", "Signal wire length (um)", "{:,.0f}"), ("router_violations", "Router violations", "{:.0f}"),
    ("drc_violations", "DRC markers counted", "{:.0f}"), ("power_mw", "Power, workload (mW)", "{:.2f}"),
    ("ir_drop_pct", "Static IR drop (%)", "{:.3f}"), ("ir_drop_mv", "Static IR drop (mV)", "{:.2f}"),
    ("clock_latency_ns", "Clock latency (ns)", "{:.3f}"), ("port_skew_ns", "Port skew (ns)", "{:.3f}"),
    ("clock_slew_ps", "Clock slew (ps)", "{:.1f}"), ("lines_percent", "Line coverage (%)", "{:.1f}"),
    ("branches_percent", "Branch coverage (%)", "{:.1f}"), ("mutants_percent", "Mutants caught (%)", "{:.1f}"),
    ("control_mutants_percent", "Control mutants caught (%)", "{:.1f}"),
]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or checks is None:
        sys.exit("report_table: the report has no figures or checks")
    missing = []

    def figure(key, form="{:+.3f}"):
        if key not in figures:
            missing.append(key)
            return "missing"
        return form.format(figures[key])

    print("Verdict: " + str(report.get("verdict")))
    print()
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows.append([mode, corner, figure(f"setup_slack_{mode}_{corner}_ns"), figure(f"hold_slack_{mode}_{corner}_ns")])
    print(table(["Mode", "Corner", "Setup WNS (ns)", "Hold WNS (ns)"], rows))
    print()
    if not isinstance(checks, dict):
        sys.exit("report_table: the checks are not keyed by name")
    rows = []
    for name, check in checks.items():
        if not isinstance(check, dict) or "status" not in check:
            sys.exit(f"report_table: check {name} has no status")
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        failed = [item.get("name", "?") for item in items if item.get("status") not in ("pass", "n/a", "na")]
        rows.append([name, check["status"], f"{passed} of {len(items)} items passed" +
                     (("; not passed: " + ", ".join(failed[:6]) + (" and more" if len(failed) > 6 else "")) if failed else "")])
    print(table(["Check", "Result", "Summary"], rows))
    print()
    print(table(["Figure", "Value"], [[label, figure(key, form)] for key, label, form in FIGURES]))
    if missing:
        sys.exit("report_table: figures missing from the report: " + ", ".join(missing))


if __name__ == "__main__":
    main()
