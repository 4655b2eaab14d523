#!/usr/bin/env python3
"""Draw where an ECO changed a routed block: a PNG of its placed cells from the DEF.

    eco_map.py DEF IMAGE --lef CELLS.lef [...] [--prefix eco1_] [--names REGEX] [--title TEXT]

Cells whose names start with the prefix or match the expression (the ECO's own cells) are red, cells of the SLVT
flavour (masters ending in _SL) blue, every other cell light grey, empty rows white. The map
is a picture for the record, not a check. It exits 1 when the DEF has no placed component, or
when a component's master is in none of the LEF files.
"""
import argparse
import re
import sys

import numpy as np

from ir_map import INK, draw_text, write_png

GREY = (200, 200, 200)
RED = (215, 40, 30)
BLUE = (30, 80, 220)
WHITE = (255, 255, 255)
PIXELS_PER_UM = 4


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pending)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the ECO's own cells")
    parser.add_argument("--names", default=None, help="expression for more names of the ECO's cells")
    parser.add_argument("--title", default="", help="line written above the map")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    if die is None or not cells:
        sys.exit(f"{args.def_file}: no die area or no placed component")
    width = int(die[0] * PIXELS_PER_UM) + 1
    height = int(die[1] * PIXELS_PER_UM) + 1
    top = 40
    pixels = np.full((height + top, width, 3), WHITE, dtype=np.uint8)
    counts = {"eco": 0, "slvt": 0, "other": 0}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"{name}: master {master} is in no LEF given")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if name.startswith(args.prefix) or (args.names and re.search(args.names, name)):
            ink, kind = RED, "eco"
        elif master.endswith("_SL"):
            ink, kind = BLUE, "slvt"
        else:
            ink, kind = GREY, "other"
        counts[kind] += 1
        left = int(x * PIXELS_PER_UM)
        right = max(left + 1, int((x + cell_width) * PIXELS_PER_UM))
        lower = int(y * PIXELS_PER_UM)
        upper = max(lower + 1, int((y + cell_height) * PIXELS_PER_UM))
        pixels[top + height - upper:top + height - lower, left:right] = ink
    pixels[top, :] = INK
    pixels[-1, :] = INK
    pixels[top:, 0] = INK
    pixels[top:, -1] = INK
    draw_text(pixels, args.title[: max(1, width // 12)], 4, 4)
    draw_text(pixels, f"RED {counts['eco']} BLUE {counts['slvt']}", 4, 22)
    write_png(args.image, pixels)
    print(f"eco_map: {counts['eco']} ECO cells, {counts['slvt']} SLVT cells, {counts['other']} others")


if __name__ == "__main__":
    main()
