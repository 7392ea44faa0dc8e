"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import akikiki_model as model

TONES = model.TONES
CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Cases whose revision A1 results differ from A0's get a folder of their own here
A1_FOLDER = "a1"


def beat(tone, phase, start=False, idle=0):
    return (idle << 24) | (int(start) << 23) | (tone << 16) | (phase & 0xFFFF)


def frame_beats(phases, order=None):
    """Beats of one frame in tone order (or `order`), frame start on the first one."""
    order = list(range(TONES)) if order is None else order
    return [beat(tone, phases[tone], start=index == 0) for index, tone in enumerate(order)]


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def pattern(rng, spread=1.0):
    return [rng.gauss(0.0, spread) for _ in range(TONES)]


# Common-mode frames
def common_mode_frames(seed, count, rank, amplitude, noise, offset):
    """Frames of a rank-`rank` common mode plus independent noise on every tone."""
    rng = random.Random(seed)
    shapes = [pattern(rng) for _ in range(rank)]
    offsets = [rng.uniform(-offset, offset) for _ in range(TONES)]
    frames = []
    for _ in range(count):
        weights = [rng.gauss(0.0, amplitude / (r + 1)) for r in range(rank)]
        phases = []
        for tone in range(TONES):
            value = offsets[tone] + rng.gauss(0.0, noise)
            value += sum(w * shape[tone] for w, shape in zip(weights, shapes))
            phases.append(clamp16(value))
        frames.append(phases)
    return frames


def repace(beats, idles):
    return [(idle << 24) | (word & 0xFFFFFF) for word, idle in zip(beats, idles)]


# Cases
def case_workload():
    beats = []
    for phases in common_mode_frames(seed=101, count=16, rank=3, amplitude=900, noise=60, offset=300):
        beats += frame_beats(phases)
    return beats, []


def case_spread():
    beats, settings = case_workload()
    return repace(beats, [63] * len(beats)), settings


def case_burst():
    beats, settings = case_workload()
    rng = random.Random(202)
    idles = []
    while len(idles) < len(beats):
        length = rng.choice([4, 16, 32, 48, 96, 160])
        idles += [rng.choice([1, 40, 128, 255])] + [0] * (length - 1)
    return repace(beats, idles[:len(beats)]), settings


def case_tones():
    frames = common_mode_frames(seed=303, count=18, rank=2, amplitude=900, noise=60, offset=200)
    beats = []

    # Phases before any frame opens
    beats += [beat(3, 1234), beat(4, -77), beat(127, 500)]

    beats += frame_beats(frames[0])

    # Dropped tone 40
    beats += frame_beats(frames[1], [t for t in range(TONES) if t != 40])

    # Duplicated tone 17, second copy differs
    order = list(range(TONES))
    order.insert(18, 17)
    frame = frame_beats(frames[2], order)
    frame[18] = beat(17, frames[2][17] + 4000)
    beats += frame

    # Frame start at tone 60 abandons the open frame
    beats += frame_beats(frames[3])[:61]
    beats += frame_beats(frames[4])

    # Phases between frames
    beats += [beat(10, 99), beat(11, -99), beat(127, 7)]

    # Frame start on tone 5, tones 0 to 4 missing
    beats += frame_beats(frames[5], list(range(5, TONES)))

    # Tones out of order, tone 127 last
    rng = random.Random(304)
    order = list(range(TONES - 1))
    rng.shuffle(order)
    beats += frame_beats(frames[6], order + [TONES - 1])

    # Duplicate of tone 126 and a gap of tones 100 to 110
    order = [t for t in range(TONES - 1) if not 100 <= t <= 110] + [126, 127]
    beats += frame_beats(frames[7], order)

    # One-phase frame of tone 127
    beats += [beat(127, frames[8][127], start=True)]

    # Tone 127 outside a frame at once after a close, then a start followed at once by tone 127,
    # and a start followed at once by a start on the same tone
    beats += [beat(127, -321)]
    beats += [beat(0, frames[14][0], start=True), beat(127, frames[14][127])]
    beats += [beat(0, 2222, start=True)]
    beats += frame_beats(frames[15])

    # Two abandons in a row, then a frame without tone 0
    beats += frame_beats(frames[9])[:3]
    beats += frame_beats(frames[9])[:100]
    beats += frame_beats(frames[10], list(range(1, TONES)))

    # Whole frames, so that the passes of the irregular frames are projected
    for number in [11, 12, 13, 16, 17]:
        beats += frame_beats(frames[number])

    # Trailing phases outside a frame
    beats += [beat(0, 1), beat(64, 2)]
    return beats, []


