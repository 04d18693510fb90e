#!/usr/bin/env python3
# Leakage and slack by unit, kind of cell and threshold

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_units  # noqa: E402
from idle_power import clocking  # noqa: E402
from netlist import Netlist, buffer_kind  # noqa: E402

NAME = "vt_survey"
VTS = ("SL", "L", "R")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SETUP_BINS = (20, 40, 80)
HOLD_BINS = (10, 20, 50)
KINDS = ["clock tree", "registers", "hold buffers", "repair buffers", "logic"]

# The register file runs on clk, so it is kept apart from the APB bridge
UNITS = (
    ("capture and bank read", ("u_capture", "u_bank_read")),
    ("delay-tap unit", ("u_delay_tap",)),
    ("lanes", ("g_lane", "u_lane")),
    ("sequencer and divider", ("u_sequencer", "u_divider")),
    ("result", ("u_result",)),
    ("registers (clk)", ("u_regs",)),
    ("APB bridge (pclk)", ("u_apb_bridge",)),
)
cell_units.UNITS = UNITS
cell_units.NAMES = [name for name, _ in UNITS]
cell_units.INSTANCE_UNIT = {instance: name for name, instances in UNITS for instance in instances}
NAMES = cell_units.NAMES + [cell_units.NO_UNIT]


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def session(database, spef, mode, table, saif, threads):
    environment = dict(os.environ, DATABASE=database, SPEF=spef or "", MODE=mode, TABLE=table, SAIF=saif or "",
                       THREADS=str(threads))
    log_path = table.replace(".tsv", ".log")
    print(f"{NAME}: timing {database} in the {mode} mode")
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), "scripts/vt_survey.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(table):
        fail(f"the {mode} session ended with status {status} (see {log_path})")
    for line in open(log_path):
        if line.startswith(f"{NAME}:"):
            print(line, end="")


def read_table(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"{path}: unreadable line '{line.strip()}'")
        name, master, leakage, setup, hold = fields
        rows[name.replace("\\", "")] = (master, float(leakage),
                                         float(setup) if setup else None, float(hold) if hold else None)
    if not rows:
        fail(f"{path} lists no cell")
    return rows


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def kind_of(name, master, pins, clock_kinds):
    if master.startswith("ICG") or (name in clock_kinds and buffer_kind(master)):
        return "clock tree"
    if "CLK" in pins:
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if buffer_kind(master) and not re.fullmatch(r"_\d+_", name) and "." not in name and "$" not in name:
        return "repair buffers"
    return "logic"


