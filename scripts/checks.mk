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

# Hold the slice registers of the routed tile to the slice plan
SLICE_ODB ?= build/dpa_tile/results/asap7/dpa_tile/eco/6_final.odb
SLICE_PLAN ?= build/dpa_tile/slice_plan.csv

.PHONY: slices slices-fault
slices:
	CHECK_ODB=$(SLICE_ODB) CHECK_PLAN=$(SLICE_PLAN) openroad -exit -no_init scripts/check_slices.tcl

# Show the slice check failing on a copy with one register moved and one unplaced
slices-fault:
	mkdir -p $(CHECKS_DIR)/slices
	FAULT_IN=$(SLICE_ODB) FAULT_PLAN=$(SLICE_PLAN) FAULT_OUT=$(CHECKS_DIR)/slices/moved.odb \
		openroad -exit -no_init tests/faults/slice_move.tcl
	! CHECK_ODB=$(CHECKS_DIR)/slices/moved.odb CHECK_PLAN=$(SLICE_PLAN) openroad -exit -no_init scripts/check_slices.tcl

# Shift a pattern through every scan chain of the final netlists
SCAN_TILE_NETLIST ?= build/dpa_tile/results/asap7/dpa_tile/eco/6_final.v
SCAN_TOP_NETLIST ?= build/dpa_top/results/asap7/dpa_top/eco/6_final.v

.PHONY: scan-shift-tile scan-shift-top scan-shift-fault scan-shift-top-fault
scan-shift-tile:
	scripts/scan_shift_sim.sh -t dpa_tile -c clk -o $(CHECKS_DIR)/scan_shift_tile $(SCAN_TILE_NETLIST)

# Simulate the top in Verilator, because Icarus is too slow for its 570,000 cells
scan-shift-top:
	scripts/scan_shift_sim.sh -t dpa_top -c clk,pclk -s verilator -o $(CHECKS_DIR)/scan_shift_top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# Show the scan check failing on a copy with one flop's SI tied low
scan-shift-fault:
	mkdir -p $(CHECKS_DIR)/scan_shift_break
	python3 tests/faults/scan_break.py $(SCAN_TILE_NETLIST) $(CHECKS_DIR)/scan_shift_break/broken.v 100
	! scripts/scan_shift_sim.sh -t dpa_tile -c clk -o $(CHECKS_DIR)/scan_shift_fault $(CHECKS_DIR)/scan_shift_break/broken.v

# Show the top's check failing on a copy with one top flop's SE tied low, which the trace does not see
scan-shift-top-fault:
	mkdir -p $(CHECKS_DIR)/scan_shift_break
	python3 tests/faults/scan_break.py $(SCAN_TOP_NETLIST) $(CHECKS_DIR)/scan_shift_break/broken_top.v 100 SE
	! scripts/scan_shift_sim.sh -t dpa_top -c clk,pclk -s verilator -o $(CHECKS_DIR)/scan_shift_top_fault \
		$(CHECKS_DIR)/scan_shift_break/broken_top.v $(SCAN_TILE_NETLIST)

# Time the top flat with its tiles, one mode and corner per session
# Each session first resolves the port budgets' reference registers on the top
# with the tile's timing view (scripts/flat_reference.tcl), so that the flat run
# counts the budgets from the block's own registers, as the top's sign-off does.
export FLAT_TOP_NETLIST ?= build/dpa_top/results/asap7/dpa_top/eco/6_final.v
export FLAT_TILE_NETLIST ?= build/dpa_tile/results/asap7/dpa_tile/eco/6_final.v
export FLAT_TOP_SPEF ?= build/dpa_top/results/asap7/dpa_top/eco/6_final.spef
export FLAT_TILE_SPEF ?= build/dpa_tile/results/asap7/dpa_tile/eco/6_final.spef
export FLAT_TILE_VIEWS ?= $(TILE_VIEWS)
FLAT_RUN = sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl
FLAT_REFERENCE_RUN = sta -no_init -no_splash -threads 2 -exit scripts/flat_reference.tcl

.PHONY: flat-timing flat-timing-fault
flat-timing:
	mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    reference=$(CHECKS_DIR)/flat/reference-$$mode-$$corner.sdc; \
	    rm -f $$reference; \
	    if FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REFERENCE_SDC=$$reference $(FLAT_REFERENCE_RUN) \
	        > $(CHECKS_DIR)/flat/reference-$$mode-$$corner.log 2>&1; then \
	      grep -E '^flat_reference: (mean|pass  .* reference pins)' $(CHECKS_DIR)/flat/reference-$$mode-$$corner.log | sed "s/^/$$mode $$corner: /"; \
	      FLAT_SDC=$$reference FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_RUN) > $(CHECKS_DIR)/flat/$$mode-$$corner.log 2>&1 || failed=$$((failed + 1)); \
	      grep -E '^flat_timing: (FAIL|pass  (setup|hold|constraints)|[0-9]+ checks)' $(CHECKS_DIR)/flat/$$mode-$$corner.log | sed "s/^/$$mode $$corner: /"; \
	    else \
	      failed=$$((failed + 1)); \
	      grep -E '^flat_reference: (FAIL|[0-9]+ checks)' $(CHECKS_DIR)/flat/reference-$$mode-$$corner.log | sed "s/^/$$mode $$corner: /"; \
	    fi; \
	  done; \
	done; \
	echo "flat timing: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

