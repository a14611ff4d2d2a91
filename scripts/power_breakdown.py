#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(
    rb'\b(cell|pin|bus|ff|latch)\s*\(\s*"?([^")\s]*)"?\s*\)|\bdirection\s*:\s*"?(\w+)|\b(clock_gating_integrated_cell)\b|\bclock\s*:\s*(true)\b')
VERILOG_INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$', re.S)
VERILOG_PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# sign-off's instance table
def read_instances(path):
    with open(need_file(path)) as table:
        lines = table.read().splitlines()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in INSTANCE_COLUMNS if column not in header]
    if missing:
        fail(f"{path}: column {', '.join(missing)} missing from the header")
    index = {column: header.index(column) for column in INSTANCE_COLUMNS}
    instances = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(header):
            fail(f"{where}: {len(fields)} fields against {len(header)} columns")
        name = fields[index["instance"]]
        if not name or name in instances:
            fail(f"{where}: empty or repeated instance name '{name}'")
        row = {"cell": fields[index["cell"]]}
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            row[column] = number(fields[index[column]], where)
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-9 * max(1.0, abs(row["total_w"])) + 1e-15:
            fail(f"{where}: total_w {row['total_w']} is not the sum of its parts {parts}")
        instances[name] = row
    if not instances:
        fail(f"{path}: no instance rows")
    return instances


