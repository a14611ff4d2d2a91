# deliberate test bug: the scan enable of one flop in the middle of a chain tied low in the netlist, so that the
# flop takes its functional input while the chain shifts; the chain tracer does not read scan enables
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[len(flops) // 2]
body = re.sub(r"\.SE\(\s*[^)]*\)", ".SE(1'b0)", flop.group(2), count=1)
if body == flop.group(2):
    sys.exit(f"fault: {flop.group(1)} has no SE connection")
path.write_text(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"fault: SE of {flop.group(1)} tied low in {path}")
