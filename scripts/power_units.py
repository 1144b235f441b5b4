#!/usr/bin/env python3
"""Power by unit of the synthesized netlist on the bench's workload window.

    power_units.py run --netlist NETLIST --out DIR  every step below, with SIMULATOR and STA set
    power_units.py window LOG                      steady_start_ns and steady_end_ns from a workload run
    power_units.py activity VCD NETLIST OUT.tcl    activity of each driver pin, as timer commands
    power_units.py units REPORT NETLIST            instance power summed by unit
"""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_table  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_PERIOD_NS = 8.474
BENCH = ["tb/segment_scoreboard.sv", "tb/port_a_driver.sv", "tb/port_b_monitor.sv", "tb/port_c_driver.sv",
         "tb/port_d_monitor.sv", "tb/jtag_driver.sv", "tb/dvt_tb.sv"]
MODELS = ["tests/xcheck/models.f"]
BONDPAD = "tests/scan_flush/bondpad_70x70.v"
WINDOW = "tests/power/power_window.sv"


def window_of(log):
    figures = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    if "steady_start_ns" not in figures or "steady_end_ns" not in figures:
        sys.exit(f"power_units: {log} gives no steady window")
    return figures["steady_start_ns"], figures["steady_end_ns"]


def window_command(arguments):
    start, end = window_of(arguments.log)
    print(f"+power_start_ns={start} +power_end_ns={end}")


def step(name, command, log, environment=None):
    began = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=environment).returncode
    print(f"power_units: {name} took {time.time() - began:.0f} s, log {log}")
    if status != 0:
        sys.exit(f"power_units: {name} failed with exit code {status}")


def run_command(arguments):
    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    timer = shlex.split(os.environ.get("STA", ""))
    if not simulator or not timer:
        sys.exit("power_units: SIMULATOR and STA must name the simulator and the timer")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)

    # the window comes from the RTL, whose cycles the netlist keeps
    rtl_log = os.path.join(out, "rtl_workload.log")
    step("RTL workload run", simulator + ["-f", "tb/files.f", "--top", "dvt_tb", "+test=workload"], rtl_log)
    with open(rtl_log) as handle:
        if "BENCH PASS" not in handle.read():
            sys.exit(f"power_units: the RTL workload run did not pass, see {rtl_log}")
    start, end = window_of(rtl_log)

    vcd = os.path.join(out, "workload.vcd")
    netlist_log = os.path.join(out, "netlist_workload.log")
    files = []
    for models in MODELS:
        files += ["-f", models]
    step("netlist workload run", simulator + files + [BONDPAD, netlist] + BENCH + [WINDOW, "--top", "dvt_tb",
         "--top", "power_window", "+test=workload", f"+power_start_ns={start}", f"+power_end_ns={end}",
         f"+power_vcd={vcd}"], netlist_log)
    with open(netlist_log) as handle:
        text = handle.read()
    if "POWER window closes" not in text or re.search(r"BENCH FAIL|\bERROR\b", text):
        sys.exit(f"power_units: the netlist run did not reach the end of its window cleanly, see {netlist_log}")

    activity = os.path.join(out, "activity.tcl")
    began = time.time()
    activity_command(argparse.Namespace(vcd=vcd, netlist=netlist, out=activity))
    print(f"power_units: activity took {time.time() - began:.0f} s")
    os.remove(vcd)

    environment = dict(os.environ, POWER_NETLIST=netlist, POWER_ACTIVITY=activity, POWER_OUT=out)
    step("timer", timer + ["-no_init", "-exit", "scripts/power_units.tcl"], os.path.join(out, "sta.log"),
         environment)
    print(f"power_units: window {start} to {end} ns")
    units_command(argparse.Namespace(report=os.path.join(out, "instances.txt"), netlist=netlist))


