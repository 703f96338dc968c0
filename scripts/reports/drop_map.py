#!/usr/bin/env python3
"""Static drop map of one rail: the worst drop in each square of the outline."""
import argparse
import csv
import gzip
import subprocess
import sys
import tempfile

import numpy


def read_drops(path, net, supply):
    opener = gzip.open if path.endswith(".gz") else open
    points = []
    with opener(path, "rt") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"drop_map: no node voltages in {path}")
    return points


# blue (no drop) through green and yellow to red (the scale's top)
def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.4, (30, 170, 70)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=float, required=True, help="outline width, um")
    parser.add_argument("--height", type=float, required=True, help="outline height, um")
    parser.add_argument("--bin", type=float, default=1.0, help="square size, um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in red")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per square")
    parser.add_argument("--title", default="", help="printed with the figures")
    args = parser.parse_args()

    points = read_drops(args.voltages, args.net, args.supply)
    columns = int(numpy.ceil(args.width / args.bin))
    rows = int(numpy.ceil(args.height / args.bin))
    worst = numpy.full((rows, columns), -1.0)
    for x, y, drop in points:
        column = min(max(int(x / args.bin), 0), columns - 1)
        row = min(max(int(y / args.bin), 0), rows - 1)
        worst[row, column] = max(worst[row, column], drop)

    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            if worst[row, column] >= 0:
                image[rows - 1 - row, column] = colour(worst[row, column] * 1000.0 / args.scale_mv)
    image = image.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)

    peak = max(drop for _, _, drop in points) * 1000.0
    caption = f"{args.title} {args.net} worst {peak:.2f} mV, red at {args.scale_mv:.2f} mV".strip()
    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        ppm.write(image.tobytes())
        ppm.flush()
        subprocess.run(["convert", ppm.name, "-strip", args.png], check=True)
    print(f"drop_map: {args.png}: {caption}")


if __name__ == "__main__":
    main()
