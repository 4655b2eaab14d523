import argparse
import csv
import struct
import sys
import zlib

import numpy as np

# COLOUR SCALE
# Dark blue at no drop through green and yellow to red at the limit; beyond it, magenta.
STOPS = [0.0, 0.25, 0.5, 0.75, 1.0]
COLOURS = np.array([(20, 30, 110), (30, 110, 200), (40, 170, 90), (240, 210, 40), (220, 40, 30)])
OVER = (200, 0, 200)
EMPTY = (255, 255, 255)
SCALE = 4


def read_drops(path, supply):
    """Drop in volts at each node of the voltage file, with its position in um."""
    xs, ys, volts = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (KeyError, ValueError):
                continue
    if not volts:
        sys.exit("ir_map: no voltages in %s" % path)
    volts = np.array(volts)
    if supply is None:
        supply = volts.max() if volts.mean() > volts.max() / 2 else 0.0
    return np.array(xs), np.array(ys), np.abs(volts - supply), supply


def colour(fraction):
    if fraction > 1.0:
        return OVER
    return tuple(int(round(np.interp(fraction, STOPS, COLOURS[:, channel]))) for channel in range(3))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the static drop analysis")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, help="supply in volts (default: the highest node of a power net, 0 for ground)")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent of the supply shown as full scale")
    parser.add_argument("--percent-of", type=float, help="supply in volts that percentages refer to (default --supply)")
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every drop, such as 1.25 for the power margin")
    args = parser.parse_args()

    xs, ys, drops, supply = read_drops(args.voltages, args.supply)
    reference = args.percent_of or supply or args.supply
    if not reference:
        sys.exit("ir_map: give --percent-of for a ground net")
    drops = drops * args.scale * 100.0 / reference

    # WORST DROP PER CELL OF THE MAP
    columns = int(np.ceil((xs.max() - xs.min()) / args.bin)) + 1
    rows = int(np.ceil((ys.max() - ys.min()) / args.bin)) + 1
    column = ((xs - xs.min()) / args.bin).astype(int)
    row = ((ys - ys.min()) / args.bin).astype(int)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drops)

    # IMAGE
    # North is up, so the rows are written from the top of the die down. A bar on the right
    # runs from no drop at the bottom to the limit at the top.
    bar = 6
    pixels = np.zeros((rows, columns + 2 + bar, 3))
    pixels[:, :, :] = EMPTY
    for index_row in range(rows):
        for index_column in range(columns):
            value = worst[index_row, index_column]
            if value >= 0:
                pixels[rows - 1 - index_row, index_column] = colour(value / args.limit)
    for index_row in range(rows):
        pixels[rows - 1 - index_row, columns + 2:] = colour(index_row / max(rows - 1, 1))
    pixels = np.repeat(np.repeat(pixels, SCALE, axis=0), SCALE, axis=1)
    write_png(args.image, pixels)

    peak = np.argmax(drops)
    print("ir_map: worst %.3f%% of %.3f V at (%.1f, %.1f) um, mean %.3f%%, full scale %.2f%%, %d nodes"
          % (drops[peak], reference, xs[peak], ys[peak], drops.mean(), args.limit, len(drops)))


if __name__ == "__main__":
    main()
