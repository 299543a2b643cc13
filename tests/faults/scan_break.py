# Broken scan chain in a copy of a netlist

import re
import sys

netlist, out_file = sys.argv[1:3]
index = int(sys.argv[3]) if len(sys.argv) > 3 else 1
pin = sys.argv[4] if len(sys.argv) > 4 else "SI"

# Tie one pin of one scan flop low
text = open(netlist).read()
cells = list(re.finditer(r"\bSDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
cell = cells[index % len(cells)]
pins = re.sub(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, cell.group(2))
open(out_file, "w").write(text[:cell.start(2)] + pins + text[cell.end(2):])
print("scan_break: %s of %s tied low" % (pin, cell.group(1)))
