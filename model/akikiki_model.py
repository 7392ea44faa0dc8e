"""Bit-exact, frame-exact reference model of akikiki_cmd at four lanes."""

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

TONES = 128
MODES = 6
LANES = 4
TILE = 16
BLOCKS = TONES // TILE

LANE_SEED = 0xACE1
LANE_SEED_STEP = 0x0F0F
VARIANCE_SEED = 0x5A5A
NORMALIZER_SEED = 0x1D2C
RESTART_VALUE = 2896
Y_SHIFT = 19

# Register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_MEAN_SHIFT = 0x008
REG_FORGET_SHIFT = 0x00C
REG_RESIDUAL_FLOOR = 0x010
REG_MODE_COUNT = 0x014
REG_STATUS = 0x020
REG_EXPONENT = 0x024
REG_FRAMES = 0x030
REG_ABANDONED = 0x034
REG_DROPPED = 0x038
REG_DUPLICATES = 0x03C
REG_MISMATCHES = 0x040
REG_WRAPPED = 0x044
REG_REJECTED = 0x048
REG_SATURATED = 0x04C
REG_PASSES = 0x050
REG_CLEAR = 0x060

# Revisions: A1 saturates cleaned phases and has the tone-gap flag in STATUS bit 7
REVISIONS = ("A0", "A1")
STATUS_TONE_GAP = 7
CLEAR_TONE_GAP = 16

ID_VALUE = 0x414B4331
COUNTER_ADDRESSES = [REG_FRAMES + 4 * n for n in range(9)]
SETTINGS_RESET = {
    REG_CTRL: 0x3,
    REG_MEAN_SHIFT: 8,
    REG_FORGET_SHIFT: 6,
    REG_RESIDUAL_FLOOR: 0x00010000,
    REG_MODE_COUNT: 6,
}
SETTINGS_MASK = {
    REG_CTRL: 0x3,
    REG_MEAN_SHIFT: 0xF,
    REG_FORGET_SHIFT: 0xF,
    REG_RESIDUAL_FLOOR: 0xFFFFFFFF,
    REG_MODE_COUNT: 0x7,
}
COUNTER_MAX = 0xFFFFFFFF


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def row_seed(row):
    seed = LANE_SEED ^ ((row * LANE_SEED_STEP) & 0xFFFF)
    return seed if seed else 0x0001


