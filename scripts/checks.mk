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

# Count the SLVT share of a level's database
VT_ODB ?= build/dpa_tile/dpa_tile_placed.odb

.PHONY: vt-mix vt-mix-fault
vt-mix:
	CHECK_ODB=$(VT_ODB) openroad -exit -no_init scripts/check_vt_mix.tcl

# Show the Vt check failing on an SLVT-heavy copy
vt-mix-fault:
	FAULT_IN=$(VT_ODB) FAULT_OUT=$(CHECKS_DIR)/vt_mix_slvt.odb openroad -exit -no_init tests/faults/vt_mix_slvt.tcl
	! CHECK_ODB=$(CHECKS_DIR)/vt_mix_slvt.odb openroad -exit -no_init scripts/check_vt_mix.tcl
