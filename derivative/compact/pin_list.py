#!/usr/bin/env python3
"""Writes release 1.7's pin list from release 1.4's.

Release 1.4's pins (the 1.2 GHz grade's list, from release 1.2's final DEF)
keep their edge, layer, size and order. The compact die is 22.464 um
narrower and 14.04 um lower, so:
  - west edge (input stream, below the K group): each pin moves down by
    14.016 um, the height lost rounded down to the M4 track pitch of
    0.048 um, so the stream ends as far below the K group as in release 1.4;
  - east edge (output stream, below the V group): each pin keeps its height
    and moves onto the new east edge;
  - south edge: each pin moves west by 11.232 um, half the width lost and a
    whole number of M5 tracks, so the groups keep their place about the
    centre.
Usage: pin_list.py RELEASE_1_4_LIST OUTPUT
"""
import sys

DIE_WIDTH_14 = 210.384
DIE_WIDTH = 187.92
WEST_DOWN = 14.016
SOUTH_WEST = 11.232
TRACK = 0.048


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    for shift in (WEST_DOWN, SOUTH_WEST):
        if abs(shift / TRACK - round(shift / TRACK)) > 1e-6:
            sys.exit(f"pin_list: shift {shift} is no whole number of tracks")
    lines = [
        "# signal pins: name, layer, centre x and y, width and height (um); written by",
        "# derivative/compact/pin_list.py from the 1.2 GHz grade's list, release 1.4's pins",
    ]
    edges = {"west": 0, "east": 0, "south": 0}
    for number, line in enumerate(open(source), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"pin_list: unparsed line {number} of {source}: {line.rstrip()}")
        name, layer, x, y, width, height = words
        x, y = float(x), float(y)
        if layer == "M4" and x < 1.0:
            y -= WEST_DOWN
            edges["west"] += 1
        elif layer == "M4" and x > DIE_WIDTH_14 - 1.0:
            x = DIE_WIDTH - (DIE_WIDTH_14 - x)
            edges["east"] += 1
        elif layer == "M5" and y < 1.0:
            x -= SOUTH_WEST
            edges["south"] += 1
        else:
            sys.exit(f"pin_list: pin {name} on no known edge: {line.rstrip()}")
        lines.append(f"{name} {layer} {x:.3f} {y:.3f} {width} {height}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_list: {edges['west']} west, {edges['east']} east, {edges['south']} south")


if __name__ == "__main__":
    main()
