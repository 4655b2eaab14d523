import pathlib

import numpy as np
import pytest

import mlse_model as model

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
TOP_CASES = sorted(path for path in CASE_DIR.glob("*.stim") if not path.name.startswith("tile_"))
TILE_CASES = sorted(CASE_DIR.glob("tile_*.stim"))


# HELPERS
def steady_windows(alpha_code, beta, sigma, windows, seed):
    # Window 0 starts on the zero samples before the stream, so it is left out.
    rng = np.random.default_rng(seed)
    symbols = rng.integers(0, 4, model.WIN_PAYLOAD * (windows + 2) + model.WIN_HEAD)
    stream = list(model.channel(symbols, alpha_code / 128, beta, sigma, rng))
    samples = np.array([model.window_samples(stream, index) for index in range(1, windows + 1)])
    payload = symbols[model.WIN_PAYLOAD:model.WIN_PAYLOAD * (windows + 1)].reshape(windows, model.WIN_PAYLOAD)
    return samples, payload


def tile_windows(path):
    samples = []
    alpha_codes = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] in ("W", "B"):
            window = fields[1:5]
        elif fields[0] == "X" and fields[2] == "1":
            window = fields[3:7]
        else:
            continue
        word = int(window[3], 16)
        samples.append([model.wrap6((word >> (6 * position)) & 63) for position in range(model.WIN_LEN)])
        alpha_codes.append(int(window[2], 16))
    return np.array(samples), np.array(alpha_codes)


# CLEAN STREAMS
@pytest.mark.parametrize("alpha_code", [0, 20, 64, 90, 115])
@pytest.mark.parametrize("beta", [0.5, 0.9])
def test_clean_stream_counts_nothing(alpha_code, beta):
    samples, payload = steady_windows(alpha_code, beta, 0.0, 300, seed=alpha_code + 3)
    result = model.run_engines(samples, np.full(len(samples), alpha_code))
    np.testing.assert_array_equal(result["bits"], model.SYMBOL_BITS[payload])
    assert result["errors"].sum() == 0


def test_ties_at_one_half_are_exact():
    # At A = 64 a wrap of the previous symbol moves the sample by exactly two levels, so
    # bm(s, u) equals bm(s, u + 2) for every sample. A slicer that broke the tie towards the
    # lower level would count every symbol at level +1 or +3.
    offsets = model.branch_offsets(np.full(64, 64))
    bm, _ = model.branch_metrics(np.arange(-32, 32), offsets)
    np.testing.assert_array_equal(bm[:, :, 0:2], bm[:, :, 2:4])

    samples, payload = steady_windows(64, 0.5, 0.0, 100, seed=67)
    counted = model.run_engines(samples, np.full(len(samples), 64))["errors"]
    assert counted.sum() == 0
    assert (payload >= 2).sum() > 0


# NOISE
@pytest.mark.parametrize("alpha_code", [20, 90])
def test_count_rises_with_noise(alpha_code):
    totals = []
    for sigma in (0.0, 0.1, 0.2, 0.3):
        samples, _ = steady_windows(alpha_code, 0.6, sigma, 100, seed=4)
        totals.append(int(model.run_engines(samples, np.full(len(samples), alpha_code))["errors"].sum()))
    assert totals[0] == 0
    assert totals[1] < totals[2] < totals[3]


# RELEASE 1.1 RULE ON THE CASE FILES
@pytest.mark.parametrize("path", TOP_CASES, ids=lambda path: path.stem)
def test_top_case_differs_only_in_error_counts(path):
    commands = model.read_stim(path)
    new = model.run_commands(commands)
    old = model.run_commands(commands, error_rule="slicer")
    assert len(new) == len(old)
    for new_segment, old_segment in zip(new, old):
        assert len(new_segment["beats"]) == len(old_segment["beats"])
        for new_beat, old_beat in zip(new_segment["beats"], old_segment["beats"]):
            np.testing.assert_array_equal(new_beat, old_beat)
        assert new_segment["counters"][0] == old_segment["counters"][0]
        assert new_segment["counters"][2] == old_segment["counters"][2]
        for new_window, old_window in zip(new_segment["windows"], old_segment["windows"]):
            assert new_window.get("wraps") == old_window.get("wraps")


@pytest.mark.parametrize("path", TILE_CASES, ids=lambda path: path.stem)
def test_tile_case_differs_only_in_error_counts(path):
    samples, alpha_codes = tile_windows(path)
    assert len(samples)
    new = model.run_engines(samples, alpha_codes)
    old = model.run_engines(samples, alpha_codes, error_rule="slicer")
    for key in ("llr", "bits", "wraps", "metric"):
        np.testing.assert_array_equal(new[key], old[key])


def test_rules_differ_on_the_workload():
    commands = model.read_stim(CASE_DIR / "workload.stim")
    new = model.run_commands(commands)[0]["counters"][1]
    old = model.run_commands(commands, error_rule="slicer")[0]["counters"][1]
    assert new != old