# sign-off's pin activity: toggle rate (transitions a second) and duty
def read_activity(path):
    activity = {}
    with open(need_file(path)) as lines:
        for line_number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # the Tcl that applies the table follows it
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{line_number}: cannot parse '{line[:80]}'")
            where = f"{path}:{line_number}"
            activity[plain(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_report(path):
    with open(need_file(path)) as report:
        try:
            figures = json.load(report)["figures"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            fail(f"{path}: no figures section ({error})")
    wanted = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "leakage_power_mw", "workload_ns")
    for figure in wanted:
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{path}: figure {figure} missing")
    return {figure: float(figures[figure]) for figure in wanted}


# [power.macro_mw] from the configuration and every file it includes
def read_macro_mw(config):
    found = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(need_file(path), "rb") as handle:
            try:
                settings = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{path}: {error}")
        included = settings.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for macro, value in settings.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                fail(f"{path}: power.macro_mw.{macro} is not a number")
            found[macro] = float(value)
    if not found:
        fail(f"{config}: no [power.macro_mw] in it or its includes")
    return found


# cells' pins, directions and kinds from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        data = gzip.open(need_file(path)).read() if path.endswith(".gz") else open(need_file(path), "rb").read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(data):
            group, name, direction, icg, clock = match.groups()
            if group == b"cell":
                cell = {"pins": {}, "kind": "logic", "clock_pins": set(), "source": path}
                cells[name.decode()] = cell
                pin = None
            elif cell is None:
                continue
            elif group in (b"pin", b"bus"):
                pin = name.decode()
            elif group == b"ff" and cell["kind"] == "logic":
                cell["kind"] = "flop"
            elif group == b"latch" and cell["kind"] == "logic":
                cell["kind"] = "latch"
            elif icg:
                cell["kind"] = "gate"
            elif direction and pin is not None:
                cell["pins"].setdefault(pin, direction.decode())
            elif clock and pin is not None:
                cell["clock_pins"].add(pin)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def pin_direction(cells, cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    fail(f"pin {pin} of {cell} is not in its Liberty")


# the macros' clock pin energy, joules a transition
def read_clock_energy(path):
    text = open(need_file(path)).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell")
    clock = re.search(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:(?!\bpin\s*\().)*?\bclock\s*:\s*true", text, re.S)
    if not clock:
        fail(f"{path}: no clock pin")
    rest = text[clock.end():]
    following = re.search(r"\b(pin|bus)\s*\(", rest)
    segment = text[clock.start():clock.end() + (following.start() if following else len(rest))]
    if "internal_power" not in segment:
        fail(f"{path}: clock pin {clock.group(1)} has no internal_power")
    energies = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)", segment, re.S)
        if not table:
            fail(f"{path}: clock pin {clock.group(1)} has no {kind}")
        values = [number(value, f"{path} {kind}") for value in re.findall(r"[-+0-9.eE]+", table.group(1))]
        if not values or max(values) - min(values) > 1e-6 * max(abs(value) for value in values):
            fail(f"{path}: {kind} of {clock.group(1)} depends on the slew, which this breakdown does not model")
        energies.append(values[0])
    # Liberty energy is in the capacitive load unit times volts squared
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        fail(f"{path}: no capacitive_load_unit")
    scale = {"ff": 1e-15, "pf": 1e-12}.get(unit.group(2).lower())
    if scale is None:
        fail(f"{path}: capacitive_load_unit {unit.group(2)} unknown")
    return cell.group(1), clock.group(1), (energies[0] + energies[1]) / 2 * float(unit.group(1)) * scale


# flat gate-level netlist
def read_netlist(path):
    text = open(need_file(path)).read()
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    ports = {}
    for statement in body.group(2).split(";"):
        words = statement.split()
        if words and words[0] in ("input", "output"):
            ports[words[-1]] = words[0]
    instances = {}
    for statement in re.split(r";\s*\n", body.group(2)):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not handled ({statement[:60]})")
            continue
        match = VERILOG_INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in VERILOG_PIN.findall(connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                nets = [plain(one) for one in net[1:-1].split(",")]
                for bit, one in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = one
            else:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else name


class Design:
    def __init__(self, netlist, cells, clocks):
        self.ports, self.instances = read_netlist(netlist)
        self.cells = cells
        for name, (cell, _) in self.instances.items():
            if cell not in cells:
                fail(f"{netlist}: cell {cell} of {name} is in no Liberty file given")
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith(("1'b", "1'h")):
                    continue
                if pin_direction(cells, cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.trace_clocks(clocks)

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if pin_direction(self.cells, cell, pin) == "output"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if pin_direction(self.cells, cell, pin) != "output"]

    def single_input(self, name):
        return self.kind(name) == "logic" and len(self.inputs(name)) == 1 and len(self.outputs(name)) == 1

    # Buffers and inverters on a clock net and clock gates fed at their clock pin
    # make up the tree. Anything else a clock net reaches is a sink.
    def trace_clocks(self, clocks):
        self.tree = set()
        self.gates = set()
        self.clock_nets = set()
        self.clock_logic = set()
        pending = []
        for clock in clocks:
            if clock not in self.ports:
                fail(f"clock port {clock} is not a port of the netlist")
            pending.append(clock)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.sinks.get(net, []):
                cell = self.instances[name][0]
                kind = self.cells[cell]["kind"]
                if kind == "gate" and pin in self.cells[cell]["clock_pins"]:
                    self.gates.add(name)
                    pending.extend(self.outputs(name))
                elif kind == "logic" and self.single_input(name):
                    self.tree.add(name)
                    pending.extend(self.outputs(name))
                elif kind == "logic" and name not in self.tree:
                    self.clock_logic.add(name)

    # the cells of each flip-flop's hold path: its D driver when that cell reads
    # the flop's own output, directly or through one inverter, and that inverter
    def hold_cells(self, flops):
        claimed = {}
        for flop in flops:
            pins = self.instances[flop][1]
            own = set(self.outputs(flop))
            if not own or "D" not in pins:
                continue
            feedback = set(own)
            for net in own:
                for name, _ in self.sinks.get(net, []):
                    if name not in self.tree and self.kind(name) == "logic" and self.single_input(name):
                        feedback.update(self.outputs(name))
            chain = []
            net = pins["D"]
            for _ in range(2):
                source = self.driver.get(net)
                if not source or self.kind(source[0]) != "logic" or source[0] in self.tree:
                    break
                chain.append(source[0])
                if self.single_input(source[0]):
                    net = self.inputs(source[0])[0]
                    continue
                break
            if not chain or chain[-1] in claimed:
                continue
            mux = chain[-1]
            reads = set(self.inputs(mux)) & feedback
            if not reads:
                continue
            taken = chain
            for net in reads - own:
                inverter = self.driver[net][0]
                if len(self.sinks[net]) == 1:
                    taken = taken + [inverter]
            for name in taken:
                claimed.setdefault(name, flop)
        return claimed

    # the cells a gate's branch reaches through buffers and inverters
    def branch_sinks(self, gate):
        found = []
        seen = set()
        pending = list(self.outputs(gate))
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, []):
                if name in self.tree:
                    pending.extend(self.outputs(name))
                else:
                    found.append((name, pin))
        return found

    # A macro gate's branch ends at macro clock pins alone. A unit gate's
    # wrapper is instantiated in the top module, and every other gate is a
    # storage gate.
    def gate_class(self, gate):
        sinks = self.branch_sinks(gate)
        if not sinks:
            fail(f"clock gate {gate} drives no cell")
        macro_pins = [self.kind(name) == "macro" and pin in self.cells[self.instances[name][0]]["clock_pins"]
                      for name, pin in sinks]
        if all(macro_pins):
            return "macro"
        if any(macro_pins):
            fail(f"clock gate {gate} drives macro clock pins and other cells")
        return "unit" if gate.count(".") == 1 else "storage"


def mw(watts):
    return watts * 1e3


MACRO_ROWS = ["macros' clock pins (estimate)", "macros' other pins (estimate)", "macros' assumed power (specification)"]
TREE_ROWS = ["clock tree: buffers and inverters", "clock tree: unit gates", "clock tree: storage gates",
             "clock tree: macro gates", "clock tree: macro clock buffers"]
LEAKAGE_ROWS = [("leakage: standard cells", "cells"), ("leakage: macros (estimate)", "macros")]
ESTIMATE_NOTE = "Rows marked estimate rest on the kit's abstract SRAM view."
GROUP_NOTE = ("The clock tree is every buffer and inverter driven from a clock port through buffers, inverters and "
              "clock gates, and every clock gate fed at its clock pin. A macro gate's branch ends at macro clock pins "
              "alone, a unit gate's wrapper is instantiated in the top module, and every other gate is a storage gate. "
              "A macro clock buffer drives macro clock pins alone. A hold multiplexer is the cell driving a "
              "flip-flop's D (through at most one buffer or inverter) that reads the flip-flop's own output, directly "
              "or through an inverter. Each net's switching power is its driver's.")


def read_views(arguments):
    liberty = read_liberty(arguments.liberty)
    for cell, view in read_liberty(arguments.macro_liberty).items():
        view["kind"] = "macro"
        liberty[cell] = view
    energy = {}
    for path in arguments.macro_liberty:
        cell, pin, joules = read_clock_energy(path)
        energy[cell] = (pin, joules)
    return liberty, energy


# one sign-off folder's instance table added up by group
def measure(signoff, config, netlist, liberty, energy, clocks):
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    report = read_report(os.path.join(signoff, "report.json"))
    macro_mw = read_macro_mw(config)
    design = Design(netlist or os.path.join(signoff, "layout", "final.v"), liberty, clocks)

    for name in design.instances:
        if name not in instances:
            fail(f"instance {name} of the netlist has no row in instances.tsv")
    for name, row in instances.items():
        if name not in design.instances and row["total_w"] != 0.0:
            fail(f"instance {name} of instances.tsv is not in the netlist and draws {row['total_w']} W")

    rows = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0})
    units = defaultdict(lambda: {"flops": 0, "flop_w": 0.0, "hold": 0, "hold_w": 0.0})
    leakage = {"cells": 0.0, "macros": 0.0}
    macro_counts = defaultdict(int)
    macros = []

    def add(row, internal, switching):
        rows[row]["count"] += 1
        rows[row]["internal"] += internal
        rows[row]["switching"] += switching

    flops = [name for name in design.instances if design.kind(name) in ("flop", "latch")]
    holds = design.hold_cells(flops)
    macro_clock_buffers = set()
    for name in design.tree:
        loads = [design.instances[sink][0] for net in design.outputs(name) for sink, _ in design.sinks.get(net, [])]
        if loads and all(load in energy for load in loads):
            macro_clock_buffers.add(name)

    for name, (cell, _) in design.instances.items():
        row = instances[name]
        internal, switching = row["internal_w"], row["switching_w"]
        if cell in energy:
            pin, joules = energy[cell]
            if cell not in macro_mw:
                fail(f"macro {cell} has no power.macro_mw figure in the configuration")
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for the macro clock pin {key}")
            clock_w = joules * activity[key][0]
            if clock_w > internal * (1 + 1e-6):
                fail(f"{name}: clock pin power {clock_w} W exceeds the instance's internal power {internal} W")
            add("macros' clock pins (estimate)", clock_w, 0.0)
            add("macros' other pins (estimate)", internal - clock_w, switching)
            leakage["macros"] += row["leakage_w"]
            macro_counts[cell] += 1
            enable = f"{name}.ce_in"
            macros.append((name, clock_w, activity[enable][1] if enable in activity else None))
            continue
        if design.kind(name) == "macro":
            fail(f"macro {name} ({cell}) has no clock pin energy; name its Liberty with --macro-liberty")
        leakage["cells"] += row["leakage_w"]
        if name in design.gates:
            add(f"clock tree: {design.gate_class(name)} gates", internal, switching)
        elif name in macro_clock_buffers:
            add("clock tree: macro clock buffers", internal, switching)
        elif name in design.tree:
            add("clock tree: buffers and inverters", internal, switching)
        elif design.kind(name) in ("flop", "latch"):
            unit = unit_of(name)
            add(f"flip-flops: {unit}", internal, switching)
            units[unit]["flops"] += 1
            units[unit]["flop_w"] += internal + switching
        elif name in holds:
            unit = unit_of(holds[name])
            add("hold multiplexers", internal, switching)
            units[unit]["hold"] += 1
            units[unit]["hold_w"] += internal + switching
        else:
            add("other logic", internal, switching)

    for cell, count in macro_counts.items():
        rows["macros' assumed power (specification)"]["count"] += count
        rows["macros' assumed power (specification)"]["internal"] += macro_mw[cell] * 1e-3 * count

    order = MACRO_ROWS + TREE_ROWS + sorted(row for row in rows if row.startswith("flip-flops: "))
    order += ["hold multiplexers", "other logic"]
    order = [row for row in order if row in rows]
    for row in rows:
        if row not in order:
            fail(f"group '{row}' has no place in the breakdown")
    power = {row: rows[row]["internal"] + rows[row]["switching"] for row in order}
    total = sum(power.values()) + leakage["cells"] + leakage["macros"]
    cells_part = sum(power[row] for row in order if not row.startswith("macros'")) + leakage["cells"]
    return {"signoff": signoff, "config": config, "report": report, "rows": rows, "order": order, "power": power,
            "leakage": leakage, "units": units, "macros": sorted(macros), "clock_logic": sorted(design.clock_logic),
            "total": total, "cells": cells_part}


def difference_mw(result):
    return mw(result["total"]) - result["report"]["power_mw"]


def format_breakdown(result, level):
    rows, report = result["rows"], result["report"]
    lines = []
    lines.append(f"power breakdown of {level} on the workload at TT")
    lines.append(f"sign-off folder {result['signoff']}, configuration {result['config']}")
    lines.append("")
    lines.append(f"{'group':44} {'cells':>6} {'internal mW':>12} {'switching mW':>13} {'total mW':>10}")
    for row in result["order"]:
        figures = rows[row]
        lines.append(f"{row:44} {figures['count']:6d} {mw(figures['internal']):12.4f} {mw(figures['switching']):13.4f} "
                     f"{mw(result['power'][row]):10.4f}")
    for label, key in LEAKAGE_ROWS:
        lines.append(f"{label:44} {'':6} {'':12} {'':13} {mw(result['leakage'][key]):10.4f}")
    lines.append("")
    blank = f"{'':6} {'':12} {'':13}"
    lines.append(f"{'standard cells (tree, flops, logic, leakage)':44} {blank} {mw(result['cells']):10.4f}")
    lines.append(f"{'macros (Liberty and assumed)':44} {blank} {mw(result['total'] - result['cells']):10.4f}")
    lines.append(f"{'total of the rows':44} {blank} {mw(result['total']):10.4f}")
    lines.append(f"{'sign-off power_mw':44} {blank} {report['power_mw']:10.4f}")
    lines.append(f"{'difference':44} {blank} {difference_mw(result):10.6f}")
    lines.append("")
    lines.append("sign-off's own groups: " + ", ".join(
        f"{figure.replace('_power_mw', '')} {report[figure]:.3f}" for figure in
        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw")) + " mW")
    lines.append("")
    lines.append(f"{'unit':24} {'flops':>6} {'flops mW':>9} {'hold cells':>11} {'hold mW':>8} {'uW a flop':>10}")
    for unit in sorted(result["units"]):
        figures = result["units"][unit]
        each = 1e6 * figures["flop_w"] / figures["flops"] if figures["flops"] else 0.0
        lines.append(f"{unit:24} {figures['flops']:6d} {mw(figures['flop_w']):9.4f} {figures['hold']:11d} "
                     f"{mw(figures['hold_w']):8.4f} {each:10.3f}")
    lines.append("")
    lines.append(f"{'macro':20} {'clock mW':>9} {'ce_in duty':>11}")
    for name, clock_w, duty in result["macros"]:
        lines.append(f"{name:20} {mw(clock_w):9.4f} {duty if duty is not None else float('nan'):11.4f}")
    lines.append("")
    if result["clock_logic"]:
        lines.append(f"clock nets also reach {len(result['clock_logic'])} logic cells, counted as other logic: "
                     + " ".join(result["clock_logic"][:8]))
    lines.append(f"{ESTIMATE_NOTE} {GROUP_NOTE}")
    return lines


def breakdown(arguments):
    liberty, energy = read_views(arguments)
    result = measure(arguments.signoff, arguments.config, arguments.netlist, liberty, energy, arguments.clock)
    lines = format_breakdown(result, arguments.level)
    if abs(difference_mw(result)) > arguments.tolerance_mw:
        print("\n".join(lines))
        fail(f"the rows sum to {mw(result['total']):.4f} mW against sign-off's {result['report']['power_mw']:.4f} mW")
    return "\n".join(lines) + "\n"


def fall_pct(before, after):
    return 100.0 * (before - after) / before if before > 0.0 else None


def percent(value):
    return f"{value:8.2f}" if value is not None else f"{'-':>8}"


# two sign-off folders side by side, each reconciled with its own power_mw
def compare(arguments):
    liberty, energy = read_views(arguments)
    levels = (arguments.level, arguments.after_level)
    results = (measure(arguments.signoff, arguments.config, arguments.netlist, liberty, energy, arguments.clock),
               measure(arguments.after, arguments.after_config, arguments.after_netlist, liberty, energy,
                       arguments.clock))
    for result in results:
        if abs(difference_mw(result)) > arguments.tolerance_mw:
            fail(f"{result['signoff']}: the rows sum to {mw(result['total']):.4f} mW against sign-off's "
                 f"{result['report']['power_mw']:.4f} mW")
    before, after = results
    workloads = [result["report"]["workload_ns"] for result in results]
    if abs(workloads[0] - workloads[1]) > 1e-6 * workloads[0]:
        fail(f"the workloads differ ({workloads[0]} ns against {workloads[1]} ns)")

    lines = []
    lines.append(f"power by group of {levels[0]} (before) and {levels[1]} (after) on the workload at TT")
    for label, level, result in (("before", levels[0], before), ("after", levels[1], after)):
        lines.append(f"{label}: sign-off folder {result['signoff']}, configuration {result['config']}, "
                     f"power_mw {result['report']['power_mw']:.4f}")
    lines.append(f"workload {workloads[0]:.3f} ns in both")
    lines.append("")

    def cells(result, row):
        return f"{result['rows'][row]['count']:d}" if row in result["rows"] else "-"

    def figure(result, row):
        return f"{mw(result['power'][row]):.4f}" if row in result["power"] else "-"

    lines.append(f"{'group':40} {'cells':>6} {'before mW':>10} {'cells':>6} {'after mW':>10} {'difference mW':>14}")
    flop_rows = sorted({row for result in results for row in result["order"] if row.startswith("flip-flops: ")})
    order = MACRO_ROWS + TREE_ROWS + flop_rows + ["hold multiplexers", "other logic"]
    for row in order:
        if row not in before["power"] and row not in after["power"]:
            continue
        change = mw(after["power"].get(row, 0.0) - before["power"].get(row, 0.0))
        lines.append(f"{row:40} {cells(before, row):>6} {figure(before, row):>10} {cells(after, row):>6} "
                     f"{figure(after, row):>10} {change:+14.4f}")
    for label, key in LEAKAGE_ROWS:
        change = mw(after["leakage"][key] - before["leakage"][key])
        lines.append(f"{label:40} {'':6} {mw(before['leakage'][key]):10.4f} {'':6} {mw(after['leakage'][key]):10.4f} "
                     f"{change:+14.4f}")
    lines.append("")

    def part(result, prefix):
        return sum(value for row, value in result["power"].items() if row.startswith(prefix))

    parts = [("clock tree", lambda result: part(result, "clock tree: ")),
             ("flip-flops", lambda result: part(result, "flip-flops: ")),
             ("hold multiplexers", lambda result: part(result, "hold multiplexers")),
             ("other logic", lambda result: part(result, "other logic")),
             ("standard-cell leakage", lambda result: result["leakage"]["cells"]),
             ("standard cells in all", lambda result: result["cells"])]
    for result in results:
        if abs(sum(value(result) for _, value in parts[:-1]) - result["cells"]) > 1e-12:
            fail(f"{result['signoff']}: the standard cells' rows do not add up to their part")
    lines.append(f"{'standard cells':40} {'before mW':>10} {'after mW':>10} {'difference mW':>14} {'fall %':>8}")
    for label, value in parts:
        old, new = value(before), value(after)
        lines.append(f"{label:40} {mw(old):10.4f} {mw(new):10.4f} {mw(new - old):+14.4f} {percent(fall_pct(old, new))}")
    lines.append("")
    macros = [result["total"] - result["cells"] for result in results]
    lines.append(f"{'macros (estimate and assumed)':40} {mw(macros[0]):10.4f} {mw(macros[1]):10.4f} "
                 f"{mw(macros[1] - macros[0]):+14.4f} {percent(fall_pct(macros[0], macros[1]))}")
    lines.append(f"{'total, equal to sign-off power_mw':40} {mw(before['total']):10.4f} {mw(after['total']):10.4f} "
                 f"{mw(after['total'] - before['total']):+14.4f} {percent(fall_pct(before['total'], after['total']))}")
    lines.append("")
    lines.append(f"{'macro':20} {'before clock mW':>15} {'after clock mW':>15} {'ce_in duty':>11}")
    clock_mw = [{name: clock_w for name, clock_w, _ in result["macros"]} for result in results]
    if set(clock_mw[0]) != set(clock_mw[1]):
        fail("the two levels have different macros")
    for name, clock_w, duty in after["macros"]:
        lines.append(f"{name:20} {mw(clock_mw[0][name]):15.4f} {mw(clock_w):15.4f} "
                     f"{duty if duty is not None else float('nan'):11.4f}")
    lines.append("")
    lines.append("Rows marked estimate, and the macros' clock figures, rest on the kit's abstract SRAM view, which "
                 "charges every transition of a macro's clock pin whatever ce_in holds. The assumed power is the "
                 "specification's fixed figure, from each configuration's power.macro_mw. " + GROUP_NOTE)

    fall = fall_pct(before["cells"], after["cells"])
    if fall is None:
        fail(f"{before['signoff']}: the standard cells draw nothing")
    if arguments.min_cell_fall_pct is not None and fall < arguments.min_cell_fall_pct:
        print("\n".join(lines))
        fail(f"the standard cells fall by {fall:.2f}%, less than {arguments.min_cell_fall_pct:g}%")
    return "\n".join(lines) + "\n"


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    found = glob.glob(os.path.join(home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*"))
    return sorted(path for path in found if "_SRAM_" not in path)


def default_macro_liberty():
    home = os.environ.get("FLOW_HOME")
    return sorted(glob.glob(os.path.join(home, "platforms/asap7/lib/NLDM/fakeram_256x*.lib"))) if home else []


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off power run, or of two side by side")
    parser.add_argument("signoff", help="sign-off output folder with power/, activity/, layout/ and report.json")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for [power.macro_mw]")
    parser.add_argument("--level", default="the level")
    parser.add_argument("--netlist", help="default: the sign-off folder's layout/final.v")
    parser.add_argument("--after", help="a second sign-off folder, compared with the first")
    parser.add_argument("--after-config", help="the second folder's configuration")
    parser.add_argument("--after-level", default="the second level")
    parser.add_argument("--after-netlist", help="default: the second folder's layout/final.v")
    parser.add_argument("--min-cell-fall-pct", type=float,
                        help="fail when the standard cells' part falls by less than this")
    parser.add_argument("--liberty", nargs="*", default=default_liberty())
    parser.add_argument("--macro-liberty", nargs="*", default=default_macro_liberty())
    parser.add_argument("--clock", nargs="*", default=["core_clk", "cfg_clk"])
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if arguments.after and not arguments.after_config:
        parser.error("--after needs --after-config")
    if not arguments.after and (arguments.after_config or arguments.min_cell_fall_pct is not None):
        parser.error("--after-config and --min-cell-fall-pct need --after")
    if not arguments.liberty or not arguments.macro_liberty:
        print("power_breakdown: FAIL (no Liberty files; set FLOW_HOME or name them)", file=sys.stderr)
        return 1
    try:
        text = compare(arguments) if arguments.after else breakdown(arguments)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL ({error})", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
