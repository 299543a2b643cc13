# Lovebug-DPA top: the specification's limits for the array's top level
kind = "block"
kit = "asap7"

# planned size of the top's own logic: sign-off allows 1.5 times this, twice the estimate of 20,000 cells
cells = 26700

[limits]
# the top's share of the 3% static drop on each rail
ir_drop_pct = 2.0

[timing]
# crossings between pclk and clk, and the raw resets
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# operand input: the buffer's SRAM read and its wire take 650 ps
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB, against pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# other ports in functional mode, such as scan ports: half the core cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift: 40% of the 10 ns shift cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput: an 8 x 64 output over K = 4,096, drain included
[[goal]]
figure = "bench_job_cycles"
max = 2360

# outline, fixed at RTL freeze: 405.12 x 382.12 um from the measured tile at 54% starting utilization,
# channels of at most 12 um and the top's strips
[[goal]]
figure = "die_area_um2"
max = 154805

# near-square: width to height from 1:1 to 1.25:1
[[goal]]
figure = "die_ratio"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.25

# top layers: signals to M7, the chip's grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"
