#!/usr/bin/env python3
"""Compares the outline, pins and M7 obstructions of two abstract LEF views.

The grade's view must match release 1.2's in its size, origin and symmetry,
in every pin with its direction, use and shapes (power pins included), and
in the M7 obstructions that reserve the chip's stripes. Obstructions below M7
may differ, since macro placement and the grid below M7 may change. Exits 1
on any difference, or on a view that has no macro, size or pin.
"""
import re
import sys


def read_view(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_lef: FAIL (no macro in {path})")
    body = macro.group(2)
    head = {}
    for key in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^  {key} (.*?) ;$", body, re.M)
        if not found:
            sys.exit(f"compare_lef: FAIL (no {key} in {path})")
        head[key] = found.group(1)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        pins[pin.group(1)] = normalize(pin.group(2))
    if not pins:
        sys.exit(f"compare_lef: FAIL (no pin in {path})")
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    reserved = []
    if obstructions:
        layer = None
        for line in obstructions.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer in ("M7", "M8", "M9"):
                reserved.append((layer, line))
    return macro.group(1), head, pins, sorted(reserved)


def normalize(block):
    return [line.strip() for line in block.splitlines() if line.strip()]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE.lef VIEW.lef")
    reference, view = (read_view(path) for path in sys.argv[1:])
    faults = []
    if reference[0] != view[0]:
        faults.append(f"macro {view[0]} against {reference[0]}")
    for key, value in reference[1].items():
        if view[1][key] != value:
            faults.append(f"{key} {view[1][key]} against {value}")
    for name in sorted(set(reference[2]) | set(view[2])):
        if name not in view[2]:
            faults.append(f"pin {name} missing")
        elif name not in reference[2]:
            faults.append(f"pin {name} added")
        elif view[2][name] != reference[2][name]:
            faults.append(f"pin {name} differs")
    if reference[3] != view[3]:
        faults.append(f"obstructions on M7 to M9 differ ({len(view[3])} shapes against {len(reference[3])})")
    print(f"compare_lef: {len(reference[2])} pins and {len(reference[3])} obstruction shapes on M7 to M9 in the reference")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"compare_lef: FAIL ({len(faults)} differences)")
        sys.exit(1)
    print("compare_lef: PASS (outline, pins and M7 obstructions equal)")


if __name__ == "__main__":
    main()
