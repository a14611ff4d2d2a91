#!/usr/bin/env python3
"""Writes the spare map that the integration notes include, from a final DEF.

One row a spare cluster: its place (the logic band, or the gap between two
macro columns), the centre of its cells, and the clock leaf of its two
flip-flops. With a list of used spares, a last column names the cells of each
cluster that a later change took. The script fails on a DEF without spares or
macros, on a cluster without its two flip-flops' clock nets, and on a used
spare that the DEF does not hold.
"""
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def read_def(path):
    units = None
    spares = defaultdict(dict)
    macros = []
    clocks = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                spare = SPARE.match(name)
                if spare:
                    spares[int(spare.group(1))][spare.group(2)] = (master, int(x), int(y))
                elif master.startswith("fakeram_"):
                    macros.append((name, master, int(x), int(y)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for inst in re.findall(r"\( (spare_\d+_flop_\d) CLK \)", line):
                    clocks[inst] = net
    if units is None or not spares or not macros:
        sys.exit(f"spare_map: {path} has no units, spares or macros")
    return units, spares, macros, clocks


def macro_columns(macros, units, widths):
    columns = []
    for name, master, x, y in sorted(macros, key=lambda entry: entry[2]):
        right = x + widths[master]
        label = name.split(".")[0]
        if columns and x < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], right)
            columns[-1][2].append(label)
        else:
            columns.append([x, right, [label]])
    return columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="list of used spares, one instance name a line")
    parser.add_argument("--used-by", default="used", help="heading of the used spares' column")
    parser.add_argument("--make-target", default="spares-map", help="the make target named in the header")
    args = parser.parse_args()

    units, spares, macros, clocks = read_def(args.def_file)
    # fakeram widths on the kit's 1x grid
    widths = {"fakeram_256x64": round(16.72 * units), "fakeram_256x128": round(16.72 * units)}
    columns = macro_columns(macros, units, widths)
    macro_bottom = min(y for _, _, _, y in macros)

    used = defaultdict(list)
    if args.used:
        for line in open(args.used):
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            spare = SPARE.match(name)
            if not spare or spare.group(2) not in spares.get(int(spare.group(1)), {}):
                sys.exit(f"spare_map: used spare {name} is not in {args.def_file}")
            used[int(spare.group(1))].append(spare.group(2))

    rows = []
    for number in sorted(spares):
        cells = spares[number]
        xs = [x for _, x, _ in cells.values()]
        ys = [y for _, _, y in cells.values()]
        x = (min(xs) + max(xs)) / 2 / units
        y = (min(ys) + max(ys)) / 2 / units
        if max(ys) < macro_bottom:
            place = "logic band"
        else:
            place = None
            for left, right in zip(columns, columns[1:]):
                if left[1] <= min(xs) and max(xs) <= right[0]:
                    place = f"between {' and '.join(left[2])} and {' and '.join(right[2])}"
            if place is None:
                sys.exit(f"spare_map: cluster {number} lies in no gap between macro columns")
        leaves = []
        for flop in ("flop_0", "flop_1"):
            name = f"spare_{number:02d}_{flop}"
            if name not in clocks:
                sys.exit(f"spare_map: {name} has no clock net")
            leaves.append(clocks[name])
        clock = leaves[0] if leaves[0] == leaves[1] else " and ".join(leaves)
        rows.append((number, place, x, y, len(cells), clock, ", ".join(sorted(used[number]))))

    with open(args.output, "w") as out:
        sources = args.def_file + (f" and {args.used}" if args.used else "")
        out.write(f".. Generated by scripts/spare_map.py from {sources}. make {args.make_target} rewrites it.\n\n")
        if args.used:
            out.write(".. list-table:: Spare clusters: place, middle of the cluster's cell origins (um from the "
                      f"lower left corner), cells, the clock leaf of its two flip-flops, and the cells {args.used_by}\n")
            out.write("   :header-rows: 1\n   :widths: 8 30 10 10 6 16 20\n\n")
            out.write(f"   * - cluster\n     - place\n     - x\n     - y\n     - cells\n     - clock leaf\n     - {args.used_by}\n")
        else:
            out.write(".. list-table:: Spare clusters: place, middle of the cluster's cell origins (um from the "
                      "lower left corner), cells and the clock leaf of its two flip-flops\n")
            out.write("   :header-rows: 1\n   :widths: 10 40 12 12 8 18\n\n")
            out.write("   * - cluster\n     - place\n     - x\n     - y\n     - cells\n     - clock leaf\n")
        for number, place, x, y, count, clock, taken in rows:
            out.write(f"   * - {number:02d}\n     - {place}\n     - {x:.3f}\n     - {y:.3f}\n     - {count}\n     - {clock}\n")
            if args.used:
                out.write(f"     - {taken}\n")
    print(f"spare_map: {len(rows)} clusters, {sum(len(names) for names in used.values())} used spares, written to {args.output}")


if __name__ == "__main__":
    main()
