#!/usr/bin/env python3
import re
import sys

EVENT = re.compile(r"^EVENT (\S+) trials (\d+) worst (\S+) ns in trial \d+ bound (\S+) ns$")


def main(paths):
    events = {}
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
            if not match:
                continue
            found += 1
            name, trials, worst, bound = match[1], int(match[2]), float(match[3]), float(match[4])
            total = events.setdefault(name, {"trials": 0, "worst": None, "bound": bound})
            if total["bound"] != bound:
                problems.append(f"{path}: {name} has bound {bound} ns, another run {total['bound']} ns")
            if trials:
                total["trials"] += trials
                total["worst"] = worst if total["worst"] is None else max(total["worst"], worst)
        if found == 0:
            problems.append(f"{path}: no event lines")

    if not paths:
        problems.append("no runs given")

    # TABLE
    print(f"{'event':24} {'trials':>8} {'worst ns':>9} {'bound ns':>9}")
    for name, total in events.items():
        worst = "-" if total["worst"] is None else f"{total['worst']:.1f}"
        print(f"{name:24} {total['trials']:8d} {worst:>9} {total['bound']:9.1f}")
        if total["worst"] is None:
            problems.append(f"{name}: never measured")
        elif total["worst"] > total["bound"]:
            problems.append(f"{name}: worst {total['worst']:.3f} ns over the {total['bound']} ns bound")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"crossing timing: {len(paths)} runs, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
