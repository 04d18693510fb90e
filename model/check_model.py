#!/usr/bin/env python3
# Reference model checks

import argparse
import functools
import math
import multiprocessing
import os
import random
import sys

sys.dont_write_bytecode = True
import cde_model as model
import gen_cases

HAND_LANES = 8


class CheckError(Exception):
    pass


def expect(actual, expected, what):
    if actual != expected:
        raise CheckError(f"{what}: got {show(actual)}, expected {show(expected)}")


def show(value):
    if isinstance(value, int) and not isinstance(value, bool) and value > 9:
        return f"0x{value:X}"
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(show(item) for item in value) + "]"
    return repr(value)


def silent(_line):
    pass


@functools.lru_cache(maxsize=None)
def cases_for(lanes):
    return {case.name: case for case in gen_cases.build_cases(lanes)}


# Phase generator

def check_phase_generator(report):
    expect(model.chirp_phases(1, 4), [0x0000, 0xFFFD, 0xFFFC, 0xFFFD], "phases h=1 T=4")
    expect(model.chirp_start(3, 64), (0, (3 * (1 - 64)) & 0xFFFF), "start h=3 T=64")
    for h in (0, 1, 2, 255, 256, 300, 420, 12345, 0x7FFF, 0x8000, 0xFE0C, 0xFFFF):
        for taps in range(1, 65):
            expect(model.chirp_phases(h, taps), model.chirp_phases_closed_form(h, taps),
                   f"recurrence against closed form h=0x{h:04X} T={taps}")


# Quarter-wave table

def check_quarter_wave(report):
    table = model.QUARTER_WAVE
    expect(len(table), 64, "entries")
    expect([table[0], table[1], table[31], table[32], table[63]], [2, 5, 89, 91, 127],
           "entries 0, 1, 31, 32, 63")
    for index, value in enumerate(table):
        exact = 127 * math.sin(2 * math.pi * (index + 0.5) / 256)
        if abs(value - exact) >= 0.5 or abs(abs(exact % 1) - 0.5) < 1e-3:
            raise CheckError(f"entry {index} is {value} for {exact:.4f}")
        if not 1 <= value <= 127 or (index and value < table[index - 1]):
            raise CheckError(f"entry {index} is {value}, out of order or range")
    expect(model.coefficient(0x0000), (127, 2), "coefficient at phase 0x0000")
    expect(model.coefficient(0x3FFF), (2, 127), "coefficient at phase 0x3FFF")
    expect(model.coefficient(0x4000), (-2, 127), "coefficient at phase 0x4000")
    expect(model.coefficient(0x8000), (-127, -2), "coefficient at phase 0x8000")
    expect(model.coefficient(0xC0FF), (2, -127), "coefficient at phase 0xC0FF")


# One-beat block

def check_one_beat(report):
    word = 0x080706FBFC030201
    xi, xq = model.capture([word])
    expect(list(zip(xi, xq)), [(1, 2), (3, -4), (-5, 6), (7, 8)], "samples of one beat")
    expect(model.pack_block(xi, xq), [word], "packed beat")
    table = model.delay_tap_table(xi, xq)
    expect(table[0], 0x00002F7FFFE1, "entry 0 (RI -31, RQ 94)")
    expect(table[1], 0x3FFFDE7FFFFC, "entry 1 (RI -4, RQ -68)")
    expect(table[2], 0x000003000017, "entry 2 (RI 23, RQ 6)")
    expect(table[3:], [0] * 29, "entries 3 to 31")


# Delay-tap saturation

def check_tap_saturation(report):
    expect(model.delay_tap_entry(5_000_000, -5_000_000), 0x2000003FFFFF, "saturated entry")
    expect(model.delay_tap_entry(4_194_303, -4_194_304), 0x2000003FFFFF, "entry at the bounds")
    case = cases_for(HAND_LANES)["fullscale"]
    table = model.delay_tap_table(*model.capture(case.words))
    bounds = {0x3FFFFF, 0x400000}
    ri = {entry & 0x7FFFFF for entry in table}
    rq = {entry >> 23 for entry in table}
    if not (bounds <= ri and bounds <= rq):
        raise CheckError("fullscale case does not reach both bounds in RI and in RQ")
    report("  fullscale delay-tap fields reach both bounds in RI and in RQ")


# Hypotheses and step

