"""Bit-exact reference model of the VAMOS joint two-user detector.

We estimate the ten channel taps of a burst with the pair's least-squares
weights, run the four-state trellis outward from the midamble in two halves
and trace each half back from its known tail to soft values. Everything in
the detector path is integer arithmetic, as the detection algorithm document
gives it, so the soft beats must match the RTL bit for bit.
"""

import argparse
import os
import sys
from fractions import Fraction

# 3GPP TS 45.002, section 5.2.3, table 5.2.3a (TSC set 1) and table 5.2.3b (TSC set 2), bit 0 first
TSC_SET_1 = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)
TSC_SET_2 = (
    "01100010001001001111010111",
    "01011110100110111011100001",
    "01000001011000111011101100",
    "00101101110111001111010000",
    "01110100111101001110111110",
    "01000001001101010011110011",
    "00010000110100001101110101",
    "01000101110011111100101001",
)

PAIRS = 16
SAMPLES = 156
TRAINING_START = 61
TRAINING_BITS = 26
ESTIMATE_START = 65
OBSERVATIONS = 22
TAPS = 5
COLUMNS = 2 * TAPS
WEIGHT_SHIFT = 15
WEIGHT_WORDS = 64
TRAINING_WORD = 55
STEPS = 61
DATA_SYMBOLS = 58
BEATS = 58
START_PENALTY = 1 << 24
METRIC_SPREAD_LIMIT = 1 << 26
REL_MAX = 127
SOFT_MAX = 31
RESET_GAIN = 16
HALVES = ("left", "right")
SURVIVOR_BASE = {"left": 0, "right": 64}


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol(bit):
    return 1 - 2 * bit


# Training pairs

def training_bits(pair):
    if not 0 <= pair < PAIRS:
        raise ValueError("pair %d out of range" % pair)
    if pair < 8:
        strings = (TSC_SET_1[pair], TSC_SET_2[pair])
    else:
        strings = (TSC_SET_2[pair - 8], TSC_SET_1[pair - 8])
    return tuple(tuple(int(character) for character in text) for text in strings)


def training_matrix(bits):
    rows = []
    for n in range(OBSERVATIONS):
        row = []
        for user in range(2):
            for k in range(TAPS):
                row.append(symbol(bits[user][ESTIMATE_START + n - k - TRAINING_START]))
        rows.append(row)
    return rows


# Least-squares weights, computed by software

def gram_matrix(rows):
    return [[sum(row[a] * row[b] for row in rows) for b in range(COLUMNS)] for a in range(COLUMNS)]


def invert(matrix):
    size = len(matrix)
    work = [[Fraction(value) for value in row] + [Fraction(int(a == b)) for b in range(size)]
            for a, row in enumerate(matrix)]
    for column in range(size):
        pivot = next((row for row in range(column, size) if work[row][column] != 0), None)
        if pivot is None:
            raise ValueError("matrix is singular")
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            factor = work[row][column]
            if row != column and factor != 0:
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def least_squares(bits):
    rows = training_matrix(bits)
    inverse = invert(gram_matrix(rows))
    return [[sum(inverse[c][a] * rows[n][a] for a in range(COLUMNS)) for n in range(OBSERVATIONS)]
            for c in range(COLUMNS)]


def round_half_away(value):
    magnitude = abs(value)
    rounded = (magnitude.numerator * 2 + magnitude.denominator) // (2 * magnitude.denominator)
    return rounded if value >= 0 else -rounded


def quantize_weights(matrix):
    return [[saturate(round_half_away(value * (1 << WEIGHT_SHIFT)), 16) for value in row] for row in matrix]


