#!/usr/bin/env python3
"""Flow and sign-off timing side by side"""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = [("SS", "max"), ("SS", "min"), ("FF", "max"), ("FF", "min")]
CHECK_NAMES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def run_flow_session(mode, args):
    table = os.path.join(args.out, f"flow_{mode}.tsv")
    log = os.path.join(args.out, f"flow_{mode}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, DATABASE=os.path.abspath(args.database), MODE=mode,
                       TABLE=os.path.abspath(table), FLOW_OUT=os.path.abspath(args.out),
                       THREADS=str(args.threads))
    command = ["openroad", "-no_splash", "-exit", "scripts/timing_correlation.tcl"]
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"the {mode} session timed out after {args.timeout} s, see {log}")
    if result.returncode != 0 or not os.path.exists(table):
        raise Unreadable(f"the {mode} session failed (exit {result.returncode}), see {log}")
    print(f"Timed {mode} in the flow's session in {time.time() - start:.0f} s", flush=True)
    return table


def add_slack(found, key, slack, start):
    if key not in found or slack < found[key][0]:
        found[key] = (slack, start)


def read_flow(table, mode):
    slacks = {corner: {} for corner in ("SS", "FF")}
    references = {}
    with open(table) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[fields[2]] = fields[3]
            elif fields[0] == "slack" and len(fields) == 9 and fields[1] == mode and fields[2] in slacks:
                _, _, corner, side, role, _, slack, pin, start = fields
                add_slack(slacks[corner], (side, role, pin), 1000 * float(slack), start)
            else:
                raise Unreadable(f"{table}:{number}: unparsed line")
    for corner, found in slacks.items():
        if not found:
            raise Unreadable(f"{table} holds no {corner} slacks")
    return slacks, references


def read_signoff(folder):
    path = os.path.join(folder, "sta.tsv")
    if not os.path.exists(path):
        raise Unreadable(f"no sign-off timing table {path}")
    slacks = {}
    references = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise Unreadable(f"{path}:{number}: unparsed slack line")
                _, side, role, _, slack, pin, start = fields
                add_slack(slacks, (side, role, pin), 1000 * float(slack), start)
            elif fields[0] == "nearest":
                clock, pin = fields[1].split(",", 1)
                references[clock] = pin
            elif fields[0] == "end":
                ended = True
    if not ended or not slacks:
        raise Unreadable(f"{path} is incomplete")
    return slacks, references


def is_port(name):
    return "/" not in name


