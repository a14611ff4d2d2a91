#!/usr/bin/env python3
"""Standard-cell area of each unit in a synthesized netlist, summed by the
floorplan area that the unit is planned in.

Registers keep their hierarchical names after synthesis, logic cells do not.
A logic cell is counted with the unit whose registers its output reaches
first, through other logic cells, since logic is placed ahead of the
registers that it feeds. Cells that reach only ports or macros are counted
with the unit of the first register that drives them, and else as unplaced.
"""
import argparse
import collections
import re
import sys

# the plan's area of each unit in the tall floorplan (release 1.6)
TALL = {
    "u_stream_in": "west strip",
    "u_query_buffer": "west strip",
    "u_score_array": "west strip",
    "u_score_writer": "west strip",
    "u_value_array": "east strip",
    "u_output_stage": "east strip",
    "u_out_fifo": "east strip",
    "u_bank_arbiter": "bank channel",
    "u_slot_table": "bank channel",
    "s_bank0": "bank channel",
    "s_bank1": "bank channel",
    "s_bank2": "bank channel",
    "s_bank3": "bank channel",
    "k_ram0": "K channel",
    "k_ram1": "K channel",
    "v_ram0": "V channel",
    "v_ram1": "V channel",
    "u_softmax": "south band",
    "u_reciprocal": "south band",
    "u_regs": "south band",
    "u_job_ctrl": "south band",
    "u_row_sequencer": "south band",
    "u_core_reset": "south band",
    "u_cfg_reset": "south band",
    "u_score_gate": "west strip",
    "u_value_gate": "east strip",
    "u_softmax_gate": "south band",
}

# the plan's column of each unit in the compact floorplan (release 1.7): a
# group's channel, the band below the group and half of each gap beside it
COMPACT = {
    "u_stream_in": "west column",
    "u_query_buffer": "west column",
    "u_score_array": "west column",
    "u_score_writer": "west column",
    "u_score_gate": "west column",
    "k_ram0": "west column",
    "k_ram1": "west column",
    "u_bank_arbiter": "centre column",
    "u_slot_table": "centre column",
    "s_bank0": "centre column",
    "s_bank1": "centre column",
    "s_bank2": "centre column",
    "s_bank3": "centre column",
    "u_softmax": "centre column",
    "u_softmax_gate": "centre column",
    "u_regs": "centre column",
    "u_job_ctrl": "centre column",
    "u_row_sequencer": "centre column",
    "u_core_reset": "centre column",
    "u_cfg_reset": "centre column",
    "u_value_array": "east column",
    "u_value_gate": "east column",
    "u_output_stage": "east column",
    "u_out_fifo": "east column",
    "u_reciprocal": "east column",
    "v_ram0": "east column",
    "v_ram1": "east column",
}

PLANS = {"tall": TALL, "compact": COMPACT}
PLANNED = TALL

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.strip() and statement.lstrip("\n") or "")
        if not match:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(statement)}
        if not pins:
            continue
        cells[name] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", action="append", default=[], metavar="NAME=UM2",
                        help="a floorplan area and the room it has for cells")
    parser.add_argument("--plan", choices=sorted(PLANS), default="tall",
                        help="the floorplan whose areas the units are planned in")
    args = parser.parse_args()
    global PLANNED
    PLANNED = PLANS[args.plan]

    sizes = lef_sizes(args.lef)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("unit_areas: no cells read from " + args.netlist)
    missing = sorted({master for master, _ in cells.values() if master not in sizes})
    if missing:
        sys.exit("unit_areas: no size for " + ", ".join(missing[:5]))

    outputs = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "rd_out"}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append(name)

    def unit_of(name):
        head = name.split(".")[0]
        return head if head in PLANNED else None

    sequential = {name for name, (master, _) in cells.items()
                  if master.startswith(("DFF", "SDF", "DLL", "ICG", "fakeram"))}

    unit = {}
    for name in cells:
        if name in sequential or unit_of(name):
            unit[name] = unit_of(name)

    # forward: each logic cell takes the unit of the registers it reaches first
    def forward(name):
        seen = {name}
        frontier = [name]
        while frontier:
            found = collections.Counter()
            following = []
            for cell in frontier:
                for pin, net in cells[cell][1].items():
                    if pin not in outputs and not pin.startswith("rd_out"):
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in unit:
                            if unit[load]:
                                found[unit[load]] += 1
                        else:
                            following.append(load)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return None

    # backward, for cells that reach only ports or macros
    def backward(name):
        seen = {name}
        frontier = [name]
        while frontier:
            following = []
            for cell in frontier:
                for pin, net in cells[cell][1].items():
                    if pin in outputs or pin.startswith("rd_out"):
                        continue
                    driver = drivers.get(net)
                    if driver is None or driver in seen:
                        continue
                    seen.add(driver)
                    if driver in unit:
                        if unit[driver]:
                            return unit[driver]
                    else:
                        following.append(driver)
            frontier = following
        return None

    areas = collections.Counter()
    counts = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith("fakeram"):
            continue
        owner = unit.get(name) if name in unit else (forward(name) or backward(name))
        owner = owner or "unplaced"
        areas[owner] += sizes[master]
        counts[owner] += 1

    print(f"{'unit':<18}{'cells':>8}{'area um2':>11}  planned area")
    regions = collections.Counter()
    for owner, area in sorted(areas.items(), key=lambda item: -item[1]):
        region = PLANNED.get(owner, "none")
        regions[region] += area
        print(f"{owner:<18}{counts[owner]:>8}{area:>11.1f}  {region}")
    print(f"{'total':<18}{sum(counts.values()):>8}{sum(areas.values()):>11.1f}")
    print()
    room = {}
    for entry in args.area:
        name, value = entry.split("=")
        room[name] = float(value)
    print(f"{'area':<14}{'cells um2':>11}{'room um2':>10}{'share':>8}")
    for region, area in sorted(regions.items(), key=lambda item: -item[1]):
        if region in room:
            print(f"{region:<14}{area:>11.1f}{room[region]:>10.1f}{100 * area / room[region]:>7.1f}%")
        else:
            print(f"{region:<14}{area:>11.1f}{'':>10}{'':>8}")


if __name__ == "__main__":
    main()
