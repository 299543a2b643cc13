# Functional ECO of the signed-off top: STATUS.NONFINITE

ECO_NAME := nonfinite
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_SOURCE := $(CURDIR)/build/eco/$(ECO_NAME)
ECO_SYNTH_BUILD := $(CURDIR)/build/dpa_top_$(ECO_NAME)
ECO_SYNTH := $(ECO_SYNTH_BUILD)/results/asap7/dpa_top/base/1_2_yosys.v
ECO_RESULTS := $(TOP_BUILD)/results/asap7/dpa_top/$(ECO_NAME)
ECO_START := $(TOP_ECO)/6_final.odb
ECO_INPUTS := $(ECO_SOURCE).inputs

.PHONY: eco-source eco-synth eco-cones eco-top eco-clean

# Copy the frozen sources and apply the ECO's patches
# The copy is made again whenever a patch or a patched file changes content.
eco-source: $(ECO_SOURCE)/applied

$(ECO_INPUTS).sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_PATCHES) rtl/*.sv tb/*.sv constraints/*.sdc designs/dpa_top.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the $(ECO_NAME) sources changed"; fi

$(ECO_SOURCE)/applied: $(ECO_INPUTS).sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb constraints $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		echo "Applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	cp $< $@

# Synthesize the patched top as the frozen top was synthesized
# This netlist is the equivalence reference of the ECO's sign-off.
ECO_FILES_SCRIPT := import json; d = lambda n: json.load(open("designs/" + n + ".json"))["files"]; \
  tile = {f.split("/")[-1] for f in d("dpa_tile")} - {"dpa_pkg.sv", "dpa_clock_gate.sv"}; \
  print(" ".join("$(CURDIR)/" + f for f in d("dpa_top_$(ECO_NAME)") if f.split("/")[-1] not in tile))
ECO_SYNTH_FILES = $(shell python3 -c '$(ECO_FILES_SCRIPT)')

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SOURCE)/applied
	rm -rf $(ECO_SYNTH_BUILD)
	taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(ECO_SYNTH_BUILD) NUM_CORES=$(TOP_THREADS) \
		DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_VERILOG="$(ECO_SYNTH_FILES)" synth
	test -s $@

# List the registers whose next state the patch changes, with their fan-in cones
eco-cones: $(ECO_SOURCE)/cones.json

$(ECO_SOURCE)/cones.json: $(ECO_SYNTH) $(TOP_RESULTS)/1_2_yosys.v flow/eco/cones.py
	python3 flow/eco/cones.py --before $(TOP_RESULTS)/1_2_yosys.v --after $(ECO_SYNTH) --out $@

eco-clean:
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).inputs.sha256 $(ECO_SYNTH_BUILD) $(ECO_RESULTS)

# Apply the cones to the signed-off top, place, route and write its final views
# The start is the top after its timing ECO. The result is the flow variant $(ECO_NAME), whose
# inputs are hashed, so that a fresh checkout with new dates redoes nothing, and a change of the
# bench alone, which leaves the cones as they were, does not route again.
$(eval $(call top_inputs,$(ECO_NAME),flow/eco/apply.tcl flow/top/config.mk $(ECO_SOURCE)/cones.json $(ECO_SOURCE)/constraints/dpa_top_func.sdc,$(TOP_DONT_USE)))
$(TOP_INPUTS)/$(ECO_NAME).sha256: | $(ECO_SOURCE)/cones.json

eco-top: $(ECO_RESULTS)/6_final.gds

# The ECO runs on 8 threads of its own cores, beside the frozen top's sign-off on cores 0 to 6,
# and repeats exactly only at that thread count.
$(ECO_RESULTS)/6_final.gds: TOP_CPUS = 7-14
$(ECO_RESULTS)/6_final.gds: TOP_THREADS = 8

$(ECO_RESULTS)/6_final.gds: $(ECO_START) $(TOP_INPUTS)/$(ECO_NAME).sha256
	test -s $(TILE_GDS) -a -s $(TILE_FINAL_VIEWS)/dpa_tile_typical.lib
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=6_0_$(ECO_NAME) \
		CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TILE_FINAL_VIEWS)/dpa_tile_typical.lib' \
		ECO_NAME=$(ECO_NAME) ECO_START_DB=$(ECO_START) ECO_START_SPEF=$(TOP_ECO)/6_final.spef ECO_CONES=$(ECO_SOURCE)/cones.json \
		ECO_SDC=$(ECO_SOURCE)/constraints/dpa_top_func.sdc run
	cp $(TOP_ECO)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds

# Simulate the patched RTL in four states
.PHONY: four-state-$(ECO_NAME)
four-state-$(ECO_NAME):
	scripts/four_state_sim.sh -l top -p eco/$(ECO_NAME)_rtl.patch -o build/checks/four_state_$(ECO_NAME)

# Draw the top after the ECO with its new cells marked (runs/eco_nonfinite_top.png is made so)
ECO_REPORTS := $(TOP_BUILD)/reports/asap7/dpa_top/$(ECO_NAME)

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.odb
	PICTURE_ODB=$< PICTURE_CSV=$(ECO_REPORTS)/cells.csv openroad -exit -no_init scripts/dump_cells.tcl
	PICTURE_CSV=$(ECO_REPORTS)/cells.csv PICTURE_MARK=$(ECO_REPORTS)/eco_$(ECO_NAME)_cells.txt \
		PICTURE_PNG=runs/eco_$(ECO_NAME)_top.png klayout -zz -r scripts/layout_picture.py
