import numpy as np
import pytest

import gen_tile_cases as tile
import mlse_model as model


# HELPERS
def some_windows(count, seed=1):
    rng = np.random.default_rng(seed)
    samples = [model.channel(rng.integers(0, 4, model.WIN_LEN), 0.5, 0.6, 0.2, rng) for _ in range(count)]
    return tile.made_windows(samples, [64] * count)


def events_of(case):
    return [(cycle, kind) for cycle, kind, _ in case.outputs()]


# LANE RULES
def test_forwarded_window_loses_one_hop():
    windows = some_windows(1)
    case = tile.TileCase(1)
    case.idle(1)
    for hops in range(1, tile.HOPS_MAX + 1):
        case.cycle(tile.Window(windows[0], hops, 2))
    case.idle(2)
    lines = list(tile.exp_lines(case.outputs()))
    assert [line.split()[:3] for line in lines] == [["F", "2", "0"], ["F", "3", "1"], ["F", "4", "2"]]


def test_captured_window_gives_model_result_and_is_not_forwarded():
    windows = some_windows(2)
    case = tile.TileCase(1)
    case.idle(1)
    case.cycle(tile.Window(windows[0], 0, 4))
    case.drain()
    events = case.outputs()
    assert [(cycle, kind) for cycle, kind, _ in events] == [(1 + tile.RESULT_DELAY, "E")]
    direct = model.run_engines(np.array([windows[0]["samples"]]), np.array([64]))
    assert events[0][2].llr == tile.pack_result(direct["llr"][0])
    assert events[0][2].wraps == int(direct["wraps"][0])


def test_result_passes_in_one_cycle():
    windows = some_windows(1)
    case = tile.TileCase(1)
    case.idle(3)
    case.cycle(result=tile.Result(windows[0]))
    case.idle(2)
    assert events_of(case) == [(4, "T")]


def test_reset_drops_work_in_flight_and_first_cycle_after_it():
    windows = some_windows(4)
    case = tile.TileCase(1)
    case.idle(1)
    case.cycle(tile.Window(windows[0], 0, 0))
    case.idle(10)
    case.cycle(tile.Window(windows[1], 2, 1), reset=True)
    case.reset(3)
    case.cycle(tile.Window(windows[2], 0, 1), tile.Result(windows[2]))
    case.cycle(tile.Window(windows[3], 0, 2), tile.Result(windows[3]))
    case.drain()
    second = 1 + 11 + 4 + 1
    assert events_of(case) == [(13, "F"), (second + 1, "T"), (second + tile.RESULT_DELAY, "E")]


def test_nothing_starts_in_the_first_cycle():
    windows = some_windows(1)
    case = tile.TileCase(1)
    case.cycle(tile.Window(windows[0], 1, 0))
    case.idle(2)
    assert events_of(case) == []


def test_busy_engine_and_taken_slot_are_refused():
    windows = some_windows(2)
    case = tile.TileCase(1)
    case.cycle(tile.Window(windows[0], 0, 3))
    case.idle(model.ENGINE_BUSY - 2)
    with pytest.raises(AssertionError):
        case.cycle(tile.Window(windows[1], 0, 3))
    case = tile.TileCase(1)
    case.cycle(tile.Window(windows[0], 0, 3))
    case.idle(tile.ENGINE_LATENCY - 1)
    with pytest.raises(AssertionError):
        case.cycle(result=tile.Result(windows[1]))


def test_stim_lines_round_trip_cycle_count():
    windows = some_windows(3)
    case = tile.TileCase(1)
    case.idle(5)
    case.cycle(tile.Window(windows[0], 0, 0), tile.Result(windows[1]))
    case.reset(2)
    case.cycle(tile.Window(windows[2], 1, 0), reset=True)
    case.drain()
    counts = {"I": 0, "R": 0}
    cycles = 0
    for line in tile.stim_lines(case):
        fields = line.split()
        cycles += int(fields[1]) if fields[0] in counts else 1
    assert cycles == case.now()


# RUNS
def test_virus_is_tile_zero_of_the_top():
    windows = tile.top_windows("virus")
    own = [window for window in windows if window["row"] == 0 and window["engine"] % model.COLS == 0]
    passing = [window for window in windows if window["row"] == 0 and window["engine"] % model.COLS != 0]
    case = tile.virus()
    kinds = [kind for _, kind in events_of(case)]
    assert kinds.count("E") == len(own)
    assert kinds.count("F") == len(passing)
    assert case.now() + tile.BENCH_RESET == tile.TOP_VIRUS_CYCLES


@pytest.mark.parametrize("name", sorted(tile.RUNS))
def test_case_files_match_generator(name):
    case = tile.RUNS[name]()
    stim = (tile.CASE_DIR / f"tile_{name}.stim").read_text().splitlines()
    expected = (tile.CASE_DIR / f"tile_{name}.exp").read_text().splitlines()
    assert stim[0] == tile.HEADER and expected[0] == tile.HEADER
    assert stim[1:] == list(tile.stim_lines(case))
    assert expected[1:] == list(tile.exp_lines(case.outputs()))


# EXCHANGE FAULT
def captured(case, engine):
    windows = [window for _, window, _ in case.cycles
               if window is not None and window.hops == 0 and window.engine == engine]
    samples = [[model.wrap6((window.samples >> (6 * step)) & 63) for step in range(model.WIN_LEN)]
               for window in windows]
    return windows, np.array(samples), np.array([window.alpha for window in windows])


@pytest.fixture(scope="module")
def maxlog_engine_three():
    windows, samples, alpha_codes = captured(tile.maxlog(), 3)
    return windows, tile.fault_llr(samples, alpha_codes, [None] + tile.FAULTS)


def test_fault_free_exchange_is_the_model(maxlog_engine_three):
    windows, results = maxlog_engine_three
    assert [tile.pack_result(llr) for llr in results[0]] == [window.result.llr for window in windows]


@pytest.mark.parametrize("fault", tile.FAULTS)
def test_maxlog_exposes_flipped_compare(maxlog_engine_three, fault):
    windows, results = maxlog_engine_three
    faulty = results[1 + tile.FAULTS.index(fault)]
    changed = [tile.pack_result(llr) != window.result.llr for llr, window in zip(faulty, windows)]
    assert sum(changed) >= 4


def test_maxlog_runs_worked_window_on_every_engine():
    worked = tile.pack_window(tile.WORKED_WINDOW)
    engines = {window.engine for _, window, _ in tile.maxlog().cycles
               if window is not None and window.hops == 0 and window.samples == worked}
    assert engines == set(range(model.ENGINES_PER_TILE))
