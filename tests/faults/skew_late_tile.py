# Late tile clock in a copy of the top's netlist

import re
import sys

netlist, out_file = sys.argv[1:3]
index = int(sys.argv[3]) if len(sys.argv) > 3 else 5
stages = 6

# Put a chain of buffers between one tile's clk pin and its net
text = open(netlist).read()
tiles = list(re.finditer(r"\bdpa_tile\s+(\S+)\s*\((.*?)\);", text, re.S))
tile = tiles[index]
clock = re.search(r"\.clk\(([^)]*)\)", tile.group(2))
source = clock.group(1).strip()
pins = tile.group(2)[:clock.start(1)] + "skew_fault_net_%d" % stages + tile.group(2)[clock.end(1):]
chain = ["  wire skew_fault_net_%d;" % stage for stage in range(1, stages + 1)]
for stage in range(1, stages + 1):
    driver = source if stage == 1 else "skew_fault_net_%d" % (stage - 1)
    chain.append("  BUFx2_ASAP7_75t_R skew_fault_buffer_%d (.A(%s), .Y(skew_fault_net_%d));" % (stage, driver, stage))
text = text[:tile.start(2)] + pins + text[tile.end(2):]
end = text.index("endmodule", tile.start())
open(out_file, "w").write(text[:end] + "\n".join(chain) + "\n" + text[end:])
print("skew_late_tile: %d buffers on the clk pin of %s" % (stages, tile.group(1)))