# Measure how long scan_en takes to reach every scan multiplexer and clock gate, flat at SS
# The run reads the shift mode's reference constraints that flat-timing writes.
SETTLE_RUN = FLAT_MODE=shift FLAT_CORNER=slow FLAT_SDC=$(CHECKS_DIR)/flat/reference-shift-slow.sdc \
	sta -no_init -no_splash -threads 2 -exit scripts/scan_enable_settle.tcl

.PHONY: scan-enable-settle scan-enable-settle-fault
scan-enable-settle:
	test -s $(CHECKS_DIR)/flat/reference-shift-slow.sdc
	$(SETTLE_RUN) > $(CHECKS_DIR)/flat/settle.log 2>&1; status=$$?; \
	grep -E '^scan_enable_settle: (FAIL|scan_en settles|pass  settle|[0-9]+ checks)' $(CHECKS_DIR)/flat/settle.log; \
	exit $$status

# Show the settle check failing against a budget that no tree meets
scan-enable-settle-fault:
	! SETTLE_BUDGET_PS=100 $(SETTLE_RUN) > $(CHECKS_DIR)/flat/settle_fault.log 2>&1
	grep -E '^scan_enable_settle: FAIL  settle time' $(CHECKS_DIR)/flat/settle_fault.log

# Show the flat timing run failing on a missing SPEF
flat-timing-fault:
	! FLAT_MODE=func FLAT_CORNER=fast FLAT_TILE_SPEF=$(CHECKS_DIR)/flat/missing.spef $(FLAT_RUN)
	mkdir -p $(CHECKS_DIR)/flat
	! FLAT_MODE=func FLAT_CORNER=fast FLAT_TILE_VIEWS=$(CHECKS_DIR)/flat/missing \
		FLAT_REFERENCE_SDC=$(CHECKS_DIR)/flat/reference-missing.sdc $(FLAT_REFERENCE_RUN)
	python3 tests/faults/spef_break.py $(FLAT_TOP_SPEF) $(CHECKS_DIR)/flat/broken_top.spef
	FLAT_MODE=func FLAT_CORNER=fast FLAT_TOP_SPEF=$(CHECKS_DIR)/flat/broken_top.spef $(FLAT_RUN) \
		> $(CHECKS_DIR)/flat/broken_top.log 2>&1; \
	grep -E 'FAIL  1 loaded drivers without parasitics' $(CHECKS_DIR)/flat/broken_top.log && \
	grep -E 'FAIL  1 loads missing' $(CHECKS_DIR)/flat/broken_top.log

# Measure the clock offset across the tile boundary, flat, at each corner
.PHONY: clock-skew clock-skew-fault
clock-skew:
	mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner sta -no_init -no_splash -threads 2 -exit scripts/clock_skew.tcl > $(CHECKS_DIR)/flat/skew-$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^clock_skew: (FAIL|note  (.*port registers|tile registers behind|top registers minus)|worst|[0-9]+ checks)' $(CHECKS_DIR)/flat/skew-$$corner.log | sed "s/^/$$corner: /"; \
	done; \
	echo "clock skew: $$failed of 2 corners failed"; \
	test $$failed -eq 0

# Show the skew check failing with six buffers on one tile's clock
clock-skew-fault:
	mkdir -p $(CHECKS_DIR)/flat
	python3 tests/faults/skew_late_tile.py $(FLAT_TOP_NETLIST) $(CHECKS_DIR)/flat/late_tile.v 5
	! FLAT_TOP_NETLIST=$(CHECKS_DIR)/flat/late_tile.v FLAT_CORNER=fast sta -no_init -no_splash -threads 2 -exit scripts/clock_skew.tcl

# Run the sustained workload on the routed top with the routed tile in every copy
WORKLOAD_TOP_NETLIST ?= build/dpa_top/results/asap7/dpa_top/eco/6_final.v
WORKLOAD_TILE_NETLIST ?= build/dpa_tile/results/asap7/dpa_tile/eco/6_final.v
WORKLOAD_DIR ?= build/workload_netlist
WORKLOAD_BENCH ?= tb/dpa_top_tb.sv

.PHONY: workload-netlist workload-netlist-fault
workload-netlist:
	scripts/workload_netlist.sh -o $(WORKLOAD_DIR) -b $(WORKLOAD_BENCH) $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_TILE_NETLIST)

# Show the workload run failing on a copy of the cases with one bit of result beat 99 flipped
# The run reuses the build of workload-netlist while the netlists and the bench are unchanged.
workload-netlist-fault:
	rm -rf $(WORKLOAD_DIR)/flipped_cases
	mkdir -p $(WORKLOAD_DIR)
	cp -r tests/cases $(WORKLOAD_DIR)/flipped_cases
	perl -i -pe 's/([0-9a-f])$$/sprintf("%x", hex($$1) ^ 1)/e if /^[0-9a-f]+$$/ && ++$$beats == 100' \
		$(WORKLOAD_DIR)/flipped_cases/workload_res.hex
	set -o pipefail; ! scripts/workload_netlist.sh -d $(WORKLOAD_DIR)/flipped_cases -r flipped -o $(WORKLOAD_DIR) \
		$(WORKLOAD_TOP_NETLIST) $(WORKLOAD_TILE_NETLIST) 2>&1 | tee $(WORKLOAD_DIR)/flipped.log
	grep -E 'MISMATCH  job 0 \(workload\) result beat 99 ' $(WORKLOAD_DIR)/flipped.log
	grep -E '^workload_netlist: FAIL  mismatches against the expected results: 1$$' $(WORKLOAD_DIR)/flipped.log
