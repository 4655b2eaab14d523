import argparse
import glob
import json
import os
import sys

import klayout.db as db


# The deck's report names no window. Each run keeps the GDS of every window it checked, with
# the shapes that touch the window, so the common box of the layers' shapes marks the window.
# Shapes longer than a window (rails, straps, the outline) are kept whole, so layers whose box
# is larger than 30 um either way are left out. Where the rest share no box, the box of all of
# them serves instead. Either way the same window gives the same box in every draw.
def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    common = None
    whole = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        if layer_box.width() > 30.0 or layer_box.height() > 30.0:
            continue
        common = layer_box if common is None else common & layer_box
        whole = layer_box if whole is None else whole + layer_box
    if whole is None:
        raise ValueError(f"{path}: no layer with shapes within 30 um")
    return common if not common.empty() else whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders of the drc check, LABEL=FOLDER")
    args = parser.parse_args()

    seen = set()
    failed = False
    print(f"{'draw':<14} {'windows':>8} {'new':>6} {'markers':>8} {'stock':>8}  verdict")
    for entry in args.runs:
        label, _, folder = entry.rpartition("=")
        label = label or os.path.basename(folder.rstrip("/"))
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        figures = check["figures"]
        markers = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            sys.exit(f"{folder}: no window GDS files")
        boxes = {tuple(round(value, 1) for value in (box.center().x, box.center().y))
                 for box in map(window_box, files)}
        if len(boxes) != len(files):
            sys.exit(f"{folder}: {len(files)} windows give only {len(boxes)} distinct boxes")
        new = len(boxes - seen)
        seen |= boxes
        print(f"{label:<14} {len(files):>8} {new:>6} {markers:>8} {stock:>8}  {check['status']}")
        failed |= check["status"] != "pass" or markers != 0
    print(f"windows checked at least once: {len(seen)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
