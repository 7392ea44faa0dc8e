#!/usr/bin/env python3
"""Writes bank images, frames and expected results for the sequencer unit testbench."""

import argparse
import os
import random

TONES = 128
MODES = 6
TILE_ROWS = 16
TILE = 16
Y_SHIFT = 19
VARIANCE_SEED = 0x5A5A


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def row_seed(row):
    seed = 0xACE1 ^ ((row * 0x0F0F) & 0xFFFF)
    return seed if seed else 1


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# Slot tiles in sweep order: diagonal pair m, then (2m, S), then (2m + 1, S)
def slot_list():
    slots = []
    for m in range(4):
        slots.append(("pair", m, None))
        for row_block in (2 * m, 2 * m + 1):
            for column_block in range(row_block + 1, 8):
                slots.append(("tile", row_block, column_block))
    return slots


SLOTS = slot_list()


def entry_tones(slot, row, column):
    kind, first, second = slot
    if kind == "tile":
        return TILE * first + row, TILE * second + column
    base = 2 * TILE * first
    if row < column:
        return base + row, base + column
    if row > column:
        return base + TILE + column, base + TILE + row
    return None


class Engine:
    def __init__(self, exponent=0, grow=False, shrink=False):
        self.exponent = exponent
        self.grow = grow
        self.shrink = shrink
        self.rows = [row_seed(row) for row in range(TILE_ROWS)]
        self.variance_lfsr = VARIANCE_SEED

    def sweep(self, c, x, forget, dither_en):
        forget = forget if forget else 1
        if self.grow and self.exponent < 31:
            self.exponent += 1
            adjust = lambda v: v >> 1
        elif not self.grow and self.shrink and self.exponent > 0:
            self.exponent -= 1
            adjust = lambda v: v << 1
        else:
            adjust = lambda v: v
        shift = forget + self.exponent
        results = []

        def update(old, product, dither):
            old = adjust(old)
            whole = product >> shift
            fraction = ((product << 16) >> shift) & 0xFFFF
            value = sat16(old - (old >> forget) + whole + ((fraction + dither) >> 16))
            results.append(value)
            return value

        for slot in SLOTS:
            if slot[0] == "pair":
                for tone in range(32 * slot[1], 32 * slot[1] + 32):
                    dither = self.variance_lfsr if dither_en else 0x8000
                    c[tone][tone] = update(c[tone][tone], x[tone] * x[tone], dither)
                    self.variance_lfsr = lfsr_step(self.variance_lfsr)
            for column in range(TILE):
                for row in range(TILE_ROWS):
                    tones = entry_tones(slot, row, column)
                    if tones is None:
                        continue
                    i, j = tones
                    dither = self.rows[row] if dither_en else 0x8000
                    value = update(c[i][j], x[i] * x[j], dither)
                    c[i][j] = value
                    c[j][i] = value
                self.rows = [lfsr_step(state) for state in self.rows]

        largest = max(abs(v) for v in results)
        self.grow = largest >= (1 << 14)
        self.shrink = largest < (1 << 13)


def product_rows(c, v, y, blocks, shift):
    """Rows of the given row blocks of Y = C V, stored with the pair's shift. Returns the saturated count."""
    saturated = 0
    for block in blocks:
        for i in range(TILE * block, TILE * block + TILE):
            for k in range(MODES):
                total = sum(c[i][j] * v[k][j] for j in range(TONES))
                value = total >> shift
                if value < -32768 or value > 32767:
                    saturated += 1
                y[k][i] = sat16(value)
    return saturated


def cov_image(c):
    words = []
    for bank in range(8):
        for slot in SLOTS:
            for column in range(TILE):
                word = 0
                for half in range(2):
                    tones = entry_tones(slot, 2 * bank + half, column)
                    value = c[tones[0]][tones[1]] if tones else 0
                    word |= (value & 0xFFFF) << (16 * half)
                words.append(word)
    return words


def mode_words(v):
    """Three banks of 128 words, modes 2k and 2k + 1 of each tone."""
    words = []
    for bank in range(3):
        for t in range(TONES):
            words.append((v[2 * bank][t] & 0xFFFF) | ((v[2 * bank + 1][t] & 0xFFFF) << 16))
    return words