def check_hypotheses(report):
    expect(model.hypotheses(0x0010, 0x0008, 8),
           [0xFFF0, 0xFFF8, 0x0000, 0x0008, 0x0010, 0x0018, 0x0020, 0x0028], "LANES 8")
    expect(model.hypotheses(0x7FFF, 0xFFFF, 7),
           [0x8002, 0x8001, 0x8000, 0x7FFF, 0x7FFE, 0x7FFD, 0x7FFC], "LANES 7, wrapping step")
    case = cases_for(HAND_LANES)["tiny"]
    result = model.search(*model.capture(case.words), case.config)
    expect([step for _, step in result.rounds], [0xFFFF >> r for r in range(8)],
           "steps of the tiny case")


# One-tap lane

def check_one_tap(report):
    xi, xq = model.capture([model.pack_beat([(100, -50), (-128, 127), (64, 64), (0, -1)])])
    expect(model.lane_filter(xi, xq, 0x1234, 4, 1),
           [(12800, -6150), (-16510, 15873), (8000, 8256), (2, -127)], "outputs")
    lane = model.run_lane(xi, xq, 0xABCD, 4, 1)
    expect((lane.peak, lane.total, lane.score), (512, 845, 9927), "peak, sum and score")


# Rounding

def check_rounding(report):
    values = [0, 511, 512, -511, -512, 1535, 1536, -1535, -1536, 2559, -2560]
    expect([model.round_output(value) for value in values],
           [0, 0, 1, 0, -1, 1, 2, -1, -2, 2, -3], "rounded values")


# Output levels

def check_output_levels(report):
    # Gaussian samples of 20 rms per component must give lane outputs of
    # about 20 x 127 x sqrt(T) / 1024 rms after rounding.
    rng = random.Random(3)
    samples = 2048
    xi = [max(-128, min(127, round(rng.gauss(0, 20)))) for _ in range(samples)]
    xq = [max(-128, min(127, round(rng.gauss(0, 20)))) for _ in range(samples)]
    input_rms = math.sqrt(sum(v * v for v in xi + xq) / (2 * samples))
    for taps in (16, 64):
        outputs = samples - taps + 1
        cr, ci = model.lane_coefficients(0x0100, taps)
        gain = math.sqrt(sum(a * a + b * b for a, b in zip(cr, ci)))
        rounded = []
        for yr, yi in model.lane_filter(xi, xq, 0x0100, outputs, taps):
            rounded.extend((model.round_output(yr), model.round_output(yi)))
        rms = math.sqrt(sum(v * v for v in rounded) / len(rounded))
        expected = input_rms * gain / 1024
        report(f"  T = {taps}: rounded output {rms:.2f} rms, expected {expected:.2f}"
               f" from {input_rms:.1f} rms input")
        if abs(rms - expected) > 0.1 * expected or rms < 8:
            raise CheckError(f"T = {taps}: rounded output {rms:.2f} rms, expected {expected:.2f}")


# Output saturation

def check_output_saturation(report):
    values = [511 * 1024 + 511, 511 * 1024 + 512, 4_194_303,
              -512 * 1024, -512 * 1024 - 511, -512 * 1024 - 512, -4_194_304]
    expect([model.round_output(value) for value in values],
           [511, 511, 511, -512, -512, -512, -512], "saturated values")
    case = cases_for(HAND_LANES)["fullscale"]
    xi, xq = model.capture(case.words)
    config = case.config
    raw = []
    for h in model.hypotheses(config.center, config.step, config.lanes):
        for yr, yi in model.lane_filter(xi, xq, h, config.outputs, config.taps):
            raw.extend((yr, yi))
    rounded = {model.round_output(value) for value in raw}
    if not (max(raw) > 511 * 1024 + 511 and min(raw) < -512 * 1024 - 511
            and {511, -512} <= rounded):
        raise CheckError("fullscale case does not saturate the lane outputs at both bounds")
    report(f"  fullscale lane outputs run from {min(raw)} to {max(raw)}")


# Divider

def check_divider(report):
    expect(model.divide_score(3, 5, 2), 4915, "peak 3, sum 5, N 2")
    expect(model.divide_score(1, 3, 1), 1365, "peak 1, sum 3, N 1")
    expect(model.divide_score(2, 3, 1), 2730, "peak 2, sum 3, N 1")
    expect(model.divide_score(7, 7, 2048), 0x800000, "peak equal to sum, N 2048")
    expect(model.divide_score(0, 0, 32), 0xFFFFFF, "zero sum")


# Zero-sum lanes and NO_SIGNAL

