#!/usr/bin/env python3
import argparse
import os
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown
from power_breakdown import BreakdownError, fail, mw

CLOCKS = ("core_clk", "score_clk", "softmax_clk", "value_clk")

# the plan's gates: group, gates
PLAN_CHOICE = {
    "query_buffer": 8,
    "slot_table_max": 32,
    "slot_table_sum": 32,
    "out_fifo_entries": 16,
    "cap_scores": 1,
    "cap_acc": 1,
    "cap_recip": 1,
    "beat_register": 1,
}

# The beat register's data, TUSER and TLAST share one gate, which opens on
# s_axis_tready and not on the accepted beat.
MERGED = {"beat_register": ("beat_data", "beat_user_last")}
GATE_ENABLE = {"beat_register": "stream_beat_gate"}
PORT_ENABLE = {"m_axis_tdata"}


def read_census(path):
    groups = {}
    edges = {}
    enables = {}
    access = {}
    ended = False
    with open(breakdown.need_file(path)) as log:
        for line_number, line in enumerate(log, start=1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            try:
                if words[0] == "CENSUS" and words[1:] == ["END"]:
                    ended = True
                elif words[0] == "CENSUS":
                    if len(words) != 6:
                        fail(f"{where}: a CENSUS line has six fields")
                    name, clock, flops, gates, registers = words[1:]
                    if clock not in CLOCKS or name in groups:
                        fail(f"{where}: clock {clock} unknown or group {name} repeated")
                    groups[name] = {"clock": clock, "flops": int(flops), "gates": int(gates),
                                    "registers": registers.split(","), "loads": {}}
                elif words[0] == "LOADS":
                    if len(words) != 4 or words[1] not in groups:
                        fail(f"{where}: a LOADS line names a group declared before it")
                    groups[words[1]]["loads"][words[2]] = int(words[3])
                elif words[0] == "EDGES":
                    edges[words[1]] = int(words[2])
                elif words[0] == "ENABLE":
                    enables[words[1]] = int(words[2])
                elif words[0] == "ACCESS":
                    access[words[1]] = int(words[2])
            except (ValueError, IndexError):
                fail(f"{where}: cannot parse '{line.strip()}'")
    if not ended:
        fail(f"{path}: no CENSUS END line; the run did not finish")
    if "BENCH PASS" not in open(path).read():
        fail(f"{path}: the bench did not pass")
    for clock in CLOCKS:
        if not edges.get(clock):
            fail(f"{path}: no edge count for {clock}")
    for name, group in groups.items():
        if len(group["loads"]) != group["gates"]:
            fail(f"{path}: group {name} has {len(group['loads'])} load counts for {group['gates']} gates")
    if not groups:
        fail(f"{path}: no groups")
    return groups, edges, enables, access


def member(name, register):
    return name == register or name.startswith(register + "[") or name.startswith(register + "$")


def netlist_flops(path, cells):
    _, instances = breakdown.read_netlist(path)
    flops = []
    for name, (cell, pins) in instances.items():
        # fill, tap and decap cells have no signal pins
        if cell not in cells and not pins:
            continue
        if cell not in cells:
            fail(f"{path}: cell {cell} is in no Liberty file given")
        if cells[cell]["kind"] == "flop":
            flops.append(name)
    return flops


def read_cells(arguments):
    cells = breakdown.read_liberty(arguments.liberty)
    for cell, view in breakdown.read_liberty(arguments.macro_liberty).items():
        view["kind"] = "macro"
        cells[cell] = view
    return cells


def count_members(flops, registers):
    return sum(1 for name in flops if any(member(name, register) for register in registers))


def rates(arguments):
    groups, edges, enables, access = read_census(arguments.census)
    cells = read_cells(arguments)
    synth = netlist_flops(arguments.synth, cells)
    final = netlist_flops(arguments.final, cells)
    core = edges["core_clk"]
    lines = [f"load rates of {arguments.level} on the workload (+test=workload), census {arguments.census}", ""]
    lines.append(f"{core} core_clk edges in the run.")
    for clock in CLOCKS[1:]:
        lines.append(f"{clock}: {edges[clock]} edges, {100.0 * edges[clock] / core:.2f}% of core_clk")
    lines.append(f"stream beat gate enable (s_axis_tready | rst): {enables.get('stream_beat_gate', 0)} cycles, "
                 f"{100.0 * enables.get('stream_beat_gate', 0) / core:.2f}% of core_clk")
    for macro in sorted(access):
        lines.append(f"{macro}: ce high in {access[macro]} cycles, {100.0 * access[macro] / core:.2f}% of core_clk")
    lines.append("")
    header = (f"{'group':20} {'clock':11} {'RTL':>5} {'synth':>5} {'final':>5} {'gates':>5} {'loads':>6} "
              f"{'own %':>7} {'own max %':>9} {'core %':>7}")
    lines.append(header)
    totals = {"RTL": 0, "synth": 0, "final": 0}
    mismatches = []
    for name, group in groups.items():
        loads = list(group["loads"].values())
        own = edges[group["clock"]]
        in_synth = count_members(synth, group["registers"])
        in_final = count_members(final, group["registers"])
        totals["RTL"] += group["flops"]
        totals["synth"] += in_synth
        totals["final"] += in_final
        if in_synth != group["flops"]:
            mismatches.append(f"{name} {group['flops']} in the RTL, {in_synth} in the synthesized netlist")
        lines.append(f"{name:20} {group['clock']:11} {group['flops']:5d} {in_synth:5d} {in_final:5d} {group['gates']:5d} "
                     f"{sum(loads):6d} {100.0 * sum(loads) / own / group['gates']:7.3f} {100.0 * max(loads) / own:9.3f} "
                     f"{100.0 * sum(loads) / core / group['gates']:7.3f}")
    lines.append(f"{'total':20} {'':11} {totals['RTL']:5d} {totals['synth']:5d} {totals['final']:5d}")
    lines.append("")
    units = sorted({register.split(".")[0] for group in groups.values() for register in group["registers"]})
    lines.append(f"{'unit':16} {'counted':>8} {'synth':>6} {'final':>6}")
    for unit in units:
        counted = sum(count_members(synth, [register for register in group["registers"] if register.startswith(unit + ".")])
                      for group in groups.values())
        lines.append(f"{unit:16} {counted:8d} {sum(1 for name in synth if name.startswith(unit + '.')):6d} "
                     f"{sum(1 for name in final if name.startswith(unit + '.')):6d}")
    lines.append("")
    lines.append("own % is a gate's loads over the edges of the clock the group sits on, averaged over its gates, and")
    lines.append("own max % the busiest gate's; core % averages over core_clk edges. Loads are counted at edges where")
    lines.append("the group's clock runs and its load condition is true.")
    if mismatches:
        lines.append("RTL and synthesized counts differ: " + "; ".join(mismatches) + ".")
    lines.append("")
    for name, group in groups.items():
        if group["gates"] > 1:
            counts = ", ".join(f"{key} {value}" for key, value in group["loads"].items())
            lines.append(f"{name} loads by gate: {counts}")
    return "\n".join(lines) + "\n"


# energy of one clock transition at a flip-flop's clock pin, by cell, from
# the flip-flops whose D and QN never toggle on a full-rate clock
def clock_energy(instances, activity, flops):
    samples = defaultdict(list)
    for name in flops:
        row = instances[name]
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (None, None)))[0]
        data = activity.get(f"{name}.D", (0.0, 0.0))[0]
        if clock > 1e9 and output == 0.0 and data == 0.0:
            samples[row["cell"]].append(row["internal_w"] / clock)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    if not energy:
        fail("no idle flip-flop on a full-rate clock to take the clock pin energy from")
    fallback = statistics.median([value for values in samples.values() for value in values])
    return energy, fallback


