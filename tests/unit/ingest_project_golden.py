#!/usr/bin/env python3
"""Golden cases for the ingest and projection unit testbenches, written from the specification."""

import argparse
import os
import random

TONES = 128
MODES = 6


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Settings:
    def __init__(self, mean_shift=8, clean_en=1, mode_count=6):
        self.mean_shift = mean_shift
        self.clean_en = clean_en
        self.mode_count = mode_count


class Golden:
    """Frame assembly, running mean and projection, beat by beat."""

    def __init__(self, modes, flags):
        self.modes = modes
        self.flags = flags
        self.means = [0] * TONES
        self.open = False
        self.closes = 0
        self.count = 0
        self.masks = [[False] * TONES, [False] * TONES]
        self.sets = [Settings(), Settings()]
        self.frame_x = {}
        self.stores = []
        self.closed_sets = []
        self.words = []
        self.words_a1 = []
        self.counts = dict(frames=0, dropped=0, duplicates=0, abandoned=0, mismatches=0, wrapped=0)

    def beat(self, start, tone, phase, settings):
        half = self.closes % 2
        if start:
            if self.open:
                self.counts["abandoned"] += 1
            self.open = True
            self.masks[half] = [False] * TONES
            self.count = 0
            self.frame_x = {}
            self.sets[half] = Settings(max(1, settings.mean_shift), settings.clean_en, min(6, settings.mode_count))
        elif not self.open:
            self.counts["dropped"] += 1
            return
        if tone != self.count:
            self.counts["mismatches"] += 1
        self.count += 1
        if self.masks[half][tone] and not start:
            self.counts["duplicates"] += 1
            return
        mean = self.means[tone]
        x = sat(phase - (mean >> 16), 16)
        shift = self.sets[half].mean_shift
        self.means[tone] = wrap(mean + (((phase << 16) - mean) >> shift), 32)
        self.masks[half][tone] = True
        self.frame_x[tone] = x
        self.stores.append((half, tone, x))
        if tone == 127:
            self.open = False
            self.project(self.closes, half)
            self.closed_sets.append((half, self.sets[half].clean_en, self.sets[half].mode_count))
            self.closes += 1
            self.counts["frames"] += 1

    def project(self, number, half):
        # Frame m takes its settings from frame-buffer half m mod 2, and the modes and valid flags
        # of pass floor((m + 3) / 4) - 2 from mode half floor((m + 3) / 4) mod 2.
        settings = self.sets[half]
        mode_half = ((number + 3) >> 2) & 1
        valid = self.flags[mode_half]
        vectors = [[self.modes[mode_half * TONES + t][k] for t in range(TONES)] for k in range(MODES)]
        amplitudes = []
        for k in range(MODES):
            if valid >> k & 1:
                total = sum(vectors[k][t] * x for t, x in self.frame_x.items())
                amplitudes.append(sat((total + (1 << 14)) >> 15, 24))
            else:
                amplitudes.append(0)
        for t in range(TONES):
            missing = t not in self.frame_x
            x = 0 if missing else self.frame_x[t]
            cleaned = x
            if settings.clean_en:
                for k in range(settings.mode_count):
                    if valid >> k & 1:
                        cleaned -= (amplitudes[k] * vectors[k][t] + (1 << 14)) >> 15
            if cleaned < -32768 or cleaned > 32767:
                self.counts["wrapped"] += 1
            # Revision A0 wraps the field, A1 saturates it
            head = (int(t == 0) << 31) | (t << 23) | (int(missing) << 16)
            self.words.append(head | (0 if missing else cleaned & 0xFFFF))
            self.words_a1.append(head | (0 if missing else sat(cleaned, 16) & 0xFFFF))
        for k in range(MODES):
            word = (1 << 30) | (k << 27) | ((valid >> k & 1) << 26) | (amplitudes[k] & 0xFFFFFF)
            self.words.append(word)
            self.words_a1.append(word)


def random_modes(rng, scale):
    modes = []
    for _ in range(2 * TONES):
        modes.append([rng.randint(-scale, scale) for _ in range(MODES)])
    return modes


def frame_beats(rng, offsets, idle, skip=(), repeat=(), order=None, noise=300):
    tones = list(order) if order is not None else list(range(TONES))
    beats = []
    for index, tone in enumerate(tones):
        if tone in skip:
            continue
        phase = sat(offsets[tone] + rng.randint(-noise, noise), 16)
        beats.append([idle(), int(index == 0), tone, phase])
        if tone in repeat:
            beats.append([idle(), 0, tone, sat(phase + 77, 16)])
    return beats