def check_zero_sum(report):
    zero = model.Config(1, 2, 2, 2, 0x0100, 0x0040, HAND_LANES)
    result = model.search([0] * 4, [0] * 4, zero)
    expect(result.winners, [0, 0], "winners of an all-zero block")
    expect(model.result_word(result), 0x1FF80, "result word of an all-zero block")
    expect(model.port_word(result), None, "port word of an all-zero block")
    expect(result.entries[16 + 3], 0x99FFE0FFFFFF, "entry of round 1, lane 3")
    if any(entry & 0xFFFFFF != 0xFFFFFF for entry in result.entries.values()):
        raise CheckError("an all-zero lane scored below all ones")

    # even lanes take h = 0x8000, whose two taps cancel on a steady block
    mixed = model.Config(1, 3, 2, 2, 0x8000, 0x8000, HAND_LANES)
    result = model.search([100] * 4, [0] * 4, mixed)
    expect(result.entries[0], 0x808000FFFFFF, "entry of round 0, lane 0")
    expect(result.entries[1], 0x080000001000, "entry of round 0, lane 1")
    expect(result.winners, [1, 0], "winners of the mixed rounds")
    expect(model.result_word(result), 0x00000, "result word of the mixed rounds")
    expect(model.port_word(result), 0x0000, "port word of the mixed rounds")


# Block bounds

def check_block_bounds(report):
    case = cases_for(HAND_LANES)["seam"]
    config = case.config
    xi, xq = model.capture(case.words)
    expect(config.outputs + config.taps - 1, len(xi), "seam case: N + T - 1 against L")
    model.search(xi, xq, config)
    longer = model.Config(config.length, config.outputs + 1, config.taps, config.rounds,
                          config.center, config.step, config.lanes)
    try:
        model.search(xi, xq, longer)
    except ValueError:
        pass
    else:
        raise CheckError("a search with N + T - 1 = L + 1 was not refused")

    # delay taps pair only samples that both lie in the block
    spacing = model.SPACINGS
    pairs = [(n, n + spacing) for n in range(len(xi)) if n + spacing < len(xi)]
    ri = sum(xi[a] * xi[b] + xq[a] * xq[b] for a, b in pairs)
    rq = sum(xq[a] * xi[b] - xi[a] * xq[b] for a, b in pairs)
    expect(model.delay_tap_sums(xi, xq, spacing), (ri, rq), f"seam case: sums at k = {spacing}")
    report(f"  seam: N + T - 1 = L = {len(xi)} accepted, L + 1 refused")


# Score ties

def check_ties(report):
    expect(model.lowest_score([5, 3, 3, 7]), 1, "tie between lanes 1 and 2")
    expect(model.lowest_score([9, 9, 9, 9, 9, 9, 9, 9]), 0, "all lanes equal")
    expect(model.lowest_score([9, 8, 9, 8, 9, 8, 9, 8, 9, 2]), 9, "lowest at lane 9")
    case = cases_for(HAND_LANES)["tap1"]
    result = model.search(*model.capture(case.words), case.config)
    expect(result.winners, [0, 0, 0], "winners of the tap1 case (every lane equal)")


# Score-table entry

def check_entry_layout(report):
    expect(model.score_entry(0x123456, 0xBEEF, 5, 9, True), 0xCDBEEF123456, "entry fields")
    expect(model.score_entry(0xFFFFFF, 0xFFFF, 7, 15, True), 0xFFFFFFFFFFFF, "all fields ones")
    expect(model.score_address(7, 9), 121, "address of round 7, lane 9")


# Known dispersion

def check_known_dispersion(report, lanes):
    for case in (cases_for(lanes)["workload"], cases_for(lanes)["dispersed"]):
        config = case.config
        result = model.search(*model.capture(case.words), config)
        final_step = config.step >> (config.rounds - 1)
        error = ((result.h - case.h0 + 0x8000) & 0xFFFF) - 0x8000
        report(f"  {case.name}: h0 0x{case.h0:04X}, CENTER 0x{config.center:04X},"
               f" STEP 0x{config.step:04X}, LANES {lanes}")
        for index, ((center, step), winner) in enumerate(zip(result.rounds, result.winners)):
            best = result.lanes[index][winner]
            report(f"    round {index}: center 0x{center:04X} step 0x{step:04X}"
                   f" -> lane {winner} h 0x{best.h:04X} score {best.score}")
        report(f"    result 0x{result.h:04X}, {error:+d} from h0, final step {final_step}")
        if abs(error) > final_step:
            raise CheckError(f"{case.name} ends {error:+d} from h0, beyond the final step"
                             f" {final_step}")


# Case files

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[0] != gen_cases.HEADER:
        raise CheckError(f"{path} lacks the generator line")
    return [int(line, 16) for line in lines[1:] if line.strip()]


