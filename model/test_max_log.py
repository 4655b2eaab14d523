import numpy as np

import mlse_model as model

WORKED_ALPHA = 20
WORKED_WINDOW = [9, 10, 27, -6, 4, 21, -17, 17, 2, -22, -19, 21, -20, -17, 22, 29, 24, 3,
                 -20, 8, 28, 15, -4, 22, 9, -14, 4, -10, 3, 8, -19, 5, -30, -17, -15, -21]


# FORWARD-BACKWARD REFERENCE
def metrics_through(samples, alpha_codes):
    # Best metric over the whole window of a path with symbol t at each step, from the
    # forward and backward min-sum, with free start and end states.
    offsets = model.branch_offsets(alpha_codes)
    bm = np.stack([model.branch_metrics(samples[:, step], offsets)[0] for step in range(model.WIN_LEN)], axis=1)
    forward = np.zeros((len(samples), model.WIN_LEN + 1, model.STATES), dtype=np.int64)
    backward = np.zeros_like(forward)
    for step in range(model.WIN_LEN):
        forward[:, step + 1] = (forward[:, step, :, None] + bm[:, step]).min(axis=1)
    for step in reversed(range(model.WIN_LEN)):
        backward[:, step] = (bm[:, step] + backward[:, step + 1, None, :]).min(axis=2)
    return forward[:, 1:] + backward[:, 1:]


def reference_llr(samples, alpha_codes):
    through = metrics_through(samples, alpha_codes)[:, model.WIN_HEAD:model.WIN_HEAD + model.WIN_PAYLOAD]
    llr = np.zeros(through.shape[:2] + (2,), dtype=np.int64)
    bit_one = np.zeros(llr.shape, dtype=np.int64)
    for bit in range(2):
        zero = through[..., model.SYMBOL_BITS[:, bit] == 0].min(axis=-1)
        one = through[..., model.SYMBOL_BITS[:, bit] == 1].min(axis=-1)
        magnitude = np.minimum(15, np.abs(one - zero) >> 2)
        llr[..., bit] = np.where(one > zero, magnitude, -magnitude)
        bit_one[..., bit] = np.sign(zero - one)
    return llr, bit_one


def random_windows(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-32, 32, (count, model.WIN_LEN)), rng.integers(0, 128, count)


def channel_windows(streams, windows, seed):
    rng = np.random.default_rng(seed)
    samples = []
    alpha_codes = []
    for _ in range(streams):
        alpha_code = int(rng.integers(0, 128))
        symbols = rng.integers(0, 4, model.WIN_PAYLOAD * (windows + 2) + model.WIN_HEAD)
        stream = model.channel(symbols, alpha_code / 128, rng.uniform(0.0, 1.0), rng.uniform(0.0, 0.8), rng)
        samples += [model.window_samples(stream, index) for index in range(1, windows + 1)]
        alpha_codes += [alpha_code] * windows
    return np.array(samples), np.array(alpha_codes)


# WORKED WINDOW
def test_worked_window_metrics():
    through = metrics_through(np.array([WORKED_WINDOW]), np.array([WORKED_ALPHA]))[0]
    np.testing.assert_array_equal(through[23], [32, 110, 21, 21])
    assert np.all(through.min(axis=1) == 21)


def test_worked_window_gives_max_log():
    samples = np.array([WORKED_WINDOW])
    result = model.run_engines(samples, np.array([WORKED_ALPHA]))
    assert result["llr"][0, 17, 0] == -2
    assert model.scale_llr(result["llr"], 8)[0, 17, 0] == -2
    np.testing.assert_array_equal(result["llr"], reference_llr(samples, np.array([WORKED_ALPHA]))[0])


# RANDOM WINDOWS
def check_against_reference(samples, alpha_codes):
    result = model.run_engines(samples, alpha_codes)
    llr, bit_one = reference_llr(samples, alpha_codes)
    mismatched = int((result["llr"] != llr).sum())
    assert mismatched == 0, f"{mismatched} of {llr.size} LLRs differ from max-log"
    decided = bit_one != 0
    np.testing.assert_array_equal(result["bits"][decided], bit_one[decided] > 0)


def test_random_samples_give_max_log():
    check_against_reference(*random_windows(2000, seed=261))


def test_channel_streams_give_max_log():
    check_against_reference(*channel_windows(40, 50, seed=262))
