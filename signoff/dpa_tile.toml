# Lovebug-DPA tile: sign-off configuration
include = "signoff/dpa_tile.limits.toml"
design = "designs/dpa_tile.json"

# The flow variant of the layout: eco after the timing ECO, or base as routed
[vars]
variant = "eco"

[files]
synth = "build/dpa_tile/results/asap7/dpa_tile/base/1_2_yosys.v"
odb = "build/dpa_tile/results/asap7/dpa_tile/$variant/6_final.odb"
gds = "build/dpa_tile/results/asap7/dpa_tile/$variant/6_final.gds"

# Modes from one SDC, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dpa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_tile.sdc"]

# Operands and drain controls from the top's distribution registers,
# which leave 550 ps for their clock-to-output and the wire over the tile row
[[timing.port]]
name = ["a_*", "b_*", "drain_load", "drain_shift", "drain_index*"]
modes = ["func"]
input_ns = [0.0, 0.55]

# Drain chain: 400 ps from the west tile's register to its pin, then the channel
[[timing.port]]
name = ["drain_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["drain_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# Reset and scan from the top's south strip
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Every port in scan shift: 40% of the 10 ns shift cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Power from the tile bench's full-rate run
[power]
workload = "test=workload"

# Scan flops replace plain ones after synthesis; chains are stitched later
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched in the layout"
