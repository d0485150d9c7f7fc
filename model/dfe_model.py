#!/usr/bin/env python3
"""Bit-exact reference model of the Hoiho-DFE equalizer."""

import argparse
import math
import random
import re
import sys
from dataclasses import dataclass
from pathlib import Path

# sizes, as in rtl/dfe_pkg.sv
TAPS = 3
MAX_TAPS = 4
RAILS = 4
SAMPLE_BITS = 8
TAP_BITS = 7
Y_BITS = 12
THRESHOLDS = 16
SYMBOLS_PER_BEAT = 8
TILES = 8
WARMUP_BEATS = 2
NEW_BEATS = 30
BLOCK_BEATS = WARMUP_BEATS + NEW_BEATS
WARMUP_SYMBOLS = WARMUP_BEATS * SYMBOLS_PER_BEAT
BLOCK_SYMBOLS = BLOCK_BEATS * SYMBOLS_PER_BEAT

SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
TAP_MIN = -(1 << (TAP_BITS - 1))
TAP_MAX = (1 << (TAP_BITS - 1)) - 1
Y_MIN = -(1 << (Y_BITS - 1))
Y_MAX = (1 << (Y_BITS - 1)) - 1

# register map
THRESHOLD_BASE = 0x40
REGISTER_COUNT = 0x50

SAMPLE_DIGITS = SYMBOLS_PER_BEAT * 32 // 4
DECISION_DIGITS = SYMBOLS_PER_BEAT * RAILS // 4
REGISTER_DIGITS = 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# coefficient set

@dataclass
class CoefficientSet:
    taps: list
    thresholds: list

    def __post_init__(self):
        if len(self.taps) != RAILS or any(len(row) != RAILS for row in self.taps):
            raise ValueError("taps must be indexed [o][i][t] with four rails each")
        counts = {len(h) for row in self.taps for h in row}
        if len(counts) != 1 or not 1 <= counts.pop() <= MAX_TAPS:
            raise ValueError("every sub-filter must have the same tap count, 1 to 4")
        if len(self.thresholds) != THRESHOLDS:
            raise ValueError("a set has 16 thresholds")

    @property
    def tap_count(self):
        return len(self.taps[0][0])

    def check_range(self):
        """Raise if a value does not fit its register."""
        for row in self.taps:
            for h in row:
                for tap in h:
                    if not TAP_MIN <= tap <= TAP_MAX:
                        raise ValueError(f"tap {tap} is outside {TAP_MIN}..{TAP_MAX}")
        for thr in self.thresholds:
            if not Y_MIN <= thr <= Y_MAX:
                raise ValueError(f"threshold {thr} is outside {Y_MIN}..{Y_MAX}")


def zero_set(taps=TAPS):
    return CoefficientSet(
        taps=[[[0] * taps for _ in range(RAILS)] for _ in range(RAILS)],
        thresholds=[0] * THRESHOLDS,
    )


# register values

def tap_address(o, i, t):
    return o * 16 + i * 4 + t


def set_to_registers(cset):
    """Values of registers 0x00 to 0x4F that hold the set."""
    cset.check_range()
    registers = [0] * REGISTER_COUNT
    for o in range(RAILS):
        for i in range(RAILS):
            for t in range(cset.tap_count):
                registers[tap_address(o, i, t)] = to_unsigned(cset.taps[o][i][t], TAP_BITS)
    for k in range(THRESHOLDS):
        registers[THRESHOLD_BASE + k] = to_unsigned(cset.thresholds[k], Y_BITS)
    return registers


def registers_to_set(registers, taps=TAPS):
    """The set that register values 0x00 to 0x4F hold.

    Bits above a field and tap addresses with t >= taps are ignored, as the
    register port ignores them on a write.
    """
    if len(registers) != REGISTER_COUNT:
        raise ValueError(f"expected {REGISTER_COUNT} register values, got {len(registers)}")
    return CoefficientSet(
        taps=[[[to_signed(registers[tap_address(o, i, t)], TAP_BITS)
                for t in range(taps)]
               for i in range(RAILS)]
              for o in range(RAILS)],
        thresholds=[to_signed(registers[THRESHOLD_BASE + k], Y_BITS)
                    for k in range(THRESHOLDS)],
    )


