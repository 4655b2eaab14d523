import numpy as np

# SYMBOLS AND SIZES
LEVELS = np.array([-3, -1, 1, 3])
SYMBOL_BITS = np.array([[0, 0], [0, 1], [1, 1], [1, 0]], dtype=np.uint8)   # (b1, b0)
WRAP_ORDER = np.array([0, -1, 1])   # argmin takes the first, so this is the tie order
STATES = 4
WIN_LEN = 36
WIN_HEAD = 6
WIN_PAYLOAD = 24
BEAT_SAMPLES = 25
REL_MAX = 63        # path metric units, so sums of differences stay exact
REL_W = 6
LLR_MAX = 15
COUNT_MAX = (1 << 32) - 1
ENGINES_PER_TILE = 5
COLS = 4
ROWS = 2
ROW_ENGINES = COLS * ENGINES_PER_TILE
ENGINE_BUSY = WIN_LEN
ENABLE_ALL = (1 << ROW_ENGINES) - 1
EXCHANGE_BITS = STATES * WIN_PAYLOAD * 2 * (1 + REL_W)
IDLE_GAP = 1000     # lane cycles a C line stands for; any figure above ENGINE_BUSY gives the same result

POPCOUNT = np.array([bin(value).count("1") for value in range(1 << REL_W)], dtype=np.int64)


def wrap6(value):
    return ((np.asarray(value, dtype=np.int64) + 32) & 63) - 32


# CHANNEL
def precoder_wraps(symbols, beta):
    wraps = np.zeros(len(symbols), dtype=np.int64)
    previous = 0.0
    for k, level in enumerate(LEVELS[symbols]):
        raw = level - beta * previous
        wraps[k] = -np.floor((raw + 4.0) / 8.0)
        previous = raw + 8.0 * wraps[k]
    return wraps


def channel(symbols, alpha, beta, sigma, rng, wraps=None):
    if wraps is None:
        wraps = precoder_wraps(symbols, beta)
    extended = LEVELS[symbols] + 8.0 * wraps
    previous = np.concatenate(([0.0], extended[:-1]))
    y = extended + alpha * previous
    if sigma > 0:
        y = y + rng.normal(0.0, sigma, len(y))
    return wrap6(np.floor(8.0 * y + 0.5).astype(np.int64))


# BRANCH METRICS
def branch_offsets(alpha_code):
    alpha_code = np.asarray(alpha_code, dtype=np.int64)
    extended = LEVELS[:, None] + 8 * WRAP_ORDER[None, :]
    products = (alpha_code[:, None, None] * extended[None, :, :] + 8) >> 4
    return wrap6(8 * LEVELS[None, None, :, None] + products[:, :, None, :])   # [window, s, t, m]


def branch_metrics(samples, offsets):
    distance = wrap6(samples[:, None, None, None] - offsets)
    choice = np.argmin(np.abs(distance), axis=-1)
    best = np.take_along_axis(distance, choice[..., None], axis=-1)[..., 0]
    return (best * best) >> 2, WRAP_ORDER[choice]


# ACS AND REGISTER EXCHANGE
def acs_step(metric, bm):
    candidate = metric[:, :, None] + bm
    winner = np.argmin(candidate, axis=1)
    best = np.take_along_axis(candidate, winner[:, None, :], axis=1)[:, 0, :]
    delta = np.minimum(REL_MAX, candidate - best[:, None, :])
    return best, winner, delta


def lower(bits, rel, keep, spread):
    # Each row bounds a kept bit by its difference from the kept row, plus its own reliability
    # where it holds the same bit (Battail's update). The kept row itself has difference 0.
    same = bits == keep[..., None, :, :]
    through = spread[..., None, None] + np.where(same, rel, 0)
    return np.minimum(REL_MAX, through).min(axis=-3)


def exchange_maxlog(bits, rel, winner, delta):
    windows = np.arange(bits.shape[0])[:, None]
    bits_win = bits[windows, winner]
    rel_win = lower(bits[:, None], rel[:, None], bits_win, delta.transpose(0, 2, 1))
    return bits_win, rel_win


def final_lowering(metric, bits, rel):
    windows = np.arange(bits.shape[0])
    best = np.argmin(metric, axis=1)
    spread = np.minimum(REL_MAX, metric - metric[windows, best][:, None])
    best_bits = bits[windows, best]
    return best, best_bits, lower(bits, rel, best_bits, spread)


