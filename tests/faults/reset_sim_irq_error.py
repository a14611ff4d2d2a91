# deliberate test bug: in the patched copy of the RTL the error enable and the error bits lose their reset,
# so irq stays unknown after the cfg reset
import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
doomed = {"irq_error_enable <= 1'b0;", "errors <= '0;"}
kept = [line for line in lines if line.strip() not in doomed]
if len(lines) - len(kept) != 2:
    sys.exit(f"fault: expected two reset lines in {path}, found {len(lines) - len(kept)}")
path.write_text("".join(kept))
print(f"fault: resets of the error enable and the error bits taken out of {path}")
