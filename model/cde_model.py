# Willet-CDE reference model

import math
from dataclasses import dataclass, field

SAMPLES_PER_BEAT = 4
MAX_BEATS = 512
SPACINGS = 32
TAP_BITS = 23
EXACT_TAP_BITS = 28
ACCUMULATOR_BITS = 23
PHASE_MASK = 0xFFFF
OUTPUT_MIN = -512
OUTPUT_MAX = 511
FRACTION_BITS = 12
SCORE_BITS = 24
ZERO_SUM_SCORE = (1 << SCORE_BITS) - 1
TABLE_ENTRIES = 128
ENTRIES_PER_ROUND = 16
MAX_TAPS = 64
MAX_ROUNDS = 8


@dataclass
class Config:
    length: int
    outputs: int
    taps: int
    rounds: int
    center: int
    step: int
    lanes: int


@dataclass
class LaneResult:
    h: int
    peak: int
    total: int
    score: int


@dataclass
class SearchResult:
    rounds: list = field(default_factory=list)
    lanes: list = field(default_factory=list)
    winners: list = field(default_factory=list)
    entries: dict = field(default_factory=dict)
    h: int = 0
    no_signal: int = 0


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def check_config(config):
    if not 1 <= config.length <= MAX_BEATS:
        raise ValueError(f"block length {config.length} beats out of range")
    if config.outputs < 1 or not 1 <= config.taps <= MAX_TAPS:
        raise ValueError(f"shape N={config.outputs} T={config.taps} out of range")
    if not 1 <= config.rounds <= MAX_ROUNDS:
        raise ValueError(f"{config.rounds} rounds out of range")
    if config.outputs + config.taps - 1 > SAMPLES_PER_BEAT * config.length:
        raise ValueError("N + T - 1 exceeds the block's samples")
    if not 1 <= config.lanes <= ENTRIES_PER_ROUND:
        raise ValueError(f"{config.lanes} lanes out of range")


# Capture

def unpack_beat(word):
    samples = []
    for j in range(SAMPLES_PER_BEAT):
        i = to_signed(word >> (16 * j), 8)
        q = to_signed(word >> (16 * j + 8), 8)
        samples.append((i, q))
    return samples


def pack_beat(samples):
    word = 0
    for j, (i, q) in enumerate(samples):
        word |= (i & 0xFF) << (16 * j)
        word |= (q & 0xFF) << (16 * j + 8)
    return word


def capture(words):
    xi = []
    xq = []
    for word in words:
        for i, q in unpack_beat(word):
            xi.append(i)
            xq.append(q)
    return xi, xq


def pack_block(xi, xq):
    samples = list(zip(xi, xq))
    return [pack_beat(samples[n:n + SAMPLES_PER_BEAT])
            for n in range(0, len(samples), SAMPLES_PER_BEAT)]


# Delay-tap table

def delay_tap_sums(xi, xq, spacing):
    ri = 0
    rq = 0
    for n in range(len(xi) - spacing):
        ri += xi[n] * xi[n + spacing] + xq[n] * xq[n + spacing]
        rq += xq[n] * xi[n + spacing] - xi[n] * xq[n + spacing]
    limit = 1 << (EXACT_TAP_BITS - 1)
    assert -limit <= ri < limit and -limit <= rq < limit
    return ri, rq


def delay_tap_entry(ri, rq):
    mask = (1 << TAP_BITS) - 1
    ri = saturate(ri, TAP_BITS)
    rq = saturate(rq, TAP_BITS)
    return ((rq & mask) << TAP_BITS) | (ri & mask)


def delay_tap_table(xi, xq):
    return [delay_tap_entry(*delay_tap_sums(xi, xq, k))
            for k in range(1, SPACINGS + 1)]


# Hypotheses

