# Clock wire estimate

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate of 51 ohm/um is nearly three times M5's
# 19 ohm/um, and would make the tree builder insert too many buffers.
set_wire_rc -clock -layer M5
