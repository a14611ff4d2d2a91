#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
# the AND with scan_en that ends each chain; the simulation checks its other input
OUTPUT_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


class ChainError(Exception):
    pass


def read_pins(body):
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return pins
        start = match.end()
        text = body[start:].lstrip()
        start += len(body[start:]) - len(text)
        if text.startswith("\\"):
            end = start + len(text.split(None, 1)[0])
            net = body[start:end]
            end = body.index(")", end)
        elif text.startswith("{"):
            end = body.index("}", start)
            net = None
            end = body.index(")", end)
        else:
            end = body.index(")", start)
            net = body[start:end].strip()
        if net:
            pins[match.group(1)] = net
        position = end + 1


class Netlist:
    def __init__(self, text):
        if re.search(r"^\s*assign\b", text, re.M):
            raise ChainError("the netlist has assign statements, which the tracer does not follow")
        width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
        if not width:
            raise ChainError("the netlist has no scan_in bus")
        self.chains = int(width.group(1)) + 1
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = read_pins(body)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def output(self, name, pin):
        net = self.pins[name].get(pin)
        if net is None:
            raise ChainError(f"{name} ({self.cells[name]}) has no {pin} net")
        return net


# chain elements that a net reaches through buffers and inverters
def next_stages(netlist, net, inverted, seen):
    found = []
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append(("port", int(port.group(1)), inverted))
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", name, inverted))
        elif LATCH.match(cell) and pin == "D":
            found.append(("latch", name, inverted))
        elif OUTPUT_GATE.match(cell) and pin == "A" and name.lstrip("\\").startswith("scan_out_gate_") and name not in seen:
            seen.add(name)
            found += next_stages(netlist, netlist.output(name, "Y"), inverted, seen)
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and name not in seen:
            seen.add(name)
            flips = bool(INVERTER.match(cell))
            found += next_stages(netlist, netlist.output(name, "Y"), inverted ^ flips, seen)
    return found


def trace(netlist, chain, claimed):
    net = f"scan_in[{chain}]"
    if net not in netlist.loads:
        raise ChainError(f"scan_in[{chain}] drives nothing")
    flops = 0
    latches = 0
    inverted = False
    where = net
    while True:
        stages = next_stages(netlist, net, inverted, set())
        if not stages:
            raise ChainError(f"chain from scan_in[{chain}] is cut after {where}")
        if len(stages) > 1:
            names = ", ".join(str(stage[1]) for stage in stages)
            raise ChainError(f"chain from scan_in[{chain}] forks after {where} into {names}")
        kind, name, inverted = stages[0]
        if kind == "port":
            return {"output": name, "flops": flops, "latches": latches, "inverted": inverted}
        if name in claimed:
            raise ChainError(f"{name} is reached from scan_in[{claimed[name]}] and scan_in[{chain}]")
        claimed[name] = chain
        where = name
        if kind == "flop":
            flops += 1
            inverted = not inverted
            net = netlist.output(name, "QN")
        else:
            latches += 1
            net = netlist.output(name, "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--include", type=Path, required=True, help="include file for the testbench")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"scan chains: netlist {args.netlist} not found")
        return 1
    text = args.netlist.read_text()

    try:
        netlist = Netlist(text)
        claimed = {}
        chains = [trace(netlist, chain, claimed) for chain in range(netlist.chains)]
        scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
        if not scan_flops:
            raise ChainError("the netlist has no scan flops")
        listed = len(re.findall(r"^\s*SDF[HL]x\w*_ASAP7_75t_\w+\s", text, re.M))
        if listed != len(scan_flops):
            raise ChainError(f"{listed} scan flops in the text, {len(scan_flops)} read")
        left = sorted(scan_flops - set(claimed))
        if left:
            raise ChainError(f"{len(left)} scan flops are on no chain, such as {', '.join(left[:5])}")
        outputs = [chain["output"] for chain in chains]
        if len(set(outputs)) != len(outputs):
            raise ChainError(f"chains share a scan output: {outputs}")
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1

    print(f"{'scan_in':>8} {'scan_out':>9} {'flops':>6} {'latches':>8} {'inverts':>8}")
    for chain, found in enumerate(chains):
        print(f"{chain:>8} {found['output']:>9} {found['flops']:>6} {found['latches']:>8} "
              f"{int(found['inverted']):>8}")
    print(f"scan chains: {len(scan_flops)} scan flops in {len(chains)} chains")

    def unpacked(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = {unpacked(c['flops'] for c in chains)};\n"
        f"localparam int CHAIN_OUTPUT [CHAINS] = {unpacked(c['output'] for c in chains)};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = {unpacked(int(c['inverted']) for c in chains)};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