# symbols and beats

def unpack_beat(beat):
    """The eight symbols of a sample beat, oldest first, each as four rails."""
    symbols = []
    for k in range(SYMBOLS_PER_BEAT):
        word = beat >> (32 * k)
        symbols.append([to_signed(word >> (8 * r), SAMPLE_BITS) for r in range(RAILS)])
    return symbols


def pack_beat(symbols):
    beat = 0
    for k, rails in enumerate(symbols):
        for r, sample in enumerate(rails):
            beat |= to_unsigned(sample, SAMPLE_BITS) << (32 * k + 8 * r)
    return beat


def pack_decisions(decisions):
    """One output beat from up to eight 4-bit decisions, oldest first."""
    word = 0
    for k, decision in enumerate(decisions):
        word |= decision << (4 * k)
    return word


# blocks

def split_blocks(beats):
    """The beats of every block: two warm-up beats, then up to 30 new ones.

    A stream that stops in mid-block gives a last block with fewer new beats.
    Its decisions are the same as if the block had been complete, because the
    equalizer is causal.
    """
    blocks = []
    for first in range(0, len(beats), NEW_BEATS):
        if first == 0:
            warmup = [0] * WARMUP_BEATS
        else:
            warmup = list(beats[first - WARMUP_BEATS:first])
        blocks.append(warmup + list(beats[first:first + NEW_BEATS]))
    return blocks


def block_rails(block):
    """x[i][n] of a block, n = 0 for the oldest warm-up symbol."""
    x = [[] for _ in range(RAILS)]
    for beat in block:
        for rails in unpack_beat(beat):
            for i in range(RAILS):
                x[i].append(rails[i])
    return x


# equalizer arithmetic

def fir_sum(x, h, o, n):
    """Full-precision sum[o][n]. Symbols before the block count as zero."""
    total = 0
    for i in range(RAILS):
        for t in range(len(h[o][i])):
            if n - t >= 0:
                total += h[o][i][t] * x[i][n - t]
    return total


def round_shift(total):
    # Python's >> floors, as an arithmetic shift does, so halves round up
    # for negative sums too (-32 gives 0, -96 gives -1).
    return (total + 32) >> 6


def saturate(value):
    return max(Y_MIN, min(Y_MAX, value))


def filter_block(x, cset):
    """y[o][n] for every symbol of a block."""
    length = len(x[0])
    return [[saturate(round_shift(fir_sum(x, cset.taps, o, n))) for n in range(length)]
            for o in range(RAILS)]


def compare(y_symbol, thresholds):
    """cmp[o][k] for one symbol, given its four y values."""
    return [[1 if y_symbol[o] >= thr else 0 for thr in thresholds] for o in range(RAILS)]


def decide_block(x, cset):
    """The 4-bit decision of every symbol of a block, warm-up included."""
    y = filter_block(x, cset)
    decisions = []
    sel = 0
    for n in range(len(x[0])):
        cmp = compare([y[o][n] for o in range(RAILS)], cset.thresholds)
        decision = 0
        for o in range(RAILS):
            decision |= cmp[o][sel] << o
        decisions.append(decision)
        sel = decision
    return decisions


def kept_decisions(block, cset):
    """Decisions of the new symbols of a block (n = 16 onwards)."""
    return decide_block(block_rails(block), cset)[WARMUP_SYMBOLS:]


def decide_stream(beats, sets, set_of_block=None):
    """Output beats for a stream of sample beats, one for every input beat.

    sets is one coefficient set or a list of them, and set_of_block[b] is the
    index into that list of the set that block b takes (set 0 for every block
    when it is not given).
    """
    if isinstance(sets, CoefficientSet):
        sets = [sets]
    blocks = split_blocks(beats)
    if set_of_block is None:
        set_of_block = [0] * len(blocks)
    if len(set_of_block) < len(blocks):
        raise ValueError(f"{len(blocks)} blocks but only {len(set_of_block)} set indices")

    output = []
    for b, block in enumerate(blocks):
        decisions = kept_decisions(block, sets[set_of_block[b]])
        for first in range(0, len(decisions), SYMBOLS_PER_BEAT):
            output.append(pack_decisions(decisions[first:first + SYMBOLS_PER_BEAT]))
    return output


