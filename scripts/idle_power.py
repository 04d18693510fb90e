#!/usr/bin/env python3
# Idle power check

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_units import NAMES, NO_UNIT, assign_units, driven_wires, named_unit  # noqa: E402
from netlist import Netlist, buffer_kind  # noqa: E402

NAME = "idle_power"
LIMIT = 0.15
ANNOTATED = 0.99
PERIOD_NS = "0.888889"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
VERILATOR = ["verilator", "--binary", "--timing", "-j", "3", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Itb"]
CLASSES = ("gated", "ungated", "logic")
REPORT = []
REPORT_PATH = None


def say(line=""):
    print(line)
    REPORT.append(line)


def fail(reason):
    say(f"FAIL {NAME} {reason}")
    save_report()
    sys.exit(1)


def save_report():
    if REPORT_PATH:
        with open(REPORT_PATH, "w") as file:
            file.write("\n".join(REPORT) + "\n")


def run_logged(command, log_path, what):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        lines = open(log_path).read().splitlines()
        print("\n".join([line for line in lines if "%Error" in line][:10] or lines[-20:]))
        fail(f"{what} ended with status {status} (see {log_path})")


def build_once(command, sources, binary, log_path, what):
    """Build with Verilator unless the binary was built from these same sources."""
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = binary + ".sources"
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"{NAME}: {what} is up to date")
        return
    run_logged(command, log_path, what)
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())


def workload_plusargs():
    bench = json.load(open("design.json"))["bench"]
    runs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        fail("design.json has no single workload run")
    return bench, runs[0].split() + [f"+period_ns={PERIOD_NS}"]


def figures(log_path):
    found = {}
    for line in open(log_path):
        match = re.match(r"FIGURE (\w+) (-?\d+)", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def read_power(path):
    """Return {group: {column: watts}} from a report_power table; every group must be there."""
    if not os.path.exists(path):
        fail(f"no power report {path}")
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS:
            try:
                table[fields[0]] = dict(zip(COLUMNS, map(float, fields[1:5])))
            except ValueError:
                fail(f"{path}: unreadable line '{line.strip()}'")
    missing = [group for group in GROUPS if group not in table]
    if missing:
        fail(f"{path} has no {', '.join(missing)} line")
    return table


def standard_cells(table, path):
    """Standard-cell power is every group but the macros; it must match Total less Macro."""
    cells = {column: sum(table[group][column] for group in ("Sequential", "Combinational", "Clock", "Pad"))
             for column in COLUMNS}
    expected = table["Total"]["total"] - table["Macro"]["total"]
    if abs(cells["total"] - expected) > 1e-3 * max(abs(expected), 1e-9):
        fail(f"{path}: the groups add up to {cells['total']:.6g} W, Total less Macro is {expected:.6g} W")
    return cells


def mend_saif(source, target, window_ps, instance="dut"):
    """Keep the design's own instance and give it the window's duration.

    Verilator counts DURATION and T0 from time 0 rather than from $dumpvars, and
    it names the bench's class scopes with '::', which OpenSTA can't read."""
    text = open(source).read()
    header = re.match(r"(.*?)\(DURATION \d+\)", text, re.S)
    if not header or "(TIMESCALE 1ps)" not in header.group(1):
        fail(f"{source} has no DURATION in ps")
    start = text.find(f"(INSTANCE {instance}\n")
    if start < 0:
        fail(f"{source} has no instance {instance}")
    depth = 0
    for end in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end + 1]
    nets = 0

    def fix(match):
        nonlocal nets
        nets += 1
        high, floating, unknown = int(match.group(1)), int(match.group(2)), int(match.group(3))
        low = window_ps - high - floating - unknown
        if low < 0:
            fail(f"{source}: a net is high for {high} ps in a {window_ps} ps window")
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    body = re.sub(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", fix, body)
    with open(target, "w") as file:
        file.write(f"{header.group(1)}(DURATION {window_ps})\n {body}\n)\n")
    return nets


def annotated_share(path):
    """Share of the design's pins whose activity came from the SAIF."""
    if not os.path.exists(path):
        fail(f"no annotation report {path}")
    text = open(path).read()
    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        fail(f"{path}: annotation counts not found")
    total = int(annotated.group(1)) + int(unannotated.group(1))
    if total == 0:
        fail(f"{path}: no pins")
    return int(annotated.group(1)), total


def print_table(label, cells):
    say(f"{label:6s} " + " ".join(f"{cells[column] * 1e3:10.4f}" for column in COLUMNS))


def read_instances(path):
    """Return {instance: watts} from a report_power -instances listing."""
    if not os.path.exists(path):
        fail(f"no instance power report {path}")
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"-?\d\.\d+e[-+]\d+", fields[3]):
            power[fields[4].replace("\\", "")] = float(fields[3])
    if not power:
        fail(f"{path} lists no instance")
    return power


