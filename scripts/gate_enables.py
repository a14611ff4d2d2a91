#!/usr/bin/env python3
"""Reads each clock gate of a flat JSON netlist as the load enable of what it clocks.

Every register, memory port and box behind a gate, or behind gates in series,
is moved to the clock at the root of its gates, and a register or memory port
loads where all their enables are high. A gate passes a rising edge where its
enable, or its test enable, is high in the cycle before that edge, as an
integrated clock gate does with the enable latched while the clock is low.
Registers on a clock named by --tick move to the root clock and load where a
new input of that name is high, so that the netlist has one clock.

Two netlists are written. In the first each box is cut at its pins: its
outputs become inputs of the top and its inputs outputs, so that two netlists
can be compared at the boxes' pins, with a gated box on the gate's own clock.
The second adds the output gate_ok, one bit for each gated box, high where
the box's edge passes or its enable pin is low; --wrapper writes a formal top
that holds the resets low at the start and asserts every bit of it.

A gated clock that reaches anything other than a clock pin read here (data,
a port, a falling edge, a latch) stops the script with an error.
"""

import argparse
import json
import re
import sys

ENABLED = {
    "$dff": "$dffe",
    "$dffe": "$dffe",
    "$adff": "$adffe",
    "$adffe": "$adffe",
    "$sdff": "$sdffce",
    "$sdffe": "$sdffce",
    "$sdffce": "$sdffce",
}
CLOCKED = set(ENABLED) | {"$memwr_v2", "$memrd_v2", "$mem_v2", "$dffsr", "$dffsre", "$aldff", "$aldffe",
                          "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$fsm"}