def case_settings():
    # Every odd frame opens with a start that the next beat, a start on the same tone, abandons
    # at once, so that the frame's own start waits in ingest's first stage
    beats = []
    idles = []
    for number, phases in enumerate(common_mode_frames(seed=404, count=16, rank=2, amplitude=900, noise=60,
                                                       offset=1500)):
        if number % 2:
            beats.append(beat(0, -phases[0], start=True))
            idles.append(63)
        beats += frame_beats(phases)
        idles += [0 if number % 2 else 63] + [63] * (TONES - 1)

    # Pass p takes the floor of frame 4p + 3, the last of its four sweeps. The other frames of
    # each pass set floors that the pass must not take: pass 1 accepts on frame 7's floor of 0
    # between rejecting floors, pass 2 rejects on frame 11's, and pass 3 accepts on frame 15's.
    settings = [
        (0, model.REG_MEAN_SHIFT, 4),
        (0, model.REG_RESIDUAL_FLOOR, 0x100),
        (2, model.REG_FORGET_SHIFT, 3),
        (3, model.REG_CTRL, 0x1),
        (4, model.REG_MODE_COUNT, 2),
        (5, model.REG_RESIDUAL_FLOOR, 0xFFFFFFFF),
        (6, model.REG_MEAN_SHIFT, 0),
        (6, model.REG_MODE_COUNT, 7),
        (7, model.REG_RESIDUAL_FLOOR, 0),
        (8, model.REG_CTRL, 0x2),
        (8, model.REG_RESIDUAL_FLOOR, 0),
        (9, model.REG_CTRL, 0x3),
        (9, model.REG_FORGET_SHIFT, 0),
        (9, model.REG_MODE_COUNT, 0),
        (10, model.REG_MEAN_SHIFT, 15),
        (10, model.REG_FORGET_SHIFT, 15),
        (10, model.REG_MODE_COUNT, 3),
        (11, model.REG_RESIDUAL_FLOOR, 0xFFFFFFFF),
        (12, model.REG_RESIDUAL_FLOOR, 0),
        (14, model.REG_FORGET_SHIFT, 6),
        (15, model.REG_RESIDUAL_FLOOR, 0x10000),
    ]

    # MEAN_SHIFT changes before every later frame with writes, so that a write landing in any
    # cycle after a frame start shows in the words of the frame that must not take it
    for frame in (2, 3, 4, 5, 7, 8, 9, 11, 12, 14, 15):
        settings.append((frame, model.REG_MEAN_SHIFT, 5 if frame % 2 == 0 else 3))
    settings.sort(key=lambda row: row[0])
    return repace(beats, idles), settings


def case_degenerate():
    dead = 3
    live = [t for t in range(TONES) if t != dead]
    beats = []

    # Zero frames
    for _ in range(2):
        beats += frame_beats([0] * TONES, live)

    # Constant frames
    for _ in range(3):
        beats += frame_beats([1000] * TONES, live)

    for phases in common_mode_frames(seed=505, count=7, rank=2, amplitude=900, noise=60, offset=0):
        beats += frame_beats(phases, live)
    return beats, []


def case_kinds():
    rng = random.Random(606)

    def sparse(values):
        phases = [0] * TONES
        for tone, value in values.items():
            phases[tone] = value
        return phases

    # Tile (0, 4) gives direct row 4 and reduction row 70, tones 1 and 9 the upper half of
    # diagonal slot 0, tones 20 and 25 its lower half, and tone 90 a variance alone that is
    # large enough to grow the exponent. Each support fills the four sweeps of one pass, whose
    # modes frames 4p + 5 to 4p + 7 then show while the next support runs.
    groups = [
        ({4: 150, 70: -130}, 4),
        ({1: 140, 9: -120}, 4),
        ({20: 160, 25: 110}, 4),
        ({90: 20000}, 4),
    ]
    frames = []
    for values, count in groups:
        for _ in range(count):
            frames.append(sparse({tone: value + rng.randint(-20, 20) for tone, value in values.items()}))

    # Small dense frames let the exponent shrink again
    for _ in range(4):
        frames.append([rng.randint(-40, 40) for _ in range(TONES)])

    beats = []
    for phases in frames:
        beats += frame_beats(phases)
    settings = [
        (0, model.REG_FORGET_SHIFT, 1),
        (0, model.REG_MEAN_SHIFT, 15),
        (0, model.REG_RESIDUAL_FLOOR, 1),
    ]
    return beats, settings