def chosen(keys, signoff, count):
    """The worst register endpoints, the worst from input ports and the worst at output ports"""
    ranked = sorted(keys, key=lambda key: (signoff[key][0], key[2]))
    inputs = [key for key in ranked if is_port(signoff[key][1]) and not is_port(key[2])]
    outputs = [key for key in ranked if is_port(key[2])]
    inner = [key for key in ranked if key not in inputs and key not in outputs]
    picked = inner[:count - count // 5 * 2] + inputs[:count // 5] + outputs[:count // 5]
    picked += [key for key in inner if key not in picked][:count - len(picked)]
    return sorted(picked, key=lambda key: (signoff[key][0], key[2]))


def compare(mode, flow, flow_references, signoff_folder, args, lines):
    summary = []
    failed = False
    for corner, side in CHECKS:
        signoff, signoff_references = read_signoff(os.path.join(signoff_folder, mode, corner))
        reading = flow[corner]
        keys = [key for key in signoff if key[0] == side]
        theirs = [key for key in reading if key[0] == side]
        missing = [key for key in keys if key not in reading]
        extra = [key for key in theirs if key not in signoff]
        differences = {key: reading[key][0] - signoff[key][0] for key in keys if key in reading}
        over = [key for key in differences if abs(differences[key]) > args.tolerance]
        worst = max(differences, key=lambda key: (abs(differences[key]), key[2]))
        check = CHECK_NAMES[side]
        lines.append(f"\n{mode} {corner} {check}: {len(keys)} endpoints, worst difference "
                     f"{differences[worst]:+.3f} ps at {worst[2]}, {len(over)} over {args.tolerance} ps")
        for clock in sorted(signoff_references):
            lines.append(f"  port budgets of {clock}: flow from {flow_references.get(clock, '?')}, "
                         f"sign-off from {signoff_references[clock]}")
        lines.append(f"  {'endpoint':58} {'startpoint':44} {'flow':>9} {'sign-off':>9} {'diff':>7}")
        listed = chosen([key for key in keys if key in reading], signoff, args.count)
        largest = sorted(differences, key=lambda key: (-abs(differences[key]), key[2]))
        listed += [key for key in largest if key not in listed][:3]
        for key in listed:
            mark = " *" if abs(differences[key]) > args.tolerance else ""
            lines.append(f"  {key[2][:58]:58} {signoff[key][1][:44]:44} {reading[key][0]:9.3f} "
                         f"{signoff[key][0]:9.3f} {differences[key]:+7.3f}{mark}")
        for key in missing[:5]:
            lines.append(f"  missing in the flow's reading: {key[1]} at {key[2]}")
        for key in extra[:5]:
            lines.append(f"  missing in sign-off's reading: {key[1]} at {key[2]}")
        flow_worst = min(reading[key][0] for key in theirs)
        signoff_worst = min(signoff[key][0] for key in keys)
        summary.append((mode, corner, check, len(keys), flow_worst, signoff_worst, differences[worst],
                        len(over), len(missing) + len(extra)))
        if over or missing or extra:
            failed = True
    return summary, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default="build/flow/final.odb",
                        help="final database, with its _SS.spef and _FF.spef beside it")
    parser.add_argument("--signoff", default="build/signoff/cde/timing",
                        help="sign-off's timing folder of the same database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "correlation"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--count", type=int, default=20, help="endpoints listed per check")
    parser.add_argument("--threads", type=int, default=2, help="per session; two sessions run at once")
    parser.add_argument("--timeout", type=int, default=1800, help="s per session")
    parser.add_argument("--reuse", action="store_true", help="compare the tables of an earlier run")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    for suffix in ("_SS.spef", "_FF.spef"):
        spef = os.path.splitext(args.database)[0] + suffix
        if not os.path.exists(spef):
            sys.exit(f"FAIL: no parasitics {spef}")
    try:
        if args.reuse:
            tables = {mode: os.path.join(args.out, f"flow_{mode}.tsv") for mode in args.modes}
        else:
            print(f"Timing {' and '.join(args.modes)} of {args.database} as the flow does", flush=True)
            with ThreadPoolExecutor(max_workers=2) as pool:
                futures = {mode: pool.submit(run_flow_session, mode, args) for mode in args.modes}
                tables = {mode: future.result() for mode, future in futures.items()}
        lines = []
        summary = []
        failed = False
        for mode in args.modes:
            flow, references = read_flow(tables[mode], mode)
            rows, mode_failed = compare(mode, flow, references, args.signoff, args, lines)
            summary += rows
            failed = failed or mode_failed
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")

    report = [f"Flow against sign-off, {args.database} (slacks and differences in ps)",
              f"{'mode':6} {'corner':6} {'check':6} {'endpoints':>9} {'flow':>9} {'sign-off':>9} "
              f"{'worst diff':>10} {'over':>5} {'unpaired':>8}"]
    for mode, corner, check, count, flow_worst, signoff_worst, worst, over, unpaired in summary:
        report.append(f"{mode:6} {corner:6} {check:6} {count:9d} {flow_worst:9.3f} {signoff_worst:9.3f} "
                      f"{worst:+10.3f} {over:5d} {unpaired:8d}")
    report += lines
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "correlation.txt"), "w") as file:
        file.write(text)
    print(text)
    print(f"Compared in {time.time() - start:.0f} s")
    if failed:
        sys.exit(f"FAIL: the readings differ by more than {args.tolerance} ps or do not pair up")
    print(f"PASS: every endpoint agrees within {args.tolerance} ps")


if __name__ == "__main__":
    main()