# Slot tiles in sweep order
def build_slots():
    slots = []
    for pair in range(BLOCKS // 2):
        slots.append(("diagonal", pair, None))
        for row_block in (2 * pair, 2 * pair + 1):
            for column_block in range(row_block + 1, BLOCKS):
                slots.append(("off", row_block, column_block))
    return slots


SLOTS = build_slots()


def slot_entry(slot, row, column):
    """Tone pair (i, j), i < j, held at tile row `row`, column `column` of a slot, or None."""
    kind, first, second = slot
    if kind == "off":
        return (TILE * first + row, TILE * second + column)
    base = 2 * TILE * first
    if row < column:
        return (base + row, base + column)
    if row > column:
        return (base + TILE + column, base + TILE + row)
    return None


def build_slot_map(slots=SLOTS):
    return [[[slot_entry(slot, row, column) for row in range(TILE)]
             for column in range(TILE)]
            for slot in slots]


SLOT_MAP = build_slot_map()


@dataclass(frozen=True)
class FrameSettings:
    mean_shift: int
    forget_shift: int
    dither_en: int
    clean_en: int
    mode_count: int
    floor: int

    @classmethod
    def from_registers(cls, registers):
        ctrl = registers[REG_CTRL]
        return cls(
            mean_shift=max(1, registers[REG_MEAN_SHIFT]),
            forget_shift=max(1, registers[REG_FORGET_SHIFT]),
            dither_en=(ctrl >> 1) & 1,
            clean_en=ctrl & 1,
            mode_count=min(MODES, registers[REG_MODE_COUNT]),
            floor=registers[REG_RESIDUAL_FLOOR],
        )


def reset_modes():
    modes = [[0] * TONES for _ in range(MODES)]
    for k in range(MODES):
        modes[k][k] = 32767
    return modes


def modes_pass(frame):
    """Pass whose result frame `frame` projects with (negative for the reset modes)."""
    return (frame + 3) // 4 - 2


def sweep_pair(sweep):
    """Pass and row blocks of the pair that runs right after sweep `sweep`."""
    step = sweep % 4
    return sweep // 4, (step, BLOCKS - 1 - step)


class AkikikiModel:
    def __init__(self, revision="A0"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.tone_gap = 0
        self.registers = dict(SETTINGS_RESET)
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}

        # Ingest
        self.means = [0] * TONES
        self.frame_open = False
        self.frame_count = 0
        self.frame_x = [0] * TONES
        self.frame_mask = [False] * TONES
        self.frame_settings = None
        self.frames_closed = 0

        # Covariance and sweep state
        self.covariance = [[0] * TONES for _ in range(TONES)]
        self.exponent = 0
        self.grow = False
        self.shrink = False
        self.row_lfsr = [row_seed(row) for row in range(TILE)]
        self.variance_lfsr = VARIANCE_SEED

        # Mode halves, each with the number of the pass that wrote it (negative for reset modes)
        self.halves = [(reset_modes(), [0] * MODES), (reset_modes(), [0] * MODES)]
        self.half_pass = [-2, -1]
        self.passes_run = 0
        self.pass_y = None
        self.pass_exponent = 0
        self.residuals = []
        self.normalizer_lfsr = NORMALIZER_SEED
        self.newest_flags = [0] * MODES

    # Registers
    def write_register(self, address, value):
        if address in SETTINGS_MASK:
            self.registers[address] = value & SETTINGS_MASK[address]
        elif address == REG_CLEAR:
            for n, counter in enumerate(COUNTER_ADDRESSES):
                if (value >> n) & 1:
                    self.counters[counter] = 0
            if (value >> CLEAR_TONE_GAP) & 1:
                self.tone_gap = 0
        elif address == REG_STATUS:
            if (value >> STATUS_TONE_GAP) & 1:
                self.tone_gap = 0

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == REG_STATUS:
            flags = sum(bit << k for k, bit in enumerate(self.newest_flags))
            return 1 | (flags << 1) | (self.tone_gap << STATUS_TONE_GAP)
        if address == REG_EXPONENT:
            return self.exponent
        if address in self.counters:
            return self.counters[address]
        return 0

    def count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)

    # Ingest
    def phase(self, tdata):
        """Offer one input beat. Returns the output words of the frame it closes, if any."""
        start = (tdata >> 23) & 1
        tone = (tdata >> 16) & 0x7F
        value = tdata & 0xFFFF
        if value & 0x8000:
            value -= 0x10000

        if start:
            if self.frame_open:
                self.count(REG_ABANDONED)
            self.frame_open = True
            self.frame_count = 0
            self.frame_x = [0] * TONES
            self.frame_mask = [False] * TONES
            self.frame_settings = FrameSettings.from_registers(self.registers)
        elif not self.frame_open:
            self.count(REG_DROPPED)
            return []

        # The opening phase is compared with a count of 0
        if tone != self.frame_count:
            self.count(REG_MISMATCHES)
            if self.revision == "A1":
                self.tone_gap = 1
        self.frame_count += 1

        if self.frame_mask[tone]:
            self.count(REG_DUPLICATES)
            return []

        # A mean keeps its update even when the frame is later abandoned
        mean = self.means[tone]
        self.frame_x[tone] = sat16(value - (mean >> 16))
        self.means[tone] = mean + (((value << 16) - mean) >> self.frame_settings.mean_shift)
        self.frame_mask[tone] = True

        if tone != TONES - 1:
            return []
        self.frame_open = False
        return self.close_frame()

    def close_frame(self):
        number = self.frames_closed
        self.frames_closed += 1
        x = self.frame_x
        mask = self.frame_mask
        settings = self.frame_settings

        # Both halves hold the two newest passes, so the frame's pass must still be in its half
        source = modes_pass(number)
        half = source % 2
        if self.half_pass[half] != source and not (source < 0 and self.half_pass[half] < 0):
            raise AssertionError(f"frame {number} needs pass {source}, half {half} holds {self.half_pass[half]}")
        words = self.project(x, mask, settings, self.halves[half])
        self.count(REG_FRAMES)
        self.sweep(x, settings)

        # The pair and a normalize that follows it take the settings of the frame whose sweep they follow
        self.run_pair(number, settings)
        return words

    # Projection and output
    def project(self, x, mask, settings, half):
        modes, flags = half
        amplitudes = []
        for k in range(MODES):
            if flags[k]:
                total = sum(v * p for v, p in zip(modes[k], x))
                amplitudes.append(saturate((total + (1 << 14)) >> 15, 24))
            else:
                amplitudes.append(0)

        # Amplitudes go out for every valid mode. MODE_COUNT and CLEAN_EN only limit the subtraction.
        subtracted = []
        if settings.clean_en:
            subtracted = [k for k in range(settings.mode_count) if flags[k]]

        words = []
        for tone in range(TONES):
            cleaned = x[tone]
            for k in subtracted:
                cleaned -= (amplitudes[k] * modes[k][tone] + (1 << 14)) >> 15
            word = (tone << 23) | ((1 << 31) if tone == 0 else 0)
            # A missing tone is cleaned from 0 and counts when it wraps, although its word sends 0.
            # A0 sends the low 16 bits, A1 the saturated value, and both count the same phases.
            if cleaned < -32768 or cleaned > 32767:
                self.count(REG_WRAPPED)
                if self.revision == "A1":
                    cleaned = sat16(cleaned)
            if mask[tone]:
                word |= cleaned & 0xFFFF
            else:
                word |= 1 << 16
            words.append(word)

        for k in range(MODES):
            words.append((1 << 30) | (k << 27) | (flags[k] << 26) | (amplitudes[k] & 0xFFFFFF))
        return words

    # Update sweep
    def adjust_exponent(self):
        if self.grow and self.exponent < 31:
            self.exponent += 1
            shift = -1
        elif not self.grow and self.shrink and self.exponent > 0:
            self.exponent -= 1
            shift = 1
        else:
            return
        for row in self.covariance:
            for j in range(TONES):
                row[j] = row[j] << 1 if shift > 0 else row[j] >> 1

    def sweep(self, x, settings):
        """Update the covariance with one frame. The LFSRs step whether dither is enabled or not."""
        self.adjust_exponent()
        forget = settings.forget_shift
        shift = forget + self.exponent
        covariance = self.covariance
        largest = 0

        def update(old, product, dither):
            whole = product >> shift
            fraction = ((product << 16) >> shift) & 0xFFFF
            carry = (fraction + dither) >> 16
            return sat16(old - (old >> forget) + whole + carry)

        for slot, columns in zip(SLOTS, SLOT_MAP):
            if slot[0] == "diagonal":
                base = 2 * TILE * slot[1]
                for tone in range(base, base + 2 * TILE):
                    dither = self.variance_lfsr if settings.dither_en else 0x8000
                    value = update(covariance[tone][tone], x[tone] * x[tone], dither)
                    covariance[tone][tone] = value
                    largest = max(largest, abs(value))
                    self.variance_lfsr = lfsr_step(self.variance_lfsr)

            for column in columns:
                for row in range(TILE):
                    entry = column[row]
                    if entry is None:
                        continue
                    i, j = entry
                    dither = self.row_lfsr[row] if settings.dither_en else 0x8000
                    value = update(covariance[i][j], x[i] * x[j], dither)
                    covariance[i][j] = value
                    covariance[j][i] = value
                    largest = max(largest, abs(value))
                self.row_lfsr = [lfsr_step(state) for state in self.row_lfsr]

        self.grow = largest >= (1 << 14)
        self.shrink = largest < (1 << 13)

    # Product and normalize
    def product_rows(self, modes, blocks, shift):
        """Y rows of the given row blocks on the covariance as it is now, stored as 16 bits."""
        saturated = 0
        for block in blocks:
            for i in range(TILE * block, TILE * block + TILE):
                row = self.covariance[i]
                for k in range(MODES):
                    total = sum(c * v for c, v in zip(row, modes[k]))
                    value = total >> shift
                    if value < -32768 or value > 32767:
                        saturated += 1
                    self.pass_y[k][i] = sat16(value)
        return saturated

    def normalize(self, y, floor):
        # A floor of 0 acts as 1, because a zero residual has no root to divide by
        floor = max(floor, 1)
        q = []
        flags = []
        residuals = []
        for j in range(MODES):
            column = y[j]
            norm_squared = sum(v * v for v in column)
            projections = []
            for i in range(j):
                if flags[i]:
                    dot = sum(a * b for a, b in zip(q[i], column))
                    projections.append((i, (dot + (1 << 14)) >> 15))
            residual = norm_squared - sum(r * r for _, r in projections)
            residuals.append(residual)

            restart = []
            for _ in range(TONES):
                restart.append(-RESTART_VALUE if self.normalizer_lfsr & 1 else RESTART_VALUE)
                self.normalizer_lfsr = lfsr_step(self.normalizer_lfsr)

            if residual >= floor:
                root = math.isqrt(residual)
                bits = root.bit_length()
                reciprocal = (1 << (bits + 16)) // root
                mode = []
                for t in range(TONES):
                    value = column[t] << 15
                    for i, r in projections:
                        value -= r * q[i][t]
                    scaled = (value * reciprocal + (1 << (bits + 15))) >> (bits + 16)
                    mode.append(max(-32767, min(32767, scaled)))
                q.append(mode)
                flags.append(1)
            else:
                q.append(restart)
                flags.append(0)
        self.residuals.append(residuals)
        return q, flags

    def run_pair(self, sweep, settings):
        # Restart vectors of rejected modes are multiplied like any other mode
        number, blocks = sweep_pair(sweep)
        if blocks[0] == 0:
            assert number == self.passes_run and self.half_pass[(number + 1) % 2] == number - 1
            self.pass_y = [[0] * TONES for _ in range(MODES)]
            self.pass_exponent = self.exponent

        # Rows of later pairs are scaled back to the exponent of the pass's first pair
        modes, _ = self.halves[(number + 1) % 2]
        shift = Y_SHIFT - (self.exponent - self.pass_exponent)
        self.count(REG_SATURATED, self.product_rows(modes, blocks, shift))
        if blocks[0] != 3:
            return

        q, flags = self.normalize(self.pass_y, settings.floor)
        self.halves[number % 2] = (q, flags)
        self.half_pass[number % 2] = number
        self.passes_run += 1
        self.newest_flags = flags
        self.pass_y = None
        self.count(REG_REJECTED, flags.count(0))
        self.count(REG_PASSES)

    def status_registers(self):
        addresses = [REG_STATUS, REG_EXPONENT] + COUNTER_ADDRESSES
        return {address: self.read_register(address) for address in addresses}


