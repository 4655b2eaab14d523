#!/usr/bin/env python3
"""Compare the setup slack of each endpoint in two end-format timing reports.

    endpoint_drops.py BEFORE.txt AFTER.txt MARGIN_PS [VICTIMS.txt]

Each report is report_checks -format end over the registers' data pins, with slacks in ps.
An endpoint of AFTER is a victim when its slack is below BEFORE's worst slack plus MARGIN_PS
and at least 0.5 ps below its own slack in BEFORE (an endpoint missing from BEFORE counts as
the report's limit, 60 ps). Endpoints of the patch (names with eco1 or error_count) are left
out. The script prints the worst slack of both, the number of victims and the largest drops,
and writes the victims' pin names to VICTIMS.txt when given.

It is an analysis aid for ECO records, not a check. It exits 1 when a report has no endpoint.
"""
import re
import sys

ROW = re.compile(r"(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)")


def endpoints(path):
    slacks = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    before = endpoints(sys.argv[1])
    after = endpoints(sys.argv[2])
    margin = float(sys.argv[3])
    worst = min(before.values())
    patch = lambda name: "eco1" in name or "error_count" in name
    drops = sorted((slack - before.get(name, 60.0), name, slack)
                   for name, slack in after.items() if not patch(name))
    victims = [name for drop, name, slack in drops if slack < worst + margin and drop <= -0.5]
    print(f"worst slack before {worst:.2f} ps, after {min(after.values()):.2f} ps")
    print(f"{sum(1 for s in after.values() if s < worst)} endpoints below the worst before; "
          f"{len(victims)} below it plus {margin:g} ps that lost 0.5 ps or more")
    for drop, name, slack in drops[:5]:
        print(f"  {drop:+7.2f} ps to {slack:7.2f} ps  {name}")
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as handle:
            handle.write("".join(name + "\n" for name in victims))


if __name__ == "__main__":
    main()