def check_case_files(report, lanes, folder):
    for case in cases_for(lanes).values():
        path = os.path.join(folder, case.name)
        words = read_hex(os.path.join(path, "block.hex"))
        length, outputs, taps, rounds, center, step, file_lanes, flags = \
            read_hex(os.path.join(path, "config.hex"))
        config = model.Config(length, outputs, taps, rounds, center, step, file_lanes)
        expect(file_lanes, lanes, f"{case.name}: LANES")
        expect(len(words), length, f"{case.name}: block length")
        expect(flags, int(not any(words)), f"{case.name}: flags")

        xi, xq = model.capture(words)
        result = model.search(xi, xq, config)
        expect(read_hex(os.path.join(path, "dtap.hex")), model.delay_tap_table(xi, xq),
               f"{case.name}: delay-tap table")
        scores = read_hex(os.path.join(path, "scores.hex"))
        expect(len(scores), model.TABLE_ENTRIES, f"{case.name}: score lines")
        for address, entry in enumerate(scores):
            expect(entry, result.entries.get(address, 0), f"{case.name}: score entry {address}")
        expect(read_hex(os.path.join(path, "result.hex")), [model.result_word(result)],
               f"{case.name}: result")
        expect(read_hex(os.path.join(path, "rounds.hex")),
               [c << 16 | s for c, s in result.rounds], f"{case.name}: rounds")
        report(f"  {case.name}: files match, result 0x{model.result_word(result):05X}")


# Check list

def check_list(lanes, folder):
    checks = [
        ("phase generator", check_phase_generator),
        ("quarter-wave table", check_quarter_wave),
        ("one-beat block", check_one_beat),
        ("delay-tap saturation", check_tap_saturation),
        ("hypotheses and step", check_hypotheses),
        ("one-tap lane", check_one_tap),
        ("rounding ties", check_rounding),
        ("output levels", check_output_levels),
        ("output saturation", check_output_saturation),
        ("divider", check_divider),
        ("zero-sum lanes", check_zero_sum),
        ("block bounds", check_block_bounds),
        ("score ties", check_ties),
        ("score entry layout", check_entry_layout),
        ("known dispersion", lambda report: check_known_dispersion(report, lanes)),
    ]
    if folder:
        checks.append(("case files", lambda report: check_case_files(report, lanes, folder)))
    return checks


def run_checks(checks, report):
    outcomes = []
    for name, check in checks:
        try:
            check(report)
            outcomes.append((name, None))
        except (CheckError, AssertionError, ValueError, KeyError, IndexError) as error:
            outcomes.append((name, str(error) or type(error).__name__))
    return outcomes


# Faults for the self-test

ORIGINAL = dict(vars(model))


def faulty_coefficient(phase):
    cr, ci = ORIGINAL["coefficient"](phase)
    return (ci, cr) if phase >> 14 == 0 else (cr, ci)


def conjugate_tap_sums(xi, xq, spacing):
    ri, rq = ORIGINAL["delay_tap_sums"](xi, xq, spacing)
    return ri, -rq


def faulty_entry(score, h, round_index, lane, zero_sum):
    entry = ORIGINAL["score_entry"](score, h, round_index, 0, zero_sum)
    return entry | (lane & 15) << 44


def faulty_search(xi, xq, config):
    result = ORIGINAL["search"](xi, xq, config)
    result.h = result.rounds[-1][0]
    return result


def faulty_no_signal_search(xi, xq, config):
    result = ORIGINAL["search"](xi, xq, config)
    if any(lane.total == 0 for lanes in result.lanes for lane in lanes):
        result.no_signal = 1
    return result


def unchecked_shape(config):
    if config.outputs + config.taps - 1 <= model.SAMPLES_PER_BEAT * config.length:
        ORIGINAL["check_config"](config)


def uncentered_phases(h, taps):
    return [(h * t * t) & model.PHASE_MASK for t in range(taps)]