def build_cases(rng):
    cases = {}
    offsets = [rng.randint(-20000, 20000) for _ in range(TONES)]

    # Bursts, back to back. Frame 5 is the first user of pass 0, so seven frames show both halves
    # and the wait for a pass that ends late.
    beats = []
    for _ in range(7):
        beats += frame_beats(rng, offsets, lambda: 0)
    cases["burst"] = dict(beats=beats, modes=random_modes(rng, 12000), flags=(0x3F, 0x3F))

    # Phases spread apart
    beats = []
    for _ in range(3):
        beats += frame_beats(rng, offsets, lambda: rng.choice([0, 3, 9, 30, 63]))
    cases["spread"] = dict(beats=beats, modes=random_modes(rng, 20000), flags=(0x2D, 0x1F))

    # Lost, repeated and restarted frames
    beats = [[0, 0, 5, 1234], [2, 0, 9, -55]]
    beats += frame_beats(rng, offsets, lambda: 0, skip=(3, 64), repeat=(10, 100))
    restart = frame_beats(rng, offsets, lambda: 0)
    beats += restart[:4]
    beats += frame_beats(rng, offsets, lambda: 0)[:3]
    beats += frame_beats(rng, offsets, lambda: 0)
    beats += [[1, 0, 7, 99]]
    swapped = list(range(TONES))
    swapped[20], swapped[21] = swapped[21], swapped[20]
    beats += frame_beats(rng, offsets, lambda: rng.choice([0, 0, 1]), order=swapped, skip=(126,))
    short = [[0, 1, 0, 321], [0, 0, 1, -321], [0, 0, 127, 4000]]
    beats += short
    beats += [[0, 1, 127, -4000]]
    beats += [[0, 1, 1, 55], [0, 0, 0, 66], [0, 1, 0, 77], [0, 0, 0, 88]]
    beats += frame_beats(rng, offsets, lambda: 0)
    # Each offered in the cycle after a close: a phase without start, a tone 127 outside a
    # frame, then a start followed at once by a start, by tone 1 and by tone 127
    beats += [[0, 0, 5, 111], [0, 0, 127, 222]]
    beats += [[0, 1, 0, 333], [0, 1, 0, 444], [0, 0, 1, 555], [0, 0, 127, 666]]
    beats += frame_beats(rng, offsets, lambda: 0)
    cases["faults"] = dict(beats=beats, modes=random_modes(rng, 16000), flags=(0x3F, 0x37))

    # Wrapping phases and settings changes between frames
    beats = []
    for number in range(4):
        frame = frame_beats(rng, [30000 if t % 2 else -30000 for t in range(TONES)], lambda: 0, noise=2000)
        settings = [(1, 1, 6), (3, 1, 2), (0, 0, 7), (15, 1, 3)][number]
        for beat in frame:
            beat += list(settings)
        beats += frame
    cases["wrap"] = dict(beats=beats, modes=random_modes(rng, 32767), flags=(0x3F, 0x3F))

    # Settings changed before every frame, phases one a cycle. Every third frame is abandoned
    # after ten tones by a start on tone 9, which waits in the first stage behind tone 9.
    beats = []
    for number in range(9):
        settings = [1 + number % 9, int((number + 1) % 3 != 0), 1 + (number * 5) % 7]
        if number % 3 == 2:
            cut = frame_beats(rng, offsets, lambda: 0)[:10]
            for beat in cut:
                beat += [15 - number, 1, 7]
            beats += cut
            frame = frame_beats(rng, offsets, lambda: 0, order=[9] + list(range(10, TONES)))
        else:
            frame = frame_beats(rng, offsets, lambda: 0)
        for beat in frame:
            beat += settings
        beats += frame
    cases["settings"] = dict(beats=beats, modes=random_modes(rng, 16000), flags=(0x3F, 0x2F))
    return cases


def write_case(directory, case):
    os.makedirs(directory, exist_ok=True)
    golden = Golden(case["modes"], case["flags"])
    with open(os.path.join(directory, "stim.txt"), "w") as stim:
        for beat in case["beats"]:
            idle, start, tone, phase = beat[:4]
            mean_shift, clean_en, mode_count = beat[4:7] if len(beat) > 4 else (8, 1, 6)
            golden.beat(start, tone, phase, Settings(mean_shift, clean_en, mode_count))
            stim.write(f"{idle} {start} {tone} {phase & 0xFFFF} {mean_shift} {clean_en} {mode_count}\n")
    with open(os.path.join(directory, "modes.hex"), "w") as modes:
        for row in case["modes"]:
            word = 0
            for k in reversed(range(MODES)):
                word = (word << 16) | (row[k] & 0xFFFF)
            modes.write(f"{word:024x}\n")
    with open(os.path.join(directory, "flags.txt"), "w") as flags:
        flags.write(f"{case['flags'][0]} {case['flags'][1]}\n")
    with open(os.path.join(directory, "expect_words.hex"), "w") as words:
        for word in golden.words:
            words.write(f"{word:08x}\n")
    with open(os.path.join(directory, "expect_words_a1.hex"), "w") as words:
        for word in golden.words_a1:
            words.write(f"{word:08x}\n")
    with open(os.path.join(directory, "expect_stores.txt"), "w") as stores:
        for half, tone, x in golden.stores:
            stores.write(f"{half} {tone} {x & 0xFFFF}\n")
    with open(os.path.join(directory, "expect_sets.txt"), "w") as sets:
        for half, clean_en, mode_count in golden.closed_sets:
            sets.write(f"{half} {int(clean_en)} {mode_count}\n")
    with open(os.path.join(directory, "expect_means.hex"), "w") as means:
        for mean in golden.means:
            means.write(f"{mean & 0xFFFFFFFF:08x}\n")
    counts = golden.counts
    with open(os.path.join(directory, "expect_counts.txt"), "w") as handle:
        handle.write(" ".join(str(counts[name]) for name in ("frames", "dropped", "duplicates", "abandoned", "mismatches", "wrapped")) + "\n")
    return golden


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder that receives one subfolder per case")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    for name, case in build_cases(rng).items():
        golden = write_case(os.path.join(arguments.out, name), case)
        print(name, len(case["beats"]), "beats", len(golden.words), "words", golden.counts)


if __name__ == "__main__":
    main()
