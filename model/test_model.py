import pathlib

import numpy as np
import pytest

import gen_cases
import mlse_model as model

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# HELPERS
def noiseless_windows(alpha_code, beta, windows, seed, symbols=None, wraps=None):
    rng = np.random.default_rng(seed)
    count = model.WIN_PAYLOAD * (windows + 1) + model.WIN_HEAD
    if symbols is None:
        symbols = rng.integers(0, 4, count)
    stream = list(model.channel(symbols, alpha_code / 128, beta, 0.0, rng, wraps=wraps))
    samples = np.array([model.window_samples(stream, index) for index in range(windows)])
    result = model.run_engines(samples, np.full(windows, alpha_code))
    truth = model.SYMBOL_BITS[symbols[:windows * model.WIN_PAYLOAD]].reshape(windows, model.WIN_PAYLOAD, 2)
    return symbols, samples, result, truth


def exchange_from(metrics, row_bits, row_rel=None, exchange=model.exchange_maxlog):
    # One ACS and exchange step with zero branch metrics, so the candidates into
    # every state are the given path metrics.
    bits = np.zeros((1, model.STATES, model.WIN_PAYLOAD, 2), dtype=np.uint8)
    bits[0, :, 0, :] = row_bits
    rel = np.full(bits.shape, model.REL_MAX, dtype=np.int64)
    if row_rel is not None:
        rel[0, :, 0, :] = row_rel
    bm = np.zeros((1, model.STATES, model.STATES), dtype=np.int64)
    _, winner, delta = model.acs_step(np.array([metrics]), bm)
    _, new_rel = exchange(bits, rel, winner, delta)
    return new_rel[0, 2, 0]


def exchange_runner_up(bits, rel, winner, delta):
    windows = np.arange(bits.shape[0])[:, None]
    states = np.arange(model.STATES)[None, :]
    losing = delta.transpose(0, 2, 1).copy()
    losing[windows, states, winner] = model.REL_MAX + 1
    runner = np.argmin(losing, axis=2)
    bits_win = bits[windows, winner]
    differ = bits[windows, runner] != bits_win
    lowered = np.where(differ, losing[windows, states, runner][:, :, None, None], model.REL_MAX)
    return bits_win, np.minimum(rel[windows, winner], lowered)


def hard_bits(beats):
    llr = np.concatenate(beats)
    assert np.all(llr != 0)
    return (llr < 0).astype(np.uint8)


def stream_commands(symbols, alpha_code, scale, idle_rate=0.0, seed=0, south=model.ENABLE_ALL,
                    north=model.ENABLE_ALL):
    rng = np.random.default_rng(seed)
    samples = model.channel(symbols, alpha_code / 128, 0.0, 0.0, rng)
    commands = [("C", alpha_code, scale, south, north)]
    for beat in samples.reshape(-1, model.BEAT_SAMPLES):
        while rng.random() < idle_rate:
            commands.append(("B", 0, rng.integers(-32, 32, model.BEAT_SAMPLES)))
        commands.append(("B", 1, beat))
    return commands


# NOISELESS DECODING
@pytest.mark.parametrize("alpha_code", [0, 20, 64, 90, 115])
@pytest.mark.parametrize("beta", [0.5, 0.9])
def test_noiseless_stream_decodes(alpha_code, beta):
    _, _, result, truth = noiseless_windows(alpha_code, beta, 200, seed=alpha_code + 1)
    # Window 0 starts on the zero samples before the stream, which no channel state produces.
    wrong = (result["bits"][1:] != truth[1:]).any(axis=2)
    assert wrong.sum() == 0
    assert np.all(result["metric"][1:] == 0)


def test_rotation_alias_near_one_third():
    # At alpha = 45/128 rotating every level up one step (mod 8) and lowering each
    # extended previous symbol by 6 moves the sample by 2 - 6 alpha = -0.11, inside
    # the dead zone of the >> 2 metric. Both paths cost zero, so errors are ties.
    symbols, _, result, truth = noiseless_windows(45, 0.5, 50, seed=3)
    assert (result["bits"][1:] != truth[1:]).any(axis=2).sum() > 0
    assert np.all(result["metric"][1:] == 0)


