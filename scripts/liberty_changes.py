#!/usr/bin/env python3
"""Pins whose timing tables differ between two Liberty views of the block."""
import argparse
import re
import sys

PIN = re.compile(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE]-?\d+)?")


def pin_tables(path):
    text = open(path).read()
    pins = {}
    for match in PIN.finditer(text):
        depth = 1
        end = match.end()
        while depth:
            if end >= len(text):
                sys.exit(f"liberty_changes: pin {match.group(1)} of {path} is not closed")
            depth += (text[end] == "{") - (text[end] == "}")
            end += 1
        body = text[match.end():end]
        pins[match.group(1)] = [float(number) for table in VALUES.findall(body) for number in NUMBER.findall(table)]
    if not pins:
        sys.exit(f"liberty_changes: no pin read from {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.5, help="smallest change reported, in the file's time unit")
    args = parser.parse_args()
    before = pin_tables(args.before)
    after = pin_tables(args.after)
    groups = {}
    for name in sorted(set(before) | set(after)):
        base = re.sub(r"\[\d+\]$", "", name)
        if name not in before or name not in after:
            change = "pin added" if name not in before else "pin removed"
        elif len(before[name]) != len(after[name]):
            change = f"arcs or tables changed ({len(before[name])} to {len(after[name])} values)"
        else:
            largest = max((abs(old - new) for old, new in zip(before[name], after[name])), default=0.0)
            if largest <= args.threshold:
                continue
            change = f"{largest:.2f}"
        groups.setdefault(base, []).append(change)
    print(f"{len(before)} pins; pins whose tables changed by more than {args.threshold}:")
    if not groups:
        print("  none")
    for base, changes in groups.items():
        numbers = [float(change) for change in changes if re.match(r"^[\d.]+$", change)]
        words = sorted({change for change in changes if not re.match(r"^[\d.]+$", change)})
        detail = [f"up to {max(numbers):.2f}" for _ in [0] if numbers] + words
        print(f"  {base}: {len(changes)} pin(s), {', '.join(detail)}")


if __name__ == "__main__":
    main()
