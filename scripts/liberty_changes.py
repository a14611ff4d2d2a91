#!/usr/bin/env python3
"""Pins whose timing arcs differ between two Liberty views of the block.

Arcs are paired by related pin, timing type, sense, condition and the early
or late marker, and each pair of tables is compared on the index points of
both within the range they share. A pin, arc or table that only one view
holds is named. --arcs lists every changed arc on its own line."""
import argparse
import re
import sys
from bisect import bisect_right
from collections import Counter

LOAD_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition")
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse(path):
    stream = [token for token in TOKEN.findall(open(path).read()) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        body = []
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                body.append((name, stream[position + 1].strip('"'), None))
                position += 2
                if stream[position] == ";":
                    position += 1
                continue
            if stream[position] != "(":
                sys.exit(f"liberty_changes: {path}: unexpected {stream[position]!r} after {name}")
            position += 1
            arguments = []
            while stream[position] != ")":
                if stream[position] != ",":
                    arguments.append(stream[position].strip('"'))
                position += 1
            position += 1
            children = None
            if position < len(stream) and stream[position] == "{":
                position += 1
                children = group()
                position += 1
            elif position < len(stream) and stream[position] == ";":
                position += 1
            body.append((name, arguments, children))
        return body

    return group()


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


def pin_arcs(path):
    library = next(children for name, _, children in parse(path) if name == "library")
    templates = {}
    for name, arguments, children in library:
        if name == "lu_table_template":
            templates[arguments[0]] = {child[0]: numbers(child[1]) for child in children if child[0].startswith("index_")}
    pins = {}

    def collect(children):
        for name, arguments, body in children:
            if body is None:
                continue
            if name == "pin":
                pins[arguments[0]] = body
            elif name in ("cell", "bus"):
                collect(body)

    collect(library)
    if not pins:
        sys.exit(f"liberty_changes: no pin read from {path}")

    # Arcs are keyed by what they time, never by their place in the file:
    # write_timing_model picks each table's index points from the pin's own
    # load and slew, so equal arcs can have tables of other sizes.
    arcs = {}
    loads = {}
    for pin, body in pins.items():
        loads[pin] = {item[0]: float(item[1]) for item in body if item[2] is None and item[0] in LOAD_ATTRIBUTES}
        seen = Counter()
        arcs[pin] = {}
        for name, _, timing in body:
            if name != "timing":
                continue
            attributes = {item[0]: item[1] for item in timing if item[2] is None and isinstance(item[1], str)}
            key = (attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), attributes.get("when", ""),
                   "early" if "sdf_cond" in attributes else "late")
            seen[key] += 1
            tables = {}
            for kind, table_arguments, table in timing:
                if table is None:
                    continue
                indices = dict(templates.get(table_arguments[0], {}))
                values = []
                for item in table:
                    if item[0].startswith("index_"):
                        indices[item[0]] = numbers(item[1])
                    elif item[0] == "values":
                        values = [numbers([row]) for row in item[1]]
                axes = [indices[index] for index in sorted(indices)]
                if len(axes) == 1 and len(values) == 1:
                    values = [[value] for value in values[0]]
                tables[kind] = (axes, values)
            arcs[pin][key + (seen[key],)] = tables
    return arcs, loads


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, point):
    axes, values = table
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], point[0])
        return values[low][0] * (1 - weight) + values[high][0] * weight
    row_low, row_high, row_weight = interpolate(axes[0], point[0])
    column_low, column_high, column_weight = interpolate(axes[1], point[1])
    top = values[row_low][column_low] * (1 - column_weight) + values[row_low][column_high] * column_weight
    bottom = values[row_high][column_low] * (1 - column_weight) + values[row_high][column_high] * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def grid(before, after):
    if not before[0]:
        return [()]
    axes = []
    for old, new in zip(before[0], after[0]):
        low, high = max(old[0], new[0]), min(old[-1], new[-1])
        axes.append(sorted({point for point in old + new if low <= point <= high} | {low, high}))
    if len(axes) == 1:
        return [(point,) for point in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def table_change(before, after):
    if len(before[0]) != len(after[0]):
        return None
    return max(abs(lookup(before, point) - lookup(after, point)) for point in grid(before, after))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.5, help="smallest change reported, in the file's time unit")
    parser.add_argument("--pin", help="list every table of the pins that match this pattern")
    parser.add_argument("--arcs", action="store_true", help="list every changed arc with its largest change")
    args = parser.parse_args()
    before, before_loads = pin_arcs(args.before)
    after, after_loads = pin_arcs(args.after)
    groups = {}
    # pin capacitance and the limits, in the file's units, to 0.1 percent
    loads_changed = 0
    for name in sorted(set(before_loads) & set(after_loads)):
        for attribute in LOAD_ATTRIBUTES:
            old = before_loads[name].get(attribute)
            new = after_loads[name].get(attribute)
            if old == new or (old is not None and new is not None and abs(old - new) <= 1e-3 * max(abs(old), abs(new))):
                continue
            loads_changed += 1
            print(f"pin load: {name} {attribute} {old} to {new}")
    for name in sorted(set(before) | set(after)):
        base = re.sub(r"\[\d+\]$", "", name)
        if name not in before or name not in after:
            groups.setdefault(base, []).append("pin added" if name not in before else "pin removed")
            continue
        changes = []
        for key in sorted(set(before[name]) | set(after[name])):
            arc = f"{key[0] or '-'} {key[1]} {key[4]}"
            if key not in before[name] or key not in after[name]:
                changes.append(f"arc {'added' if key not in before[name] else 'removed'} ({arc})")
                continue
            for kind in sorted(set(before[name][key]) | set(after[name][key])):
                if kind not in before[name][key] or kind not in after[name][key]:
                    changes.append(f"table {kind} {'added' if kind not in before[name][key] else 'removed'} ({arc})")
                    continue
                largest = table_change(before[name][key][kind], after[name][key][kind])
                if args.pin and re.fullmatch(args.pin, name):
                    print(f"    {name} {arc} {kind}: {'other dimension' if largest is None else f'{largest:.2f}'}")
                if args.arcs and (largest is None or largest > args.threshold):
                    print(f"arc: {name} {arc} {kind} {'other dimension' if largest is None else f'{largest:.2f}'}")
                if largest is None:
                    changes.append(f"table {kind} changed dimension ({arc})")
                elif largest > args.threshold:
                    changes.append(largest)
        if changes:
            groups.setdefault(base, []).append(changes)
    print(f"{len(before)} pins; {loads_changed} pin capacitances or limits changed; "
          f"pins whose tables changed by more than {args.threshold}:")
    shown = False
    for base, pins in groups.items():
        numbers = [change for changes in pins for change in changes if isinstance(change, float)]
        words = sorted({change for changes in pins for change in changes if isinstance(change, str)})
        shown = True
        count = len(pins)
        detail = ([f"up to {max(numbers):.2f}"] if numbers else []) + words
        print(f"  {base}: {count} pin(s), {', '.join(detail)}")
    if not shown:
        print("  none")


if __name__ == "__main__":
    main()