def bin_label(value, bins):
    if value is None:
        return "untimed"
    for edge in bins:
        if value < edge:
            return f"<{edge}"
    return f">={bins[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--spef", help="one SPEF for both corners, else the database's _SS and _FF files")
    parser.add_argument("--saif", help="activity whose states set each cell's leakage")
    parser.add_argument("--out", default="build/vt_survey")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--reuse", action="store_true", help="read the tables of an earlier run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # time both modes, one session each
    tables = {}
    for mode in ("func", "shift"):
        tables[mode] = os.path.join(args.out, f"{mode}.tsv")
        if not (args.reuse and os.path.exists(tables[mode])):
            session(args.database, args.spef, mode, tables[mode], args.saif if mode == "func" else None, args.threads)
    func = read_table(tables["func"])
    shift = read_table(tables["shift"])

    # give each cell its unit and kind
    print(f"{NAME}: reading units from {args.netlist}")
    netlist = Netlist(args.netlist)
    cells = [name for name, master in netlist.masters.items()
             if master != "assign" and not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", master)]
    nets = [[cell for cell, _ in ([netlist.drivers[net]] if net in netlist.drivers else []) + netlist.loads.get(net, [])]
            for net in set(netlist.drivers) | set(netlist.loads) if not net.startswith("clknet")]
    units, _, _, _, _ = cell_units.assign_units(cells, nets, cell_units.driven_wires())
    clock_kinds, _ = clocking(netlist)
    missing = [name for name in cells if name not in func or name not in shift]
    if missing:
        fail(f"{len(missing)} cells of the netlist are not in the tables, such as {missing[0]}")

    leakage = collections.defaultdict(float)
    count = collections.Counter()
    setup_bins = collections.Counter()
    hold_bins = collections.Counter()
    worst = {}
    for name in cells:
        master, watts, setup, hold = func[name]
        vt = vt_of(master)
        if vt is None:
            continue
        unit = units.get(name, cell_units.NO_UNIT)
        kind = kind_of(name, master, netlist.pins[name], clock_kinds)
        shift_setup, shift_hold = shift[name][2], shift[name][3]
        holds = [value for value in (hold, shift_hold) if value is not None]
        worst_hold = min(holds) if holds else None
        for key in ((unit, vt), (kind, vt), ("all", vt)):
            leakage[key] += watts
            count[key] += 1
        setup_bins[(unit, vt, bin_label(setup, SETUP_BINS))] += 1
        setup_bins[(kind, vt, bin_label(setup, SETUP_BINS))] += 1
        hold_bins[(unit, bin_label(worst_hold, HOLD_BINS))] += 1
        hold_bins[(kind, bin_label(worst_hold, HOLD_BINS))] += 1
        for group in (unit, kind):
            for label, value in (("func setup", setup), ("shift setup", shift_setup), ("hold", worst_hold)):
                if value is not None and (group, label) in worst:
                    worst[(group, label)] = min(worst[(group, label)], value)
                elif value is not None:
                    worst[(group, label)] = value

    # tables
    def leakage_table(groups, title):
        print()
        print(f"{title}: cells and leakage at SS (uW) by threshold")
        print(f"{'':24s} " + " ".join(f"{VT_NAMES[vt]:>7s} {'uW':>8s}" for vt in VTS) + f" {'uW':>9s}")
        for group in groups:
            row = " ".join(f"{count[(group, vt)]:7d} {1e6 * leakage[(group, vt)]:8.1f}" for vt in VTS)
            print(f"{group:24s} {row} {1e6 * sum(leakage[(group, vt)] for vt in VTS):9.1f}")

    leakage_table(NAMES + ["all"], "Units")
    leakage_table(KINDS, "Kinds of cell")
    labels = [f"<{SETUP_BINS[0]}"] + [f"<{edge}" for edge in SETUP_BINS[1:]] + [f">={SETUP_BINS[-1]}", "untimed"]
    for vt in ("SL", "L"):
        print()
        print(f"{VT_NAMES[vt]} cells by functional setup slack at SS (ps, worst at the cell's outputs)")
        print(f"{'':24s} " + " ".join(f"{label:>8s}" for label in labels))
        for group in NAMES + KINDS:
            print(f"{group:24s} " + " ".join(f"{setup_bins[(group, vt, label)]:8d}" for label in labels))
    labels = [f"<{HOLD_BINS[0]}"] + [f"<{edge}" for edge in HOLD_BINS[1:]] + [f">={HOLD_BINS[-1]}", "untimed"]
    print()
    print("All cells by hold slack (ps, worst of both modes and corners at the cell's outputs)")
    print(f"{'':24s} " + " ".join(f"{label:>8s}" for label in labels))
    for group in NAMES + KINDS:
        print(f"{group:24s} " + " ".join(f"{hold_bins[(group, label)]:8d}" for label in labels))
    print()
    print("Worst slack at the cells' outputs (ps)")
    print(f"{'':24s} {'func setup':>11s} {'shift setup':>11s} {'hold':>11s}")
    for group in NAMES + KINDS:
        print(f"{group:24s} " + " ".join(f"{worst.get((group, label), float('nan')):11.1f}"
                                          for label in ("func setup", "shift setup", "hold")))
    print()
    print(f"{NAME}: {sum(count[('all', vt)] for vt in VTS)} cells, leakage {1e3 * sum(leakage[('all', vt)] for vt in VTS):.4f} mW at SS")


if __name__ == "__main__":
    main()