FAULTS = {
    "recurrence-delta": ("phase generator",
                         {"chirp_start": lambda h, taps: (0, h & model.PHASE_MASK)}),
    "table-floor": ("quarter-wave table",
                    {"QUARTER_WAVE": [math.floor(127 * math.sin(2 * math.pi * (i + 0.5) / 256))
                                      for i in range(64)]}),
    "tap-conjugate": ("one-beat block", {"delay_tap_sums": conjugate_tap_sums}),
    "tap-wrap": ("delay-tap saturation",
                 {"saturate": lambda value, bits: model.to_signed(value, bits)}),
    "lane-offset": ("hypotheses and step",
                    {"hypotheses": lambda center, step, lanes: [
                        (center + (lane - (lanes - 1) // 2) * step) & model.PHASE_MASK
                        for lane in range(lanes)]}),
    "step-signed": ("hypotheses and step",
                    {"next_step": lambda step: (model.to_signed(step, 16) >> 1) & 0xFFFF}),
    "coefficient-swap": ("one-tap lane", {"coefficient": faulty_coefficient}),
    "ties-to-zero": ("rounding ties",
                     {"round_output": lambda y: max(-512, min(511, ((abs(y) + 511) >> 10)
                                                           * (1 if y >= 0 else -1)))}),
    "no-clamp": ("output saturation",
                 {"round_output": lambda y: ((abs(y) + 512) >> 10) * (1 if y >= 0 else -1)}),
    "divider-nearest": ("divider",
                        {"divide_score": lambda peak, total, n: 0xFFFFFF if total == 0
                         else (2 * (peak * n << 12) + total) // (2 * total)}),
    "zero-sum-zero": ("zero-sum lanes",
                      {"divide_score": lambda peak, total, n: 0 if total == 0
                       else ORIGINAL["divide_score"](peak, total, n)}),
    "no-signal-any-lane": ("zero-sum lanes", {"search": faulty_no_signal_search}),
    "no-signal-sent": ("zero-sum lanes", {"port_word": lambda result: result.h}),
    "round-top-ten": ("output levels",
                      {"round_output": lambda y: max(-512, min(511, ((abs(y) + 4096) >> 13)
                                                              * (1 if y >= 0 else -1)))}),
    "shape-unchecked": ("block bounds", {"check_config": unchecked_shape}),
    "tie-upper": ("score ties",
                  {"lowest_score": lambda scores: max(
                      (lane for lane in range(len(scores)) if scores[lane] == min(scores)))}),
    "entry-layout": ("score entry layout", {"score_entry": faulty_entry}),
    "uncentered": ("known dispersion",
                   {"chirp_phases": uncentered_phases,
                    "chirp_phases_closed_form": uncentered_phases}),
    "result-early": ("case files", {"search": faulty_search}),
}


def run_fault(arguments):
    fault, lanes, folder = arguments
    _target, patches = FAULTS[fault]
    for name, value in patches.items():
        setattr(model, name, value)
    try:
        return fault, run_checks(check_list(lanes, folder), silent)
    finally:
        for name in patches:
            setattr(model, name, ORIGINAL[name])


def self_test(faults, lanes, folder, jobs):
    if not folder:
        print("self-test: --cases is needed so that the case-file check runs")
        return 1
    names = [name for name, _ in check_list(lanes, folder)]
    seen_failing = set()
    missed = []
    work = [(fault, lanes, folder) for fault in faults]
    with multiprocessing.Pool(jobs) as pool:
        for fault, outcomes in pool.imap(run_fault, work):
            failed = [name for name, message in outcomes if message]
            seen_failing.update(failed)
            target = FAULTS[fault][0]
            verdict = "caught" if target in failed else "MISSED"
            if target not in failed:
                missed.append(fault)
            print(f"self-test: fault {fault:20s} {verdict} by {target}; failing: "
                  f"{', '.join(failed) or 'none'}", flush=True)
    never = []
    if len(faults) == len(FAULTS):
        never = [name for name in names if name not in seen_failing]
    for name in never:
        print(f"self-test: check '{name}' never failed under a fault")
    if missed or never:
        print("self-test: FAIL")
        return 1
    coverage = ", every check seen failing" if len(faults) == len(FAULTS) else ""
    print(f"self-test: PASS, {len(faults)} of {len(FAULTS)} faults caught{coverage}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--cases", help="case folder to compare against the model")
    parser.add_argument("--self-test-fault", metavar="FAULT",
                        help="corrupt one step (or 'all') and require the checks to fail")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    if args.lanes not in gen_cases.LANES_RANGE:
        parser.error(f"LANES must be 6 to 10, got {args.lanes}")

    if args.self_test_fault:
        faults = list(FAULTS) if args.self_test_fault == "all" else [args.self_test_fault]
        unknown = [fault for fault in faults if fault not in FAULTS]
        if unknown:
            parser.error(f"unknown fault {unknown[0]}; one of: {', '.join(FAULTS)}")
        return self_test(faults, args.lanes, args.cases, args.jobs)

    failures = 0
    for name, check in check_list(args.lanes, args.cases):
        outcome = run_checks([(name, check)], lambda line: print(line, flush=True))[0][1]
        print(f"check_model: {name:22s} {'FAIL: ' + outcome if outcome else 'ok'}", flush=True)
        failures += bool(outcome)
    print(f"check_model: {'FAIL' if failures else 'PASS'}, LANES {args.lanes},"
          f" {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