def clocking(netlist):
    """Mark registers and clock tree cells behind a clock gate as gated, with
    their gate, and those on the free-running clocks, the gates included, as
    ungated."""
    kinds = {}

    def walk(net, kind, gate):
        stack = [net]
        while stack:
            for cell, pin in netlist.loads.get(stack.pop(), []):
                if cell in kinds:
                    continue
                if buffer_kind(netlist.masters[cell]):
                    kinds[cell] = (kind, gate)
                    stack.extend(net for pin, net in netlist.pins[cell].items() if pin == "Y")
                elif pin.upper() == "CLK":
                    kinds[cell] = (kind, gate)

    for port in ("clk", "pclk"):
        walk(port, "ungated", None)
    gates = [name for name, master in netlist.masters.items() if master.startswith("ICG")]
    for gate in gates:
        walk(netlist.pins[gate].get("GCLK"), "gated", gate)
    return kinds, len(gates)


def unit_split(netlist_path, reports, cells_total):
    """Split each window's standard-cell power by unit and by clocking."""
    print(f"{NAME}: reading units and clocking from {netlist_path}")
    netlist = Netlist(netlist_path)
    cells = [name for name, master in netlist.masters.items()
             if master != "assign" and not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", master)]
    nets = [[cell for cell, _ in ([netlist.drivers[net]] if net in netlist.drivers else []) + netlist.loads.get(net, [])]
            for net in set(netlist.drivers) | set(netlist.loads) if not net.startswith("clknet")]
    wires = driven_wires()
    units, _, _, spread, unnamed = assign_units(cells, nets, wires)
    kinds, gates = clocking(netlist)

    # count a gated clock tree with the unit of its gate
    for name, (kind, gate) in kinds.items():
        if kind == "gated":
            units[name] = named_unit(gate, wires) or NO_UNIT
    counts = collections.Counter(units.get(name, NO_UNIT) for name in cells)
    say(f"{NAME}: {len(cells)} cells, {spread} of {unnamed} logic cells given the unit of their neighbours, "
        f"{sum(kind == 'gated' for kind, _ in kinds.values())} cells behind {gates} clock gates")
    known = set(cells)
    splits = []
    for window, path in zip(("busy", "idle"), reports):
        power = read_instances(path.replace(".power.txt", ".instances.txt"))
        split = collections.defaultdict(float)
        for name, watts in power.items():
            if name in known:
                split[(units.get(name, NO_UNIT), kinds.get(name, ("logic", None))[0])] += watts
            elif watts > 0 and name not in netlist.masters:
                fail(f"{name} has power in the {window} window but is not in {netlist_path}")
        listed = sum(split.values())
        if abs(listed - cells_total[window]) > 1e-3 * cells_total[window]:
            fail(f"the {window} window's cells add up to {listed * 1e3:.4f} mW, the report gives {cells_total[window] * 1e3:.4f} mW")
        splits.append(split)
    for window, split in zip(("busy", "idle"), splits):
        say()
        say(f"{window} window, standard-cell power by unit at SS, mW")
        say(f"{'unit':26s} {'cells':>6s} {'gated':>9s} {'ungated':>9s} {'logic':>9s} {'total':>9s}")
        for unit in NAMES + [NO_UNIT]:
            row = [split[(unit, kind)] for kind in CLASSES]
            say(f"{unit:26s} {counts[unit]:6d} " + " ".join(f"{value * 1e3:9.4f}" for value in row + [sum(row)]))
        row = [sum(split[(unit, kind)] for unit in NAMES + [NO_UNIT]) for kind in CLASSES]
        say(f"{'all':26s} {len(cells):6d} " + " ".join(f"{value * 1e3:9.4f}" for value in row + [sum(row)]))
    say()
    say("gated    registers and clock tree behind a unit's clock gate")
    say("ungated  registers, clock gates and clock tree on clk and pclk")
    say("logic    every other cell, repair and hold buffers included")
    say("Units are those of the layout picture, except that a cell behind a unit's clock gate counts in that unit.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--spef", default="build/flow/final_SS.spef", help="'none' estimates parasitics from placement")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--idle", default="idle_start_ns,idle_end_ns", help="FIGURE names of the idle window")
    parser.add_argument("--busy", default="busy_start_ns,busy_end_ns", help="FIGURE names of the busy window")
    parser.add_argument("--reports", nargs=2, metavar=("BUSY", "IDLE"), help="judge two existing power reports")
    args = parser.parse_args()
    out = os.path.abspath(os.path.join(args.out, NAME))
    os.makedirs(out, exist_ok=True)
    global REPORT_PATH
    REPORT_PATH = os.path.join(out, "report.txt")
    if os.path.exists(REPORT_PATH):
        os.remove(REPORT_PATH)

    if not args.reports:
        args.reports = simulate_and_report(args, out)

    # name the activity of both windows
    record = os.path.join(os.path.dirname(os.path.abspath(args.reports[0])), "windows.json")
    if not os.path.exists(record):
        fail(f"no record of the activity windows {record}")
    windows = json.load(open(record))
    say(f"Idle power of {args.database} at SS (0.63 V, 100 C), parasitics from {args.spef}")
    say(f"Activity from the testbench's workload run ({windows['run']}) on {windows['netlist']}, "
        f"clk at {windows['period_ns']} ns and pclk at 5 ns:")
    say(f"  busy  {windows['busy'][0]} to {windows['busy'][1]} ns ({windows['busy'][1] - windows['busy'][0]} ns), "
        "a full search with a second capture armed and completed while it runs")
    say(f"  idle  {windows['idle'][0]} to {windows['idle'][1]} ns ({windows['idle'][1] - windows['idle'][0]} ns), "
        "both clocks running and nothing armed, after the searches")
    say()

    # judge the two reports
    busy = standard_cells(read_power(args.reports[0]), args.reports[0])
    idle = standard_cells(read_power(args.reports[1]), args.reports[1])
    say(f"{NAME}: standard-cell power at SS, mW")
    say("window   internal  switching    leakage      total")
    print_table("busy", busy)
    print_table("idle", idle)
    if busy["total"] <= 0:
        fail("the busy window has no power")

    # split both windows by unit
    say()
    unit_split(windows["netlist"], args.reports, {"busy": busy["total"], "idle": idle["total"]})
    say()
    ratio = idle["total"] / busy["total"]
    line = f"{NAME} idle {idle['total'] * 1e3:.4f} mW, busy {busy['total'] * 1e3:.4f} mW, {100 * ratio:.1f}% of full load"
    if ratio > LIMIT:
        fail(f"{line.split(' ', 1)[1]}, over {100 * LIMIT:.0f}%")
    say(f"PASS {line}")
    save_report()


def simulate_and_report(args, out):
    for path in (args.database, args.netlist) + (() if args.spef == "none" else (args.spef,)):
        if not os.path.exists(path):
            fail(f"no {path}")
    bench, plusargs = workload_plusargs()
    rtl = json.load(open("design.json"))["files"]
    models = sorted(os.path.join("sim", name) for name in os.listdir("sim") if name.endswith(".sv"))
    headers = sorted(os.path.join("tb", name) for name in os.listdir("tb") if name.endswith(".svh"))

    # find the windows in the RTL run
    print(f"{NAME}: building the RTL testbench")
    rtl_dir = os.path.join(out, "rtl")
    os.makedirs(os.path.join(rtl_dir, "obj"), exist_ok=True)
    sources = models + rtl + bench["files"]
    build_once(VERILATOR + ["--top-module", bench["top"], "--Mdir", os.path.join(rtl_dir, "obj"),
                            "-o", os.path.join(rtl_dir, "Vbench")] + sources,
               sources + headers, os.path.join(rtl_dir, "Vbench"), os.path.join(out, "rtl_build.log"), "the RTL build")
    print(f"{NAME}: running {' '.join(plusargs)} on the RTL")
    run_logged([os.path.join(rtl_dir, "Vbench")] + plusargs, os.path.join(out, "rtl_run.log"), "the RTL run")
    rtl_figures = figures(os.path.join(out, "rtl_run.log"))
    if "BENCH PASS" not in open(os.path.join(out, "rtl_run.log")).read():
        fail("the workload run does not pass on the RTL")
    windows = {}
    for window, names in (("busy", args.busy), ("idle", args.idle)):
        start_name, end_name = names.split(",")
        if start_name not in rtl_figures or end_name not in rtl_figures:
            fail(f"the workload run prints no FIGURE {start_name} and {end_name}")
        windows[window] = (start_name, rtl_figures[start_name], rtl_figures[end_name])
        print(f"{NAME}: {window} window {rtl_figures[start_name]} to {rtl_figures[end_name]} ns")
        if rtl_figures[end_name] <= rtl_figures[start_name]:
            fail(f"the {window} window is empty")

    # build the testbench on the netlist
    gate_dir = os.path.join(out, "gate")
    os.makedirs(os.path.join(gate_dir, "obj"), exist_ok=True)
    cells = os.path.join(gate_dir, "cells.v")
    if subprocess.run([sys.executable, "scripts/gate_models.py", args.netlist, cells] + models).returncode:
        fail("cell models not written")
    print(f"{NAME}: building the testbench on {args.netlist}")
    sources = [cells] + models + [args.netlist] + bench["files"] + ["scripts/power_activity.sv"]
    build_once(VERILATOR + ["--trace-saif", "--trace-depth", "2", "--trace-underscore", "--top-module", "power_activity",
                            "--Mdir", os.path.join(gate_dir, "obj"), "-o", os.path.join(gate_dir, "Vpower")] + sources,
               sources + headers, os.path.join(gate_dir, "Vpower"), os.path.join(out, "gate_build.log"),
               "the netlist build")

    # run both windows at once on the netlist
    runs = {}
    for window, (start_name, start, end) in windows.items():
        saif = os.path.join(gate_dir, f"{window}.raw.saif")
        log = open(os.path.join(out, f"gate_{window}.log"), "w")
        print(f"{NAME}: simulating the netlist to the end of the {window} window")
        runs[window] = subprocess.Popen([os.path.join(gate_dir, "Vpower")] + plusargs +
                                        [f"+window_start_ns={start}", f"+window_end_ns={end}", f"+saif={saif}"],
                                        stdout=log, stderr=subprocess.STDOUT)
    for window, run in runs.items():
        status = run.wait()
        log_path = os.path.join(out, f"gate_{window}.log")
        text = open(log_path).read()
        start_name, start, end = windows[window]
        if status or "window closed" not in text:
            print(text[-1500:])
            fail(f"the {window} run on the netlist did not reach the end of its window (see {log_path})")
        if "BENCH FAIL" in text:
            fail(f"the testbench fails on the netlist in the {window} run (see {log_path})")
        if figures(log_path).get(start_name) != start:
            fail(f"the netlist run puts {start_name} at {figures(log_path).get(start_name)} ns, the RTL at {start}")
        nets = mend_saif(os.path.join(gate_dir, f"{window}.raw.saif"), os.path.join(gate_dir, f"{window}.saif"),
                         (end - start) * 1000)
        print(f"{NAME}: {window} window simulated, {nets} signals in its SAIF")

    # report power in OpenROAD, one session for each window
    reports = []
    for window in ("busy", "idle"):
        environment = dict(os.environ, DATABASE=args.database, SPEF="" if args.spef == "none" else args.spef,
                           SAIF=os.path.join(gate_dir, f"{window}.saif"), SCOPE="dut",
                           WINDOW=window, OUT=out, THREADS="2")
        print(f"{NAME}: power of the {window} window")
        log_path = os.path.join(out, f"power_{window}.log")
        with open(log_path, "w") as log:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/idle_power.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        for line in open(log_path):
            if line.startswith("idle_power:") or "Error" in line:
                print(line, end="")
        if status:
            fail(f"OpenROAD ended with status {status} (see {log_path})")
        annotated, total = annotated_share(os.path.join(out, f"{window}.annotation.txt"))
        print(f"{NAME}: {annotated} of {total} pins take their activity from the {window} SAIF")
        if annotated < ANNOTATED * total:
            fail(f"only {annotated} of {total} pins are annotated from the {window} SAIF")
        reports.append(os.path.join(out, f"{window}.power.txt"))
    with open(os.path.join(out, "windows.json"), "w") as file:
        json.dump({"run": " ".join(plusargs), "netlist": args.netlist, "period_ns": PERIOD_NS,
                   "busy": windows["busy"][1:], "idle": windows["idle"][1:]}, file)
    return reports


if __name__ == "__main__":
    main()
