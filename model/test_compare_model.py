# ==================================================================
# test_compare_model.py
# Hand-worked checks of the compare engine model
# ==================================================================

import subprocess
import sys
from pathlib import Path

import pytest

import compare_model as model

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(CASES))

import gen_cases  # noqa: E402

IDENTITY = (0, 256, 0, 0)


def make_config(pitch_code, rows=None, thresholds=None, taps=4):
    rows = rows or [IDENTITY] * len(model.REFERENCE_TAPS)
    entries = [0] * model.MAP_ENTRIES
    for position, value in enumerate(thresholds or []):
        entries[position // 4] |= value << (8 * (position % 4))
    return model.Configuration(pitch_code, taps, tuple(rows), tuple(entries))


def old_tap_integer_and_phase(k, pitch_code):
    # Tap lag from floor(kP), which misplaces a tap when the fractions wrap
    integer = (4 * pitch_code) // 64 - (k * pitch_code) // 64
    return integer, ((4 - k) * pitch_code) % 64


def read_case_file(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def load_case(name):
    config_words = read_case_file(CASES / f"{name}.cfg")
    config, word_count, record_count = model.configuration_from_words(config_words)
    words = read_case_file(CASES / f"{name}.in")
    records = [(value >> 64, value & (2 ** 64 - 1)) for value in read_case_file(CASES / f"{name}.rec")]
    assert len(words) == word_count
    assert len(records) == record_count
    return config, words, records


ALL_CASES = [name for names in gen_cases.BENCH_RUNS.values() for name in names]
R1_CASES = list(gen_cases.R1_NAMES.values())


# ------------------------------------------------------------------
# Tap placement
# ------------------------------------------------------------------

# pitch code, tap, integer part, phase, integer part from floor(kP)
R1_TAPS = [
    (6480, 1, 303, 48, 304),
    (4097, 5, -65, 63, -64),
    (4112, 2, 128, 32, 129),
    (4128, 3, 64, 32, 65),
    (21344, 1, 1000, 32, 1001),
    (6401, 6, -201, 62, -200),
]


@pytest.mark.parametrize("pitch_code, k, integer, phase, old_integer", R1_TAPS)
def test_tap_position_r1(pitch_code, k, integer, phase, old_integer):
    assert model.tap_integer_and_phase(k, pitch_code) == (integer, phase)
    assert old_tap_integer_and_phase(k, pitch_code) == (old_integer, phase)


def test_kernel_reads_its_own_position(monkeypatch):
    rows = [(0, 0, 0, 0)] * 8
    rows[1] = (-6, 58, 222, -18)
    config = make_config(6480, rows)
    pixels = [0] * 400
    pixels[304] = 100

    assert list(model.kernel_samples(0, 1, 6480, 4)) == [302, 303, 304, 305]
    assert model.reference_value(pixels, 0, 1, config) == 347

    monkeypatch.setattr(model, "tap_integer_and_phase", old_tap_integer_and_phase)
    assert model.reference_value(pixels, 0, 1, config) == 91


# ------------------------------------------------------------------
# Kernel, median and difference
# ------------------------------------------------------------------

@pytest.mark.parametrize("row, value, expected", [
    ((-16, 144, 144, -16), None, 100),
    ((-1, 0, 0, 0), 32, 0),
    ((-1, 0, 0, 0), 33, 0),
    ((1, 0, 0, 0), 31, 0),
    ((1, 0, 0, 0), 32, 1),
    ((256, 0, 0, 0), 255, 1020),
    ((257, 0, 0, 0), 255, 1023),
    ((511, 511, 511, 511), 255, 1023),
    ((-512, 511, -512, 511), 255, 0),
])
def test_reference_rounding_and_clamp(row, value, expected):
    config = make_config(4096, [row] * 8)
    pixels = [0] * 600
    samples = model.kernel_samples(300, 0, 4096, 4)
    for i, s in enumerate(samples):
        pixels[s] = 10 * (i + 1) if value is None else value
    assert model.reference_value(pixels, 300, 0, config) == expected


def test_median_and_diff():
    assert model.median8([28, 0, 24, 4, 20, 8, 16, 12]) == 28
    rounding = {12: 2, 4: 1, 3: 0, -4: 0, -5: -1, -12: -1, -13: -2, 2040: 255, -2046: -256}
    for diff8, diff in rounding.items():
        assert model.rounded_diff(diff8) == diff


# ------------------------------------------------------------------
# Region map and valid pixels
# ------------------------------------------------------------------

def test_region_position_keeps_remainder():
    positions = {0: 0, 100: 100, 101: 0, 200: 99, 201: 0, 202: 1, 301: 100, 302: 0}
    for n, position in positions.items():
        assert model.region_position(n, 6432) == position

    config = make_config(6432, thresholds=[0x11, 0x22, 0x33, 0x44, 0x55, 0x66])
    assert model.threshold(5, config) == 0x66
    assert model.threshold(106, config) == 0x66


def test_warm_up_and_drain():
    assert not model.warmed_up(256, 4096, 4)
    assert model.warmed_up(257, 4096, 4)
    assert not model.warmed_up(257, 4104, 4)
    assert model.warmed_up(258, 4104, 4)
    assert not model.warmed_up(255, 4096, 2)
    assert model.warmed_up(256, 4096, 2)
    assert not model.warmed_up(257, 4096, 6)

    config = make_config(4096)
    assert not model.pixel_valid(257, config, 129)
    assert model.pixel_valid(257, config, 130)


# ------------------------------------------------------------------
# Whole runs
# ------------------------------------------------------------------

def test_single_defect_gives_one_record():
    pixels = [n % 64 for n in range(4 * 150)]
    pixels[300] += 50
    words = gen_cases.words_from_pixels(pixels)
    config = make_config(4096, thresholds=[1] * 64)

    groups = model.run_groups(config, words)
    records = [(g.word, g.record) for g in groups if g.is_record]
    assert records == [(140, 300 | 1 << 24 | 50 << 28)]
    assert model.unpack_record(records[0][1]) == (300, 1, [50, 0, 0, 0])
    assert model.output_cycle(groups[140]) == 14


def test_first_group_with_lane_zero_invalid():
    pixels = [n % 64 for n in range(4 * 130)]
    words = gen_cases.words_from_pixels(pixels)
    config = make_config(4096, thresholds=[0] * 64)
    assert model.expected_records(config, words) == [(129, 256 | 0b1110 << 24)]
    assert model.expected_records(config, words[:129]) == []


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

@pytest.mark.parametrize("name", ALL_CASES)
def test_case_file_matches_model(name):
    config, words, records = load_case(name)
    assert config.taps == gen_cases.TAPS
    assert model.expected_records(config, words) == records


@pytest.mark.parametrize("name", R1_CASES)
def test_old_tap_lag_fails_r1_case(name, monkeypatch):
    config, words, records = load_case(name)
    monkeypatch.setattr(model, "tap_integer_and_phase", old_tap_integer_and_phase)
    assert model.expected_records(config, words) != records


def test_position_without_remainder_fails_map_frac(monkeypatch):
    config, words, records = load_case("map_frac")
    cells = -(-config.pitch_code // 64)
    monkeypatch.setattr(model, "region_position", lambda n, pitch_code: n % cells)
    assert model.expected_records(config, words) != records


def test_stale_entry_zero_fails_map_entry0_b():
    before, _, _ = load_case("map_entry0_a")
    after, words, records = load_case("map_entry0_b")
    assert before.region_map[1:] == after.region_map[1:]
    stale = model.Configuration(after.pitch_code, after.taps, after.coefficients,
                                before.region_map[:1] + after.region_map[1:])
    assert model.expected_records(stale, words) != records


def test_generator_reproduces_case_files(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.glob("*.*") if path.suffix in (".cfg", ".in", ".rec"))
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
