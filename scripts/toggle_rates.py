#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import pathlib
import re
import sys

GROUPS = ["decision", "reliability", "path_metric", "gate_enable", "register"]
LABELS = {
    "decision": "decision bits",
    "reliability": "reliabilities",
    "path_metric": "path metrics",
    "gate_enable": "clock-gate enables",
    "register": "all registers",
}


# RTL REGISTERS AND INSTANCES
def read_rtl(paths):
    """Per module, the names assigned in its always_ff blocks and its instances by name."""
    texts = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            texts[name] = text

    modules = {}
    for name, text in texts.items():
        flops = set()
        for start in re.finditer(r"\balways_ff\b", text):
            depth = 0
            for line in text[start.end():].splitlines():
                assigned = re.match(r"\s*(\w+)\s*(\[[^\]]*\]\s*)*<=", line)
                if assigned:
                    flops.add(assigned.group(1))
                depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
                if depth <= 0 and re.search(r"\bend\b|;", line):
                    break
        instances = {}
        for other in texts:
            pattern = r"\b%s\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(" % other
            for instance in re.findall(pattern, text):
                instances[instance] = other
        modules[name] = {"flops": flops, "instances": instances}
    return modules


# SIGNAL SELECTION
def classify(modules, module, scope, name):
    """Group of one variable, with its tile and engine, or None."""
    if module == "mlse_exchange" and name == "survivor_bit":
        group = "decision"
    elif module == "mlse_exchange" and name == "reliability":
        group = "reliability"
    elif module == "mlse_acs" and name == "path_metric":
        group = "path_metric"
    elif module == "clock_gate" and name == "enable":
        group = "gate_enable"
    elif name in modules[module]["flops"]:
        group = "register"
    else:
        return None
    tile = engine = None
    for part in scope:
        found = re.fullmatch(r"g_tile\[(\d+)\]", part)
        if found:
            tile = int(found.group(1))
        found = re.fullmatch(r"g_engine\[(\d+)\]", part)
        if found:
            engine = int(found.group(1))
    return tile, engine, group


# VCD
def read_vcd(path, modules, dut, top_module):
    dut_scope = tuple(dut.split("."))
    scope, types = [], []
    selected = collections.defaultdict(list)   # id -> [(key, width)]
    widths = collections.Counter()             # key -> bits
    probes = {}                                # clock and valids by id
    code_widths = {}                           # id -> bits of the variable
    probe_names = {dut_scope + ("lane_clk",): "clock", dut_scope + ("smp_valid",): "smp_valid",
                   dut_scope + ("llr_valid",): "llr_valid"}

    stream = open(path)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            parent = types[-1] if types else None
            scope.append(words[2])
            if tuple(scope) == dut_scope:
                types.append(top_module)
            elif parent is None:
                types.append(None)
            else:
                types.append(modules[parent]["instances"].get(words[2], parent))
        elif words[0] == "$upscope":
            scope.pop()
            types.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            code_widths[code] = width
            if tuple(scope + [name]) in probe_names:
                probes[code] = probe_names[tuple(scope + [name])]
            if not types or types[-1] is None or "[" in name:
                continue
            key = classify(modules, types[-1], tuple(scope), name)
            if key and scope[-1] == "u_rows_gate":
                probes[code] = ("rows",) + key[:2]
            if key:
                selected[code].append((key, width))
                widths[key] += width
        elif words[0] == "$enddefinitions":
            break
    if "clock" not in probes.values():
        sys.exit("toggle_rates: no %s.lane_clk in %s" % (dut, path))
    if not widths:
        sys.exit("toggle_rates: no register of %s found in %s" % (dut, path))

    values = {}
    counts = collections.defaultdict(collections.Counter)   # key -> time -> toggles
    events = collections.defaultdict(list)                  # probe -> [(time, value)]
    time = 0
    for line in stream:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            continue
        if head in "01xzXZ":
            text, code = line[0], line[1:].strip()
        elif head in "bB":
            text, code = line[1:].split()
        else:
            continue
        if code not in selected and code not in probes:
            continue
        # A vector's value may leave out its leading digits: VCD extends a 0 or 1 on the left
        # with 0, and an x or z with itself.
        text = text.lower()
        width = code_widths.get(code, len(text))
        if len(text) < width:
            text = text.rjust(width, "0" if text[0] == "1" else text[0])
        known = int(text.replace("0", "1").replace("x", "0").replace("z", "0"), 2)
        value = int(text.replace("x", "0").replace("z", "0"), 2)
        if code in probes:
            events[probes[code]].append((time, value if known else None))
        if code in values:
            old_value, old_known = values[code]
            toggles = bin((old_value ^ value) & old_known & known).count("1")
            if toggles:
                for key, _ in selected[code]:
                    counts[key][time] += toggles
        values[code] = (value, known)
    return widths, counts, events, time


# WINDOWS
def rising(events):
    edges, previous = [], None
    for time, value in events:
        if value == 1 and previous == 0:
            edges.append(time)
        previous = value
    return edges


def windows(events, end):
    clock = rising(events["clock"])
    smp_high = [time for time, value in events["smp_valid"] if value == 1]
    llr_low = [time for time, value in events["llr_valid"] if value == 0]
    run = (0, end)
    if not smp_high or not llr_low:
        sys.exit("toggle_rates: no streaming in this run")
    stream = (smp_high[0], llr_low[-1])
    result = {}
    for name, (start, stop) in (("run", run), ("stream", stream)):
        cycles = bisect.bisect_right(clock, stop) - bisect.bisect_left(clock, start)
        result[name] = (start, stop, cycles)
    return result