def rank(arguments):
    groups, edges, enables, access = read_census(arguments.census)
    signoff = arguments.signoff
    instances = breakdown.read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity = breakdown.read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    report = breakdown.read_report(os.path.join(signoff, "report.json"))
    cells = read_cells(arguments)
    macro_views = [breakdown.read_clock_energy(path) for path in arguments.macro_liberty]
    design = breakdown.Design(os.path.join(signoff, "layout", "final.v"), cells, ["core_clk", "cfg_clk"])
    flops = [name for name in design.instances if design.kind(name) == "flop"]
    holds = design.hold_cells(flops)
    held_by = defaultdict(list)
    for cell, flop in holds.items():
        held_by[flop].append(cell)
    energy, fallback = clock_energy(instances, activity, flops)
    core = edges["core_clk"]
    core_rate = activity["core_clk"][0]

    # enable logic: two typical two-input cells a gate
    small = [row["internal_w"] + row["switching_w"] for name, row in instances.items()
             if row["cell"].startswith(("AND2x2", "NAND2x1", "NOR2x1", "OR2x2"))]
    if not small:
        fail("no two-input cells to price the enable logic from")
    enable_w = 2 * statistics.median(small)

    def leaf_share(flop):
        net = design.instances[flop][1].get("CLK")
        source = design.driver.get(net)
        if not source or source[0] not in design.tree:
            return 0.0
        row = instances[source[0]]
        return (row["internal_w"] + row["switching_w"]) / len(design.sinks[net])

    for merged, parts in MERGED.items():
        if all(part in groups for part in parts):
            first = groups[parts[0]]
            groups[merged] = {"clock": first["clock"], "flops": sum(groups[part]["flops"] for part in parts), "gates": 1,
                              "registers": [register for part in parts for register in groups[part]["registers"]],
                              "loads": dict(first["loads"])}
            for part in parts:
                del groups[part]

    rows = []
    for name, group in groups.items():
        members = [flop for flop in flops if any(member(flop, register) for register in group["registers"])]
        if not members:
            continue
        own = edges[group["clock"]]
        loads = sum(group["loads"].values()) / group["gates"]
        if name in GATE_ENABLE:
            gate_rate = enables[GATE_ENABLE[name]] / own
        else:
            gate_rate = loads / own
        flop_w = sum(instances[flop]["internal_w"] + instances[flop]["switching_w"] for flop in members)
        hold_w = sum(instances[cell]["internal_w"] + instances[cell]["switching_w"]
                     for flop in members for cell in held_by[flop])
        leaf_w = sum(leaf_share(flop) for flop in members)
        gated_flop_w = 0.0
        parent_rate = 0.0
        for flop in members:
            row = instances[flop]
            clock = activity.get(f"{flop}.CLK", (0.0, 0.0))[0]
            parent_rate = max(parent_rate, clock)
            joules = energy.get(row["cell"], fallback)
            data = max(0.0, row["internal_w"] - joules * clock)
            gated_flop_w += joules * clock * gate_rate + data + row["switching_w"]
        gates_w = group["gates"] * (fallback * parent_rate + enable_w)
        # The beat register keeps its accepted-beat select in D, so its hold path stays.
        kept_hold = hold_w if name in GATE_ENABLE else 0.0
        present = flop_w + hold_w + leaf_w
        gated = gated_flop_w + kept_hold + leaf_w * gate_rate + gates_w
        rows.append({"name": name, "flops": len(members), "gates": group["gates"], "rate": gate_rate,
                     "flop_w": flop_w, "hold_w": hold_w, "leaf_w": leaf_w, "present": present, "gated": gated,
                     "saving": present - gated, "clock": group["clock"]})
    rows.sort(key=lambda row: -row["saving"])

    lines = [f"gating estimate for {arguments.level}: census {arguments.census}, power {signoff}", ""]
    lines.append(f"{'group':20} {'clock':11} {'flops':>5} {'gates':>5} {'gate %':>7} {'flops':>7} {'hold':>6} {'leaf':>6} "
                 f"{'now mW':>7} {'gated':>7} {'saving':>7}  choice")
    choice_saving = 0.0
    for row in rows:
        chosen = PLAN_CHOICE.get(row["name"])
        small_group = row["flops"] / row["gates"] < 8
        if chosen:
            mark = f"plan, {chosen} gate{'s' if chosen > 1 else ''}"
        elif row["name"] in PORT_ENABLE:
            mark = "ungated, its load needs m_axis_tready"
        elif small_group:
            mark = "under 8 flops a gate"
        elif row["rate"] > 0.5:
            mark = "loads on most edges"
        else:
            mark = ""
        if chosen:
            choice_saving += row["saving"]
        lines.append(f"{row['name']:20} {row['clock']:11} {row['flops']:5d} {row['gates']:5d} {100 * row['rate']:7.3f} "
                     f"{mw(row['flop_w']):7.4f} {mw(row['hold_w']):6.4f} {mw(row['leaf_w']):6.4f} {mw(row['present']):7.4f} "
                     f"{mw(row['gated']):7.4f} {mw(row['saving']):7.4f}  {mark}")
    lines.append("")
    lines.append(f"flip-flop clock pin energy {1e15 * fallback:.3f} fJ a transition (median of idle flip-flops on a "
                 f"full-rate clock); an ICG's clock pin is priced the same, and each gate's enable logic at "
                 f"{1e6 * enable_w:.3f} uW (two typical two-input cells).")
    lines.append("now: the group's flip-flops, their hold multiplexers and their share of the leaf clock buffers, from "
                 "instances.tsv. gated: clock pin power at the gate's rate, data power as measured, the hold "
                 "multiplexers removed, the leaf share at the gate's rate, plus the gates and their enables.")
    lines.append("")

    lines.append(f"{'macro':10} {'access %':>9} {'clock now mW':>13} {'gated mW':>9}")
    energies = {cell: joules for cell, _, joules in macro_views}
    macro_now = 0.0
    macro_gated = 0.0
    buffer_saving = 0.0
    macro_gates_w = 0.0
    for macro in sorted(access):
        instance = f"{macro}.u_macro"
        if instance not in design.instances:
            fail(f"macro {instance} is not in the netlist")
        joules = energies[design.instances[instance][0]]
        now = joules * activity[f"{instance}.clk"][0]
        fraction = access[macro] / core
        net = design.instances[instance][1].get("clk")
        source = design.driver.get(net)
        buffer_w = 0.0
        if source and source[0] in design.tree:
            buffer_w = instances[source[0]]["internal_w"] + instances[source[0]]["switching_w"]
        buffer_saving += buffer_w * (1.0 - fraction)
        macro_gates_w += fallback * core_rate
        now += buffer_w
        gated = (now * fraction) + fallback * core_rate
        macro_now += now
        macro_gated += gated
        lines.append(f"{macro:10} {100 * fraction:9.3f} {mw(now):13.4f} {mw(gated):9.4f}")
    lines.append(f"{'macros':10} {'':9} {mw(macro_now):13.4f} {mw(macro_gated):9.4f}")
    lines.append("Estimates on the kit's abstract SRAM view: a macro's clock pin energy times its clock rate, with "
                 "the clock buffer beside the pin, scaled by the fraction of cycles with ce_in high, plus its gate "
                 "priced as one flip-flop clock pin on core_clk.")
    lines.append("")

    cells_now = sum(row["total_w"] for name, row in instances.items() if design.instances.get(name, ("", {}))[0]
                    not in energies)
    cells_after = cells_now - choice_saving - buffer_saving + macro_gates_w
    lines.append(f"standard cells {mw(cells_now):.3f} mW now, {mw(cells_after):.3f} mW expected "
                 f"({100 * (1 - cells_after / cells_now):.1f}% less), with the macros' gates and clock buffers")
    expected = report["power_mw"] - mw(macro_now - macro_gated) - mw(choice_saving)
    lines.append(f"release 1.7 power_mw {report['power_mw']:.3f}")
    lines.append(f"macros' clock pins and their buffers saved {mw(macro_now - macro_gated):.3f} (estimate)")
    lines.append(f"storage groups of the plan saved {mw(choice_saving):.3f}")
    lines.append(f"expected release 1.8 power_mw {expected:.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Load rates of register groups and their gating estimate")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("rates", "rank"):
        sub = commands.add_parser(command)
        sub.add_argument("census", help="the census run's log")
        sub.add_argument("--level", default="the level")
        sub.add_argument("--liberty", nargs="*", default=breakdown.default_liberty())
        sub.add_argument("--macro-liberty", nargs="*", default=breakdown.default_macro_liberty())
        sub.add_argument("--output")
        if command == "rates":
            sub.add_argument("--synth", required=True, help="synthesized netlist")
            sub.add_argument("--final", required=True, help="final netlist")
        else:
            sub.add_argument("--signoff", required=True, help="sign-off folder with the power run")
    arguments = parser.parse_args()
    if not arguments.liberty or not arguments.macro_liberty:
        print("load_census: FAIL (no Liberty files; set FLOW_HOME or name them)", file=sys.stderr)
        return 1
    try:
        text = rates(arguments) if arguments.command == "rates" else rank(arguments)
    except BreakdownError as error:
        print(f"load_census: FAIL ({error})", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
