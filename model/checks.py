"""Named checks of the reference model and the test cases."""

import argparse
import filecmp
import functools
import itertools
import math
import os
import sys
import tempfile
import time
import traceback as stack
from decimal import Decimal
from fractions import Fraction

import gen_cases as cases
import vamos_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_CASES = os.path.normpath(os.path.join(HERE, os.pardir, "tests", "cases"))


class Report:
    def __init__(self, name):
        self.name = name
        self.failed = False
        self.lines = 0

    def result(self, ok, text):
        self.failed |= not ok
        self.lines += 1
        print("%s %s: %s" % ("PASS" if ok else "FAIL", self.name, text), flush=True)

    def info(self, text):
        print("     %s: %s" % (self.name, text), flush=True)


# Burst decoding and error counts

@functools.lru_cache(maxsize=None)
def weight_window(pair):
    return model.weight_words(pair)


# CTRL.OFFSET_MODE of every decode; --offsets choice sets it
OFFSET_MODE = model.OFFSET_FIXED


def decode(burst, gain=model.RESET_GAIN, offset_mode=None):
    mode = OFFSET_MODE if offset_mode is None else offset_mode
    return model.detect(weight_window(burst["pair"]), burst["samples"], gain, mode)


def symbol_errors(burst, result):
    """Errors per half and user, from the decided bits of the traceback."""
    errors = {(half, user): 0 for half in model.HALVES for user in range(2)}
    for index, bits, _ in result["symbols"]:
        half = "left" if index < 61 else "right"
        truth = cases.true_bits(burst, index)
        for user in range(2):
            errors[(half, user)] += bits[user] != truth[user]
    return errors


def separated(channel, position):
    """True when the two users' taps at a position are at least 30 degrees from collinear."""
    a, b = channel[0][position], channel[1][position]
    cross = a[0] * b[1] - a[1] * b[0]
    return 4 * cross * cross >= cases.energy([a]) * cases.energy([b])


def error_rates(report, bursts, label):
    totals = {(half, user): 0 for half in model.HALVES for user in range(2)}
    for burst in bursts:
        for key, count in symbol_errors(burst, decode(burst)).items():
            totals[key] += count
    symbols = model.DATA_SYMBOLS * len(bursts)
    rates = {}
    for half in model.HALVES:
        rates[half] = (totals[(half, 0)] + totals[(half, 1)]) / (2 * symbols)
        report.info("%s %s half: %d + %d errors in 2 x %d symbols, rate %.2f%%" % (
            label, half, totals[(half, 0)], totals[(half, 1)], symbols, 100 * rates[half]))
    return rates


# Checks

def check_cases(report, arguments):
    with tempfile.TemporaryDirectory(prefix="vamos_cases_") as folder:
        names, _, _ = cases.case_files(folder)
        for name in names:
            committed = os.path.join(arguments.cases, name)
            fresh = os.path.join(folder, name)
            if not os.path.isfile(committed):
                report.result(False, "%s is missing from %s" % (name, arguments.cases))
                continue
            if filecmp.cmp(committed, fresh, shallow=False):
                report.result(True, "%s matches its generator" % name)
                continue
            with open(committed) as handle:
                old = handle.read().splitlines()
            with open(fresh) as handle:
                new = handle.read().splitlines()
            first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            report.result(False, "%s differs from its generator from line %d (%d lines, expected %d)" % (
                name, first + 1, len(old), len(new)))

    windows = model.read_weights(os.path.join(arguments.cases, "weights.hex"))
    bursts = model.read_bursts(os.path.join(arguments.cases, "main_bursts.hex"))
    for gain in cases.GAINS:
        expected = model.read_hex(os.path.join(arguments.cases, "main_expect_g%d.hex" % gain))
        got = []
        for burst in bursts:
            got.extend(model.detect(windows[burst["pair"]], burst["samples"], gain)["beats"])
        mismatches = sum(a != b for a, b in zip(got, expected)) + abs(len(got) - len(expected))
        report.result(mismatches == 0, "main bursts decoded from the files give main_expect_g%d.hex: "
                      "%d of %d beats differ" % (gain, mismatches, len(expected)))

    pairs = [burst["pair"] for burst in bursts]
    tags = [burst["tag"] for burst in bursts]
    report.result(len(bursts) == cases.MAIN_BURSTS and min(pairs.count(p) for p in range(model.PAIRS)) >= 2
                  and len(set(tags)) == len(tags),
                  "%d main bursts, every pair at least %d times, %d distinct tags" % (
                      len(bursts), min(pairs.count(p) for p in range(model.PAIRS)), len(set(tags))))


