#!/usr/bin/env python3
import re
import sys

EVENT = re.compile(r"^EVENT (\S+) trials (\d+) worst (\S+) ns in trial \d+ bound (\S+) ns$")
EDGE = re.compile(r"^EDGE (\S+) trials (\d+) min (-?\d+) max (-?\d+) range (\d+) to (\d+|-)$")
POWER_UP = re.compile(r"^POWER_UP (\S+) starts (\d+) failed (\d+)$")


def main(paths):
    events = {}
    edges = {}
    orders = {}
    problems = []

    # RUNS
    for path in paths:
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        if "CROSSING TIMING PASS" not in lines:
            problems.append(f"{path}: no CROSSING TIMING PASS")
        found = 0
        for line in lines:
            match = EVENT.match(line)
            if match:
                found += 1
                name, trials, worst, bound = match[1], int(match[2]), float(match[3]), float(match[4])
                total = events.setdefault(name, {"trials": 0, "worst": None, "bound": bound})
                if total["bound"] != bound:
                    problems.append(f"{path}: {name} has bound {bound} ns, another run {total['bound']} ns")
                if trials:
                    total["trials"] += trials
                    total["worst"] = worst if total["worst"] is None else max(total["worst"], worst)
                continue
            match = EDGE.match(line)
            if match:
                name, trials, low, high = match[1], int(match[2]), int(match[5]), match[6]
                total = edges.setdefault(name, {"trials": 0, "min": None, "max": None, "low": low, "high": high})
                if (total["low"], total["high"]) != (low, high):
                    problems.append(f"{path}: {name} has range {low} to {high}, another run {total['low']} to {total['high']}")
                if trials:
                    total["trials"] += trials
                    total["min"] = int(match[3]) if total["min"] is None else min(total["min"], int(match[3]))
                    total["max"] = int(match[4]) if total["max"] is None else max(total["max"], int(match[4]))
                continue
            match = POWER_UP.match(line)
            if match:
                found += 1
                total = orders.setdefault(match[1], {"starts": 0, "failed": 0})
                total["starts"] += int(match[2])
                total["failed"] += int(match[3])
        if found == 0:
            problems.append(f"{path}: no event or power-up lines")

    if not paths:
        problems.append("no runs given")

    # TABLES
    if events:
        print(f"{'event':24} {'trials':>8} {'worst ns':>9} {'bound ns':>9}")
    for name, total in events.items():
        worst = "-" if total["worst"] is None else f"{total['worst']:.1f}"
        print(f"{name:24} {total['trials']:8d} {worst:>9} {total['bound']:9.1f}")
        if total["worst"] is None:
            problems.append(f"{name}: never measured")
        elif total["worst"] > total["bound"]:
            problems.append(f"{name}: worst {total['worst']:.3f} ns over the {total['bound']} ns bound")

    if edges:
        print(f"\n{'hold edge':24} {'trials':>8} {'min':>5} {'max':>5} {'range':>9}")
    for name, total in edges.items():
        span = f"{total['low']} to {total['high']}"
        if total["min"] is None:
            print(f"{name:24} {0:8d} {'-':>5} {'-':>5} {span:>9}")
            problems.append(f"{name}: never measured")
            continue
        print(f"{name:24} {total['trials']:8d} {total['min']:5d} {total['max']:5d} {span:>9}")
        if total["min"] < total["low"] or (total["high"] != "-" and total["max"] > int(total["high"])):
            problems.append(f"{name}: edges {total['min']} to {total['max']} outside {span}")

    if orders:
        print(f"\n{'power-up order':24} {'starts':>8} {'failed':>8}")
    for name, total in orders.items():
        print(f"{name:24} {total['starts']:8d} {total['failed']:8d}")
        if total["starts"] == 0:
            problems.append(f"{name}: no power-up start")
        elif total["failed"]:
            problems.append(f"{name}: {total['failed']} of {total['starts']} power-up starts failed")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"crossing timing: {len(paths)} runs, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