def hypotheses(center, step, lanes):
    return [(center + (lane - lanes // 2) * step) & PHASE_MASK
            for lane in range(lanes)]


# Coefficient generator

def chirp_start(h, taps):
    c = taps // 2
    return 0, (h * (1 - 2 * c)) & PHASE_MASK


def chirp_phases(h, taps):
    phase, delta = chirp_start(h, taps)
    phases = []
    for _ in range(taps):
        phases.append(phase)
        phase = (phase + delta) & PHASE_MASK
        delta = (delta + 2 * h) & PHASE_MASK
    return phases


def chirp_phases_closed_form(h, taps):
    c = taps // 2
    return [(h * (t - c) ** 2 - h * c * c) & PHASE_MASK for t in range(taps)]


# Quarter-wave table

def quarter_wave_table():
    return [math.floor(127 * math.sin(2 * math.pi * (i + 0.5) / 256) + 0.5)
            for i in range(64)]


QUARTER_WAVE = quarter_wave_table()


def coefficient(phase):
    table = QUARTER_WAVE
    quadrant = (phase >> 14) & 3
    index = (phase >> 8) & 63
    if quadrant == 0:
        return table[63 - index], table[index]
    if quadrant == 1:
        return -table[index], table[63 - index]
    if quadrant == 2:
        return -table[63 - index], -table[index]
    return table[index], -table[63 - index]


def lane_coefficients(h, taps):
    pairs = [coefficient(phase) for phase in chirp_phases(h, taps)]
    return [cr for cr, _ in pairs], [ci for _, ci in pairs]


# Lane filter

def dot(a, b):
    return sum(map(int.__mul__, a, b))


def lane_filter(xi, xq, h, outputs, taps):
    cr, ci = lane_coefficients(h, taps)
    limit = 1 << (ACCUMULATOR_BITS - 1)
    ys = []
    for m in range(outputs):
        wi = xi[m:m + taps]
        wq = xq[m:m + taps]
        yr = dot(wi, cr) - dot(wq, ci)
        yi = dot(wi, ci) + dot(wq, cr)
        assert -limit <= yr < limit and -limit <= yi < limit
        ys.append((yr, yi))
    return ys


# Rounding and power

def round_output(y):
    magnitude = (abs(y) + 512) >> 10
    value = magnitude if y >= 0 else -magnitude
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def output_power(yr, yi):
    vr = round_output(yr)
    vi = round_output(yi)
    return vr * vr + vi * vi


def peak_and_sum(powers):
    peak = 0
    total = 0
    for power in powers:
        peak = max(peak, power)
        total += power
    assert peak < 1 << 20 and total < 1 << 31
    return peak, total


# Divider

def divide_score(peak, total, outputs):
    if total == 0:
        return ZERO_SUM_SCORE
    score = (peak * outputs << FRACTION_BITS) // total
    assert score < 1 << SCORE_BITS
    return score


def lowest_score(scores):
    best = 0
    for lane, score in enumerate(scores):
        if score < scores[best]:
            best = lane
    return best


# Score table

def score_entry(score, h, round_index, lane, zero_sum):
    return (score
            | (h & PHASE_MASK) << 24
            | (round_index & 7) << 40
            | (lane & 15) << 43
            | (1 if zero_sum else 0) << 47)


def score_address(round_index, lane):
    return ENTRIES_PER_ROUND * round_index + lane


# Search

def run_lane(xi, xq, h, outputs, taps):
    ys = lane_filter(xi, xq, h, outputs, taps)
    peak, total = peak_and_sum(output_power(yr, yi) for yr, yi in ys)
    return LaneResult(h, peak, total, divide_score(peak, total, outputs))


def run_round(xi, xq, center, step, config):
    return [run_lane(xi, xq, h, config.outputs, config.taps)
            for h in hypotheses(center, step, config.lanes)]


def next_step(step):
    return (step & PHASE_MASK) >> 1


def search(xi, xq, config):
    check_config(config)
    result = SearchResult()
    center = config.center & PHASE_MASK
    step = config.step & PHASE_MASK
    for round_index in range(config.rounds):
        lanes = run_round(xi, xq, center, step, config)
        winner = lowest_score([lane.score for lane in lanes])

        # record the round
        result.rounds.append((center, step))
        result.lanes.append(lanes)
        result.winners.append(winner)
        for lane, outcome in enumerate(lanes):
            address = score_address(round_index, lane)
            result.entries[address] = score_entry(
                outcome.score, outcome.h, round_index, lane, outcome.total == 0)
        if all(lane.total == 0 for lane in lanes):
            result.no_signal = 1

        center = lanes[winner].h
        step = next_step(step)
    result.h = center
    return result


def result_word(result):
    return (result.no_signal << 16) | result.h


def port_word(result):
    # a search without signal updates RESULT but presents nothing
    if result.no_signal:
        return None
    return result.h


def score_table(result):
    return [result.entries.get(address, 0) for address in range(TABLE_ENTRIES)]