def jacobi_eigenvalues(matrix):
    a = [[float(value) for value in row] for row in matrix]
    size = len(a)
    for _ in range(100):
        off = sum(a[i][j] ** 2 for i in range(size) for j in range(size) if i != j)
        if off <= 1e-24 * sum(a[i][i] ** 2 for i in range(size)):
            return sorted(a[i][i] for i in range(size))
        for p in range(size):
            for q in range(p + 1, size):
                if a[p][q] == 0:
                    continue
                theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
                t = math.copysign(1, theta) / (abs(theta) + math.sqrt(theta * theta + 1))
                c = 1 / math.sqrt(t * t + 1)
                s = t * c
                for k in range(size):
                    a[k][p], a[k][q] = c * a[k][p] - s * a[k][q], s * a[k][p] + c * a[k][q]
                for k in range(size):
                    a[p][k], a[q][k] = c * a[p][k] - s * a[q][k], s * a[p][k] + c * a[q][k]
    raise ArithmeticError("Jacobi iteration did not converge")


def check_weights(report, arguments):
    largest = Fraction(0)
    for pair in range(model.PAIRS):
        bits = model.training_bits(pair)
        rows = model.training_matrix(bits)
        gram = model.gram_matrix(rows)
        try:
            matrix = model.least_squares(bits)
        except ValueError:
            report.result(False, "pair %d: S^T S is singular" % pair)
            continue
        identity = all(sum(matrix[c][n] * rows[n][b] for n in range(model.OBSERVATIONS)) == (c == b)
                       for c in range(model.COLUMNS) for b in range(model.COLUMNS))
        peak = max(abs(value) for row in matrix for value in row)
        largest = max(largest, peak)
        ties = sum((value * (1 << model.WEIGHT_SHIFT)).denominator == 2 for row in matrix for value in row)
        weights = model.quantize_weights(matrix)
        clipped = sum(abs(value * (1 << model.WEIGHT_SHIFT)) >= Fraction(65535, 2) for row in matrix for value in row)
        unpacked, unpacked_bits = model.unpack_weights(model.pack_weights(weights, bits))
        eigen = jacobi_eigenvalues(gram)
        ok = identity and clipped == 0 and unpacked == weights and unpacked_bits == bits and eigen[0] > 0
        report.result(ok, "pair %2d: W S = I %s, max |W| %.5f (%d LSB), cond(S^T S) %.3f, "
                      "eigenvalues %.3f to %.3f, %d rounding ties, %d saturated" % (
                          pair, "yes" if identity else "NO", float(peak), max(abs(v) for r in weights for v in r),
                          eigen[-1] / eigen[0], eigen[0], eigen[-1], ties, clipped))
    report.info("largest |W| over all pairs %.5f" % float(largest))


def short_case(source, steps, memory, amplitude, sigma, user1):
    """A short trellis from a known start to state 0, as taps, start state, tails and samples."""
    renamed = []
    for user in range(2):
        taps = []
        for k in range(model.TAPS):
            present = k < memory and (user == 0 or user1)
            taps.append(cases.make_tap(source, source.log_uniform(amplitude / 3, amplitude)) if present else (0, 0))
        renamed.append(taps)
    start = source.below(4)
    tails = [source.below(8), source.below(8)]
    states = [source.below(4) for _ in range(steps - 1)] + [0]

    def bit(user, j):
        if j >= -1:
            return ((states[j] if j >= 0 else start) >> user) & 1
        return (tails[user] >> (-j - 2)) & 1

    samples = []
    for j in range(steps):
        value = [0, 0]
        for user in range(2):
            for k in range(model.TAPS):
                a = model.symbol(bit(user, j - k))
                value[0] += renamed[user][k][0] * a
                value[1] += renamed[user][k][1] * a
        noise = source.gaussian_pair()
        noisy = [cases.CONTEXT.add(Decimal(value[part]), cases.CONTEXT.multiply(Decimal(sigma), noise[part]))
                 for part in range(2)]
        samples.append(tuple(model.saturate(cases.round_decimal(part), 12) for part in noisy))
    return renamed, start, tails, samples


