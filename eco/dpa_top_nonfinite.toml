# Lovebug-DPA top with the NONFINITE ECO: sign-off configuration
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.bumps.toml"]
design = "designs/dpa_top_nonfinite.json"
patience = 3

# Folder of the tile's views; CI points it at the placed tile's estimated views
# The flow variant of the ECO's layout
[vars]
tile_views = "build/dpa_tile/abstract"
eco_variant = "nonfinite"

# The patched RTL's netlist, and the routed top after the ECO (flow/eco.mk)
[files]
synth = "build/dpa_top_nonfinite/results/asap7/dpa_top/base/1_2_yosys.v"
odb = "build/dpa_top/results/asap7/dpa_top/$eco_variant/6_final.odb"
gds = "build/dpa_top/results/asap7/dpa_top/$eco_variant/6_final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["build/eco/nonfinite/constraints/dpa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/nonfinite/constraints/dpa_top_shift.sdc"]

# The hardened tile, from its own build
# The top is laid out on the tile's view without its M5 obstruction, and covers the tiles on
# M5 in its own block (flow/top/pdn.tcl).
[[macro]]
name = "dpa_tile"
lef = "$tile_views/dpa_tile_top.lef"
gds = "build/dpa_tile/results/asap7/dpa_tile/eco/6_final.gds"
lib = { slow = "$tile_views/dpa_tile_slow.lib", typical = "$tile_views/dpa_tile_typical.lib", fast = "$tile_views/dpa_tile_fast.lib" }

# Power from the sustained workload
[power]
workload = "test=workload"

# Request into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.req_q"]
reason = "four-phase request of a START, held until the acknowledgement returns"

# Acknowledgement and core levels into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.ack_q", "u_crossing.busy_q", "u_crossing.resetting_q", "u_crossing.done_toggle_q"]
reason = "acknowledgement, busy and resetting levels and the job-done toggle, each a register of clk"

# The job's non-finite flag into pclk
[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.job_nonfinite*"]
reason = "loaded one clk edge before the job-done toggle changes and held until the next job's last result beat; the pclk side reads it only through the enable that counts the job behind the synchronized toggle"

# Descriptor copy into clk
[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_chunks", "u_crossing.request_scale"]
reason = "loaded only by an accepted START and held while the request is high; the clk side reads it only behind the synchronized request"

# Raw resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each pin reaches only the first stage of its two-flop reset synchronizer"

# Scan flip-flops and the chains of the top's own registers
[[inserted]]
hold = { scan_en = 0, "gen_tile[*].u_tile/scan_in" = 0 }
ports = ["scan_in[*]", "scan_out[*]"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and every chain is stitched after global placement; chains 0 to 15 then start and end at a flip-flop of the top near the ports, so scan_out[0] to scan_out[15] and the tiles' scan_in pins take other drivers than in the synthesized netlist; a tile reads scan_in only while its scan_en pin, which the top's scan_en port drives, is high, so with scan_en held low the tiles' scan_in pins are held too"

# APB inputs that the register file does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte offset is not decoded, and every selected cycle with pready low is a setup cycle, so penable is not looked at (doc/interface.rst)"


# The ECO against the signed-off top of the frozen design
# Only the cells and nets of the patch may change. The four added registers join the clock tree
# at existing leaves, and the gates that fed the old next state of apb_prdata[4] alone are swept.
[frozen]
start = "build/dpa_top/results/asap7/dpa_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_34881_", "_34882_", "_34883_", "_34884_", "_34885_", "u_apb_regs.nonfinite_q$_SDFFE_PN0P_", "u_result_fifo.beat_nonfinite_q$_DFF_P_", "u_result_fifo.job_nonfinite$_DFFE_PP_", "u_result_fifo.job_seen_q$_SDFFE_PP0P_"]
reason = "the five gates fed only the old next state of apb_prdata[4] and are swept by the ECO; the four registers of STATUS.NONFINITE are added on existing clock leaves"

# Size of the change, from the patched netlist's cones (flow/eco/cones.py): 4 registers and 86
# gates added and 5 gates removed. Added cells allow a third more for repeaters on the flag's
# crossing and hold pads; nets allow the cones' 90 new nets, the nets that gain a load or a scan
# or clock pin, and the same third.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
