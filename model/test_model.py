"""Self-checks of the reference model (pytest, or plain python3)."""

import functools
import math
import random
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import akikiki_model as model
import make_cases

TONES = model.TONES


def rms(values):
    return (sum(v * v for v in values) / len(values)) ** 0.5


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def newest_modes(state):
    newest = state.passes_run - 1
    return state.halves[newest % 2]


def frame_amplitudes(words, frame):
    start = frame * (TONES + model.MODES) + TONES
    return words[start:start + model.MODES]


# Slot tiles
def slot_map_errors(slots):
    errors = []
    seen = {}
    unused = 0
    for index, slot in enumerate(slots):
        for row in range(model.TILE):
            for column in range(model.TILE):
                entry = model.slot_entry(slot, row, column)
                if entry is None:
                    unused += 1
                    continue
                i, j = entry
                if not 0 <= i < j < TONES:
                    errors.append(f"slot {index} ({row}, {column}) holds ({i}, {j})")
                if entry in seen:
                    errors.append(f"({i}, {j}) in slots {seen[entry]} and {index}")
                seen[entry] = index
    missing = TONES * (TONES - 1) // 2 - len(seen)
    if missing:
        errors.append(f"{missing} entries have no slot")
    if len(slots) != 32 or unused != 4 * model.TILE:
        errors.append(f"{len(slots)} slots with {unused} unused entries")
    return errors


def test_slot_map_covers_every_entry_once():
    assert slot_map_errors(model.SLOTS) == []


def test_slot_map_check_catches_a_repeated_tile():
    broken = list(model.SLOTS)
    broken[5] = broken[4]
    assert slot_map_errors(broken)


def test_slot_order():
    kinds = [slot[0] for slot in model.SLOTS]
    assert [index for index, kind in enumerate(kinds) if kind == "diagonal"] == [0, 14, 24, 30]
    assert model.SLOTS[13] == ("off", 1, 7)
    assert model.slot_entry(model.SLOTS[0], 3, 1) == (17, 19)
    assert model.slot_entry(model.SLOTS[0], 1, 3) == (1, 3)


# Random sequences
def test_lfsr_period_and_seeds():
    seeds = [model.row_seed(row) for row in range(model.TILE)]
    assert len(set(seeds)) == model.TILE and 0 not in seeds
    assert seeds[:4] == [0xACE1, 0xA3EE, 0xB2FF, 0x81CC] and seeds[15] == 0x4D00
    state = model.NORMALIZER_SEED
    for step in range(1, 65536):
        state = model.lfsr_step(state)
        if state == model.NORMALIZER_SEED:
            break
    assert step == 65535


# Ingest
def test_ingest_counters():
    beat = make_cases.beat
    beats = [beat(5, 10)]
    beats += [beat(0, 1, start=True), beat(1, 2), beat(1, 3), beat(3, 4)]
    beats += [beat(2, 5, start=True)] + [beat(t, 0) for t in range(3, TONES)]
    words, state = model.run(beats)
    counters = state.status_registers()
    assert counters[model.REG_DROPPED] == 1
    assert counters[model.REG_DUPLICATES] == 1
    assert counters[model.REG_ABANDONED] == 1
    # Tone 1 again at count 2, tone 3 at count 3 is fine, then every tone of the new frame is off by two
    assert counters[model.REG_MISMATCHES] == 1 + (TONES - 2)
    assert counters[model.REG_FRAMES] == 1 and len(words) == TONES + model.MODES
    assert words[0] == (1 << 31) | (1 << 16)
    assert words[1] == (1 << 23) | (1 << 16)
    assert signed(words[2], 16) == 5


def test_mean_tracks_constant_phase():
    beats = []
    for _ in range(3):
        beats += make_cases.frame_beats([1000] * TONES)
    words, _ = model.run(beats, [(0, model.REG_MEAN_SHIFT, 1), (0, model.REG_CTRL, 0x2)])
    frames = [words[n * 134:n * 134 + TONES] for n in range(3)]
    assert [signed(frame[7], 16) for frame in frames] == [1000, 500, 250]


# Covariance exponent
def test_exponent_grows_and_shrinks():
    state = model.AkikikiModel()
    state.write_register(model.REG_FORGET_SHIFT, 1)
    exponents = []
    frames = [[20000] * TONES] * 3 + [[0] * TONES] * 6
    for phases in frames:
        for word in make_cases.frame_beats(phases):
            state.phase(word)
        exponents.append(state.exponent)
    assert exponents[:3] == [0, 1, 2]
    assert exponents[-1] < max(exponents)
    assert all(abs(b - a) <= 1 for a, b in zip(exponents, exponents[1:]))