# DIRECTED EXCHANGE CASES
def test_worked_metrics_of_first_review():
    np.testing.assert_array_equal(exchange_from([40, 44, 52, 80], model.SYMBOL_BITS), [12, 4])
    np.testing.assert_array_equal(exchange_from([40, 44, 52, 80], model.SYMBOL_BITS) >> 2, [3, 1])
    np.testing.assert_array_equal(exchange_from([10, 11, 13, 20], model.SYMBOL_BITS) >> 2, [0, 0])


def test_reliability_over_all_losing_paths():
    rows = np.array([[0, 0], [0, 1], [1, 0], [1, 1]])
    np.testing.assert_array_equal(exchange_from([40, 44, 48, 160], rows) >> 2, [2, 1])


def test_wrap_through_alpha():
    alpha_code = 64
    sample = model.wrap6(int(np.floor(8 * (1 + 0.5 * 9) + 0.5)))
    bm, wrap = model.branch_metrics(np.array([sample]), model.branch_offsets([alpha_code]))
    assert bm[0, 2, 2] == 0
    assert np.all(bm[0, [0, 1, 3], 2] > 0)
    assert wrap[0, 2, 2] != 0

    rng = np.random.default_rng(7)
    symbols = rng.integers(0, 4, 30 * model.WIN_PAYLOAD)
    wraps = model.precoder_wraps(symbols, 0.5)
    for position in range(100, len(symbols) - 30, 37):
        symbols[position - 1:position + 1] = 2
        wraps[position - 1] = 1
    _, _, result, truth = noiseless_windows(alpha_code, 0.5, 28, seed=7, symbols=symbols, wraps=wraps)
    assert (result["bits"][1:] != truth[1:]).sum() == 0


def test_loser_with_the_same_bit_lowers():
    # Candidates 100 and 112 hold the same bits, but the loser's b0 has a path with the other
    # bit only 4 behind it. The best such path is 16 behind the survivor, which gives 4 where
    # a rule that skips same-bit losers keeps 15.
    rows = np.zeros((model.STATES, 2), dtype=np.uint8)
    rel = [[63, 63], [63, 4], [63, 63], [63, 63]]
    lowered = exchange_from([100, 112, 400, 400], rows, rel)
    np.testing.assert_array_equal(lowered, [63, 16])
    np.testing.assert_array_equal(lowered >> 2, [15, 4])


def test_differences_saturate_at_six_bits():
    rows = np.array([[0, 0], [1, 1], [1, 1], [1, 1]])
    np.testing.assert_array_equal(exchange_from([0, 62, 63, 64], rows, [[63, 63], [0, 0], [0, 0], [0, 0]]),
                                  [62, 62])
    np.testing.assert_array_equal(exchange_from([0, 70, 80, 90], rows), [63, 63])
    rows = np.zeros((model.STATES, 2), dtype=np.uint8)
    np.testing.assert_array_equal(exchange_from([0, 30, 80, 90], rows, [[63, 63], [40, 33], [0, 0], [0, 0]]),
                                  [63, 63])


def test_final_lowering_over_end_states():
    bits = np.zeros((1, model.STATES, model.WIN_PAYLOAD, 2), dtype=np.uint8)
    rel = np.full(bits.shape, model.REL_MAX, dtype=np.int64)
    bits[0, :, 0] = [[0, 0], [1, 0], [1, 1], [0, 1]]
    rel[0, 3, 0] = [40, 2]
    best, best_bits, lowered = model.final_lowering(np.array([[32, 110, 21, 25]]), bits, rel)
    assert best[0] == 2
    np.testing.assert_array_equal(best_bits[0, 0], [1, 1])
    np.testing.assert_array_equal(lowered[0, 0], [4, 6])
    np.testing.assert_array_equal(lowered[0, 1], [63, 63])


def test_runner_up_rule_is_caught():
    assert exchange_from([40, 44, 48, 160], np.array([[0, 0], [0, 1], [1, 0], [1, 1]]),
                         exchange=exchange_runner_up)[0] == model.REL_MAX
    assert exchange_from([40, 44, 52, 80], model.SYMBOL_BITS, exchange=exchange_runner_up)[0] >> 2 != 3