def case_wrap():
    rng = random.Random(707)
    shape = [1.0 + 0.3 * rng.gauss(0.0, 1.0) for _ in range(TONES)]

    # Small frames keep the covariance below saturation, so the modes learn the shape
    frames = []
    for _ in range(5):
        weight = rng.choice([-1, 1]) * rng.uniform(400, 600)
        frames.append([clamp16(weight * s + rng.gauss(0.0, 10)) for s in shape])

    # Tones 60 to 67 against the rest
    for sign in (1, -1, 1):
        phases = [-sign * 30000] * TONES
        for tone in range(60, 68):
            phases[tone] = sign * 30000
        frames.append(phases)

    # The tone of largest weight is left out of the large frames, so its fitted value wraps
    peak = max((t for t in range(TONES) if not 60 <= t < 68), key=lambda t: shape[t])
    beats = []
    for number, phases in enumerate(frames):
        beats += frame_beats(phases, [t for t in range(TONES) if number < 5 or t != peak])
    return beats, [(0, model.REG_MEAN_SHIFT, 15)]


def case_saturate():
    rng = random.Random(35)
    shape = [rng.choice([1.0, 1.0, 1.0, -1.0]) * rng.uniform(0.7, 1.0) for _ in range(TONES)]
    settings = [
        (0, model.REG_RESIDUAL_FLOOR, 1),
        (0, model.REG_MEAN_SHIFT, 15),
    ]

    def common_frame():
        weight = 3000 * rng.choice([-1, 1]) * rng.uniform(0.8, 1.0)
        return [clamp16(weight * s + rng.gauss(0.0, 2.0)) for s in shape]

    # Rank-one frames, four at a time, until the newest pass holds a mode of more than 1.5 times
    # unit norm. The next frame then opens a pass, which multiplies that mode.
    beats = []
    longest_squared = 0
    while longest_squared < (1.5 * 32768) ** 2:
        for _ in range(4):
            beats += frame_beats(common_frame())
        _, state = model.run(beats, settings)
        modes, flags = state.halves[(state.passes_run - 1) % 2]
        lengths = [sum(v * v for v in mode) if flag else 0 for mode, flag in zip(modes, flags)]
        longest_squared = max(lengths)
        longest = modes[lengths.index(longest_squared)]
        if len(beats) > 24 * TONES:
            raise RuntimeError("no long mode in 24 frames")

    # A large frame along that mode saturates Y of the pass that its sweep opens
    peak = max(abs(v) for v in longest)
    beats += frame_beats([clamp16(24000 * v / peak) for v in longest])

    for _ in range(3):
        beats += frame_beats(common_frame())
    return beats, settings


