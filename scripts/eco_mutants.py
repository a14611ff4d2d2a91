#!/usr/bin/env python3
"""Run the testbench on hand-written mutants of an ECO's RTL change.

Each mutant replaces one text, which must occur exactly once, in one file of
the patched copy. The unchanged copy runs first and must pass every run of
the design description; each mutant then runs the same runs, the ones named
by --first ahead of the rest, until one fails. A mutant that passes every run
survives. The check fails on a survivor, on a mutant that cannot be applied,
and on a control run that does not pass. A mutant whose section gives a reason
under 'survives' is listed as one that no run can show: its survival is
reported with the reason, and its capture fails the check, since the list is
then wrong.
"""

import argparse
import configparser
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

PASS_LINE = "BENCH PASS"


def read_mutants(path):
    parser = configparser.ConfigParser(interpolation=None, delimiters=("=",))
    parser.optionxform = str
    with open(path) as handle:
        parser.read_file(handle)
    mutants = []
    for name in parser.sections():
        section = parser[name]
        missing = [key for key in ("file", "from", "to") if key not in section]
        if missing:
            raise SystemExit(f"{path}: mutant {name} lacks {', '.join(missing)}")
        mutants.append((name, section["file"], section["from"], section["to"], section.get("survives")))
    if not mutants:
        raise SystemExit(f"{path}: no mutant")
    return mutants


def run_bench(args, top, sources, plusarg, log):
    command = args.simulator.split() + ["--top", top] + sources
    for model in args.cell_models:
        command += ["-v", model]
    command += plusarg.split()
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {args.timeout} s\n"
        status = None
    log.write_text(output)
    passed = status == 0 and any(line.strip() == PASS_LINE for line in output.splitlines())
    outcome = "pass" if passed else ("timeout" if status is None else "fail")
    return outcome, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--copy", required=True, help="root of the patched copy")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command without top and sources")
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--first", action="append", default=[], help="run this plusarg first")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = Path(args.copy)
    work = Path(args.work)
    rtl_files = [Path(name) for name in design["files"]]
    bench = design["bench"]
    plusargs = list(bench["plusargs"])
    for first in reversed(args.first):
        if first not in plusargs:
            raise SystemExit(f"--first {first} is not a run of {args.design}")
        plusargs.remove(first)
        plusargs.insert(0, first)
    for path in rtl_files + [Path(name) for name in bench["files"]]:
        if not path.is_file():
            raise SystemExit(f"{path} not found")
    for path in rtl_files:
        if copy not in path.parents:
            raise SystemExit(f"{path} is not under {copy}")
    mutants = read_mutants(args.mutants)

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    def sources(root):
        return ([str(root / path.relative_to(copy)) for path in rtl_files]
                + bench["files"] + args.memory_models)

    # control: the patched copy as it stands
    control = work / "control"
    control.mkdir()
    for index, plusarg in enumerate(plusargs):
        outcome, seconds = run_bench(args, bench["top"], sources(copy), plusarg,
                                     control / f"run{index:02d}.log")
        print(f"control {plusarg}: {outcome} in {seconds:.1f} s", flush=True)
        if outcome != "pass":
            print("eco mutants: FAIL (the unchanged copy does not pass)")
            return 1

    survivors, broken, listed, wrongly_listed = [], [], [], []
    for name, file, old, new, reason in mutants:
        root = work / name
        shutil.copytree(copy / "rtl", root / "rtl")
        target = root / file
        if not target.is_file():
            print(f"{name}: {file} not found in the copy")
            broken.append(name)
            continue
        text = target.read_text()
        count = text.count(old)
        if count != 1:
            print(f"{name}: '{old}' occurs {count} times in {file}, not once")
            broken.append(name)
            continue
        target.write_text(text.replace(old, new))
        caught = None
        for index, plusarg in enumerate(plusargs):
            outcome, seconds = run_bench(args, bench["top"], sources(root), plusarg,
                                         root / f"run{index:02d}.log")
            if outcome != "pass":
                caught = (plusarg, outcome, seconds)
                break
        if caught and reason:
            print(f"{name}: caught by {caught[0]} ({caught[1]}, {caught[2]:.1f} s), though listed as surviving",
                  flush=True)
            wrongly_listed.append(name)
        elif caught:
            print(f"{name}: caught by {caught[0]} ({caught[1]}, {caught[2]:.1f} s)", flush=True)
        elif reason:
            print(f"{name}: SURVIVED all {len(plusargs)} runs, listed: {reason}", flush=True)
            listed.append(name)
        else:
            print(f"{name}: SURVIVED all {len(plusargs)} runs", flush=True)
            survivors.append(name)

    total = len(mutants)
    caught_count = total - len(survivors) - len(listed) - len(broken)
    summary = f"{caught_count} of {total} mutants caught, {len(survivors) + len(listed)} survived"
    if listed:
        summary += f" ({len(listed)} of them listed)"
    print(f"{summary}, {len(broken)} not applied")
    if survivors or broken or wrongly_listed:
        print("eco mutants: FAIL (" + ", ".join(survivors + broken + wrongly_listed) + ")")
        return 1
    if listed:
        print("eco mutants: PASS, with the listed survivors " + ", ".join(listed))
        return 0
    print("eco mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
