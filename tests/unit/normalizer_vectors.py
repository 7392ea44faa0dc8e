#!/usr/bin/env python3
"""Writes Y columns, floors and expected modes for the normalizer unit testbench."""

import argparse
import math
import os
import random

TONES = 128
MODES = 6
RESTART = 2896


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def normalize(columns, floor, lfsr):
    """One pass of Gram-Schmidt on six Y columns; returns modes, flags and LFSR state."""
    modes = []
    valid = []
    for j in range(MODES):
        y = columns[j]
        used = [i for i in range(j) if valid[i]]
        r = {}
        for i in used:
            dot = sum(modes[i][t] * y[t] for t in range(TONES))
            r[i] = (dot + (1 << 14)) >> 15
        norm_square = sum(v * v for v in y)
        residual = norm_square - sum(r[i] * r[i] for i in used)

        # a zero residual can never be normalized, whatever the floor
        ok = residual >= floor and residual > 0
        column = []
        if ok:
            root = math.isqrt(residual)
            bits = root.bit_length()
            recip = (1 << (bits + 16)) // root
        for t in range(TONES):
            if ok:
                yp = y[t] * (1 << 15) - sum(r[i] * modes[i][t] for i in used)
                value = (yp * recip + (1 << (bits + 15))) >> (bits + 16)
                value = max(-32767, min(32767, value))
            else:
                value = -RESTART if lfsr & 1 else RESTART
            column.append(value)
            lfsr = lfsr_step(lfsr)
        modes.append(column)
        valid.append(1 if ok else 0)
    return modes, valid, lfsr


def sat16(value):
    return max(-32768, min(32767, value))


def random_column(rng, scale):
    return [sat16(int(rng.gauss(0, scale))) for _ in range(TONES)]


def make_passes(rng, count):
    passes = []

    # ordinary modes
    passes.append(([random_column(rng, 4000) for _ in range(MODES)], 0x00010000))

    # deficient, zero and parallel columns
    columns = [random_column(rng, 6000) for _ in range(MODES)]
    columns[2] = [sat16(a // 2 + b // 3) for a, b in zip(columns[0], columns[1])]
    columns[3] = [0] * TONES
    columns[4] = [sat16(-v) for v in columns[1]]
    passes.append((columns, 0x00010000))

    # full scale with saturated entries, floor 1
    columns = [[rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(TONES)]
               for _ in range(MODES)]
    passes.append((columns, 1))

    # small residuals above a floor of 1, so modes saturate
    base = random_column(rng, 3000)
    columns = [base]
    for _ in range(MODES - 1):
        columns.append([sat16(v + rng.randint(-1, 1)) for v in base])
    passes.append((columns, 1))

    # floor of zero with a zero column and a tiny column
    columns = [random_column(rng, 20) for _ in range(MODES)]
    columns[1] = [0] * TONES
    columns[5] = [0] * TONES
    columns[5][7] = 1
    passes.append((columns, 0))

    # largest floor rejects everything
    passes.append(([random_column(rng, 3000) for _ in range(MODES)], 0xFFFFFFFF))

    # single spikes and constants
    columns = []
    for j in range(MODES):
        column = [0] * TONES
        column[rng.randrange(TONES)] = rng.choice([-32768, 32767, 1, -1])
        columns.append(column)
    columns[3] = [-32768] * TONES
    columns[4] = [32767] * TONES
    passes.append((columns, 0x00000100))

    while len(passes) < count:
        scale = rng.choice([50, 500, 5000, 20000])
        floor = rng.choice([0, 1, 0x10000, 0x1000000, rng.getrandbits(32)])
        passes.append(([random_column(rng, scale) for _ in range(MODES)], floor))
    return passes


def word(value):
    return "%04x" % (value & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=12)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    lfsr = 0x1D2C
    passes = make_passes(rng, args.passes)
    with open(os.path.join(args.out, "y.hex"), "w") as y_file, \
            open(os.path.join(args.out, "q.hex"), "w") as q_file, \
            open(os.path.join(args.out, "pass.hex"), "w") as pass_file:
        for columns, floor in passes:
            modes, valid, lfsr = normalize(columns, floor, lfsr)
            flags = sum(bit << k for k, bit in enumerate(valid))
            pass_file.write("%08x\n%08x\n" % (floor, flags))
            for j in range(MODES):
                for t in range(TONES):
                    y_file.write(word(columns[j][t]) + "\n")
                    q_file.write(word(modes[j][t]) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as count_file:
        count_file.write("%08x\n" % len(passes))


if __name__ == "__main__":
    main()
