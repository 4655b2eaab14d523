#!/usr/bin/env python3
"""List the nets that an ECO routed and that couple to the nets of a set of timing paths.

    coupling.py PATHS.rpt BEFORE.def AFTER.def AFTER.spef MIN_FF AGGRESSORS.txt CLOCKS.txt

PATHS.rpt is a path report with the nets named (report_checks -fields {net}); every net on it,
launch and capture clock included, is a victim. A net counts as routed by the ECO when its
DEF text (pins and wiring) differs between BEFORE.def and AFTER.def, or when it is new.
AFTER.spef must keep its coupling capacitors (an extraction without -for_timing, such as the
sign-off's own). The script writes to AGGRESSORS.txt every routed net whose coupling to any
one victim is at least MIN_FF femtofarads, and to CLOCKS.txt every routed clock net (USE
CLOCK), and prints a summary with the largest aggressors.

It is an analysis aid for ECO records, not a check. It exits 1 when the report has no path, a
victim net is missing from the SPEF, the SPEF has no coupling capacitors for the victims, or a
DEF has no NETS section.
"""
import collections
import hashlib
import re
import sys


def def_nets(path):
    """Hash of each regular net's DEF text, by unescaped name, and the clock nets."""
    out = {}
    clocks = set()
    seen = False
    with open(path) as handle:
        inside = False
        name = None
        digest = None
        for line in handle:
            if line.startswith("NETS "):
                inside = seen = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                digest = hashlib.sha1()
            if name:
                digest.update(text.encode())
                if "+ USE CLOCK" in text:
                    clocks.add(name.replace("\\", ""))
                if text.endswith(";"):
                    out[name.replace("\\", "")] = digest.hexdigest()
                    name = None
    if not seen:
        sys.exit(f"{path}: no NETS section")
    return out, clocks


def spef_coupling(path, victims):
    """Coupling in fF between each victim and each other net, and the victims found."""
    names = {}
    coupling = collections.Counter()
    found = set()
    scale = None
    with open(path) as handle:
        lines = iter(handle)
        line = ""
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            if line.startswith("*NAME_MAP"):
                break
        if scale is None:
            sys.exit(f"{path}: no *C_UNIT before *NAME_MAP")
        for line in lines:
            if line.startswith("*D_NET"):
                break
            words = line.split(None, 1)
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].strip().replace("\\", "")

        def net_of(node):
            key = node.split(":")[0]
            return names.get(key, key.replace("\\", ""))

        current = None
        in_caps = False
        while line:
            if line.startswith("*D_NET"):
                current = net_of(line.split()[1])
                in_caps = False
                if current in victims:
                    found.add(current)
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            elif in_caps and current in victims:
                words = line.split()
                if len(words) == 4:
                    first, second = net_of(words[1]), net_of(words[2])
                    other = second if first == current else first
                    if other != current:
                        coupling[(other, current)] += scale * float(words[3])
            line = next(lines, "")
    return coupling, found


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    report, before_def, after_def, spef, min_ff, out, clock_out = sys.argv[1:]
    text = open(report).read()
    if "Startpoint" not in text:
        sys.exit(f"{report}: no path")
    victims = set(re.findall(r"^\s+(\S+) \(net\)", text, re.M))
    if not victims:
        sys.exit(f"{report}: no net names (report with -fields {{net}})")
    before, _ = def_nets(before_def)
    after, clocks = def_nets(after_def)
    routed = {name for name, digest in after.items() if before.get(name) != digest}
    coupling, found = spef_coupling(spef, victims)
    missing = victims - found
    if missing:
        sys.exit(f"{spef}: {len(missing)} victim nets missing, such as {sorted(missing)[0]}")
    if not coupling:
        sys.exit(f"{spef}: no coupling capacitors on the victims")
    limit = float(min_ff)
    chosen = collections.Counter()
    for (other, _victim), value in coupling.items():
        if other in routed and value >= limit:
            chosen[other] += value
    with open(out, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(chosen)))
    with open(clock_out, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(routed & clocks)))
    print(f"{len(victims)} victim nets on {text.count('Startpoint')} paths; {len(routed)} nets routed by the ECO")
    print(f"{len(routed & clocks)} of them are clock nets")
    print(f"{len(chosen)} of them couple at least {limit} fF to a victim, {sum(chosen.values()):.2f} fF in all")
    for name, value in chosen.most_common(10):
        print(f"  {value:6.3f} fF  {name}")


if __name__ == "__main__":
    main()