def run_engines(samples, alpha_code, exchange=exchange_maxlog, toggles=False, error_rule="nearest"):
    samples = np.asarray(samples, dtype=np.int64)
    count = samples.shape[0]
    windows = np.arange(count)
    offsets = branch_offsets(alpha_code)

    metric = np.zeros((count, STATES), dtype=np.int64)
    bits = np.zeros((count, STATES, WIN_PAYLOAD, 2), dtype=np.uint8)
    rel = np.zeros((count, STATES, WIN_PAYLOAD, 2), dtype=np.int64)
    wraps = np.zeros((count, STATES), dtype=np.int64)
    errors = np.zeros((count, STATES), dtype=np.int64)
    slicer = np.zeros(count, dtype=np.int64)
    targets = np.arange(STATES)[None, :]
    flips = 0

    for step in range(WIN_LEN):
        bm, wrap = branch_metrics(samples[:, step], offsets)

        metric, winner, delta = acs_step(metric, bm)

        # EXCHANGE
        new_bits, new_rel = exchange(bits, rel, winner, delta)
        if WIN_HEAD <= step < WIN_HEAD + WIN_PAYLOAD:
            new_bits[:, :, step - WIN_HEAD, :] = SYMBOL_BITS
            new_rel[:, :, step - WIN_HEAD, :] = REL_MAX
        if toggles:
            flips += int(np.count_nonzero(new_bits != bits))
            flips += int(POPCOUNT[new_rel ^ rel].sum())
        bits, rel = new_bits, new_rel

        # PATH COUNTS AND SLICER
        # Release 1.1 compared with a free-running slicer, kept as error_rule "slicer".
        # From release 1.2 a branch counts when its own metric exceeds the smallest from its
        # source, so a tie never counts.
        if error_rule == "nearest":
            own = bm[windows[:, None], winner, targets]
            nearest = bm.min(axis=2)[windows[:, None], winner]
            missed = own > nearest
        elif error_rule == "slicer":
            slicer = np.argmin(bm[windows, slicer, :], axis=1)
            missed = targets != slicer[:, None]
        else:
            raise ValueError(f"unknown error rule {error_rule!r}")
        wraps = wraps[windows[:, None], winner]
        errors = errors[windows[:, None], winner]
        if WIN_HEAD < step <= WIN_HEAD + WIN_PAYLOAD:
            wraps += np.take_along_axis(wrap, winner[:, None, :], axis=1)[:, 0, :] != 0
        if WIN_HEAD <= step < WIN_HEAD + WIN_PAYLOAD:
            errors += missed

    # FINAL LOWERING
    best, best_bits, best_rel = final_lowering(metric, bits, rel)
    best_bits = best_bits.astype(np.int64)
    magnitude = best_rel >> 2
    result = {
        "llr": np.where(best_bits == 0, magnitude, -magnitude),
        "bits": best_bits,
        "wraps": wraps[windows, best],
        "errors": errors[windows, best],
        "metric": metric[windows, best],
    }
    if toggles:
        result["toggles"] = flips
        result["steps"] = count * WIN_LEN
    return result


def scale_llr(raw, scale):
    scale = np.asarray(scale, dtype=np.int64).reshape((-1,) + (1,) * (np.ndim(raw) - 1))
    magnitude = np.minimum(LLR_MAX, (np.abs(raw) * scale + 4) >> 3)
    return np.where(raw < 0, -magnitude, magnitude)


# WINDOWS
def window_samples(stream, index):
    first = WIN_PAYLOAD * index - WIN_HEAD
    picked = np.zeros(WIN_LEN, dtype=np.int64)
    low = max(0, -first)
    picked[low:] = stream[first + low:first + WIN_LEN]
    return picked


def engine_enabled(mask, position):
    column = position % COLS
    engine = position // COLS
    return (mask >> (ENGINES_PER_TILE * column + engine)) & 1 == 1


# LANE
class Lane:
    def __init__(self):
        self.alpha = 0
        self.scale = 8
        self.enable = [ENABLE_ALL, ENABLE_ALL]
        self.segments = []
        self.reset()

    def reset(self):
        self.cycle = 0
        self.stream = []
        self.cut = 0
        self.pointer = [0, 0]
        self.last_launch = [[-ENGINE_BUSY] * ROW_ENGINES for _ in range(ROWS)]
        self.windows = []
        self.segments.append(self.windows)

    def configure(self, alpha, scale, south, north):
        self.alpha = alpha
        self.scale = scale
        self.enable = [south, north]
        self.cycle += IDLE_GAP

    def enables(self, south, north):
        self.enable = [south, north]

    def beat(self, valid, samples):
        if valid:
            self.stream.extend(int(value) for value in samples)
            while WIN_PAYLOAD * self.cut + WIN_LEN - WIN_HEAD <= len(self.stream):
                self.launch(self.cut)
                self.cut += 1
        self.cycle += 1

    def launch(self, index):
        row = index % ROWS
        target = None
        for offset in range(ROW_ENGINES):
            position = (self.pointer[row] + offset) % ROW_ENGINES
            free = self.cycle - self.last_launch[row][position] >= ENGINE_BUSY
            if engine_enabled(self.enable[row], position) and free:
                target = position
                break

        dropped = target is None
        if not dropped:
            self.last_launch[row][target] = self.cycle
            self.pointer[row] = (target + 1) % ROW_ENGINES

        self.windows.append({
            "index": index,
            "row": row,
            "engine": target,
            "cycle": self.cycle,
            "alpha": self.alpha,
            "scale": self.scale,
            "dropped": dropped,
            "samples": window_samples(self.stream, index),
        })