# Case files
def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_settings(path):
    rows = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip():
                frame, address, value = line.split()
                rows.append((int(frame), int(address, 16), int(value, 16)))
    return rows


def read_flags(path):
    """Rows (beats, flag): STATUS bit 7 once that many beats are taken, cleared after the read."""
    rows = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip():
                beats, flag = line.split()
                rows.append((int(beats), int(flag)))
    return rows


def read_counters(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            address, value = line.split()
            values[int(address, 16)] = int(value, 16)
    return values


def run(beats, settings=(), revision="A0", stops=()):
    """Run input beats (32-bit stim words) with settings rows (frame, address, value).

    Rows of frame F are written before the frame start that opens frame F. A frame reopened
    after an abandon keeps its number, so it does not take the rows of the next frame.
    At each beat count in `stops` STATUS bit 7 is read into model.stop_flags and then cleared.
    """
    model = AkikikiModel(revision)
    model.stop_flags = []
    pending = sorted(settings, key=lambda row: row[0])
    stops = sorted(stops)
    words = []
    for index, beat in enumerate(beats):
        if (beat >> 23) & 1:
            while pending and pending[0][0] <= model.frames_closed:
                _, address, value = pending.pop(0)
                model.write_register(address, value)
        words.extend(model.phase(beat & 0xFFFFFF))
        while stops and stops[0] == index + 1:
            stops.pop(0)
            model.stop_flags.append((model.read_register(REG_STATUS) >> STATUS_TONE_GAP) & 1)
            model.write_register(REG_STATUS, 1 << STATUS_TONE_GAP)
    return words, model


def run_case(directory, revision="A0"):
    directory = Path(directory)
    beats = read_hex(directory / "stim.hex")
    settings = read_settings(directory / "settings.txt")
    stops = [beats for beats, _ in read_flags(directory / "flags.txt")]
    return run(beats, settings, revision, stops)


def check_case(directory, revision="A0"):
    directory = Path(directory)
    words, model = run_case(directory, revision)
    expected = read_hex(directory / "expect.hex")
    errors = []
    for index, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            errors.append(f"word {index}: model {got:08x} file {want:08x}")
    if len(words) != len(expected):
        errors.append(f"model gives {len(words)} words, file has {len(expected)}")
    for address, want in read_counters(directory / "counters.txt").items():
        got = model.read_register(address)
        if got != want:
            errors.append(f"register {address:03x}: model {got:08x} file {want:08x}")
    for (beats, want), got in zip(read_flags(directory / "flags.txt"), model.stop_flags):
        if got != want:
            errors.append(f"STATUS bit 7 after {beats} beats: model {got} file {want}")
    return errors


def main(arguments):
    parser = argparse.ArgumentParser(description="Check a case directory against the model, or print its words.")
    parser.add_argument("--dump", action="store_true", help="print the output words and registers")
    parser.add_argument("--revision", choices=REVISIONS, default="A0")
    parser.add_argument("case", type=Path)
    options = parser.parse_args(arguments)
    if options.dump:
        words, model = run_case(options.case, options.revision)
        for word in words:
            print(f"{word:08x}")
        for address, value in model.status_registers().items():
            print(f"{address:03x} {value:08x}")
        return 0
    errors = check_case(options.case, options.revision)
    for error in errors[:20]:
        print(error)
    print(f"{options.case}: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
