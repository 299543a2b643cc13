# Tile power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid, with the M5 stripes as the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -starts_with POWER -pins {M5}

# Add M1 and M2 rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add M5 straps
# The grid has no M4 straps. Across the rows they left the rails within 0.7 um
# of them without a stack to M5 (PDN-0179), and a M4 and M5 ring kept pdngen
# running for over half an hour.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# Connect the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