def random_modes(rng, scale):
    return [[sat16(int(rng.gauss(0, scale))) for _ in range(TONES)] for _ in range(MODES)]


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--exponent", type=int, default=0)
    parser.add_argument("--grow", type=int, default=0)
    parser.add_argument("--structured", type=int, default=0,
                        help="rank-one covariance and aligned modes, so Y saturates and the exponent moves both ways")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Starting covariance, symmetric, with a few entries near the growth limit
    c = [[0] * TONES for _ in range(TONES)]
    signs = [rng.choice((-1, 1)) for _ in range(TONES)]
    for i in range(TONES):
        for j in range(i, TONES):
            if args.structured:
                value = sat16(signs[i] * signs[j] * rng.randint(20000, 32767))
            else:
                value = sat16(int(rng.gauss(0, 3000)))
                if rng.random() < 0.01:
                    value = rng.choice((-1, 1)) * rng.randint(15000, 32767)
            c[i][j] = value
            c[j][i] = value

    engine = Engine(exponent=args.exponent, grow=bool(args.grow))
    if args.structured:
        modes = [[signs[t] * rng.randint(20000, 32767) for t in range(TONES)] for _ in range(MODES)]
    else:
        modes = random_modes(rng, 9000)
    varmean = [rng.getrandbits(32) for _ in range(128)] + [c[t][t] & 0xFFFF for t in range(TONES)]
    mode_bank = [[rng.getrandbits(32) for _ in range(256)] for _ in range(3)]
    words = mode_words(modes)
    for bank in range(3):
        mode_bank[bank][128:256] = words[128 * bank:128 * bank + 128]
    write_hex(os.path.join(args.out, "init.hex"),
              cov_image(c) + varmean + mode_bank[0] + mode_bank[1] + mode_bank[2])

    frames = []
    new_modes = []
    expect = []
    summary = []
    for f in range(args.frames):
        # Frame scale, missing tones and settings vary from frame to frame
        scale = (12000, 3000, 300, 6000, 20000, 1000)[f % 6]
        if args.structured:
            scale = 100
        x = [sat16(int(rng.gauss(0, scale))) for _ in range(TONES)]
        mask = [1 if rng.random() > 0.05 else 0 for _ in range(TONES)]
        stored = [rng.getrandbits(32) if not mask[t] else (x[t] & 0xFFFF) | (rng.getrandbits(16) << 16)
                  for t in range(TONES)]
        x = [x[t] if mask[t] else 0 for t in range(TONES)]
        forget = (6, 1, 1, 0, 3, 15)[f % 6]
        if args.structured:
            forget = (1, 1, 1, 0, 1, 1)[f % 6]
        dither_en = (1, 0, 1, 1, 0, 1)[f % 6]
        mask_words = [sum(mask[32 * w + b] << b for b in range(32)) for w in range(4)]
        frames += stored + mask_words + [forget | (dither_en << 4)]

        # Pair 4p + k runs row blocks k and 7 - k of pass p right after sweep 4p + k, on the
        # covariance as that sweep left it, with Y shifted by the exponent change since pair 4p.
        # The pass's Y is checked after its last pair, and its result becomes the V of pass p + 1.
        engine.sweep(c, x, forget, dither_en)
        expect += cov_image(c) + [c[t][t] & 0xFFFF for t in range(TONES)]
        step = f % 4
        if step == 0:
            y = [[0] * TONES for _ in range(MODES)]
            pass_exponent = engine.exponent
            saturated = 0
        saturated += product_rows(c, modes, y, (step, 7 - step), Y_SHIFT - (engine.exponent - pass_exponent))
        if step == 3:
            expect += mode_words(y) + [engine.exponent, saturated]
            if args.structured:
                low = (4000, 12000, 1000)[f // 4 % 3]
                modes = [[signs[t] * rng.randint(low, 32767) for t in range(TONES)] for _ in range(MODES)]
            else:
                modes = random_modes(rng, (9000, 20000, 3000)[f // 4 % 3])
            new_modes += mode_words(modes)
        else:
            expect += [0] * (3 * TONES) + [engine.exponent, 0]
        summary.append(f"frame {f}: exponent {engine.exponent} grow {int(engine.grow)} "
                       f"shrink {int(engine.shrink)} saturated {saturated}")

    write_hex(os.path.join(args.out, "frames.hex"), frames)
    write_hex(os.path.join(args.out, "modes.hex"), new_modes)
    write_hex(os.path.join(args.out, "expect.hex"), expect)
    write_hex(os.path.join(args.out, "config.hex"), [args.frames, args.exponent, args.grow])
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