def read_vcd(path):
    """Toggles and time high of each bit, over the span of the dump: ({name: (toggles, high)}, span)."""
    names = collections.defaultdict(list)
    scale = 1
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += " " + handle.readline().decode().strip()
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                scale = int(match.group(1)) * unit
            elif line.startswith("$var"):
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4]
                if name.startswith("\\"):
                    name = name[1:]
                if width == 1:
                    bits = [re.sub(r"\s+", "", name)]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) > 6 else None
                    high, low = (int(match.group(1)), int(match.group(2))) if match else (width - 1, 0)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names[code].append(bits)
            elif line.startswith("$enddefinitions"):
                break

        # one slot for each bit, codes by their bytes
        codes = list(names)
        base = {}
        widths = {}
        size = 0
        for code in codes:
            key = code.encode()
            base[key] = size
            widths[key] = len(names[code][0])
            size += widths[key]
        values = [None] * size
        toggles = [0] * size
        high = [0] * size
        since = [0] * size
        time = 0
        first = None

        for raw in handle:
            head = raw[0]
            if head == 35:
                time = int(raw[1:])
                if first is None:
                    first = time
            elif head in (48, 49, 120, 122, 88, 90):
                slot = base.get(raw[1:].strip())
                if slot is None:
                    continue
                value = head
                previous = values[slot]
                if value == previous:
                    continue
                if previous == 49:
                    high[slot] += time - since[slot]
                elif value == 49:
                    since[slot] = time
                if (previous == 48 and value == 49) or (previous == 49 and value == 48):
                    toggles[slot] += 1
                values[slot] = value
            elif head in (98, 66):
                text, key = raw[1:].split()
                slot = base.get(key)
                if slot is None:
                    continue
                width = widths[key]
                if len(text) < width:
                    pad = text[0:1] if text[0] in (120, 122) else b"0"
                    text = pad * (width - len(text)) + text
                for bit in range(width):
                    value = text[bit]
                    index = slot + bit
                    previous = values[index]
                    if value == previous:
                        continue
                    if previous == 49:
                        high[index] += time - since[index]
                    elif value == 49:
                        since[index] = time
                    if (previous == 48 and value == 49) or (previous == 49 and value == 48):
                        toggles[index] += 1
                    values[index] = value
        last = time

    result = {}
    for code in codes:
        key = code.encode()
        for bit in range(widths[key]):
            index = base[key] + bit
            stay = high[index]
            if values[index] == 49:
                stay += last - since[index]
            for bits in names[code]:
                result[bits[bit]] = (toggles[index], stay)
    return result, (last - (first or 0)) * scale, scale


def sta_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def activity_command(arguments):
    activity, span_ns, scale = read_vcd(arguments.vcd)
    instances, outputs, aliases = area_table.parse_netlist(arguments.netlist)
    driver = {}
    for cell, name, connections in instances:
        for pin, nets in connections.items():
            if pin in area_table.OUTPUT_PINS or (pin == "pad" and cell.startswith("sg13g2_IOPadOut")):
                for net in nets:
                    if net is not None:
                        driver[net] = (name, pin)
    inputs = set()
    with open(arguments.netlist) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    cycles = span_ns / CORE_PERIOD_NS
    annotated = 0
    with open(arguments.out, "w") as handle:
        handle.write(f"# window of {span_ns:.0f} ns, {cycles:.1f} core_clk periods\n")
        for net, (toggles, high) in sorted(activity.items()):
            duty = min(1.0, max(0.0, high * scale / span_ns))
            rate = toggles / cycles
            if net in driver:
                instance, pin = driver[net]
                target = f"-pins [get_pins {{{sta_name(instance)}/{pin}}}]"
            elif net in inputs:
                target = f"-input_ports [get_ports {{{net}}}]"
            else:
                continue
            handle.write(f"set_power_activity {target} -activity {rate:.6g} -duty {duty:.4f} -clock core_clk\n")
            annotated += 1
    drivers = len(driver)
    print(f"power_units: {annotated} pins and ports annotated from {len(activity)} dumped bits, "
          f"{drivers} driven nets in the netlist, window {span_ns:.0f} ns")


def units_command(arguments):
    power = {}
    with open(arguments.report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                try:
                    values = [float(field) for field in fields[:4]]
                except ValueError:
                    continue
                power[fields[4].replace("\\[", "[").replace("\\]", "]")] = values
    instances, outputs, aliases = area_table.parse_netlist(arguments.netlist)
    share, shared = area_table.attribute(instances, outputs, aliases,
                                         lambda cell, name: area_table.chip_unit(name))
    groups = area_table.attribute_groups(instances, outputs, aliases,
                                         lambda cell, name: area_table.chip_unit(name))
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    missing = 0
    for (cell, name, connections), owners in zip(instances, groups):
        values = power.get(name)
        if values is None:
            if area_table.cell_class(cell) not in ("tie",):
                missing += 1
            continue
        for group, part in owners.items():
            for position in range(4):
                totals[group][position] += values[position] * part
    order = [unit for unit in ("chroma_conv", "vlc_enc", "vld", "trial_lanes", "trial_lane", "qdecide", "rl_expand")
             if unit in totals]
    rest = sorted((group for group in totals if group not in order), key=lambda group: -totals[group][3])
    rows = []
    for group in order + rest:
        values = totals.get(group, [0.0] * 4)
        rows.append([group] + [f"{value * 1e3:.3f}" for value in values])
    whole = [sum(values[position] for values in totals.values()) for position in range(4)]
    rows.append(["all"] + [f"{value * 1e3:.3f}" for value in whole])
    print(area_table.table(rows, ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]))
    if missing:
        print(f"\npower_units: {missing} instances have no row in {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("--netlist", required=True)
    run.add_argument("--out", required=True)
    window = commands.add_parser("window")
    window.add_argument("log")
    activity = commands.add_parser("activity")
    activity.add_argument("vcd")
    activity.add_argument("netlist")
    activity.add_argument("out")
    units = commands.add_parser("units")
    units.add_argument("report")
    units.add_argument("netlist")
    arguments = parser.parse_args()
    {"run": run_command, "window": window_command, "activity": activity_command, "units": units_command}[arguments.command](arguments)


if __name__ == "__main__":
    main()
