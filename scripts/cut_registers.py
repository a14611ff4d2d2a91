#!/usr/bin/env python3
"""Pairs the register bits of two flat JSON netlists by name and cuts both at them.

Both netlists have one clock and plain rising-edge registers, with memories
mapped to registers. A register bit is known by every public name that
carries it. A word of a memory is also known as its bits of the flat array of
that name, element 0 at the top as SystemVerilog lays out an unpacked array,
so that a memory of one design pairs with the same array held as separate
registers in the other. Two bits pair where they share a name and share none
with any other bit. Every bit of both designs must pair one to one, and the
two designs must have the same ports; otherwise the script stops with the
unpaired bits.

Each register bit then becomes an input named after its pair and its next
state an output, so that a combinational check of the two cut netlists
proves that paired registers stay equal and the outputs agree in every cycle
from any state in which the pairs are equal.
"""

import argparse
import json
import sys


def memories(module):
    found = {}
    for cell in module["cells"].values():
        if cell["type"] == "$mem_v2":
            params = cell["parameters"]
            found[params["MEMID"].lstrip("\\")] = tuple(int(params[key], 2) for key in ("SIZE", "OFFSET", "WIDTH"))
    return found


def registers(module, clock, name):
    bits = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$dff":
            if cell["parameters"]["CLK_POLARITY"][-1] != "1" or cell["connections"]["CLK"] != [clock]:
                sys.exit(f"cut registers: {name}: {cell_name} is not on the rising edge of the clock")
            bits.update(zip(cell["connections"]["Q"], cell["connections"]["D"]))
        elif kind.startswith("$") and any(word in kind for word in ("dff", "latch", "$sr", "$mem", "$fsm")):
            sys.exit(f"cut registers: {name}: {kind} {cell_name} is left after mapping")
    return bits


def names_of(module, bits, arrays):
    names = {bit: set() for bit in bits}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        stem, _, rest = name.rpartition("[")
        word = None
        if stem in arrays and rest[:-1].isdigit() and len(net["bits"]) == arrays[stem][2]:
            size, offset, width = arrays[stem]
            word = size - 1 - (int(rest[:-1]) - offset)
        for index, bit in enumerate(net["bits"]):
            if bit in names:
                names[bit].add((name, index))
                if word is not None:
                    names[bit].add((stem, word * width + index))
    return names


def label(key):
    return f"{key[0]}[{key[1]}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--golden", nargs=2, required=True, metavar=("MEMORIES", "MAPPED"))
    parser.add_argument("--candidate", nargs=2, required=True, metavar=("MEMORIES", "MAPPED"))
    parser.add_argument("--out", nargs=2, required=True, metavar=("GOLDEN", "CANDIDATE"))
    parser.add_argument("--pairs", required=True)
    args = parser.parse_args()

    arrays = {}
    for memories_file, _ in (args.golden, args.candidate):
        arrays.update(memories(json.load(open(memories_file))["modules"][args.top]))

    sides = []
    for side, (_, mapped) in zip(("golden", "candidate"), (args.golden, args.candidate)):
        design = json.load(open(mapped))
        module = design["modules"][args.top]
        bits = registers(module, module["ports"][args.clock]["bits"][0], side)
        sides.append((design, module, bits, names_of(module, bits, arrays)))
    (_, golden, golden_bits, golden_names), (_, candidate, candidate_bits, candidate_names) = sides

    ports = [{name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
             for module in (golden, candidate)]
    if ports[0] != ports[1]:
        different = sorted(set(ports[0].items()) ^ set(ports[1].items()))
        sys.exit(f"cut registers: the ports differ: {different[:10]}")

    # pairs by shared names
    holders = {}
    for bit, names in candidate_names.items():
        for key in names:
            holders.setdefault(key, set()).add(bit)
    pairs = {}
    claimed = set()
    unpaired = []
    for bit, names in golden_names.items():
        partners = set().union(*(holders.get(key, set()) for key in names)) if names else set()
        if len(partners) != 1 or partners & claimed:
            unpaired.append(f"golden {label(min(names, default=('?', 0)))}: {len(partners)} partners")
            continue
        partner = partners.pop()
        claimed.add(partner)
        pairs[bit] = (partner, min(names & candidate_names[partner]))
    for bit, names in candidate_names.items():
        if bit not in claimed:
            unpaired.append(f"candidate {label(min(names, default=('?', 0)))}: no partner")

    with open(args.pairs, "w") as out:
        for bit, (partner, key) in sorted(pairs.items(), key=lambda item: item[1][1]):
            own = [label(min(names - {key}, default=key)) for names in (golden_names[bit], candidate_names[partner])]
            out.write(f"{label(key)}\t{own[0]}\t{own[1]}\n")
        for line in sorted(unpaired):
            out.write(f"unpaired {line}\n")
    if unpaired:
        for line in sorted(unpaired)[:20]:
            print(f"cut registers: unpaired {line}", file=sys.stderr)
        sys.exit(f"cut registers: {len(unpaired)} register bits without exactly one partner")

    # registers become inputs, their next states outputs
    for side, (design, module, bits, _) in enumerate(sides):
        keys = {(bit if side == 0 else partner): key for bit, (partner, key) in pairs.items()}
        module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$dff"}
        for bit, data in bits.items():
            port = f"{keys[bit][0]}@{keys[bit][1]}"
            module["ports"][port] = {"direction": "input", "bits": [bit]}
            module["ports"][port + "@next"] = {"direction": "output", "bits": [data]}
        design["modules"] = {args.top: module}
        json.dump(design, open(args.out[side], "w"))
    print(f"cut registers: {len(pairs)} register bits paired")


main()
