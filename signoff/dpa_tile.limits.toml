# Lovebug-DPA tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"

# planned size: sign-off allows 1.5 times this, twice the estimate of 27,000 cells a tile
cells = 36000

[limits]
# the tile's share of the 3% static drop on each rail
ir_drop_pct = 1.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# tiles route on M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"
