# ==================================================================
# compare_model.py
# Bit-exact reference model of the compare engine
# ==================================================================

from dataclasses import dataclass

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

PITCH_CODE_MIN = 4096
PITCH_CODE_MAX = 130560
SUBPIXEL = 64

PIXEL_TAP = 4
REFERENCE_TAPS = (0, 1, 2, 3, 5, 6, 7, 8)
TAPS_ALLOWED = (2, 4, 6)
COEFFICIENT_MIN = -512
COEFFICIENT_MAX = 511
COEFFICIENT_SLOTS = 8

REFERENCE_MAX = 1023
LANES = 4
MAP_ENTRIES = 512
INDEX_BITS = 24
DIFF_BITS = 9

LATENCY_CYCLES = 14

CONFIG_WORDS = 1024
CONFIG_COEFFICIENT_BASE = 16
CONFIG_MAP_BASE = 512


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Configuration:
    pitch_code: int
    taps: int
    coefficients: tuple
    region_map: tuple

    def __post_init__(self):
        if not PITCH_CODE_MIN <= self.pitch_code <= PITCH_CODE_MAX:
            raise ValueError(f"pitch code {self.pitch_code} out of range")
        if self.taps not in TAPS_ALLOWED:
            raise ValueError(f"TAPS = {self.taps} not supported")
        if len(self.coefficients) != len(REFERENCE_TAPS):
            raise ValueError("one coefficient set per reference tap")
        for row in self.coefficients:
            if len(row) != self.taps:
                raise ValueError("coefficient set length differs from TAPS")
            for value in row:
                if not COEFFICIENT_MIN <= value <= COEFFICIENT_MAX:
                    raise ValueError(f"coefficient {value} exceeds 10 bits")
        if len(self.region_map) != MAP_ENTRIES:
            raise ValueError("region map needs 512 entries")
        for entry in self.region_map:
            if not 0 <= entry < 1 << 32:
                raise ValueError(f"map entry {entry:#x} exceeds 32 bits")


def configuration_words(config, word_count, record_count):
    words = [0] * CONFIG_WORDS
    words[0] = config.pitch_code
    words[1] = word_count
    words[2] = record_count
    words[3] = config.taps
    for t, row in enumerate(config.coefficients):
        for i, value in enumerate(row):
            words[CONFIG_COEFFICIENT_BASE + COEFFICIENT_SLOTS * t + i] = value & 0xFFFFFFFF
    for e, entry in enumerate(config.region_map):
        words[CONFIG_MAP_BASE + e] = entry
    return words


def configuration_from_words(words):
    if len(words) != CONFIG_WORDS:
        raise ValueError(f"configuration has {len(words)} words, not {CONFIG_WORDS}")
    reserved = list(range(4, CONFIG_COEFFICIENT_BASE))
    reserved += range(CONFIG_COEFFICIENT_BASE + COEFFICIENT_SLOTS * len(REFERENCE_TAPS), CONFIG_MAP_BASE)
    for address in reserved:
        if words[address]:
            raise ValueError(f"reserved configuration word {address} is not 0")
    taps = words[3]
    coefficients = []
    for t in range(len(REFERENCE_TAPS)):
        base = CONFIG_COEFFICIENT_BASE + COEFFICIENT_SLOTS * t
        row = []
        for i in range(COEFFICIENT_SLOTS):
            value = words[base + i] & 0x3FF
            value = value - 1024 if value & 0x200 else value
            if words[base + i] != value & 0xFFFFFFFF or (i >= taps and value):
                raise ValueError(f"configuration word {base + i} holds {words[base + i]:#x}")
            row.append(value)
        coefficients.append(tuple(row[:taps]))
    region_map = tuple(words[CONFIG_MAP_BASE:CONFIG_MAP_BASE + MAP_ENTRIES])
    config = Configuration(words[0], taps, tuple(coefficients), region_map)
    return config, words[1], words[2]


# ------------------------------------------------------------------
# Input words
# ------------------------------------------------------------------

def pixels_from_words(words):
    pixels = []
    for word in words:
        for j in range(LANES):
            pixels.append((word >> (8 * j)) & 0xFF)
    return pixels


# ------------------------------------------------------------------
# Taps and kernel
# ------------------------------------------------------------------

def tap_integer_and_phase(k, pitch_code):
    product = (PIXEL_TAP - k) * pitch_code
    return product // SUBPIXEL, product % SUBPIXEL


def four_pitch_floor(pitch_code):
    return (PIXEL_TAP * pitch_code) // SUBPIXEL


def kernel_samples(n, k, pitch_code, taps):
    integer, _ = tap_integer_and_phase(k, pitch_code)
    oldest = n + integer - taps // 2 + 1
    return range(oldest, oldest + taps)