def exhaustive(branches, start):
    """Smallest total metric of any path through each state at each step, the end fixed to state 0."""
    steps = len(branches)
    best = [[None] * 4 for _ in range(steps)]
    for first in range(4):
        initial = 0 if first == start else model.START_PENALTY
        for path in itertools.product(range(4), repeat=steps - 1):
            states = path + (0,)
            total = initial
            previous = first
            for j, state in enumerate(states):
                total += branches[j][previous][state]
                previous = state
            for j, state in enumerate(states):
                if best[j][state] is None or total < best[j][state]:
                    best[j][state] = total
    return best


def survivor_bit(trellis, tails, start_step, state, back, user):
    """Bit of a user's decision 'back' steps before the state held after step start_step, from the words."""
    step = start_step
    for _ in range(back):
        if step < 0:
            break
        state = model.word_entry(trellis["words"][step], state)[0]
        step -= 1
    remaining = back - (start_step - step)
    if remaining == 0:
        return state >> user & 1
    return tails[user] >> (remaining - 1) & 1


def direct_branches(renamed, tails, samples, trellis):
    """Branch metrics from the taps and each survivor's own decisions, without the head and tail tables."""
    problems = []
    for j, sample in enumerate(samples):
        for p in range(4):
            older = [[survivor_bit(trellis, tails, j - 1, p, back, user) for back in range(1, 4)] for user in range(2)]
            for s in range(4):
                value = [0, 0]
                for user in range(2):
                    decisions = [s >> user & 1, p >> user & 1] + older[user]
                    for k in range(model.TAPS):
                        for part in range(2):
                            value[part] += renamed[user][k][part] * model.symbol(decisions[k])
                metric = (sample[0] - value[0]) ** 2 + (sample[1] - value[1]) ** 2
                if trellis["branches"][j][p][s] != metric:
                    problems.append("step %d branch %d to %d: metric %d, direct %d" % (
                        j, p, s, trellis["branches"][j][p][s], metric))
    return problems


def compare_maxlog(renamed, start, tails, samples, nshift, user1):
    trellis = model.run_trellis(renamed, start, tails, samples, nshift)
    records = model.traceback(trellis["words"])
    best = exhaustive(trellis["branches"], start)
    overall = best[-1][0]
    counts = {"equal": 0, "below": 0}
    problems = []
    if trellis["saturation"]["d"] or trellis["saturation"]["c"]:
        problems.append("saturation in a short trellis")
    problems.extend(direct_branches(renamed, tails, samples, trellis))

    # With user 1 absent every cost is exact before rel() floors it, so L falls short by at most one per step
    slack = len(samples) - 1
    for record in records:
        j = record["step"] - 1
        state = record["state"]
        excess = [value - overall for value in best[j]]
        if excess[state] != 0:
            problems.append("decided state of step %d is not on a best path" % j)
        if not user1 and state >> 1:
            problems.append("step %d: user 1 absent but its decided bit is 1, the tie did not go to the lowest state" % j)
        for user in range(2):
            exact = min(excess[p] for p in range(4) if (p ^ state) >> user & 1)
            ceiling = min(model.REL_MAX, exact >> nshift)
            got = record["magnitudes"][user]
            counts["equal" if got == ceiling else "below"] += 1
            if got > ceiling:
                problems.append("step %d user %d: L %d above the exact %d (%d >> %d)" % (
                    j, user, got, ceiling, exact, nshift))
            if not user1 and nshift == 0 and got != ceiling:
                problems.append("step %d user %d: L %d, exact %d with user 1 absent" % (j, user, got, ceiling))
            if not user1 and got < ceiling - slack:
                problems.append("step %d user %d: L %d further below the exact %d than the rel() steps allow" % (
                    j, user, got, ceiling))
    return problems, counts, [record["magnitudes"][0] for record in records]


