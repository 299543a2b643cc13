# Project checks outside sign-off

CHECKS_DIR := build/checks

.PHONY: four-state four-state-faults

# Simulate the RTL in four states
four-state:
	scripts/four_state_sim.sh -o $(CHECKS_DIR)/four_state

# Show the four-state check failing on a patched copy of the RTL
four-state-faults:
	! scripts/four_state_sim.sh -l top -p tests/faults/four_state_res_valid.patch -o $(CHECKS_DIR)/four_state_fault_top
	! scripts/four_state_sim.sh -l tile -p tests/faults/four_state_accumulator_first.patch -o $(CHECKS_DIR)/four_state_fault_tile