# Convergence
# Every pair of a pass sees the covariance after its own sweep, so a common mode whose power
# changes from frame to frame tilts the modes (specification, Known limitations). These checks
# therefore use a common mode of constant power and a forgetting time of two frames, and look
# at frame 15, which projects with pass 2.
def rank_one_frames(seed, count, rank=1):
    rng = random.Random(seed)
    shapes = [[rng.gauss(0.0, 1.0) for _ in range(TONES)] for _ in range(rank)]
    frames = []
    for _ in range(count):
        weights = [rng.choice([-1, 1]) * 200 for _ in range(rank)]
        frames.append([make_cases.clamp16(sum(w * s[t] for w, s in zip(weights, shapes)))
                       for t in range(TONES)])
    return frames, shapes[0]


CONVERGENCE_SETTINGS = [(0, model.REG_MEAN_SHIFT, 15), (0, model.REG_FORGET_SHIFT, 1)]


def first_mode_residual(frames):
    """Residual of the last frame after subtracting mode 0 alone, relative to the frame."""
    beats = []
    for phases in frames:
        beats += make_cases.frame_beats(phases)
    settings = CONVERGENCE_SETTINGS + [(0, model.REG_MODE_COUNT, 1)]
    words, _ = model.run(beats, settings)
    last = words[-(TONES + model.MODES):]
    cleaned = [signed(word, 16) for word in last[:TONES]]
    valid = (last[TONES] >> 26) & 1
    return valid, rms(cleaned) / rms(frames[-1])


def test_rank_one_converges():
    frames, shape = rank_one_frames(seed=11, count=16)
    valid, residual = first_mode_residual(frames)
    assert valid and residual < 0.02

    beats = []
    for phases in frames:
        beats += make_cases.frame_beats(phases)
    _, state = model.run(beats, CONVERGENCE_SETTINGS)
    mode = newest_modes(state)[0][0]
    cosine = sum(a * b for a, b in zip(mode, shape)) / (rms(mode) * rms(shape) * TONES)
    assert abs(cosine) > 0.999


def test_residual_check_catches_a_second_mode():
    frames, _ = rank_one_frames(seed=11, count=16, rank=2)
    valid, residual = first_mode_residual(frames)
    assert valid and residual > 0.1


def test_leading_modes_orthonormal():
    beats, _ = make_cases.case_workload()
    _, state = model.run(beats)
    modes, flags = newest_modes(state)
    assert flags[:3] == [1, 1, 1]
    for i in range(3):
        for j in range(3):
            dot = sum(a * b for a, b in zip(modes[i], modes[j])) / 2 ** 30
            assert abs(dot - (i == j)) < 0.01


def test_reset_modes_are_not_subtracted():
    beats, _ = make_cases.case_workload()
    words, _ = model.run(beats[:6 * TONES])
    for frame in range(5):
        assert all(word & ((1 << 27) - 1) == 0 for word in frame_amplitudes(words, frame))
    assert any((word >> 26) & 1 for word in frame_amplitudes(words, 5))


