#!/usr/bin/env python3
"""Use of one routing layer by the global routes, read from a route guide
file (as the router writes it with write_guides), on a coarse map.

Each guide box on the layer takes one track in every gcell it covers. The
use of a map cell is the tracks taken in its gcells over the tracks that the
layer's pitch gives them, blockages not counted, so it reads low where a
macro or a reserved stripe blocks the layer. Prints the map, north at the
top, with the use in tenths (0 to 9, + for 100% and over), and the mean and
peak use inside each named box.
Usage: guide_usage.py GUIDES --layer M6 --pitch 0.064 --horizontal
       --die W H [--cell 5] [--box NAME=X0,Y0,X1,Y1 ...]
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="track pitch in um")
    parser.add_argument("--horizontal", action="store_true", help="the layer's tracks run east to west")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"))
    parser.add_argument("--cell", type=float, default=5.0, help="map cell in um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--box", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1")
    args = parser.parse_args()

    boxes = []
    gcell = None
    for number, line in enumerate(open(args.guides), 1):
        words = line.split()
        if len(words) == 5 and words[4].startswith("M"):
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                sys.exit(f"guide_usage: unparsed line {number}: {line.rstrip()}")
            size = min(x1 - x0, y1 - y0)
            gcell = size if gcell is None else min(gcell, size)
            if words[4] == args.layer:
                boxes.append((x0, y0, x1, y1))
        elif len(words) not in (0, 1):
            sys.exit(f"guide_usage: unparsed line {number}: {line.rstrip()}")
    if not boxes or not gcell:
        sys.exit(f"guide_usage: no guide on {args.layer} in {args.guides}")

    # tracks taken in each gcell
    taken = collections.Counter()
    for x0, y0, x1, y1 in boxes:
        for gx in range(x0 // gcell, (x1 + gcell - 1) // gcell):
            for gy in range(y0 // gcell, (y1 + gcell - 1) // gcell):
                taken[gx, gy] += 1
    capacity = gcell / args.dbu / args.pitch
    gcells_x = int(args.die[0] * args.dbu // gcell) + 1
    gcells_y = int(args.die[1] * args.dbu // gcell) + 1

    def use_in(x0, y0, x1, y1):
        values = []
        for gx in range(int(x0 * args.dbu // gcell), int(x1 * args.dbu // gcell)):
            for gy in range(int(y0 * args.dbu // gcell), int(y1 * args.dbu // gcell)):
                values.append(taken.get((gx, gy), 0) / capacity)
        return values

    columns = int(args.die[0] // args.cell) + 1
    rows = int(args.die[1] // args.cell) + 1
    print(f"{args.layer} use by the global routes, {args.cell:g} um cells, "
          f"{capacity:.1f} tracks a gcell of {gcell / args.dbu:.3f} um, north at the top")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            values = use_in(column * args.cell, row * args.cell, (column + 1) * args.cell, (row + 1) * args.cell)
            use = sum(values) / len(values) if values else 0.0
            line += "+" if use >= 1.0 else str(int(use * 10))
        print(f"{row * args.cell:7.1f} {line}")
    for entry in args.box:
        name, coordinates = entry.split("=")
        values = use_in(*(float(value) for value in coordinates.split(",")))
        if not values:
            sys.exit(f"guide_usage: box {name} holds no gcell")
        print(f"{args.layer} in {name}: mean {100 * sum(values) / len(values):.1f}%, "
              f"peak gcell {100 * max(values):.0f}%")


if __name__ == "__main__":
    main()
