#!/usr/bin/env python3
# deliberate test bug: the first spare of a used list is left out of it, so a
# spare taken into the logic is missing from the list
import sys

path = sys.argv[1]
lines = open(path).read().splitlines(keepends=True)
for index, line in enumerate(lines):
    if line.strip() and not line.startswith("#"):
        print(f"fault: {line.strip()} left out of {path}")
        del lines[index]
        break
else:
    sys.exit(f"fault: {path} lists no spare")
open(path, "w").write("".join(lines))
