# Resistance of the chip's grid layers

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, which stops the final drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
