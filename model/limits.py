#!/usr/bin/env python3
# Error count and detection limits of the model over every A, as the detector specification quotes them.
import argparse
from pathlib import Path
import importlib
import sys
from multiprocessing import Pool

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--model", default=str(Path(__file__).resolve().parent))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--seed", type=int, default=0)
parser.add_argument("what", choices=["count", "limits"])
arguments = parser.parse_args()
sys.path.insert(0, arguments.model)
model = importlib.import_module("mlse_model")


def steady(alpha_code, beta, sigma, windows, seed):
    rng = np.random.default_rng(seed)
    symbols = rng.integers(0, 4, model.WIN_PAYLOAD * (windows + 2) + model.WIN_HEAD)
    stream = model.channel(symbols, alpha_code / 128, beta, sigma, rng)
    samples = np.array([model.window_samples(stream, index) for index in range(1, windows + 1)])
    payload = symbols[model.WIN_PAYLOAD:model.WIN_PAYLOAD * (windows + 1)].reshape(windows, model.WIN_PAYLOAD)
    result = model.run_engines(samples, np.full(windows, alpha_code))
    return result, model.SYMBOL_BITS[payload]


def count_row(alpha_code):
    row = []
    for number, sigma in enumerate((0.0, 0.2, 0.4, 0.8)):
        result, truth = steady(alpha_code, 0.5, sigma, 60, seed=1000 * alpha_code + number + 500000 * arguments.seed)
        wrong = (result["bits"] != truth).any(axis=2).sum()
        row.append((int(result["errors"].sum()), int(wrong)))
    return alpha_code, row


def limits_row(alpha_code):
    row = []
    for number, beta in enumerate((0.5, 0.9)):
        result, truth = steady(alpha_code, beta, 0.0, 584, seed=2000 * alpha_code + number + 500000 * arguments.seed)
        llr = model.scale_llr(result["llr"], 8)
        tie = (llr == 0).any(axis=2)
        wrong_sign = (llr != 0) & ((llr < 0) != (truth == 1))
        row.append((int(tie.sum()), int(wrong_sign.sum()), int(wrong_sign.any(axis=2).sum()),
                    int((result["bits"] != truth).any(axis=2).sum()), tie.size))
    return alpha_code, row


with Pool(arguments.jobs) as pool:
    if arguments.what == "count":
        print("A  | count, wrong symbols of 1440 at sigma 0 / 0.2 / 0.4 / 0.8 (beta 0.5, SCALE 8)")
        for alpha_code, row in pool.map(count_row, range(128)):
            print(f"{alpha_code:3d} " + "  ".join(f"{count:4d} {wrong:4d}" for count, wrong in row))
    else:
        print("A  | beta 0.5: ties, wrong-sign bits, wrong-sign symbols, wrong hard symbols, symbols"
              " | beta 0.9: same")
        for alpha_code, row in pool.map(limits_row, range(128)):
            print(f"{alpha_code:3d} " + " | ".join(" ".join(f"{value:5d}" for value in entry) for entry in row))
