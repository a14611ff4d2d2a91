#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
import scan_chains

EDGES = ("west", "south", "east", "north")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class TableError(Exception):
    pass


class Statement:
    def __init__(self, line, text):
        self.line = line
        self.text = text
        self.tokens = text.replace("(", " ( ").replace(")", " ) ").split()

    def fail(self, reason):
        raise TableError(f"line {self.line}: {reason}: {self.text[:100]}")


def section(lines, name):
    header = re.compile(rf"^\s*{name}\s+(\d+)\s*;\s*$")
    start = next((index for index, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        raise TableError(f"no {name} section")
    declared = int(header.match(lines[start]).group(1))
    statements = []
    text = None
    for index in range(start + 1, len(lines)):
        line = lines[index].strip()
        if line == f"END {name}":
            break
        if not line or line.startswith("#"):
            continue
        if text is None:
            if not line.startswith("- "):
                raise TableError(f"line {index + 1}: {name} entry does not start with '-': {line[:100]}")
            first = index + 1
            text = line
        else:
            text += " " + line
        if text.endswith(";"):
            statements.append(Statement(first, text[:-1].strip()))
            text = None
    else:
        raise TableError(f"{name} section has no END {name}")
    if text is not None:
        raise TableError(f"line {first}: {name} entry has no closing ';'")
    if len(statements) != declared:
        raise TableError(f"{name} declares {declared} entries and holds {len(statements)}")
    return statements


def take_points(statement, tokens, at, count):
    found = []
    for _ in range(count):
        point = tokens[at:at + 4]
        if len(point) < 4 or point[0] != "(" or point[3] != ")" \
                or not all(re.fullmatch(r"-?\d+", value) for value in point[1:3]):
            statement.fail(f"expected a point at '{' '.join(point)}'")
        found.append((int(point[1]), int(point[2])))
        at += 4
    return found, at


# one pin: name, direction, use and its shapes in die coordinates
def parse_pin(statement):
    tokens = statement.tokens
    if len(tokens) < 2 or tokens[0] != "-":
        statement.fail("no pin name")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            statement.fail(f"unexpected '{tokens[at]}'")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if at >= len(tokens):
                statement.fail(f"{keyword} without a value")
            if keyword == "DIRECTION":
                pin["direction"] = tokens[at]
            elif keyword == "USE":
                pin["use"] = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if pending:
                statement.fail("port without a placement")
        elif keyword == "LAYER":
            if at >= len(tokens):
                statement.fail("LAYER without a name")
            layer = tokens[at]
            at += 1
            while at < len(tokens) and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            (corner0, corner1), at = take_points(statement, tokens, at, 2)
            pending.append((layer, corner0, corner1))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (origin,), at = take_points(statement, tokens, at, 1)
            if at >= len(tokens):
                statement.fail("placement without an orientation")
            if tokens[at] != "N":
                statement.fail(f"orientation {tokens[at]} is not handled")
            at += 1
            for layer, corner0, corner1 in pending:
                xs = sorted((origin[0] + corner0[0], origin[0] + corner1[0]))
                ys = sorted((origin[1] + corner0[1], origin[1] + corner1[1]))
                pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
            pending = []
        else:
            statement.fail(f"unknown pin keyword '{keyword}'")
    if pending:
        statement.fail("pin shape without a placement")
    if not pin["shapes"]:
        statement.fail("pin without a shape")
    if pin["direction"] is None:
        statement.fail("pin without a direction")
    return pin


def parse_blockage(statement, layer_wanted):
    tokens = statement.tokens
    if len(tokens) < 2:
        statement.fail("empty blockage")
    if tokens[1] == "PLACEMENT":
        return []
    if tokens[1] != "LAYER" or len(tokens) < 3:
        statement.fail("not a layer or placement blockage")
    layer = tokens[2]
    at = 3
    while at < len(tokens) and tokens[at] == "+":
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        if keyword in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
            at += 2
        elif keyword in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            at += 3
        else:
            statement.fail(f"unknown blockage keyword '{keyword}'")
    rects = []
    while at < len(tokens):
        if tokens[at] != "RECT":
            statement.fail(f"expected RECT, found '{tokens[at]}'")
        (corner0, corner1), at = take_points(statement, tokens, at + 1, 2)
        rects.append((min(corner0[0], corner1[0]), min(corner0[1], corner1[1]),
                      max(corner0[0], corner1[0]), max(corner0[1], corner1[1])))
    if not rects:
        statement.fail("blockage without a rectangle")
    return rects if layer == layer_wanted else []


def read_def(path, stripe_layer):
    lines = path.read_text().splitlines()
    units = next((re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*$", line) for line in lines
                  if line.lstrip().startswith("UNITS")), None)
    if not units:
        raise TableError("no line 'UNITS DISTANCE MICRONS N ;'")
    die_line = next((line for line in lines if line.lstrip().startswith("DIEAREA")), None)
    if die_line is None:
        raise TableError("no DIEAREA line")
    die = [(int(x), int(y)) for x, y in POINT.findall(die_line)]
    if len(die) != 2 or not re.fullmatch(r"\s*DIEAREA\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*){2};\s*", die_line):
        raise TableError(f"DIEAREA is not a rectangle of two points: {die_line.strip()}")

    pins = [parse_pin(statement) for statement in section(lines, "PINS")]
    stripes = []
    for statement in section(lines, "BLOCKAGES"):
        stripes += parse_blockage(statement, stripe_layer)
    return {"dbu": int(units.group(1)), "die": (die[0][0], die[0][1], die[1][0], die[1][1]),
            "pins": pins, "stripes": sorted(stripes)}


def edge_of(die, shape):
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in zip(EDGES, (x0 == die[0], y0 == die[1], x1 == die[2], y1 == die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    high = low = bits[0]
    for bit in bits[1:]:
        if bit == low - 1:
            low = bit
        else:
            ranges.append((high, low))
            high = low = bit
    ranges.append((high, low))
    return ", ".join(f"[{h}:{l}]" if h != l else f"[{h}]" for h, l in ranges)


def pin_groups(layout):
    die = layout["die"]
    groups = {}
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        for shape in pin["shapes"]:
            edge = edge_of(die, shape)
            if edge is None:
                raise TableError(f"pin {pin['name']} on {shape[0]} does not lie on exactly one die edge")
            layer, x0, y0, x1, y1 = shape
            along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
            group = groups.setdefault((base, edge, layer, pin["direction"]), {"bits": set(), "along": [], "pins": 0})
            group["pins"] += 1
            group["along"].append(along)
            if bit is not None:
                group["bits"].add(bit)
    if not groups:
        raise TableError("no signal pins")
    rows = []
    for (base, edge, layer, direction), group in groups.items():
        name = base + (bit_ranges(group["bits"]) if group["bits"] else "")
        rows.append((EDGES.index(edge), min(group["along"]), edge, name, direction.lower(), group["pins"], layer,
                     max(group["along"])))
    return sorted(rows)


def supply_straps(layout):
    straps = []
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            straps.append((x0, pin["name"], layer, x1, y0, y1))
    if not straps:
        raise TableError("no power or ground pins")
    if len({strap[1] for strap in straps}) < 2:
        raise TableError("pins of only one supply net")
    return sorted(straps)


def scan_pairs(path):
    try:
        netlist = scan_chains.Netlist(path.read_text())
        claimed = {}
        chains = [scan_chains.trace(netlist, chain, claimed) for chain in range(netlist.chains)]
    except scan_chains.ChainError as error:
        raise TableError(f"scan chains: {error}") from None
    scan_flops = {name for name, cell in netlist.cells.items() if scan_chains.SCAN_FLOP.match(cell)}
    left = scan_flops - set(claimed)
    if left:
        raise TableError(f"{len(left)} scan flops are on no chain")
    return chains


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--stripe-layer", default="M7")
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.netlist):
            if not path.is_file():
                raise TableError(f"{path} not found")
        layout = read_def(args.def_file, args.stripe_layer)
        pins = pin_groups(layout)
        straps = supply_straps(layout)
        stripes = layout["stripes"]
        if not stripes:
            raise TableError(f"no {args.stripe_layer} blockages, so no reserved stripes")
        die = layout["die"]
        for stripe in stripes:
            if stripe[1] != die[1] or stripe[3] != die[3]:
                raise TableError(f"{args.stripe_layer} blockage {stripe} does not span the die height")
        chains = scan_pairs(args.netlist)
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"integration_tables: FAIL ({error})", file=sys.stderr)
        return 1

    dbu = layout["dbu"]
    digits = len(str(dbu - 1))

    def um(value):
        return f"{value / dbu:.{digits}f}"

    text = [
        f".. Generated by scripts/integration_tables.py from {args.def_file} (sha256 {digest(args.def_file)})",
        f"   and {args.netlist} (sha256 {digest(args.netlist)}). make integration-tables rewrites it.",
        "",
        ".. begin pins",
        "",
    ]
    text += list_table("Signal pins by edge (pin centres along the edge, um from the lower left corner)",
                       [10, 26, 8, 7, 7, 11, 11],
                       ["edge", "port", "dir", "pins", "layer", "from", "to"],
                       [[edge, name, direction, count, layer, um(low), um(high)]
                        for _, low, edge, name, direction, count, layer, high in pins])
    text += ["", ".. end pins", "", ".. begin stripes", ""]
    text += list_table(f"Reserved {args.stripe_layer} stripes (um)", [10, 30, 30, 30],
                       ["stripe", "x from", "x to", "width"],
                       [[number, um(x0), um(x1), um(x1 - x0)] for number, (x0, _, x1, _) in enumerate(stripes, 1)])
    text += ["", ".. end stripes", "", ".. begin straps", ""]
    text += list_table("Power pins (um)", [12, 12, 16, 16, 12, 16, 16],
                       ["net", "layer", "x from", "x to", "width", "y from", "y to"],
                       [[net, layer, um(x0), um(x1), um(x1 - x0), um(y0), um(y1)]
                        for x0, net, layer, x1, y0, y1 in straps])
    text += ["", ".. end straps", "", ".. begin scan", ""]
    text += list_table("Scan chains", [20, 20, 20, 20, 20],
                       ["scan input", "scan output", "scan flip-flops", "lockup latches", "scan_out inverted"],
                       [[f"scan_in[{chain}]", f"scan_out[{found['output']}]", f"{found['flops']:,}", found["latches"],
                         "yes" if found["inverted"] else "no"] for chain, found in enumerate(chains)]
                       + [["all chains", "", f"{sum(c['flops'] for c in chains):,}", sum(c["latches"] for c in chains), ""]])
    text += ["", ".. end scan", ""]

    partial = args.output.with_name(args.output.name + ".partial")
    partial.write_text("\n".join(text))
    os.replace(partial, args.output)
    print(f"integration_tables: {len(pins)} pin groups, {len(stripes)} stripes, {len(straps)} power straps, "
          f"{len(chains)} scan chains written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