# hex files

def write_hex(path, header, values, digits):
    lines = [f"// {header}"]
    for value in values:
        if value < 0 or value >> (4 * digits):
            raise ValueError(f"{value:#x} does not fit {digits} hex digits")
        lines.append(f"{value:0{digits}x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, digits):
    """One value per line. A // comment runs to the end of its line."""
    values = []
    pattern = re.compile(f"[0-9a-fA-F]{{{digits}}}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        if not pattern.fullmatch(text):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        values.append(int(text, 16))
    return values


# workload case

# Channel taps [t][o][i] in units of the transmitted level. Rails 0 and 1 are
# the X polarization, rails 2 and 3 the Y polarization.
CHANNEL = [
    [[1.00, 0.06, 0.10, -0.04],
     [-0.06, 1.00, 0.04, 0.10],
     [0.12, -0.03, 1.00, 0.06],
     [0.03, 0.12, -0.06, 1.00]],
    [[0.22, 0.03, 0.02, 0.00],
     [-0.02, 0.20, 0.00, 0.03],
     [0.03, 0.00, 0.24, -0.02],
     [0.00, 0.02, 0.03, 0.21]],
    [[0.06, 0.00, 0.01, 0.00],
     [0.00, 0.05, 0.00, 0.01],
     [0.01, 0.00, 0.07, 0.00],
     [0.00, 0.01, 0.00, 0.05]],
]

# Each rail also gets this much of every rail of the previous symbol, rail r
# weighted by 2**r. The FIR leaves this part alone and the thresholds cancel
# it, which spreads the 16 thresholds evenly around zero.
FEEDBACK_STEP = 0.03

# The level steps down from block to block, as in a fade. In the quieter
# blocks y often lands next to a threshold, where an error of one in y
# changes the decision.
LEVELS = [50, 40, 30, 20, 14]
NOISE_RMS = 8.0
LARGEST_TAP = 60


def uniform_int(rng, low, high):
    return low + int(rng.random() * (high - low + 1))


def gaussian(rng):
    # Irwin-Hall sum, because random() is the only generator whose sequence
    # Python keeps the same across versions. Float sums use fsum, which is
    # exactly rounded, so that the cases do not change with sum()'s method.
    return math.fsum(rng.random() for _ in range(12)) - 6.0


def matrix_product(a, b):
    return [[math.fsum(a[r][m] * b[m][c] for m in range(RAILS)) for c in range(RAILS)]
            for r in range(RAILS)]


def matrix_inverse(a):
    work = [list(row) + [1.0 if r == c else 0.0 for c in range(RAILS)]
            for r, row in enumerate(a)]
    for column in range(RAILS):
        pivot = max(range(column, RAILS), key=lambda r: abs(work[r][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for r in range(RAILS):
            if r != column:
                factor = work[r][column]
                work[r] = [value - factor * base for value, base in zip(work[r], work[column])]
    return [row[RAILS:] for row in work]


def equalizer_response(taps):
    """The first terms of the inverse of CHANNEL, H[t][o][i]."""
    inverse = matrix_inverse(CHANNEL[0])
    response = [inverse]
    for t in range(1, taps):
        total = [[0.0] * RAILS for _ in range(RAILS)]
        for m in range(1, min(t, len(CHANNEL) - 1) + 1):
            product = matrix_product(response[t - m], CHANNEL[m])
            total = [[total[r][c] - product[r][c] for c in range(RAILS)] for r in range(RAILS)]
        response.append(matrix_product(total, inverse))
    return response


def workload_set(taps):
    response = equalizer_response(taps)
    largest = max(abs(value) for matrix in response for row in matrix for value in row)
    tap_scale = LARGEST_TAP / largest
    h = [[[round(response[t][o][i] * tap_scale) for t in range(taps)]
          for i in range(RAILS)]
         for o in range(RAILS)]

    # thresholds for the full level, from the feedback seen at y
    common_gain = math.fsum(value for row in response[0] for value in row) / RAILS
    y_per_level = tap_scale * LEVELS[0] / 64
    thresholds = []
    for k in range(THRESHOLDS):
        feedback = math.fsum(FEEDBACK_STEP * 2 ** r * (1 if k >> r & 1 else -1)
                             for r in range(RAILS))
        thresholds.append(round(y_per_level * common_gain * feedback))

    cset = CoefficientSet(taps=h, thresholds=thresholds)
    cset.check_range()
    return cset


def workload_stream(rng, beat_count):
    """Sample beats of a DP-QPSK line, and the sent levels a[r][m] (+1 or -1)."""
    symbol_count = beat_count * SYMBOLS_PER_BEAT
    levels = [[0] * symbol_count for _ in range(RAILS)]
    samples = []

    for m in range(symbol_count):
        for r in range(RAILS):
            levels[r][m] = 1 if rng.random() < 0.5 else -1

        amplitude = LEVELS[m // (NEW_BEATS * SYMBOLS_PER_BEAT) % len(LEVELS)]
        rails = []
        for o in range(RAILS):
            terms = []
            for t, matrix in enumerate(CHANNEL):
                if m - t >= 0:
                    terms += [matrix[o][i] * levels[i][m - t] for i in range(RAILS)]
            if m >= 1:
                terms += [FEEDBACK_STEP * 2 ** i * levels[i][m - 1] for i in range(RAILS)]
            value = math.fsum(terms)

            sample = math.floor(amplitude * value + NOISE_RMS * gaussian(rng) + 0.5)
            rails.append(max(SAMPLE_MIN, min(SAMPLE_MAX, sample)))
        samples.append(rails)

    return pack_stream(samples), levels


def pack_stream(samples):
    return [pack_beat(samples[first:first + SYMBOLS_PER_BEAT])
            for first in range(0, len(samples), SYMBOLS_PER_BEAT)]


# stress case

def extreme_y(taps):
    """The largest and smallest y that legal taps and samples can give."""
    largest = round_shift(RAILS * taps * TAP_MIN * SAMPLE_MIN)
    smallest = round_shift(RAILS * taps * TAP_MIN * SAMPLE_MAX)
    return smallest, largest


def stress_set(rng, taps):
    # Rail 0 has every tap at -64, so a run of equal samples drives it to
    # either end of the y range. The other rails take random taps.
    h = [[[TAP_MIN] * taps for _ in range(RAILS)]]
    for o in range(1, RAILS):
        h.append([[uniform_int(rng, TAP_MIN, TAP_MAX) for _ in range(taps)]
                  for _ in range(RAILS)])
    h[1][0][0] = TAP_MAX

    # Most sel values pick a threshold near zero, where y is dense, and a few
    # pick the far ones. Sorting the thresholds by sel instead locks the loop
    # into 0000, 1111, 0000, ...
    smallest, largest = extreme_y(taps)
    thresholds = [0, -1, 3, -6, 10, -20, 40, -60,
                  100, -150, 300, -400, 900, -1000, smallest, largest]
    cset = CoefficientSet(taps=h, thresholds=thresholds)
    cset.check_range()
    return cset


HALF_SUM_SAMPLES = [-32, 32, 0, 0, 0, 0]


def stress_stream(rng, beat_count):
    """Samples in four kinds of block, taken in turn.

    Full-range random samples, runs of equal samples (including -128 and
    127) that take rail 0 to the ends of its range, sparse samples of -32 and
    32 that make many sums end in exactly one half, and small samples that
    keep y near the thresholds around zero.
    """
    symbol_count = beat_count * SYMBOLS_PER_BEAT
    samples = []
    run_value = 0
    run_left = 0

    for m in range(symbol_count):
        kind = m // (NEW_BEATS * SYMBOLS_PER_BEAT) % 4
        if kind == 0:
            rails = [uniform_int(rng, SAMPLE_MIN, SAMPLE_MAX) for _ in range(RAILS)]
        elif kind == 1:
            if run_left == 0:
                run_left = uniform_int(rng, 3, 6)
                choice = uniform_int(rng, 0, 2)
                if choice == 0:
                    run_value = SAMPLE_MIN
                elif choice == 1:
                    run_value = SAMPLE_MAX
                else:
                    run_value = uniform_int(rng, SAMPLE_MIN, SAMPLE_MAX)
            run_left -= 1
            rails = [run_value] * RAILS
        elif kind == 2:
            rails = [HALF_SUM_SAMPLES[uniform_int(rng, 0, 5)] for _ in range(RAILS)]
        else:
            rails = [uniform_int(rng, -6, 6) for _ in range(RAILS)]
        samples.append(rails)

    return pack_stream(samples)


# block-start case

# After 0000 the threshold is 100 and after 1111 it is -100, so either state
# holds on small samples, and only two extreme samples in a row change it.
# The decisions then remember the state that a block started from, which the
# warm-up otherwise hides.
HOLD_THRESHOLDS = [100] + [0] * 14 + [-100]


def blockstart_set(taps):
    cset = zero_set(taps)
    for o in range(RAILS):
        cset.taps[o][o][0] = 32
        cset.taps[o][o][1] = 32
    cset.thresholds = list(HOLD_THRESHOLDS)
    return cset


def blockstart_stream(rng, beat_count):
    """Samples that make a wrong start of a block visible in its decisions.

    Every block is released to 0000 at its 6th and 7th new symbols and
    pushed to 1111 at its 224th and 225th (127, then 80), so it ends in 1111.
    The 80 is the next block's first warm-up symbol: with the FIR history
    cleared it gives y = 40 and the next block holds 0000, while a history
    of 127 before it gives y = 104 and 1111. Blocks b with b mod 16 below 8
    also end on two samples of 127, which the same tile meets again as the
    history of block b + 8 if it is not cleared.
    """
    symbol_count = beat_count * SYMBOLS_PER_BEAT
    block_symbols = NEW_BEATS * SYMBOLS_PER_BEAT
    samples = []

    for m in range(symbol_count):
        b, j = divmod(m, block_symbols)
        if j in (5, 6):
            value = SAMPLE_MIN
        elif j == 223:
            value = SAMPLE_MAX
        elif j == 224:
            value = 80
        elif j >= block_symbols - 2 and b % (2 * TILES) < TILES:
            value = SAMPLE_MAX
        else:
            value = None

        if value is None:
            samples.append([uniform_int(rng, -20, 20) for _ in range(RAILS)])
        else:
            samples.append([value] * RAILS)

    return pack_stream(samples)


# cases

def case_statistics(beats, cset, levels=None):
    """Figures that show how much of the arithmetic the decisions expose."""
    sel_count = [0] * THRESHOLDS
    ones = [0] * RAILS
    errors = 0
    near_threshold = 0
    half_at_threshold = 0
    y_low = Y_MAX
    y_high = Y_MIN
    kept = 0

    for b, block in enumerate(split_blocks(beats)):
        x = block_rails(block)
        y = filter_block(x, cset)
        decisions = decide_block(x, cset)
        for n in range(WARMUP_SYMBOLS, len(decisions)):
            m = b * NEW_BEATS * SYMBOLS_PER_BEAT + n - WARMUP_SYMBOLS
            sel = decisions[n - 1]
            thr = cset.thresholds[sel]
            sel_count[sel] += 1
            kept += 1
            for o in range(RAILS):
                bit = decisions[n] >> o & 1
                ones[o] += bit
                if levels is not None:
                    errors += bit != (levels[o][m] > 0)
                y_low = min(y_low, y[o][n])
                y_high = max(y_high, y[o][n])

                # a y one higher or lower would flip this decision
                if y[o][n] in (thr - 1, thr):
                    near_threshold += 1
                    if fir_sum(x, cset.taps, o, n) % 64 == 32:
                        half_at_threshold += 1

    samples = [sample for beat in beats for rails in unpack_beat(beat) for sample in rails]
    return {
        "symbols": kept,
        "sel_share": [count / kept for count in sel_count],
        "ones_share": [count / kept for count in ones],
        "decision_errors": errors / (kept * RAILS) if levels is not None else None,
        "sample_range": (min(samples), max(samples)),
        "y_range": (y_low, y_high),
        "near_threshold": near_threshold,
        "half_at_threshold": half_at_threshold,
    }


def write_case(out, name, header, beats, cset):
    write_hex(out / f"{name}.samples.hex", header, beats, SAMPLE_DIGITS)
    write_hex(out / f"{name}.coef.hex", header, set_to_registers(cset), REGISTER_DIGITS)
    write_hex(out / f"{name}.decisions.hex", header, decide_stream(beats, cset), DECISION_DIGITS)


def make_cases(seed, beat_count, taps):
    """Every case as (name, beats, set, sent levels)."""
    workload_beats, levels = workload_stream(random.Random(seed), beat_count)
    stress_rng = random.Random(seed)
    stress = stress_set(stress_rng, taps)
    stress_beats = stress_stream(stress_rng, beat_count)
    return [
        ("model_workload", workload_beats, workload_set(taps), levels),
        ("model_stress", stress_beats, stress, None),
        ("model_blockstart", blockstart_stream(random.Random(seed), beat_count),
         blockstart_set(taps), None),
    ]


# command line

def command_cases(args):
    header = f"model/dfe_model.py cases --seed {args.seed} --beats {args.beats} --taps {args.taps}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name, beats, cset, levels in make_cases(args.seed, args.beats, args.taps):
        write_case(out, name, header, beats, cset)
        stats = case_statistics(beats, cset, levels)
        print(f"{name}: {len(beats)} beats, {len(split_blocks(beats))} blocks")
        print(f"  thresholds {cset.thresholds}")
        print(f"  sel share {min(stats['sel_share']):.3f} to {max(stats['sel_share']):.3f}")
        print("  ones share by rail " + " ".join(f"{share:.3f}" for share in stats["ones_share"]))
        if levels is not None:
            print(f"  decisions unlike the sent level {stats['decision_errors']:.4f}")
        print(f"  samples {stats['sample_range'][0]} to {stats['sample_range'][1]}, "
              f"y {stats['y_range'][0]} to {stats['y_range'][1]}")
        print(f"  y within one of the selected threshold {stats['near_threshold']}, "
              f"of which a sum ending in one half {stats['half_at_threshold']}")


def command_decide(args):
    beats = read_hex(args.samples, SAMPLE_DIGITS)
    cset = registers_to_set(read_hex(args.coef, REGISTER_DIGITS), args.taps)
    decisions = decide_stream(beats, cset)
    header = f"model/dfe_model.py decide --samples {args.samples} --coef {args.coef} --taps {args.taps}"
    if args.out:
        write_hex(args.out, header, decisions, DECISION_DIGITS)
    else:
        for word in decisions:
            print(f"{word:0{DECISION_DIGITS}x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hoiho-DFE reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    cases = commands.add_parser("cases", help="write the test cases")
    cases.add_argument("--out", required=True)
    cases.add_argument("--seed", type=int, required=True)
    cases.add_argument("--beats", type=int, default=600)
    cases.add_argument("--taps", type=int, choices=range(2, MAX_TAPS + 1), default=TAPS)
    cases.set_defaults(run=command_cases)

    decide = commands.add_parser("decide", help="decisions for a sample file and a register file")
    decide.add_argument("--samples", required=True)
    decide.add_argument("--coef", required=True)
    decide.add_argument("--taps", type=int, choices=range(1, MAX_TAPS + 1), default=TAPS)
    decide.add_argument("--out")
    decide.set_defaults(run=command_decide)

    args = parser.parse_args(argv)
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
