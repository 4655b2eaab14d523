#!/usr/bin/env python3
"""Write the edits of a functional ECO as Tcl data, from two synthesized netlists.

The fan-in cone of every register whose name matches a target pattern is taken from the new
netlist, cut at registers, ports and constants. Registers of the old netlist that the new one
lacks are listed for removal, and registers that only the new one has must be targets.
"""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            port = PORT.match(line)
            if port and current is None:
                kind, high, low, name = port.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = kind
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (clean(match.group(2)), match.group(1), {})
                continue
            for pin, net in PIN.findall(line):
                current[2][pin] = clean(net)
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
    return cells, ports


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_netlist")
    parser.add_argument("old_netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", nargs="+", required=True, help="regular expressions of register names")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, ports = read_netlist(args.new_netlist)
    old_cells, _ = read_netlist(args.old_netlist)

    def outputs(name):
        master, pins = cells[name]
        return [pin for pin in pins if directions.get((master, pin)) == "OUTPUT"]

    driver = {}
    for name, (master, pins) in cells.items():
        for pin in outputs(name):
            driver[pins[pin]] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    patterns = [re.compile(pattern) for pattern in args.target]
    targets = sorted(name for name in registers if any(p.search(name) for p in patterns))
    added = registers - old_registers
    removed = sorted(old_registers - registers)
    if not added <= set(targets):
        sys.exit(f"eco_cones: new registers outside the targets: {sorted(added - set(targets))[:5]}")
    if not targets:
        sys.exit("eco_cones: no register matches the targets")

    # CONES
    cone = []
    seen = set()
    boundary = {}
    work = [cells[name][1]["D"] for name in targets]
    while work:
        net = work.pop()
        if net in boundary or net in seen:
            continue
        if re.fullmatch(r"\d+'[hb][01]+", net):
            boundary[net] = ("const", str(int(net.split("'")[1][1:], 2 if "'b" in net else 16) & 1))
            continue
        if net in ports:
            if ports[net] != "input":
                sys.exit(f"eco_cones: cone reads output port {net}")
            boundary[net] = ("port", net)
            continue
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        source, pin = driver[net]
        master, pins = cells[source]
        if is_register(master):
            boundary[net] = ("reg", source)
            continue
        if master.startswith("ICG"):
            sys.exit(f"eco_cones: cone reaches the clock gate {source}")
        seen.add(net)
        cone.append(source)
        for input_pin, input_net in pins.items():
            if directions.get((master, input_pin)) == "INPUT":
                work.append(input_net)
    cone = sorted(set(cone))

    # NAMES
    # Cone cells and the nets between them take the patch's prefix; nets at the cut keep the
    # register, port or constant that drives them.
    cell_names = {name: f"{args.prefix}c{index:05d}" for index, name in enumerate(cone)}
    net_names = {}
    for index, net in enumerate(sorted(seen)):
        net_names[net] = f"{args.prefix}n{index:05d}"

    def reference(net):
        if net in net_names:
            return ["net", net_names[net]]
        return list(boundary[net])

    def word(text):
        return "{" + text + "}"

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_cones.py from {args.new_netlist}\n")
        handle.write("set eco_cells {\n")
        for name in cone:
            master, pins = cells[name]
            connections = " ".join(f"{word(pin)} {word(' '.join(reference(net)))}"
                                   for pin, net in sorted(pins.items())
                                   if net in net_names or net in boundary)
            handle.write(f"    {{{word(cell_names[name])} {word(master)} {word(name)} {word(connections)}}}\n")
        handle.write("}\n")
        handle.write("set eco_targets {\n")
        for name in targets:
            master = cells[name][0]
            state = "added" if name in added else "kept"
            handle.write(f"    {{{word(name)} {word(master)} {state} {word(' '.join(reference(cells[name][1]['D'])))}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in removed:
            handle.write(f"    {word(name)}\n")
        handle.write("}\n")

    masters = Counter(cells[name][0] for name in cone)
    print(f"eco_cones: {len(targets)} target registers ({len(added)} new), {len(removed)} removed, "
          f"{len(cone)} cone cells, {len(boundary)} cut nets")
    print("eco_cones: cone cells by master: " + ", ".join(f"{m} {n}" for m, n in masters.most_common(8)))


if __name__ == "__main__":
    main()
