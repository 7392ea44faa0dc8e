"""Self-checks of the reference model's revision A1 (pytest, or plain python3)."""

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import akikiki_model as model
import make_cases

TONES = model.TONES
FRAME_WORDS = TONES + model.MODES


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def flag(state):
    return (state.read_register(model.REG_STATUS) >> model.STATUS_TONE_GAP) & 1


def flag_after(tones, revision="A1"):
    """STATUS bit 7 after the beats of `tones` (start on the first), from a fresh model."""
    beats = [make_cases.beat(tone, 0, start=index == 0) for index, tone in enumerate(tones)]
    _, state = model.run(beats, revision=revision)
    return flag(state)


# Saturation
def test_saturation_values_and_wrapped_count():
    beats, settings = make_cases.case_wrap()
    words_a0, state_a0 = model.run(beats, settings, revision="A0")
    words_a1, state_a1 = model.run(beats, settings, revision="A1")
    clipped = 0
    for index, (first, second) in enumerate(zip(words_a0, words_a1)):
        if index % FRAME_WORDS >= TONES or first == second:
            continue
        clipped += 1
        assert first & 0xFFFF0000 == second & 0xFFFF0000
        assert signed(second, 16) in (-32768, 32767)
    assert clipped > 0
    assert {signed(word, 16) for word in words_a1} >= {-32768, 32767}
    # WRAPPED counts the same phases in both revisions, missing tones included
    wrapped = state_a1.read_register(model.REG_WRAPPED)
    assert wrapped == state_a0.read_register(model.REG_WRAPPED)
    assert wrapped > clipped


def test_a0_is_the_default():
    beats, settings = make_cases.case_wrap()
    assert model.run(beats, settings)[0] == model.run(beats, settings, revision="A0")[0]


# Tone-gap flag
def test_flag_follows_the_tone_rules():
    assert flag_after(range(TONES)) == 0
    assert flag_after([0, 1, 2, 4]) == 1
    assert flag_after([0, 1, 1]) == 1
    assert flag_after([t for t in range(TONES) if t != 126]) == 1
    assert flag_after([127]) == 1
    assert flag_after([5, 6, 7]) == 1
    assert flag_after([0, 2, 1, 3]) == 1


def test_flag_ignores_abandon_and_dropped_phases():
    beats = [make_cases.beat(10, 0), make_cases.beat(11, 0)]
    beats += [make_cases.beat(t, 0, start=t == 0) for t in range(60)]
    beats += [make_cases.beat(t, 0, start=t == 0) for t in range(TONES)]
    _, state = model.run(beats, revision="A1")
    assert flag(state) == 0
    assert state.read_register(model.REG_ABANDONED) == 1
    assert state.read_register(model.REG_DROPPED) == 2


def test_flag_clears():
    for address, value in ((model.REG_STATUS, 0x80), (model.REG_CLEAR, 1 << 16)):
        state = model.AkikikiModel(revision="A1")
        for word in [make_cases.beat(3, 0, start=True)]:
            state.phase(word)
        assert flag(state) == 1
        state.write_register(model.REG_CLEAR, 0x1FF)
        assert flag(state) == 1
        state.write_register(address, value)
        assert flag(state) == 0


def test_flag_stays_0_in_a0():
    assert flag_after([127], "A0") == 0
    assert flag_after([0, 1, 1], "A0") == 0


# Case files
def test_committed_a1_cases_match_generator():
    with tempfile.TemporaryDirectory() as directory:
        make_cases.main(["--out", directory])
        written = Path(directory) / make_cases.A1_FOLDER
        committed = make_cases.CASES_DIRECTORY / make_cases.A1_FOLDER
        assert sorted(p.name for p in written.iterdir()) == sorted(p.name for p in committed.iterdir())
        for case in written.iterdir():
            for path in sorted(case.iterdir()):
                assert (committed / case.name / path.name).read_text() == path.read_text(), f"{path.name} differs"


def test_committed_a1_cases_check():
    folder = make_cases.CASES_DIRECTORY / make_cases.A1_FOLDER
    for case in folder.iterdir():
        assert model.check_case(case, revision="A1") == []
        # The A0 model must reject them, or the case would not tell the revisions apart
        assert model.check_case(case, revision="A0") != []
    for name in make_cases.CASES:
        if not (folder / name).exists():
            assert model.check_case(make_cases.CASES_DIRECTORY / name, revision="A1") == []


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