def case_floor():
    """Floors on both sides of mode 5's residual, so that a pass shows whose floor it took."""
    count = 20
    frames = common_mode_frames(seed=909, count=count, rank=3, amplitude=900, noise=60, offset=300)

    # Back to back for the first half, one phase every 64 cycles for the second
    beats = []
    for number, phases in enumerate(frames):
        idle = 0 if number < count // 2 else 63
        beats += [(idle << 24) | word for word in frame_beats(phases)]

    # Pass p takes the floor of frame 4p + 3. Where one mode has the smallest residual r of the
    # pass and every other mode's exceeds r + 1, frame 4p + 3 gets r and the other three frames
    # r + 1 (the other way round for odd p), so that taking another frame's floor flips that
    # mode alone. Rejecting it only raises the residuals of the later modes.
    settings = []
    for number in range(count // 4):
        last = 4 * number + 3
        probe = settings + [(4 * number, model.REG_RESIDUAL_FLOOR, 1)]
        _, state = model.run(beats[:(last + 1) * TONES], probe)
        residuals = state.residuals[number]
        smallest = min(residuals)
        others = sorted(residuals)[1]
        if smallest >= 1 and others > smallest + 1:
            floors = [smallest, smallest + 1] if number % 2 == 0 else [smallest + 1, smallest]
        else:
            floors = [1, 1]
        settings += [(frame, model.REG_RESIDUAL_FLOOR, floors[1]) for frame in range(4 * number, last)]
        settings.append((last, model.REG_RESIDUAL_FLOOR, floors[0]))
    return beats, settings


def case_power():
    """A rank-2 common mode whose amplitude doubles inside pass 2 and again inside pass 3."""
    rng = random.Random(1010)
    shapes = [pattern(rng), pattern(rng)]
    gains = [1] * 6 + [2] * 7 + [4] * 7
    beats = []
    for gain in gains:
        weights = [rng.gauss(0.0, 150.0 * gain), rng.gauss(0.0, 50.0 * gain)]
        phases = [clamp16(sum(w * shape[tone] for w, shape in zip(weights, shapes)) + rng.gauss(0.0, 3.0 * gain))
                  for tone in range(TONES)]
        beats += frame_beats(phases)

    # A short forgetting time lets the exponent follow the steps one sweep at a time, so that the
    # covariance never clips and its leading mode can be compared with a floating-point reference
    return beats, [(0, model.REG_MEAN_SHIFT, 15), (0, model.REG_FORGET_SHIFT, 3)]


def case_gaps():
    """Frames with one kind of tone-index gap each, cut into stretches after which STATUS bit 7
    is read and cleared. Returns beats, settings and the beat count of every stretch's end."""
    frames = common_mode_frames(seed=808, count=9, rank=2, amplitude=900, noise=60, offset=200)
    stretches = []

    def frame(number, order):
        return [beat(tone, frames[number][tone], start=index == 0) for index, tone in enumerate(order)]

    # In order
    stretches.append(frame(0, range(TONES)))

    # Tone 40 skipped: the skip and every later phase are out of step
    beats = frame(1, [t for t in range(TONES) if t != 40])
    stretches += [beats[:40], beats[40:41], beats[41:]]

    # Tone 17 repeated and tone 18 missing: only the repeat is out of step
    order = list(range(18)) + [17] + list(range(19, TONES))
    beats = frame(2, order)
    stretches += [beats[:18], beats[18:19], beats[19:]]

    # Tone 126 missing: only the closing phase is out of step
    beats = frame(3, [t for t in range(TONES) if t != 126])
    stretches += [beats[:126], beats[126:]]

    # A frame start before tone 127 abandons a frame that was in step
    stretches += [frame(4, range(60)), frame(4, range(TONES))]

    # A frame start on tone 5 abandons a frame and opens one without tones 0 to 4
    stretches += [frame(5, range(30)), frame(5, range(5, TONES))]

    # Phases outside a frame are dropped
    stretches.append([beat(10, 99), beat(11, -99)])

    # A frame start on tone 127 opens and closes a frame of one phase
    stretches.append([beat(127, frames[6][127], start=True)])

    # Tones 10 and 11 swapped, none missing
    beats = frame(7, list(range(10)) + [11, 10] + list(range(12, TONES)))
    stretches += [beats[:10], beats[10:11], beats[11:12], beats[12:]]

    beats = []
    stops = []
    for stretch in stretches:
        beats += stretch
        stops.append(len(beats))
    return beats, [], stops


CASES = {
    "workload": case_workload,
    "spread": case_spread,
    "burst": case_burst,
    "tones": case_tones,
    "settings": case_settings,
    "degenerate": case_degenerate,
    "kinds": case_kinds,
    "wrap": case_wrap,
    "saturate": case_saturate,
    "floor": case_floor,
    "gaps": case_gaps,
    "power": case_power,
}


# Files
def write_case(directory, beats, settings, stops=(), revision="A0", results=None):
    words, state = results if results else model.run(beats, settings, revision=revision, stops=stops)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stim.hex").write_text("".join(f"{word:08x}\n" for word in beats))
    (directory / "expect.hex").write_text("".join(f"{word:08x}\n" for word in words))
    counters = state.status_registers()
    (directory / "counters.txt").write_text(
        "".join(f"{address:03x} {value:08x}\n" for address, value in counters.items()))
    settings_path = directory / "settings.txt"
    if settings:
        settings_path.write_text(
            "".join(f"{frame} {address:03x} {value:08x}\n" for frame, address, value in settings))
    elif settings_path.exists():
        settings_path.unlink()
    flags_path = directory / "flags.txt"
    if stops:
        flags_path.write_text("".join(f"{count} {flag}\n" for count, flag in zip(stops, state.stop_flags)))
    elif flags_path.exists():
        flags_path.unlink()
    return words, counters


def results_differ(first, second):
    (words, state), (other_words, other_state) = first, second
    return (words != other_words or state.status_registers() != other_state.status_registers()
            or state.stop_flags != other_state.stop_flags)


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args(arguments)

    for name in options.cases:
        began = time.monotonic()
        beats, settings, *stops = CASES[name]()
        stops = stops[0] if stops else []
        words, counters = write_case(options.out / name, beats, settings, stops)
        frames = counters[model.REG_FRAMES]
        if frames % 4:
            raise RuntimeError(f"case {name} closes {frames} frames, not whole passes")

        # Revision A1 gets its own copy only where its results differ
        first = model.run(beats, settings, revision="A0", stops=stops)
        second = model.run(beats, settings, revision="A1", stops=stops)
        a1_directory = options.out / A1_FOLDER / name
        if results_differ(first, second):
            write_case(a1_directory, beats, settings, stops, "A1", second)
            revisions = "A0, A1"
        else:
            for path in sorted(a1_directory.glob("*")):
                path.unlink()
            if a1_directory.exists():
                a1_directory.rmdir()
            revisions = "A0 = A1"
        print(f"{name:12s} {len(beats):5d} beats {len(words):5d} words {frames:3d} frames {revisions:8s} "
              f"{time.monotonic() - began:5.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
