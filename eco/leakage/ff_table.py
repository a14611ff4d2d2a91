#!/usr/bin/env python3
"""Table of the sampled FF hold paths in each session, side by side."""
import argparse
import sys


def read(path):
    with open(path) as handle:
        lines = handle.read().strip().split("\n")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"ff_table: unread line in {path}: {line}")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", nargs=2, metavar=("LABEL", "TABLE"), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    tables = [(label, read(path)) for label, path in args.session]
    reference = tables[0][1]
    for label, rows in tables[1:]:
        if [row[:4] for row in rows] != [row[:4] for row in reference]:
            sys.exit(f"ff_table: the rows of {label} are not those of {tables[0][0]}")
    out = ["Hold at FF, func mode: slack and data arrival (ps) of the paths that the stage's last FF session sampled", ""]
    out.append("sessions: " + "; ".join(f"{index + 1} {label}" for index, (label, _) in enumerate(tables)))
    out.append("")
    header = f"{'row':<28} {'through':<12} {'end':<52}" + "".join(f" {'slack ' + str(i + 1):>9} {'arr. ' + str(i + 1):>9}" for i in range(len(tables)))
    out.append(header)
    largest = [0.0] * len(tables)
    for index, row in enumerate(reference):
        line = f"{row[0]:<28} {row[2]:<12} {row[3]:<52}"
        for number, (_, rows) in enumerate(tables):
            slack, arrival = float(rows[index][4]), float(rows[index][5])
            largest[number] = max(largest[number], abs(arrival - float(row[5])))
            line += f" {slack:9.2f} {arrival:9.2f}"
        out.append(line)
    out.append("")
    for number, (label, _) in enumerate(tables[1:], start=1):
        out.append(f"largest arrival difference, {label} against {tables[0][0]}: {largest[number]:.2f} ps")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