def kernel_sum(pixels, n, k, config):
    row = config.coefficients[REFERENCE_TAPS.index(k)]
    samples = kernel_samples(n, k, config.pitch_code, config.taps)
    if samples.start < 0 or samples.stop > len(pixels):
        raise IndexError(f"tap {k} of pixel {n} reads outside the run")
    return sum(c * pixels[s] for c, s in zip(row, samples))


def reference_value(pixels, n, k, config):
    rounded = (kernel_sum(pixels, n, k, config) + 32) >> 6
    return min(max(rounded, 0), REFERENCE_MAX)


# ------------------------------------------------------------------
# Median, difference and threshold
# ------------------------------------------------------------------

def median8(references):
    ranked = sorted(references)
    return ranked[3] + ranked[4]


def region_position(n, pitch_code):
    return ((SUBPIXEL * n) % pitch_code) // SUBPIXEL


def threshold(n, config):
    position = region_position(n, config.pitch_code)
    entry = config.region_map[position // 4]
    return (entry >> (8 * (position % 4))) & 0xFF


def rounded_diff(diff8):
    return (diff8 + 4) >> 3


# ------------------------------------------------------------------
# Valid pixels and output groups
# ------------------------------------------------------------------

def warmed_up(n, pitch_code, taps):
    integer, _ = tap_integer_and_phase(8, pitch_code)
    return n + integer - taps // 2 + 1 >= 0


def drained(n, pitch_code, word_count):
    ahead = n + four_pitch_floor(pitch_code)
    return ahead // 4 + 1 <= word_count - 1


def pixel_valid(n, config, word_count):
    return warmed_up(n, config.pitch_code, config.taps) and drained(n, config.pitch_code, word_count)


def lane_pixel(g, j, pitch_code):
    return 4 * (g - 1) + j - four_pitch_floor(pitch_code)


@dataclass(frozen=True)
class Lane:
    pixel: int
    valid: bool
    references: tuple = ()
    diff8: int = 0
    threshold: int = 0
    hit: bool = False
    diff: int = 0


@dataclass(frozen=True)
class Group:
    word: int
    lanes: tuple

    @property
    def index(self):
        return self.lanes[0].pixel % (1 << INDEX_BITS)

    @property
    def hit_mask(self):
        return sum(1 << j for j, lane in enumerate(self.lanes) if lane.hit)

    @property
    def is_record(self):
        return self.hit_mask != 0

    @property
    def record(self):
        return pack_record(self.index, self.hit_mask, [lane.diff for lane in self.lanes])


def evaluate_lane(pixels, n, config, word_count):
    if not pixel_valid(n, config, word_count):
        return Lane(pixel=n, valid=False)
    references = tuple(reference_value(pixels, n, k, config) for k in REFERENCE_TAPS)
    diff8 = 8 * pixels[n] - median8(references)
    limit = threshold(n, config)
    return Lane(
        pixel=n,
        valid=True,
        references=references,
        diff8=diff8,
        threshold=limit,
        hit=abs(diff8) >= 8 * limit,
        diff=rounded_diff(diff8),
    )


def evaluate_group(pixels, g, config, word_count):
    lanes = tuple(
        evaluate_lane(pixels, lane_pixel(g, j, config.pitch_code), config, word_count)
        for j in range(LANES)
    )
    return Group(word=g, lanes=lanes)


def run_groups(config, words):
    pixels = pixels_from_words(words)
    return [evaluate_group(pixels, g, config, len(words)) for g in range(len(words))]


def expected_records(config, words):
    return [(group.word, group.record) for group in run_groups(config, words) if group.is_record]


def output_cycle(group):
    # Every group leaves at a fixed offset from the transfer of its word g,
    # whatever its data, pitch or lane.
    return LATENCY_CYCLES


# ------------------------------------------------------------------
# Record fields
# ------------------------------------------------------------------

def pack_record(index, hit_mask, diffs):
    record = index & ((1 << INDEX_BITS) - 1)
    record |= (hit_mask & 0xF) << 24
    for j, diff in enumerate(diffs):
        if not -(1 << (DIFF_BITS - 1)) <= diff < 1 << (DIFF_BITS - 1):
            raise ValueError(f"diff {diff} exceeds {DIFF_BITS} bits")
        record |= (diff & ((1 << DIFF_BITS) - 1)) << (28 + DIFF_BITS * j)
    return record


def unpack_record(record):
    diffs = []
    for j in range(LANES):
        field = (record >> (28 + DIFF_BITS * j)) & ((1 << DIFF_BITS) - 1)
        diffs.append(field - (1 << DIFF_BITS) if field >> (DIFF_BITS - 1) else field)
    return record & ((1 << INDEX_BITS) - 1), (record >> 24) & 0xF, diffs
