#!/usr/bin/env python3
"""Apply one mutant of a mutant list to a patched copy: its text must occur exactly once."""

import argparse
import configparser
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", help="mutant list, as scripts/eco_mutants.py reads it")
    parser.add_argument("name")
    parser.add_argument("copy", help="root of the patched copy")
    args = parser.parse_args()

    mutants = configparser.ConfigParser(interpolation=None, delimiters=("=",))
    mutants.optionxform = str
    with open(args.mutants) as handle:
        mutants.read_file(handle)
    if args.name not in mutants:
        sys.exit(f"apply_mutant: {args.name} is not in {args.mutants}")
    section = mutants[args.name]
    target = Path(args.copy) / section["file"]
    text = target.read_text()
    count = text.count(section["from"])
    if count != 1:
        sys.exit(f"apply_mutant: '{section['from']}' occurs {count} times in {target}, not once")
    target.write_text(text.replace(section["from"], section["to"]))
    print(f"apply_mutant: {args.name} applied to {target}")


if __name__ == "__main__":
    main()