def run_commands(commands, toggles=False, error_rule="nearest"):
    lane = Lane()
    for command in commands:
        if command[0] == "C":
            lane.configure(*command[1:])
        elif command[0] == "E":
            lane.enables(*command[1:])
        elif command[0] == "R":
            lane.reset()
        else:
            lane.beat(command[1], command[2])

    launched = [window for segment in lane.segments for window in segment if not window["dropped"]]
    if launched:
        result = run_engines(np.array([window["samples"] for window in launched]),
                             np.array([window["alpha"] for window in launched]), toggles=toggles,
                             error_rule=error_rule)
        for position, window in enumerate(launched):
            window["raw"] = result["llr"][position]
            window["wraps"] = int(result["wraps"][position])
            window["errors"] = int(result["errors"][position])

    segments = [reassemble(segment) for segment in lane.segments]
    if toggles and launched:
        return segments, result["toggles"], result["steps"]
    return segments


# REASSEMBLY AND COUNTERS
def reassemble(windows):
    symbols = []
    for window in windows:
        if window["dropped"]:
            symbols.append(np.zeros((WIN_PAYLOAD, 2), dtype=np.int64))
        else:
            symbols.append(scale_llr(window["raw"], window["scale"]))
    beats = []
    if symbols:
        stream = np.concatenate(symbols)
        for start in range(0, len(stream) - BEAT_SAMPLES + 1, BEAT_SAMPLES):
            beats.append(stream[start:start + BEAT_SAMPLES])

    counters = (
        min(COUNT_MAX, sum(window.get("wraps", 0) for window in windows)),
        min(COUNT_MAX, sum(window.get("errors", 0) for window in windows)),
        min(COUNT_MAX, sum(window["dropped"] for window in windows)),
    )
    return {"beats": beats, "counters": counters, "windows": windows}


# FILE FORMATS
def pack_samples(samples):
    word = 0
    for position, value in enumerate(samples):
        word |= (int(value) & 63) << (6 * position)
    return f"{word:038x}"


def unpack_samples(text):
    word = int(text, 16)
    return np.array([wrap6((word >> (6 * position)) & 63) for position in range(BEAT_SAMPLES)])


def pack_llr_beat(beat):
    word = 0
    for position, (b1, b0) in enumerate(beat):
        word |= ((int(b1) & 31) << (10 * position + 5)) | ((int(b0) & 31) << (10 * position))
    return f"{word:063x}"


def unpack_llr_beat(text):
    word = int(text, 16)
    beat = np.zeros((BEAT_SAMPLES, 2), dtype=np.int64)
    for position in range(BEAT_SAMPLES):
        for bit, shift in ((0, 5), (1, 0)):
            field = (word >> (10 * position + shift)) & 31
            beat[position, bit] = field - 32 if field & 16 else field
    return beat


def read_stim(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "C":
                commands.append(("C",) + tuple(int(field, 16) for field in fields[1:5]))
            elif fields[0] == "E":
                commands.append(("E",) + tuple(int(field, 16) for field in fields[1:3]))
            elif fields[0] == "R":
                commands.append(("R",))
            elif fields[0] == "B":
                commands.append(("B", int(fields[1], 16), unpack_samples(fields[2])))
            else:
                raise ValueError(f"{path}: unknown line {line.strip()!r}")
    return commands


def stim_lines(commands):
    for command in commands:
        if command[0] == "C":
            yield "C " + " ".join(f"{field:x}" for field in command[1:5])
        elif command[0] == "E":
            yield "E " + " ".join(f"{field:x}" for field in command[1:3])
        elif command[0] == "R":
            yield "R"
        else:
            yield f"B {command[1]:d} {pack_samples(command[2])}"


def exp_lines(segments):
    for number, segment in enumerate(segments):
        if number:
            yield "R"
        for beat in segment["beats"]:
            yield pack_llr_beat(beat)
        yield "K " + " ".join(f"{value:x}" for value in segment["counters"])