def check_maxlog(report, arguments):
    source = cases.Source(7101)
    kinds = (
        ("five taps, both users, low noise", 5, 8, 0.5, True, 0),
        ("five taps, both users, high noise", 5, 8, 6.0, True, 0),
        ("five taps, both users, larger, nshift 6", 5, 40, 10.0, True, 6),
        ("two taps, both users", 2, 8, 2.0, True, 0),
        ("five taps, user 1 absent", 5, 8, 2.0, False, 0),
        ("two taps, user 1 absent", 2, 8, 2.0, False, 0),
        ("five taps, user 1 absent, larger, nshift 5", 5, 30, 8.0, False, 5),
    )
    for label, memory, amplitude, sigma, user1, nshift in kinds:
        problems = []
        distinct = set()
        counts = {"equal": 0, "below": 0}
        for trial in range(20):
            steps = 5 + trial % 2
            renamed, start, tails, samples = short_case(source, steps, memory, amplitude, sigma, user1)
            found, tally, magnitudes = compare_maxlog(renamed, start, tails, samples, nshift, user1)
            problems.extend("trial %d: %s" % (trial, text) for text in found)
            distinct.update(magnitudes)
            for key in counts:
                counts[key] += tally[key]
        report.result(not problems and len(distinct) > 3,
                      "%s: 20 trellises, %d magnitudes equal to the exact value, %d below, %d distinct L_0%s" % (
                          label, counts["equal"], counts["below"], len(distinct),
                          "" if not problems else ", " + "; ".join(problems[:3])))

    # Single-user example, all numbers times 100: metric differences times 10^4
    renamed = [[(100, 0), (100, 0), (0, 0), (0, 0), (0, 0)], [(0, 0)] * model.TAPS]
    samples = [(90, 0), (0, 0), (110, 0), (200, 0), (200, 0)]
    for nshift in (6, 7, 8):
        trellis = model.run_trellis(renamed, 0, [0, 0], samples, nshift)
        records = {record["step"] - 1: record for record in model.traceback(trellis["words"])}
        best = exhaustive(trellis["branches"], 0)
        exact = [min(best[j][p] for p in range(4) if (p ^ records[j]["state"]) & 1) - best[-1][0] for j in (0, 1)]
        got = [records[j]["magnitudes"][0] for j in (0, 1)]
        decided = [model.symbol(records[j]["state"] & 1) for j in (0, 1)]
        ok = (exact == [8000, 8000] and got[0] == got[1] and abs(got[0] * (1 << nshift) - 8000) < (1 << nshift)
              and decided == [-1, 1])
        report.result(ok, "single-user example, nshift %d: symbols %+d %+d, exact excess %d and %d, "
                      "L %d and %d (8000 >> %d = %d)" % (nshift, decided[0], decided[1], exact[0], exact[1],
                                                        got[0], got[1], nshift, 8000 >> nshift))


def noise_pair(channel, pair, snr, source):
    bits = cases.burst_bits(source, pair)
    noise = cases.unit_noise(source)
    signal = cases.clean_signal(channel, bits)
    shifts = []
    for level in (snr, snr + 10):
        samples, _ = cases.receive(signal, noise, cases.noise_sigma(channel, level))
        shifts.append(decode({"pair": pair, "samples": samples})["nshift"])
    return shifts


