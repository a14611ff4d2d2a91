#!/usr/bin/env python3
"""Leakage of each standard cell at TT, from the kit's typical Liberty views.

A cell's figure is the mean of its state-dependent leakage on the supply pin,
every state weighted alike, which serves to rank Vt swaps; the release's
leakage figures come from the timer's power report of the layout.
Writes a table of cell name and leakage in pW, and fails on a view without
leakage or a cell without states.
"""
import argparse
import glob
import gzip
import re
import sys


def read_view(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?\s*;', text)
    if not unit:
        sys.exit(f"tt_leakage: {path} does not give leakage in pW")
    cells = {}
    for match in re.finditer(r"\n  cell \(([^)]+)\) \{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end >= 0 else len(text)]
        states = {}
        for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
            fields = group.group(1)
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)\s*;", fields)
            when = re.search(r'when\s*:\s*"([^"]*)"', fields)
            pin = re.search(r"related_pg_pin\s*:\s*(\w+)\s*;", fields)
            if not value:
                sys.exit(f"tt_leakage: {name} in {path} has a leakage group without a value")
            if pin and pin.group(1) != "VDD":
                continue
            key = when.group(1) if when else ""
            states[key] = states.get(key, 0.0) + float(value.group(1))
        if not states:
            sys.exit(f"tt_leakage: {name} in {path} has no leakage states")
        cells[name] = sum(states.values()) / len(states)
    if not cells:
        sys.exit(f"tt_leakage: no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    views = sorted(path for path in glob.glob(f"{args.lib_dir}/asap7sc7p5t_*_TT_nldm_*.lib*")
                   if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|RVT|SLVT)_TT_nldm_2\d+\.lib", path))
    if len(views) != 15:
        sys.exit(f"tt_leakage: {len(views)} typical views found, 15 expected")
    cells = {}
    for path in views:
        cells.update(read_view(path))
    with open(args.output, "w") as handle:
        handle.write("cell\tleakage at TT (pW)\n")
        for name in sorted(cells):
            handle.write(f"{name}\t{cells[name]:.3f}\n")
    print(f"tt_leakage: {len(cells)} cells from {len(views)} views")


if __name__ == "__main__":
    main()