# LLR FORMAT
def test_llr_polarity():
    symbols = np.zeros(6 * model.BEAT_SAMPLES, dtype=np.int64)
    symbols[60:] = 3
    segment = model.run_commands(stream_commands(symbols, 0, 8))[0]
    assert len(segment["beats"]) == 5
    np.testing.assert_array_equal(segment["beats"][0][0], [15, 15])
    np.testing.assert_array_equal(segment["beats"][2][9], [15, 15])
    np.testing.assert_array_equal(segment["beats"][2][10], [-15, 15])
    assert int(model.pack_llr_beat(segment["beats"][0]), 16) & 0x3FF == 0x1EF
    assert int(model.pack_llr_beat(segment["beats"][2]), 16) >> 100 & 0x3FF == 0x22F


def test_llr_scaling():
    raw = np.array([15, -15, 3, -5, 1, 0])
    np.testing.assert_array_equal(model.scale_llr(raw, 8), [15, -15, 3, -5, 1, 0])
    np.testing.assert_array_equal(model.scale_llr(raw, 4), [8, -8, 2, -3, 1, 0])
    np.testing.assert_array_equal(model.scale_llr(raw, 15), [15, -15, 6, -9, 2, 0])
    np.testing.assert_array_equal(model.scale_llr(raw, 0), [0, 0, 0, 0, 0, 0])


def test_every_symbol_once_and_in_order():
    rng = np.random.default_rng(5)
    symbols = rng.integers(0, 4, 300 * model.BEAT_SAMPLES)
    segment = model.run_commands(stream_commands(symbols, 0, 8, idle_rate=0.4, seed=5))[0]
    windows = (len(symbols) - model.WIN_LEN + model.WIN_HEAD) // model.WIN_PAYLOAD + 1
    assert len(segment["windows"]) == windows
    assert len(segment["beats"]) == windows * model.WIN_PAYLOAD // model.BEAT_SAMPLES
    decided = hard_bits(segment["beats"])
    np.testing.assert_array_equal(decided, model.SYMBOL_BITS[symbols[:len(decided)]])


# DISTRIBUTION
def test_no_drop_with_nineteen_per_row():
    rng = np.random.default_rng(9)
    symbols = rng.integers(0, 4, 400 * model.BEAT_SAMPLES)
    mask = model.ENABLE_ALL & ~(1 << 12)
    segment = model.run_commands(stream_commands(symbols, 0, 8, south=mask, north=mask))[0]
    assert segment["counters"][2] == 0

    mask = model.ENABLE_ALL & ~(1 << 12) & ~(1 << 3)
    segment = model.run_commands(stream_commands(symbols, 0, 8, south=mask))[0]
    dropped = [window for window in segment["windows"] if window["dropped"]]
    assert dropped and all(window["row"] == 0 for window in dropped)


def full_rate(lane, beats):
    zeros = np.zeros(model.BEAT_SAMPLES, dtype=np.int64)
    for _ in range(beats):
        lane.beat(1, zeros)


def test_enable_change_at_nineteen_takes_a_free_engine():
    # South runs on r = 0 to 18 until its last window went to r = 4. The new set turns r = 5
    # off and r = 19 on, and r = 6 to 18 are still busy, so only r = 19 can take the next one.
    lane = model.Lane()
    lane.enable = [0x7FFFF, model.ENABLE_ALL]
    full_rate(lane, 200)
    while [window for window in lane.windows if window["row"] == 0][-1]["engine"] != 4:
        full_rate(lane, 1)
    assert lane.pointer[0] == 5
    count = len(lane.windows)
    lane.enable[0] = 0xFFFBF
    full_rate(lane, 2)
    following = [window for window in lane.windows[count:] if window["row"] == 0][0]
    assert not following["dropped"]
    assert following["engine"] == 19
    full_rate(lane, 2000)
    assert not any(window["dropped"] for window in lane.windows)