def check_scale(report, arguments):
    source = cases.Source(7202)
    for trial, (low, high, snr) in enumerate(((100, 300, 5), (30, 120, 8), (200, 500, 12), (60, 200, 15), (40, 90, 3))):
        channel = [cases.spread_profile(source, low, high), cases.spread_profile(source, low, high)]
        pair = (5 * trial + 3) % model.PAIRS
        shifts = noise_pair(channel, pair, snr, source)
        report.result(shifts[0] - shifts[1] in (3, 4), "taps %d to %d, pair %d, SNR %d and %d dB: nshift %d and %d" % (
            low, high, pair, snr, snr + 10, shifts[0], shifts[1]))

    for peak in (1000, 50):
        while True:
            channel = [cases.spread_profile(source, peak * 0.7, peak * 1.4) for _ in range(2)]
            if cases.valid_channel(channel) and separated(channel, 0):
                break
        burst = cases.make_burst(source, 6, channel, None)
        result = decode(burst)
        values = [value for both in model.soft_symbols(result, model.RESET_GAIN).values() for value in both]
        nonzero = sum(value != 0 for value in values)
        report.result(nonzero >= 0.9 * len(values), "clean burst, taps about %d, %d clipped samples, nshift %d: "
                      "%d of %d soft values non-zero" % (peak, burst["clipped"], result["nshift"], nonzero, len(values)))


def early_channel(source, peak):
    while True:
        channel = [cases.early_profile(source, peak), cases.early_profile(source, peak)]
        channel[1] = cases.relative_level(channel[0], channel[1], 0)
        if cases.valid_channel(channel) and separated(channel, 0):
            return channel


def check_ber_right(report, arguments):
    source = cases.Source(7303)
    for snr in (None, 30):
        for trial in range(4):
            pair = (7 * trial + (3 if snr else 0)) % model.PAIRS
            burst = cases.make_burst(source, pair, early_channel(source, 350), snr)
            errors = symbol_errors(burst, decode(burst))
            right = errors[("right", 0)] + errors[("right", 1)]
            report.result(right == 0, "%s, pair %d, early-tap channel: %d right-half errors (left half %d)" % (
                "noiseless" if snr is None else "%d dB" % snr, pair, right, errors[("left", 0)] + errors[("left", 1)]))


def check_single_path(report, arguments):
    source = cases.Source(7404)
    for position in range(model.TAPS):
        bursts = []
        for trial in range(8):
            channel = [[(0, 0)] * model.TAPS, [(0, 0)] * model.TAPS]
            while True:
                channel[0][position] = cases.make_tap(source, Decimal(400))
                channel[1][position] = cases.make_tap(source, Decimal(400))
                if separated(channel, position):
                    break
            bursts.append(cases.make_burst(source, (3 * trial + position) % model.PAIRS, channel, 25))
        rates = error_rates(report, bursts, "tap %d" % position)
        for half in model.HALVES:
            report.result(rates[half] < 0.01, "single path on tap %d, 25 dB, %s half: symbol error rate %.2f%%" % (
                position, half, 100 * rates[half]))


def check_ber_typical(report, arguments):
    source = cases.Source(7505)
    bursts = []
    for trial in range(20):
        while True:
            channel = [cases.spread_profile(source, 50, 400), cases.spread_profile(source, 50, 400)]
            channel[1] = cases.relative_level(channel[0], channel[1], 0)
            if cases.valid_channel(channel):
                break
        bursts.append(cases.make_burst(source, trial % model.PAIRS, channel, 20))
    rates = error_rates(report, bursts, "20 channels, 20 dB")
    report.result(rates["right"] < 0.02, "right half symbol error rate %.2f%% (limit 2%%)" % (100 * rates["right"]))
    report.info("left half symbol error rate %.2f%% (no limit)" % (100 * rates["left"]))


# Per-burst offsets (review cases DR-21 and DR-22)

def placed_channel(source, placement):
    """Channel with the given (user, tap, amplitude) paths, the users at least 30 degrees apart where they share a tap."""
    while True:
        channel = [[(0, 0)] * model.TAPS, [(0, 0)] * model.TAPS]
        for user, position, amplitude in placement:
            channel[user][position] = cases.make_tap(source, Decimal(amplitude))
        shared = [k for k in range(model.TAPS) if channel[0][k] != (0, 0) and channel[1][k] != (0, 0)]
        if all(separated(channel, k) for k in shared):
            return channel


# 400 ten dB down
WEAK = "126.49"

