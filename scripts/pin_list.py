#!/usr/bin/env python3
"""Writes the signal pins of a placed DEF as a pin list for the pins stage.

An optional third argument names the source in the file's header.
Each line holds a pin's name, layer, centre x and y, width and height, in
microns. Power pins (SPECIAL) are left out, since the power grid stage makes
them. A pin with more than one shape, an orientation other than N or a line
that the script does not parse stops it with an error.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: pin_list.py DEF OUTPUT [SOURCE]")
    source = sys.argv[3] if len(sys.argv) == 4 else sys.argv[1]
    text = open(sys.argv[1]).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin_list: no UNITS or PINS section in {sys.argv[1]}")
    dbu = int(units.group(1))
    pins = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_list: {len(pins)} pins read, the section gives {section.group(1)}")
    rows = []
    for pin in pins:
        name = pin.split()[0]
        if "+ SPECIAL" in pin:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", pin)
        if len(shapes) != 1 or len(place) != 1 or place[0][2] != "N":
            sys.exit(f"pin_list: pin {name} has {len(shapes)} shapes and placement {place}")
        layer, x1, y1, x2, y2 = shapes[0][0], *map(int, shapes[0][1:])
        px, py = int(place[0][0]), int(place[0][1])
        rows.append(f"{name} {layer} {(px + (x1 + x2) / 2) / dbu:.3f} {(py + (y1 + y2) / 2) / dbu:.3f} "
                    f"{(x2 - x1) / dbu:.3f} {(y2 - y1) / dbu:.3f}")
    with open(sys.argv[2], "w") as out:
        out.write(f"# signal pins: name, layer, centre x and y, width and height (um); written by\n"
                  f"# scripts/pin_list.py from {source}\n")
        out.write("\n".join(rows) + "\n")
    print(f"pin_list: {len(rows)} signal pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