def pack_weights(weights, bits):
    words = [0] * WEIGHT_WORDS
    for n in range(OBSERVATIONS):
        for c in range(COLUMNS):
            q = 10 * n + c
            words[q // 4] |= (weights[c][n] & 0xFFFF) << (16 * (q % 4))
    for user in range(2):
        for i, bit in enumerate(bits[user]):
            words[TRAINING_WORD] |= bit << (32 * user + i)
    return words


def weight_words(pair):
    bits = training_bits(pair)
    return pack_weights(quantize_weights(least_squares(bits)), bits)


# Burst fields

def unpack_weights(words):
    weights = [[0] * OBSERVATIONS for _ in range(COLUMNS)]
    for n in range(OBSERVATIONS):
        for c in range(COLUMNS):
            q = 10 * n + c
            weights[c][n] = to_signed(words[q // 4] >> (16 * (q % 4)), 16)
    bits = tuple(tuple((words[TRAINING_WORD] >> (32 * user + i)) & 1 for i in range(TRAINING_BITS))
                 for user in range(2))
    return weights, bits


def known_field(bits):
    value = 0
    for user in range(2):
        near = sum(bits[user][i] << i for i in range(4))
        far = sum(bits[user][22 + i] << i for i in range(4))
        value |= (near | far << 4) << (8 * user)
    return value


def unpack_sample(word):
    return (to_signed(word, 12), to_signed(word >> 16, 12))


def pack_sample(sample):
    return (sample[0] & 0xFFF) | (sample[1] & 0xFFF) << 16


# Channel estimation and noise power

def estimate(weights, bits, samples):
    taps = []
    for c in range(COLUMNS):
        tap = []
        for part in range(2):
            acc = sum(weights[c][n] * samples[ESTIMATE_START + n][part] for n in range(OBSERVATIONS))
            tap.append(saturate((acc + (1 << 14)) >> 15, 12))
        taps.append(tuple(tap))

    power = 0
    for n in range(OBSERVATIONS):
        residual = list(samples[ESTIMATE_START + n])
        for user in range(2):
            for k in range(TAPS):
                a = symbol(bits[user][ESTIMATE_START + n - k - TRAINING_START])
                residual[0] -= taps[TAPS * user + k][0] * a
                residual[1] -= taps[TAPS * user + k][1] * a
        power += residual[0] ** 2 + residual[1] ** 2
    return taps, power, noise_shift(power)


def noise_shift(power):
    top = power.bit_length() - 1 if power > 1 else 0
    return top - 6 if top > 6 else 0


def rel(difference, nshift):
    return min(REL_MAX, difference >> nshift)


# Per-burst offsets
# A half's step for symbol m reads sample m + offset. Release 1.0 is offset 4
# on the left and 0 on the right; OFFSET_CHOICE picks them per burst.

FIXED_OFFSETS = {"left": 4, "right": 0}
OFFSET_FIXED = 0
OFFSET_CHOICE = 1


# Energies in units of 256, from each part's ones' complement magnitude less its low four bits
ENERGY_DROP = 4


def coarse(value):
    return (value if value >= 0 else ~value) >> ENERGY_DROP


def tap_energies(taps):
    return [[coarse(taps[TAPS * user + k][0]) ** 2 + coarse(taps[TAPS * user + k][1]) ** 2
             for k in range(TAPS)] for user in range(2)]


def tap_index(half, offset, k):
    """Tap of the channel that a half's renamed tap k stands for, or None for a zero tap."""
    index = offset + k if half == "right" else offset - k
    return index if 0 <= index < TAPS else None


def left_out(energies, half, offset):
    """Energy of both users on the taps that the offset leaves out (those of undecided symbols)."""
    taps = range(offset) if half == "right" else range(offset + 1, TAPS)
    return sum(energies[user][k] for user in range(2) for k in taps)


LEFT_OUT_WEIGHT = 4


# A user whose energy is below 1/64 of the other's (18 dB) counts as absent
ABSENT_SHIFT = 6


def present_users(energies):
    totals = [sum(energies[user]) for user in range(2)]
    return [user for user in range(2) if totals[user] << ABSENT_SHIFT >= totals[1 - user]]


def head_energy(energies, half, offset):
    """The weaker present user's energy on the two head taps."""
    heads = []
    for user in present_users(energies):
        head = 0
        for k in range(2):
            index = tap_index(half, offset, k)
            head += energies[user][index] if index is not None else 0
        heads.append(head)
    return min(heads)


def offset_score(energies, half, offset):
    """The weaker present user's head energy less four times the energy left out of both users."""
    return head_energy(energies, half, offset) - LEFT_OUT_WEIGHT * left_out(energies, half, offset)


# Release 1.0's offset stays while its weaker head energy is more than three times the noise
# power per sample, 12 h > 3 P with h in units of 256
KEEP_FACTOR = 1024


def choose_offsets(taps, power):
    """Offsets of both halves: release 1.0's while its head is strong enough, else the greatest score,
    release 1.0's offset on a tie, then the nearest to it."""
    energies = tap_energies(taps)
    offsets = {}
    for half in HALVES:
        fixed = FIXED_OFFSETS[half]
        order = sorted(range(TAPS), key=lambda offset: abs(offset - fixed))
        best = fixed
        for offset in order:
            if offset_score(energies, half, offset) > offset_score(energies, half, best):
                best = offset
        offsets[half] = fixed if KEEP_FACTOR * head_energy(energies, half, fixed) > power else best
    return offsets


# P holds the noise of 12 of the 22 observations' dimensions (ten taps are
# fitted), so the left-out energy of a sample joins it twelve times
RESIDUAL_DIMENSIONS = OBSERVATIONS - COLUMNS


def half_shift(power, taps, half, offset):
    """Reliability shift of a half: the residual power plus the left-out energy, on the same footing."""
    return noise_shift(power + (RESIDUAL_DIMENSIONS * left_out(tap_energies(taps), half, offset) << 2 * ENERGY_DROP))


# Halves

def half_setup(half, taps, bits, offset=None):
    offset = FIXED_OFFSETS[half] if offset is None else offset
    renamed = []
    for user in range(2):
        row = []
        for k in range(TAPS):
            index = tap_index(half, offset, k)
            row.append(taps[TAPS * user + index] if index is not None else (0, 0))
        renamed.append(row)
    if half == "left":
        start = bits[0][0] | bits[1][0] << 1
        tails = [bits[user][1] | bits[user][2] << 1 | bits[user][3] << 2 for user in range(2)]
        indices = [60 + offset - j for j in range(STEPS)]
    else:
        start = bits[0][25] | bits[1][25] << 1
        tails = [bits[user][24] | bits[user][23] << 1 | bits[user][22] << 2 for user in range(2)]
        indices = [87 + offset + j for j in range(STEPS)]
    return renamed, start, tails, indices


def head_table(renamed):
    table = [[None] * 4 for _ in range(4)]
    for p in range(4):
        for s in range(4):
            value = [0, 0]
            for user in range(2):
                new = symbol((s >> user) & 1)
                old = symbol((p >> user) & 1)
                for part in range(2):
                    value[part] += renamed[user][0][part] * new + renamed[user][1][part] * old
            table[p][s] = tuple(value)
    return table


def tail_tables(renamed):
    tables = []
    for user in range(2):
        table = []
        for q in range(8):
            value = [0, 0]
            for i in range(3):
                a = symbol((q >> i) & 1)
                for part in range(2):
                    value[part] += renamed[user][i + 2][part] * a
            table.append(tuple(value))
        tables.append(table)
    return tables


# Trellis

def survivor_entry(winner, rel0, rel1):
    return winner | rel0 << 2 | rel1 << 9


def run_trellis(renamed, start, tails, samples, nshift):
    """Forward pass of one half, with its tables, survivor words, path metrics and branch metrics per step."""
    head = head_table(renamed)
    tail = tail_tables(renamed)
    metric = [0 if p == start else START_PENALTY for p in range(4)]
    history = [list(tails), list(tails), list(tails), list(tails)]
    words = []
    metrics = []
    branches = []
    saturation = {"d": 0, "c": 0}

    for sample in samples:
        offsets = []
        for p in range(4):
            t0 = tail[0][history[p][0]]
            t1 = tail[1][history[p][1]]
            offset = (saturate(t0[0] + t1[0], 12), saturate(t0[1] + t1[1], 12))
            saturation["c"] += offset != (t0[0] + t1[0], t0[1] + t1[1])
            offsets.append(offset)

        branch = [[0] * 4 for _ in range(4)]
        for p in range(4):
            for s in range(4):
                raw = (sample[0] - head[p][s][0], sample[1] - head[p][s][1])
                d = (saturate(raw[0], 12), saturate(raw[1], 12))
                saturation["d"] += d != raw
                e = (d[0] - offsets[p][0], d[1] - offsets[p][1])
                branch[p][s] = e[0] * e[0] + e[1] * e[1]

        word = 0
        new_metric = [0] * 4
        new_history = [None] * 4
        for s in range(4):
            candidates = [metric[p] + branch[p][s] for p in range(4)]
            winner = min(range(4), key=candidates.__getitem__)
            best = candidates[winner]
            if max(candidates) - best >= METRIC_SPREAD_LIMIT:
                raise AssertionError("candidate spread reaches 2^26")
            differences = [min(candidates[p] for p in range(4) if (p ^ winner) >> user & 1) - best
                           for user in range(2)]
            word |= survivor_entry(winner, rel(differences[0], nshift), rel(differences[1], nshift)) << (16 * s)
            new_metric[s] = best
            new_history[s] = [((history[winner][user] << 1) | (winner >> user & 1)) & 7 for user in range(2)]

        if max(new_metric) - min(new_metric) >= METRIC_SPREAD_LIMIT:
            raise AssertionError("path metric spread reaches 2^26")
        metric = new_metric
        history = new_history
        words.append(word)
        metrics.append(list(metric))
        branches.append(branch)

    return {"head": head, "tail": tail, "words": words, "metrics": metrics,
            "branches": branches, "saturation": saturation}


def word_entry(word, state):
    field = (word >> (16 * state)) & 0xFFFF
    return field & 3, (field >> 2) & 0x7F, (field >> 9) & 0x7F


def traceback(words):
    """Trace back from state 0 after the last step; one record per word read, last word first."""
    excess = [0, REL_MAX, REL_MAX, REL_MAX]
    state = 0
    records = []
    for j in range(len(words) - 1, 0, -1):
        entries = [word_entry(words[j], s) for s in range(4)]
        new_excess = [REL_MAX] * 4
        for s in range(4):
            winner, rel0, rel1 = entries[s]
            costs = {winner: 0, winner ^ 1: rel0, winner ^ 2: rel1, winner ^ 3: max(rel0, rel1)}
            for p in range(4):
                new_excess[p] = min(new_excess[p], min(REL_MAX, excess[s] + costs[p]))
        state = entries[state][0]
        if new_excess[state] != 0:
            raise AssertionError("decided state has a non-zero excess")
        magnitudes = [min(new_excess[p] for p in range(4) if (p ^ state) >> user & 1) for user in range(2)]
        excess = new_excess
        records.append({"step": j, "excess": list(excess), "state": state, "magnitudes": magnitudes})
    return records


def soft_value(magnitude, bit, gain):
    value = min(SOFT_MAX, (magnitude * gain) >> 4)
    return -value if bit else value


# Burst

def detect(words, samples, gain=RESET_GAIN, offset_mode=OFFSET_FIXED):
    """Run one burst; words are the pair's 64 weight-window words, samples 156 (I, Q) pairs."""
    weights, bits = unpack_weights(words)
    taps, power, nshift = estimate(weights, bits, samples)
    offsets = choose_offsets(taps, power) if offset_mode == OFFSET_CHOICE else dict(FIXED_OFFSETS)
    shifts = {half: half_shift(power, taps, half, offsets[half]) for half in HALVES}
    result = {"taps": taps, "power": power, "nshift": nshift, "bits": bits,
              "known": known_field(bits), "offsets": offsets, "shifts": shifts, "halves": {}}
    for half in HALVES:
        renamed, start, tails, indices = half_setup(half, taps, bits, offsets[half])
        trellis = run_trellis(renamed, start, tails, [samples[n] for n in indices], shifts[half])
        trellis.update(renamed=renamed, start=start, tails=tails, indices=indices)
        trellis["records"] = traceback(trellis["words"])
        result["halves"][half] = trellis
    result["symbols"] = data_symbols(result)
    result["beats"] = pack_beats(result["symbols"], gain)
    return result


def data_symbols(result):
    """Data symbols in output order as (symbol index, decided bits, magnitudes)."""
    symbols = []
    for half in HALVES:
        for record in result["halves"][half]["records"]:
            j = record["step"]
            if j > DATA_SYMBOLS:
                continue
            index = 60 - (j - 1) if half == "left" else 87 + (j - 1)
            bits = tuple(record["state"] >> user & 1 for user in range(2))
            symbols.append((index, bits, tuple(record["magnitudes"])))
    return symbols


def pack_beats(symbols, gain):
    beats = []
    for first, second in zip(symbols[0::2], symbols[1::2]):
        beat = 0
        for position, (index, bits, magnitudes) in enumerate((first, second)):
            for user in range(2):
                value = soft_value(magnitudes[user], bits[user], gain)
                beat |= (value & 0xFF) << (16 * position + 8 * user)
        beats.append(beat)
    if len(beats) != BEATS:
        raise AssertionError("burst gives %d beats" % len(beats))
    return beats


def soft_symbols(result, gain):
    """Soft values per data symbol index, as {index: (user 0, user 1)}."""
    return {index: tuple(soft_value(magnitudes[user], bits[user], gain) for user in range(2))
            for index, bits, magnitudes in result["symbols"]}


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex value: %r" % (path, number, line.rstrip())) from None
    return values


def read_weights(path):
    lines = read_hex(path)
    if len(lines) != PAIRS * WEIGHT_WORDS * 2:
        raise ValueError("%s: %d lines, expected %d" % (path, len(lines), PAIRS * WEIGHT_WORDS * 2))
    return [[lines[128 * p + 2 * i] | lines[128 * p + 2 * i + 1] << 32 for i in range(WEIGHT_WORDS)]
            for p in range(PAIRS)]


def read_bursts(path):
    lines = read_hex(path)
    if len(lines) % (SAMPLES + 1):
        raise ValueError("%s: %d lines is not a whole number of bursts" % (path, len(lines)))
    bursts = []
    for start in range(0, len(lines), SAMPLES + 1):
        user = lines[start]
        samples = [unpack_sample(word) for word in lines[start + 1:start + 1 + SAMPLES]]
        bursts.append({"tuser": user, "pair": user & 0xF, "tag": (user >> 4) & 0x3FF, "samples": samples})
    return bursts


# Dump

def dump(burst, words, gain, index, output, offset_mode=OFFSET_FIXED):
    result = detect(words, burst["samples"], gain, offset_mode)
    out = []
    out.append("burst %d" % index)
    out.append("tuser 0x%08x" % burst["tuser"])
    out.append("pair %d" % burst["pair"])
    out.append("tag %d" % burst["tag"])
    out.append("gain %d" % gain)
    for user in range(2):
        out.append("training.u%d %s" % (user, "".join(str(bit) for bit in result["bits"][user])))
    out.append("known 0x%04x" % result["known"])
    for c, tap in enumerate(result["taps"]):
        out.append("tap.u%d.k%d %d %d" % (c // TAPS, c % TAPS, tap[0], tap[1]))
    out.append("P %d" % result["power"])
    out.append("nshift %d" % result["nshift"])
    out.append("offset_mode %d" % offset_mode)
    for half in HALVES:
        out.append("offset.%s %d" % (half, result["offsets"][half]))
        out.append("shift.%s %d" % (half, result["shifts"][half]))

    for half in HALVES:
        trellis = result["halves"][half]
        out.append("start.%s %d" % (half, trellis["start"]))
        out.append("tails.%s %d %d" % (half, trellis["tails"][0], trellis["tails"][1]))
        for p in range(4):
            for s in range(4):
                value = trellis["head"][p][s]
                out.append("head.%s.p%d.s%d %d %d" % (half, p, s, value[0], value[1]))
        for user in range(2):
            for q in range(8):
                value = trellis["tail"][user][q]
                out.append("tail.%s.u%d.q%d %d %d" % (half, user, q, value[0], value[1]))
        for j, word in enumerate(trellis["words"]):
            sample = burst["samples"][trellis["indices"][j]]
            out.append("sample.%s.%d r%d %d %d" % (half, j, trellis["indices"][j], sample[0], sample[1]))
            out.append("word.%s.%d 0x%02x 0x%016x" % (half, j, SURVIVOR_BASE[half] + j, word))
            metrics = trellis["metrics"][j]
            out.append("metric.%s.%d %s" % (half, j, " ".join("%d" % value for value in metrics)))
            out.append("metric27.%s.%d %s" % (half, j, " ".join("0x%07x" % (value & 0x7FFFFFF) for value in metrics)))
        for record in trellis["records"]:
            out.append("traceback.%s.%d excess %s state %d magnitude %d %d" % (
                half, record["step"], " ".join("%d" % value for value in record["excess"]),
                record["state"], record["magnitudes"][0], record["magnitudes"][1]))

    for k, beat in enumerate(result["beats"]):
        out.append("beat.%d 0x%08x" % (k, beat))
    output.write("\n".join(out) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="VAMOS detector reference model")
    parser.add_argument("--dump", nargs=2, metavar=("BURSTS", "INDEX"), required=True,
                        help="print every intermediate value of one burst of a burst file")
    parser.add_argument("--gain", type=int, default=RESET_GAIN, help="SOFT_GAIN, 0 to 255")
    parser.add_argument("--choose", action="store_true", help="offsets chosen per burst (CTRL.OFFSET_MODE 1)")
    parser.add_argument("--weights", help="weight window image, default weights.hex beside the burst file")
    arguments = parser.parse_args(argv)

    path, index = arguments.dump[0], int(arguments.dump[1])
    if not 0 <= arguments.gain <= 255:
        parser.error("gain must be 0 to 255")
    weights_path = arguments.weights or os.path.join(os.path.dirname(path), "weights.hex")
    bursts = read_bursts(path)
    if not 0 <= index < len(bursts):
        parser.error("burst index %d out of range 0 to %d" % (index, len(bursts) - 1))
    windows = read_weights(weights_path)
    dump(bursts[index], windows[bursts[index]["pair"]], arguments.gain, index, sys.stdout,
         OFFSET_CHOICE if arguments.choose else OFFSET_FIXED)
    return 0


if __name__ == "__main__":
    sys.exit(main())