PAIR_CASES = (
    ("user 0 on taps 1 and 2, user 1 on tap 0 10 dB weaker", "right", 0, ((0, 1, 400), (0, 2, 400), (1, 0, WEAK))),
    ("user 0 on taps 0 (10 dB weaker) and 1, user 1 on tap 2", "right", 1, ((0, 0, WEAK), (0, 1, 400), (1, 2, 400))),
    ("user 0 on taps 3 and 2, user 1 on tap 4 10 dB weaker", "left", 4, ((0, 3, 400), (0, 2, 400), (1, 4, WEAK))),
    ("user 0 on taps 4 (10 dB weaker) and 3, user 1 on tap 2", "left", 3, ((0, 4, WEAK), (0, 3, 400), (1, 2, 400))),
)

# Halves that release 1.0 serves with a strong head, where another offset scores higher (DR-24)
KEEP_CASES = (
    ("user 0 on tap 1, user 1 on taps 0 (10 dB weaker) and 2", "right", 0, ((0, 1, 400), (1, 0, WEAK), (1, 2, 400))),
    ("user 0 on tap 3, user 1 on taps 4 (10 dB weaker) and 2", "left", 4, ((0, 3, 400), (1, 4, WEAK), (1, 2, 400))),
)


def check_pairs(report, arguments):
    source = cases.Source(7606)
    for label, half, expected, placement in PAIR_CASES + KEEP_CASES:
        offsets = []
        errors = [0, 0]
        for trial in range(16):
            burst = cases.make_burst(source, (5 * trial + 1) % model.PAIRS, placed_channel(source, placement), 25)
            result = decode(burst)
            offsets.append(result["offsets"][half])
            counts = symbol_errors(burst, result)
            for user in range(2):
                errors[user] += counts[(half, user)]
        symbols = 16 * model.DATA_SYMBOLS
        rates = [count / symbols for count in errors]
        report.result(offsets.count(expected) == 16 and max(rates) < 0.05,
                      "%s, 25 dB, %s half: offset %d in %d of 16 bursts (%s), symbol errors %.2f%% and %.2f%% "
                      "(limit 5%% each)" % (label, half, expected, offsets.count(expected),
                                            " ".join(str(offset) for offset in offsets), 100 * rates[0], 100 * rates[1]))


def check_main_users(report, arguments):
    windows = model.read_weights(os.path.join(arguments.cases, "weights.hex"))
    bursts = cases.main_bursts()
    changed = 0
    for index, burst in enumerate(bursts):
        words = windows[burst["pair"]]
        fixed = model.detect(words, burst["samples"], model.RESET_GAIN, model.OFFSET_FIXED)
        chosen = model.detect(words, burst["samples"], model.RESET_GAIN, OFFSET_MODE)
        before = symbol_errors(burst, fixed)
        after = symbol_errors(burst, chosen)
        if chosen["offsets"] == fixed["offsets"]:
            continue
        changed += 1
        worse = [key for key in before if after[key] > before[key]]
        report.result(not worse, "main burst %d (%s, %s dB): offsets left %d right %d, errors left %d+%d right %d+%d, "
                      "at release 1.0's offsets %d+%d and %d+%d" % (
                          index, burst["category"], burst["snr"], chosen["offsets"]["left"], chosen["offsets"]["right"],
                          after[("left", 0)], after[("left", 1)], after[("right", 0)], after[("right", 1)],
                          before[("left", 0)], before[("left", 1)], before[("right", 0)], before[("right", 1)]))
    report.result(True, "%d of %d main bursts change an offset, the rest keep release 1.0's" % (changed, len(bursts)))


def check_single_user(report, arguments):
    """A single path of user 0 on each tap with user 1 absent (DR-25)."""
    source = cases.Source(7909)
    for position in range(model.TAPS):
        errors = {half: 0 for half in model.HALVES}
        for trial in range(8):
            channel = placed_channel(source, ((0, position, 400),))
            burst = cases.make_burst(source, (3 * trial + position) % model.PAIRS, channel, 25)
            counts = symbol_errors(burst, decode(burst))
            for half in model.HALVES:
                errors[half] += counts[(half, 0)]
        for half in model.HALVES:
            rate = errors[half] / (8 * model.DATA_SYMBOLS)
            report.result(rate < 0.01, "user 0 alone on tap %d, 25 dB, %s half: symbol error rate %.2f%%" % (
                position, half, 100 * rate))