def exchange_steps(counts, events, spans):
    """Per engine, the share of its exchange steps while streaming in which its survivor
    bits and its reliabilities change."""
    clock = rising(events["clock"])
    start, stop, _ = spans["stream"]
    shares = {}
    for probe, changes in events.items():
        if probe[0] != "rows":
            continue
        times = [time for time, _ in changes]
        steps = []
        for edge in clock:
            if start <= edge <= stop:
                before = bisect.bisect_left(times, edge) - 1
                if before >= 0 and changes[before][1] == 1:
                    steps.append(edge)
        engine = probe[1:]
        shares[engine] = tuple(
            sum(1 for edge in steps if counts[engine + (group,)][edge]) / max(len(steps), 1)
            for group in ("decision", "reliability"))
    return shares


def rates(widths, counts, spans):
    """Toggles per bit per lane cycle for each key and window."""
    table = {}
    for key, bits in widths.items():
        for name, (start, stop, cycles) in spans.items():
            toggles = sum(count for time, count in counts[key].items() if start <= time <= stop)
            table[key, name] = (toggles, bits, cycles)
    return table


def pooled(table, keys, window):
    toggles = sum(table[key, window][0] for key in keys)
    bits = sum(table[key, window][1] for key in keys)
    cycles = table[keys[0], window][2]
    return toggles / (bits * cycles)


# LEVELS
def summary(table, widths, tile):
    """Rows of (level, group, overall, lowest engine, highest engine) per window."""
    rows = []
    for level in ("tile", "top"):
        for group in GROUPS:
            if level == "tile":
                keys = [key for key in widths if key[0] == tile and key[2] == group]
            else:
                keys = [key for key in widths if key[2] == group]
            if not keys:
                continue
            engines = sorted({key[:2] for key in keys if key[1] is not None})
            for window in ("run", "stream"):
                overall = pooled(table, keys, window)
                per_engine = [pooled(table, [key for key in keys if key[:2] == engine], window)
                              for engine in engines]
                low = min(per_engine) if per_engine else None
                high = max(per_engine) if per_engine else None
                rows.append((level, group, window, overall, low, high))
        if level == "top":
            for group in ("gate_enable", "register"):
                keys = [key for key in widths if key[0] is None and key[2] == group]
                for window in ("run", "stream"):
                    rows.append(("top own", group, window, pooled(table, keys, window), None, None))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Toggle rates of register groups from VCD files.")
    parser.add_argument("runs", nargs="+", help="NAME=FILE.vcd")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="design description whose RTL files name the registers")
    parser.add_argument("--dut", default="mlse_tb.dut")
    parser.add_argument("--top", default="mlse_top")
    parser.add_argument("--tile", type=int, default=0)
    parser.add_argument("--detail", type=pathlib.Path, help="per-engine rates as TSV")
    parser.add_argument("--check", metavar="STRONG,WEAK",
                        help="fail unless every group of run STRONG toggles at least as often as in WEAK")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    modules = read_rtl(arguments.design.parent / path for path in design["files"])
    if arguments.top not in modules:
        sys.exit("toggle_rates: no module %s in the RTL" % arguments.top)

    results, details = {}, []
    for run in arguments.runs:
        name, path = run.split("=", 1)
        widths, counts, events, end = read_vcd(path, modules, arguments.dut, arguments.top)
        spans = windows(events, end)
        table = rates(widths, counts, spans)
        results[name] = summary(table, widths, arguments.tile)
        for (key, window), (toggles, bits, cycles) in sorted(table.items(), key=str):
            details.append((name, window, key[0], key[1], key[2], toggles, bits, cycles))
        print("%s: %s lane cycles in the run, %s while streaming" % (name, spans["run"][2], spans["stream"][2]))
        shares = exchange_steps(counts, events, spans)
        for level, engines in (("tile", [key for key in shares if key[0] == arguments.tile]), ("top", list(shares))):
            print("%s: %s exchange steps with a change, lowest engine: survivor bits %.3f, reliabilities %.3f" % (
                name, level, min(shares[key][0] for key in engines), min(shares[key][1] for key in engines)))

    # TABLE
    names = list(results)
    print("\n%-8s %-20s %-7s" % ("level", "group", "window") + "".join(" %22s" % name for name in names))
    for index, row in enumerate(results[names[0]]):
        level, group, window = row[:3]
        cells = []
        for name in names:
            overall, low, high = results[name][index][3:]
            text = "%.3f" % overall
            if low is not None:
                text += " (%.3f-%.3f)" % (low, high)
            cells.append(" %22s" % text)
        print("%-8s %-20s %-7s" % (level, LABELS[group], window) + "".join(cells))

    if arguments.detail:
        with open(arguments.detail, "w") as handle:
            handle.write("run\twindow\ttile\tengine\tgroup\ttoggles\tbits\tcycles\trate\n")
            for name, window, tile, engine, group, toggles, bits, cycles in details:
                handle.write("%s\t%s\t%s\t%s\t%s\t%d\t%d\t%d\t%.4f\n" % (
                    name, window, "" if tile is None else tile, "" if engine is None else engine,
                    group, toggles, bits, cycles, toggles / (bits * cycles)))

    # COMPARISON
    if arguments.check:
        strong, weak = arguments.check.split(",")
        losses = []
        for mine, other in zip(results[strong], results[weak]):
            for position, label in ((3, "overall"), (4, "lowest engine")):
                if mine[position] is not None and mine[position] < other[position]:
                    losses.append("%s %s %s %s: %.3f below %.3f" % (
                        mine[0], LABELS[mine[1]], mine[2], label, mine[position], other[position]))
        for loss in losses:
            print("LOWER " + loss)
        if losses:
            sys.exit(1)
        print("%s toggles at least as often as %s in every group" % (strong, weak))


if __name__ == "__main__":
    main()
