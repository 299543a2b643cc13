# Lovebug-DPA top: sign-off configuration
include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.bumps.toml"]
design = "designs/dpa_top.json"
patience = 3

# Folder of the tile's views; CI points it at the placed tile's estimated views
# The flow variant of the layout: eco after the timing ECO, or base as routed
[vars]
tile_views = "build/dpa_tile/abstract"
variant = "eco"

[files]
synth = "build/dpa_top/results/asap7/dpa_top/base/1_2_yosys.v"
odb = "build/dpa_top/results/asap7/dpa_top/$variant/6_final.odb"
gds = "build/dpa_top/results/asap7/dpa_top/$variant/6_final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/dpa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_top_shift.sdc"]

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

# Descriptor copy into clk
[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_chunks", "u_crossing.request_scale"]
reason = "loaded only by an accepted START and held while the request is high; the clk side reads it only behind the synchronized request"

# The job's non-finite flag into pclk
[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.job_nonfinite*"]
reason = "loaded one clk edge before the job-done toggle changes and held until the next job's last result beat; the pclk side reads it only through the enable that counts the job behind the synchronized toggle"

# Raw resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each pin reaches only the first stage of its two-flop reset synchronizer"

# Raw resets in shift mode
# Shift mode times scan_en, so each pin reaches its synchronizer's first stage through that
# flip-flop's scan multiplexer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.first_q"]
modes = ["shift"]
reason = "the pin reaches only the first stage of the core's two-flop reset synchronizer, through that flip-flop's scan multiplexer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.first_q"]
modes = ["shift"]
reason = "the pin reaches only the first stage of the APB side's two-flop reset synchronizer, through that flip-flop's scan multiplexer"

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