def test_no_drop_through_changes_of_nineteen_engine_sets():
    rng = np.random.default_rng(26)
    lane = model.Lane()
    for _ in range(80):
        for row in range(model.ROWS):
            off = int(rng.integers(model.ROW_ENGINES + 1))
            lane.enable[row] = model.ENABLE_ALL & ~(1 << off) if off < model.ROW_ENGINES else model.ENABLE_ALL
        full_rate(lane, int(rng.integers(1, 400)))
    assert len(lane.windows) > 10000
    assert not any(window["dropped"] for window in lane.windows)


def test_eighteen_engines_drop_only_when_all_are_busy():
    # A steady row of 18 must drop what its capacity cannot take. Through changes of the set,
    # every drop must find each enabled engine captured fewer than 36 cycles before.
    lane = model.Lane()
    lane.enable[0] = model.ENABLE_ALL & ~(1 << 12) & ~(1 << 3)
    full_rate(lane, 3000)
    dropped = [window for window in lane.windows if window["dropped"]]
    capacity = 18 * (lane.cycle // model.ENGINE_BUSY + 1)
    assert all(window["row"] == 0 for window in dropped)
    assert len(dropped) >= len(lane.windows) // 2 - capacity > 0

    rng = np.random.default_rng(18)
    masks = []
    for _ in range(60):
        off = rng.choice(model.ROW_ENGINES, 2, replace=False)
        lane.enable[0] = model.ENABLE_ALL & ~(1 << int(off[0])) & ~(1 << int(off[1]))
        masks.append((len(lane.windows), lane.enable[0]))
        full_rate(lane, int(rng.integers(1, 200)))
    masks.append((len(lane.windows), None))

    launches = {}
    for window in lane.windows:
        if not window["dropped"]:
            launches.setdefault((window["row"], window["engine"]), []).append(window["cycle"])
    checked = 0
    for (first, mask), (last, _) in zip(masks, masks[1:]):
        enabled = [position for position in range(model.ROW_ENGINES) if model.engine_enabled(mask, position)]
        assert len(enabled) == 18
        for window in lane.windows[first:last]:
            if window["row"] == 0 and window["dropped"]:
                checked += 1
                for position in enabled:
                    cycles = launches.get((0, position), [])
                    assert any(0 <= window["cycle"] - cycle < model.ENGINE_BUSY for cycle in cycles)
    assert checked > 0


def test_drops_give_zeros_and_keep_alignment():
    commands = gen_cases.drops().commands
    segment = model.run_commands(commands)[0]
    split = [position for position, command in enumerate(commands) if command[0] == "C"][1]
    split_beats = sum(1 for command in commands[:split] if command[0] == "B")
    dropped = [window for window in segment["windows"] if window["dropped"]]
    assert dropped
    assert segment["counters"][2] == len(dropped)
    for window in dropped:
        assert window["index"] * model.WIN_PAYLOAD + 30 > split_beats * model.BEAT_SAMPLES
    llr = np.concatenate(segment["beats"])
    for window in segment["windows"]:
        payload = llr[model.WIN_PAYLOAD * window["index"]:model.WIN_PAYLOAD * (window["index"] + 1)]
        if window["dropped"]:
            assert not payload.any()
        elif len(payload) == model.WIN_PAYLOAD:
            np.testing.assert_array_equal(payload, model.scale_llr(window["raw"], window["scale"]))


def test_empty_row_drops_every_window():
    symbols = np.zeros(40 * model.BEAT_SAMPLES, dtype=np.int64)
    segment = model.run_commands(stream_commands(symbols, 0, 8, north=0))[0]
    rows = [window["row"] for window in segment["windows"] if window["dropped"]]
    assert rows == [1] * (len(segment["windows"]) // 2)


# CASE FILES
@pytest.mark.parametrize("name", sorted(gen_cases.RUNS))
def test_case_files_match_model(name):
    stim = CASE_DIR / f"{name}.stim"
    expected = CASE_DIR / f"{name}.exp"
    assert stim.read_text().splitlines()[0] == gen_cases.HEADER
    lines = [line for line in expected.read_text().splitlines() if not line.startswith("#")]
    segments = model.run_commands(model.read_stim(stim))
    assert lines == list(model.exp_lines(segments))