def binary(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        used = [b for net in self.netnames.values() for b in net["bits"] if isinstance(b, int)]
        used += [b for port in self.ports.values() for b in port["bits"] if isinstance(b, int)]
        self.next_bit = max(used, default=1) + 1
        self.count = 0

    def bits(self, width, name):
        new = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.netnames[name] = {"hide_name": 1, "bits": new, "attributes": {}}
        return new

    def cell(self, kind, inputs, width, label):
        self.count += 1
        name = f"$gate_enables${self.count}"
        out = self.bits(width, f"{name}${label}")
        params = {"Y_WIDTH": binary(width)}
        directions = {"Y": "output"}
        connections = {"Y": out}
        for pin, bits in inputs.items():
            params[f"{pin}_SIGNED"] = binary(0)
            params[f"{pin}_WIDTH"] = binary(len(bits))
            directions[pin] = "input"
            connections[pin] = bits
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": params, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return out

    def port_bit(self, name):
        port = self.ports.get(name)
        if port is None or len(port["bits"]) != 1:
            sys.exit(f"gate enables: no one-bit port {name}")
        return port["bits"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate-cell", required=True, help="pattern of the clock gate cells")
    parser.add_argument("--gate-pins", default="CLK,ENA,SE,GCLK", help="clock, enable, test enable, gated clock")
    parser.add_argument("--box-cell", action="append", default=[], help="pattern of the box cells")
    parser.add_argument("--box-pins", default="clk,ce_in", help="a box's clock and enable pins")
    parser.add_argument("--clock", required=True, help="the clock that every register ends on")
    parser.add_argument("--tick", action="append", default=[], help="CLOCK=INPUT")
    parser.add_argument("--constant", action="append", default=[], help="INPUT=0 or INPUT=1")
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("--property", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--reset", action="append", default=[], help="an active-low reset and its cycles, NAME=N")
    parser.add_argument("--check-from", type=int, default=1, help="the first cycle that the wrapper checks")
    parser.add_argument("--gates", required=True, help="a list of the gates and what each clocks")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    net = Netlist(module)
    cells = net.cells
    clock_pin, enable_pin, test_pin, gated_pin = args.gate_pins.split(",")
    box_clock_pin, box_enable_pin = args.box_pins.split(",")

    # inputs held at a constant
    for item in args.constant:
        name, value = item.split("=")
        held = net.port_bit(name)
        for cell in cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    cell["connections"][pin] = [value if b == held else b for b in bits]

    # each gate's root clock, its load enable and the gates from the root down
    gates = {name: cell for name, cell in cells.items() if re.fullmatch(args.gate_cell, cell["type"])}
    by_output = {cell["connections"][gated_pin][0]: name for name, cell in gates.items()}
    chains = {}

    def chain(name):
        if name not in chains:
            cell = gates[name]
            source = cell["connections"][clock_pin][0]
            enable = net.cell("$or", {"A": cell["connections"][enable_pin], "B": cell["connections"][test_pin]},
                              1, "load")
            if source in by_output:
                root, upper, path = chain(by_output[source])
                chains[name] = (root, net.cell("$and", {"A": upper, "B": enable}, 1, "load"), path + [name])
            else:
                chains[name] = (source, enable, [name])
        return chains[name]

    for name in gates:
        chain(name)

    # clocks read as a tick of the root clock
    ticks = {}
    for item in args.tick:
        clock, source = item.split("=")
        bit = net.next_bit
        net.next_bit += 1
        net.ports[source] = {"direction": "input", "bits": [bit]}
        net.netnames[source] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        ticks[net.port_bit(clock)] = bit
    base = net.port_bit(args.clock)

    def masked(bits, load):
        return net.cell("$and", {"A": bits, "B": load * len(bits)}, len(bits), "enable")

    def positive(cell, pin):
        if cell["parameters"].get(f"{pin}_POLARITY", "1")[-1] == "1":
            return cell["connections"][pin]
        return net.cell("$not", {"A": cell["connections"][pin]}, len(cell["connections"][pin]), "enable")

    behind = {}
    boxes = {}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if name in gates:
            continue
        if any(re.fullmatch(pattern, kind) for pattern in args.box_cell):
            clock = cell["connections"][box_clock_pin][0]
            load = None
            if clock in by_output:
                clock, load, path = chains[by_output[clock]]
                cell["connections"][box_clock_pin] = [clock]
                behind.setdefault(path[-1], []).append(name)
            if clock != base:
                sys.exit(f"gate enables: box {name} is not on {args.clock}")
            boxes[name] = load
            continue
        if kind not in CLOCKED:
            continue
        if kind in ("$memwr_v2", "$memrd_v2") and cell["parameters"]["CLK_ENABLE"][-1] == "0":
            continue
        if kind not in ENABLED and kind not in ("$memwr_v2", "$memrd_v2"):
            sys.exit(f"gate enables: {kind} {name} is not read")
        clock = cell["connections"]["CLK"][0]
        loads = []
        if clock in by_output:
            clock, load, path = chains[by_output[clock]]
            loads.append(load)
            behind.setdefault(path[-1], []).append(name)
        if clock in ticks:
            loads.append([ticks[clock]])
            clock = base
        if clock != base or cell["parameters"].get("CLK_POLARITY", "1")[-1] != "1":
            sys.exit(f"gate enables: {kind} {name} is not on the rising edge of {args.clock} or a tick")
        cell["connections"]["CLK"] = [clock]
        if not loads:
            continue
        load = loads[0]
        if len(loads) == 2:
            load = net.cell("$and", {"A": loads[0], "B": loads[1]}, 1, "load")
        if kind in ("$memwr_v2", "$memrd_v2"):
            if cell["connections"].get("SRST", ["0"]) != ["0"] or cell["connections"].get("ARST", ["0"]) != ["0"]:
                sys.exit(f"gate enables: read port {name} has a reset")
            cell["connections"]["EN"] = masked(cell["connections"]["EN"], load)
            continue
        if kind in ("$dffe", "$adffe", "$sdffce"):
            load = masked(positive(cell, "EN"), load)
        elif kind == "$sdffe":
            # a synchronous reset acts only at an edge that the gate passes
            either = net.cell("$or", {"A": positive(cell, "EN"), "B": positive(cell, "SRST")}, 1, "enable")
            load = masked(either, load)
        cell["type"] = ENABLED[kind]
        cell["parameters"]["EN_POLARITY"] = binary(1)
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = load

    gated = set(by_output)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and gated.intersection(bits):
                if not (name in gates and pin == clock_pin):
                    sys.exit(f"gate enables: a gated clock reaches {cell['type']} {name} pin {pin}")
    for name, port in net.ports.items():
        if port["direction"] != "input" and gated.intersection(port["bits"]):
            sys.exit(f"gate enables: a gated clock reaches port {name}")
    for name in gates:
        del cells[name]

    # a gated box sees its edge wherever its enable pin is high
    stems = {name: "box_" + re.sub(r"\W", "_", name.lstrip("\\")) for name in boxes}
    checks = {}
    for name, load in sorted(boxes.items()):
        if load is not None:
            idle = net.cell("$not", {"A": cells[name]["connections"][box_enable_pin]}, 1, "idle")
            checks[stems[name]] = net.cell("$or", {"A": idle, "B": load}, 1, "gate_ok")[0]

    # boxes cut at their pins
    for name in sorted(boxes):
        cell = cells.pop(name)
        for pin, bits in cell["connections"].items():
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            net.ports[f"{stems[name]}_{pin}"] = {"direction": direction, "bits": list(bits)}

    design["modules"] = {args.top: module}
    json.dump(design, open(args.equivalence, "w"))
    net.ports["gate_ok"] = {"direction": "output", "bits": list(checks.values()) or ["1"]}
    json.dump(design, open(args.property, "w"))

    with open(args.wrapper, "w") as out:
        out.write(wrapper(args, net.ports, list(checks)))

    with open(args.gates, "w") as out:
        for gate in sorted(chains, key=lambda g: chains[g][2]):
            out.write(" > ".join(chains[gate][2]) + f"\t{len(behind.get(gate, []))}\n")
    print(f"gate enables: {len(gates)} gates, {sum(map(len, behind.values()))} registers, memory ports "
          f"and boxes behind them, {len(boxes)} boxes of which {len(checks)} gated")


def wrapper(args, ports, checks):
    lines = ["module gate_property ("]
    lines.append(",\n".join(f"  {'input ' if port['direction'] == 'input' else 'output'} logic "
                            f"[{len(port['bits']) - 1}:0] {name}" for name, port in ports.items()))
    lines += [");", "", "  logic [7:0] cycle = 8'd0;", ""]
    lines += [f"  always_ff @(posedge {args.clock}) begin", "    if (cycle != 8'd255) begin",
              "      cycle <= cycle + 8'd1;", "    end", "  end", ""]
    lines.append("  always_comb begin")
    for item in args.reset:
        name, cycles = item.split("=")
        lines += [f"    if (cycle < 8'd{int(cycles)}) begin", f"      assume ({name} == 1'b0);", "    end"]
    lines.append(f"    if (cycle >= 8'd{args.check_from}) begin")
    for index, stem in enumerate(checks):
        lines.append(f"      {stem}: assert (gate_ok[{index}]);")
    lines += ["    end", "  end", ""]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {args.top} u_design (", connections, "  );", "", "endmodule", ""]
    return "\n".join(lines)


main()