# Pass rule
def pass_rule_errors(pass_of_frame=model.modes_pass):
    """Only frame 7's floor accepts modes. Pass 1 takes it after pair 7, and frames 9 to 12
    project with pass 1, so only they report valid amplitudes."""
    beats = []
    frames = 16
    for phases in make_cases.common_mode_frames(seed=808, count=frames, rank=2, amplitude=900, noise=60, offset=0):
        beats += make_cases.frame_beats(phases)
    settings = [
        (0, model.REG_RESIDUAL_FLOOR, 0xFFFFFFFF),
        (7, model.REG_RESIDUAL_FLOOR, 1),
        (8, model.REG_RESIDUAL_FLOOR, 0xFFFFFFFF),
    ]
    rule = model.modes_pass
    model.modes_pass = pass_of_frame
    try:
        words, state = model.run(beats, settings)
    except AssertionError as error:
        return [str(error)]
    finally:
        model.modes_pass = rule
    errors = []
    flags = [[(word >> 26) & 1 for word in frame_amplitudes(words, frame)] for frame in range(frames)]
    valid = [frame for frame in range(frames) if any(flags[frame])]
    if valid != [9, 10, 11, 12]:
        errors.append(f"frames {valid} report valid amplitudes, expected 9 to 12")
    elif any(flags[frame] != flags[9] for frame in valid):
        errors.append(f"frames 9 to 12 report valid flags {[flags[frame] for frame in valid]}")
    passes = state.read_register(model.REG_PASSES)
    if passes != frames // 4:
        errors.append(f"PASSES {passes}, expected {frames // 4}")
    rejected = state.read_register(model.REG_REJECTED)
    if rejected != (frames // 4) * model.MODES - sum(flags[9]):
        errors.append(f"REJECTED {rejected}, expected {(frames // 4) * model.MODES - sum(flags[9])}")
    return errors


def test_pass_rule():
    assert pass_rule_errors() == []


def test_pass_rule_check_catches_a_pass_one_frame_early():
    assert pass_rule_errors(lambda frame: (frame + 4) // 4 - 2)


def test_pass_rule_check_catches_the_eight_lane_rule():
    assert pass_rule_errors(lambda frame: (frame + 1) // 2 - 2)


@functools.lru_cache(maxsize=None)
def floor_case():
    return make_cases.case_floor()


def floor_case_flags(swapped_pass=None):
    """Valid flags of every frame, with the floors of frames 4p + 2 and 4p + 3 swapped for one pass."""
    beats, settings = floor_case()
    pair = () if swapped_pass is None else (4 * swapped_pass + 2, 4 * swapped_pass + 3)
    settings = [(frame ^ 1 if frame in pair else frame, address, value) for frame, address, value in settings]
    words, _ = model.run(beats, settings)
    return [[(word >> 26) & 1 for word in frame_amplitudes(words, frame)] for frame in range(20)]


def test_floor_case_shows_the_floor_of_each_pass():
    """Taking frame 4p + 2's floor in pass p flips one mode in frame 4p + 5, its first user."""
    right = floor_case_flags()
    assert all(sum(right[frame]) >= 5 for frame in range(5, 20))
    assert [sum(right[frame]) for frame in range(5, 20, 4)] == [6, 5, 6, 5]
    for number in range(4):
        wrong = floor_case_flags(number)
        frame = 4 * number + 5
        assert wrong[:frame] == right[:frame]
        assert sum(a != b for a, b in zip(wrong[frame], right[frame])) == 1


# Exponent steps inside a pass
class RecordingModel(model.AkikikiModel):
    """The model with each sweep's x, the start vector of each pass and each pass's result kept."""

    def __init__(self):
        super().__init__()
        self.sweeps = []
        self.start_modes = {}
        self.pair_exponents = []
        self.results = {}

    def sweep(self, x, settings):
        super().sweep(x, settings)
        self.sweeps.append((list(x), settings.forget_shift))

    def run_pair(self, sweep, settings):
        number = sweep // 4
        if sweep % 4 == 0:
            self.start_modes[number] = [list(mode) for mode in self.halves[(number + 1) % 2][0]]
        self.pair_exponents.append(self.exponent)
        super().run_pair(sweep, settings)
        if sweep % 4 == 3:
            self.results[number] = self.halves[number % 2]


class UncorrectedModel(RecordingModel):
    """A copy that shifts every pair's Y as if the exponent had not moved since the pass began."""

    def run_pair(self, sweep, settings):
        if sweep % 4:
            self.pass_exponent = self.exponent
        super().run_pair(sweep, settings)


def leading_mode_angles(model_class, beats, settings):
    """Angle in degrees between each pass's mode 0 and a floating-point reference, which builds
    each pair's rows of Y from an unquantized covariance after that pair's sweep and the pass's
    own start vector."""
    state = model_class()
    for _, address, value in settings:
        state.write_register(address, value)
    for word in beats:
        state.phase(word & 0xFFFFFF)

    covariance = [[0.0] * TONES for _ in range(TONES)]
    angles = []
    y = None
    for sweep, (x, forget) in enumerate(state.sweeps):
        keep = 1.0 - 2.0 ** -forget
        for i in range(TONES):
            row = covariance[i]
            scale = x[i] * 2.0 ** -forget
            for j in range(TONES):
                row[j] = row[j] * keep + scale * x[j]
        number, blocks = model.sweep_pair(sweep)
        if blocks[0] == 0:
            start = state.start_modes[number][0]
            y = [0.0] * TONES
        for block in blocks:
            for i in range(model.TILE * block, model.TILE * block + model.TILE):
                y[i] = sum(c * v for c, v in zip(covariance[i], start))
        if blocks[0] == 3 and number in state.results:
            modes, flags = state.results[number]
            mode = modes[0]
            cosine = abs(sum(a * b for a, b in zip(mode, y))) / (rms(mode) * rms(y) * TONES)
            angles.append(math.degrees(math.acos(min(1.0, cosine))) if flags[0] else 90.0)
    return angles, state.pair_exponents


POWER_ANGLE_LIMIT = 1.0


def test_power_case_steps_the_exponent_inside_passes():
    beats, settings = make_cases.case_power()
    _, exponents = leading_mode_angles(RecordingModel, beats, settings)
    inside = [number for number in range(len(exponents) // 4)
              if len(set(exponents[4 * number:4 * number + 4])) > 1]
    assert len(inside) >= 3 and max(exponents) - min(exponents) >= 4


def test_power_case_follows_the_floating_point_leading_mode():
    beats, settings = make_cases.case_power()
    angles, _ = leading_mode_angles(RecordingModel, beats, settings)
    assert len(angles) == 5 and max(angles) < POWER_ANGLE_LIMIT


def test_power_check_catches_a_pass_without_the_exponent_correction():
    beats, settings = make_cases.case_power()
    angles, _ = leading_mode_angles(UncorrectedModel, beats, settings)
    assert max(angles) > 10 * POWER_ANGLE_LIMIT


# Known limitations of the four-lane schedule, kept as checks so that the specification's
# statements stay true of the model
def test_limitation_fast_power_step():
    rng = random.Random(1010)
    shapes = [make_cases.pattern(rng), make_cases.pattern(rng)]
    beats = []
    for gain in [1] * 6 + [4] * 6 + [1] * 4 + [4] * 4:
        weights = [rng.gauss(0.0, 150.0 * gain), rng.gauss(0.0, 50.0 * gain)]
        beats += make_cases.frame_beats([make_cases.clamp16(sum(w * shape[t] for w, shape in zip(weights, shapes))
                                                            + rng.gauss(0.0, 3.0 * gain)) for t in range(TONES)])
    settings = [(0, model.REG_MEAN_SHIFT, 15), (0, model.REG_FORGET_SHIFT, 3)]
    angles, _ = leading_mode_angles(RecordingModel, beats, settings)
    assert max(angles) > 5.0


def test_limitation_changing_amplitude():
    rng = random.Random(11)
    shape = [rng.gauss(0.0, 1.0) for _ in range(TONES)]
    frames = []
    for _ in range(16):
        weight = rng.choice([-1, 1]) * rng.uniform(150, 250)
        frames.append([make_cases.clamp16(weight * s) for s in shape])
    valid, residual = first_mode_residual(frames)
    assert valid and residual > 0.05


# Case files
def test_frame_pass_mapping():
    assert [model.modes_pass(frame) for frame in range(10)] == [-2, -1, -1, -1, -1, 0, 0, 0, 0, 1]
    assert [model.sweep_pair(sweep) for sweep in range(5)] == [
        (0, (0, 7)), (0, (1, 6)), (0, (2, 5)), (0, (3, 4)), (1, (0, 7))]


def test_pacing_does_not_change_outputs():
    results = []
    for name in ("workload", "spread", "burst"):
        beats, settings = make_cases.CASES[name]()
        results.append(model.run(beats, settings)[0])
    assert results[0] == results[1] == results[2]


def test_committed_cases_match_generator():
    # Processor time, so that a loaded machine does not fail the limit
    began = time.process_time()
    with tempfile.TemporaryDirectory() as directory:
        make_cases.main(["--out", directory])
        for name in make_cases.CASES:
            for path in sorted((Path(directory) / name).iterdir()):
                committed = make_cases.CASES_DIRECTORY / name / path.name
                assert committed.read_text() == path.read_text(), f"{committed} differs"
    assert time.process_time() - began < 60


def test_cases_reach_their_purpose():
    results = {}
    for name in ("workload", "kinds", "wrap", "saturate", "degenerate", "settings"):
        beats, settings = make_cases.CASES[name]()
        results[name] = model.run(beats, settings)

    # Every frame from 5 on projects with valid modes of passes 0 to 2
    words, state = results["workload"]
    frames = state.read_register(model.REG_FRAMES)
    assert frames >= 16 and state.read_register(model.REG_PASSES) == frames // 4
    assert all(any((word >> 26) & 1 for word in frame_amplitudes(words, frame)) for frame in range(5, frames))

    assert results["saturate"][1].read_register(model.REG_SATURATED) > 0
    assert results["wrap"][1].read_register(model.REG_WRAPPED) > 3
    assert results["degenerate"][1].read_register(model.REG_REJECTED) > 0

    # In the settings case pass 2 rejects every mode between passes that accept
    words, state = results["settings"]
    flags = [any((word >> 26) & 1 for word in frame_amplitudes(words, frame)) for frame in range(16)]
    assert flags[5:16] == [True] * 8 + [False] * 3
    assert state.read_register(model.REG_STATUS) & 0x7E

    # Every case closes whole passes, so its counters hold once its last pass has ended
    for name in make_cases.CASES:
        beats, settings, *stops = make_cases.CASES[name]()
        _, state = model.run(beats, settings, stops=stops[0] if stops else ())
        assert state.read_register(model.REG_FRAMES) % 4 == 0, name


def test_committed_cases_check():
    for name in make_cases.CASES:
        assert model.check_case(make_cases.CASES_DIRECTORY / name) == []


def main():
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
