#!/usr/bin/env python3
"""SHA-256 sums of the released outputs of releases 1.0 to 1.8.

For each release: the synthesized netlist (releases 1.2 and 1.7 have none of
their own), the final DEF, netlist and GDS, and the abstract LEF and the
Liberty views.
A GDS is summed with the dates of its library and structure headers set to
zero, since the writer stamps the time of writing there; every other byte
counts. Without --check the sums are printed; with --check FILE they are
compared with FILE, and the script prints release_sums: PASS, or FAIL with
the files that differ or are missing.
"""
import argparse
import hashlib
import os
import struct
import sys

FLOWS = {"flow": ["1_synth.v", "6_final.def", "6_final.v", "6_final.gds"],
         "eco/irq_error/flow": ["1_synth.v", "6_final.def", "6_final.v", "6_final.gds"],
         "eco/leakage/flow": ["6_final.def", "6_final.v", "6_final.gds"],
         "grade/1200mhz/flow": ["1_synth.v", "6_final.def", "6_final.v", "6_final.gds"],
         "grade/spares/flow": ["1_synth.v", "6_final.def", "6_final.v", "6_final.gds"],
         "eco/error_status/synth": ["1_synth.v"],
         "eco/error_status/flow": ["6_final.def", "6_final.v", "6_final.gds"],
         "derivative/tall/flow": ["1_synth.v", "6_final.def", "6_final.v", "6_final.gds"],
         "derivative/compact/flow": ["6_final.def", "6_final.v", "6_final.gds"],
         "derivative/low_power/flow": ["1_synth.v", "6_final.def", "6_final.v", "6_final.gds"]}
VIEWS = ["views", "eco/irq_error/views", "eco/leakage/views", "grade/1200mhz/views", "grade/spares/views",
         "eco/error_status/views", "derivative/tall/views", "derivative/compact/views", "derivative/low_power/views"]
VIEW_FILES = ["attn_engine.lef", "attn_engine_ss.lib", "attn_engine_tt.lib", "attn_engine_ff.lib"]
DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR: twelve 2-byte date fields


def names():
    for folder, files in FLOWS.items():
        for name in files:
            yield f"{folder}/{name}"
    for folder in VIEWS:
        for name in VIEW_FILES:
            yield f"{folder}/{name}"


def gds_undated(data):
    out = bytearray(data)
    pos = 0
    while pos + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[pos:pos + 4])
        if length < 4:
            raise ValueError(f"GDS record of length {length} at byte {pos}")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"GDS header record of length {length} at byte {pos}")
            out[pos + 4:pos + 28] = bytes(24)
        pos += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError("GDS ends without ENDLIB")
    return bytes(out)


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gds"):
        data = gds_undated(data)
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--check")
    args = parser.parse_args()
    sums = {}
    for name in names():
        path = os.path.join(args.build, name)
        try:
            sums[name] = digest(path)
        except (OSError, ValueError) as error:
            sums[name] = f"unreadable ({error})"
    if not args.check:
        for name, value in sums.items():
            print(f"{value}  {name}")
        return 0 if all(len(value) == 64 for value in sums.values()) else 1
    try:
        with open(args.check) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"release_sums: FAIL ({error})")
        return 1
    bad = [line for line in lines if len(line) != 2]
    if bad:
        print(f"release_sums: FAIL (unparsed lines in {args.check}: {bad})")
        return 1
    expected = {name: value for value, name in lines}
    differ = [name for name in sums if expected.get(name) != sums[name]]
    differ += [name for name in expected if name not in sums]
    if differ:
        print(f"release_sums: FAIL (differ or missing: {' '.join(differ)})")
        return 1
    print(f"release_sums: PASS ({len(sums)} files equal {args.check})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