SCALE_CASES = (
    ("taps 400, 280, 120, 60, 30", (400, 280, 120, 60, 30)),
    ("taps 30, 60, 120, 280, 400", (30, 60, 120, 280, 400)),
    ("single path on tap 0", (400, 0, 0, 0, 0)),
    ("single path on tap 4", (0, 0, 0, 0, 400)),
)


def check_scale_halves(report, arguments):
    """Each half's shift against the noise plus the energy that its offset leaves out."""
    source = cases.Source(7808)
    for label, amplitudes in SCALE_CASES:
        placement = [(user, k, amplitude) for user in range(2) for k, amplitude in enumerate(amplitudes) if amplitude]
        ratios = {half: [] for half in model.HALVES}
        offsets = {half: set() for half in model.HALVES}
        for trial in range(8):
            channel = placed_channel(source, placement)
            burst = cases.make_burst(source, (3 * trial + 2) % model.PAIRS, channel, 25)
            result = decode(burst)
            noise = float(cases.noise_sigma(channel, 25)) ** 2
            energies = [[tap[0] ** 2 + tap[1] ** 2 for tap in channel[user]] for user in range(2)]
            for half in model.HALVES:
                offset = result["offsets"][half]
                offsets[half].add(offset)
                interference = noise + model.left_out(energies, half, offset)
                ratios[half].append(interference / (1 << result["shifts"][half]))
        for half in model.HALVES:
            middle = sorted(ratios[half])[len(ratios[half]) // 2]
            report.result(4 <= middle <= 14, "%s, 25 dB, %s half (offsets %s): noise and left-out power over "
                          "2^shift %.1f to %.1f, median %.1f (limits 4 to 14)" % (
                              label, half, " ".join(str(value) for value in sorted(offsets[half])),
                              min(ratios[half]), max(ratios[half]), middle))


CHECKS = {
    "cases": check_cases,
    "weights": check_weights,
    "maxlog": check_maxlog,
    "scale": check_scale,
    "ber_right": check_ber_right,
    "single_path": check_single_path,
    "ber_typical": check_ber_typical,
    "pairs": check_pairs,
    "main_users": check_main_users,
    "scale_halves": check_scale_halves,
    "single_user": check_single_user,
}

# Checks of the per-burst choice; run them with --offsets choice
CHOICE_CHECKS = ("pairs", "main_users", "scale_halves", "single_user")


def main(argv=None):
    parser = argparse.ArgumentParser(description="reference model checks; all of them when no name is given")
    parser.add_argument("names", nargs="*", metavar="NAME", help=", ".join(CHECKS))
    parser.add_argument("--cases", default=DEFAULT_CASES, help="folder of the committed case files")
    parser.add_argument("--offsets", choices=("fixed", "choice"), default="fixed",
                        help="release 1.0's fixed offsets, or the per-burst choice of revision 2")
    arguments = parser.parse_args(argv)
    global OFFSET_MODE
    OFFSET_MODE = model.OFFSET_CHOICE if arguments.offsets == "choice" else model.OFFSET_FIXED
    unknown = [name for name in arguments.names if name not in CHECKS]
    if unknown:
        parser.error("unknown check %s" % ", ".join(unknown))

    failed = []
    default = [name for name in CHECKS if arguments.offsets == "choice" or name not in CHOICE_CHECKS]
    for name in arguments.names or default:
        report = Report(name)
        began = time.monotonic()
        try:
            CHECKS[name](report, arguments)
        except Exception:
            stack.print_exc()
            report.result(False, "crashed")
        if report.lines == 0:
            report.result(False, "printed no result")
        print("%s %s (%.1f s)" % ("FAILED" if report.failed else "passed", name, time.monotonic() - began), flush=True)
        if report.failed:
            failed.append(name)
    print("checks failed: %s" % ", ".join(failed) if failed else "all checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
