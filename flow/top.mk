# dpa_top flow targets

TOP_BUILD ?= $(CURDIR)/build/dpa_top
TOP_CPUS ?= 5-14
# Threads of the top's flow; results repeat exactly only at the same count
TOP_THREADS ?= 10
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TOP_RESULTS := $(TOP_BUILD)/results/asap7/dpa_top/base
TILE_GDS ?= $(CURDIR)/build/dpa_tile/results/asap7/dpa_tile/eco/6_final.gds

# Run one ORFS target on the top, on its pinned cores
# DONT_USE_CELLS goes on the command line because the platform's setting overrides the design's.
TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" TILE_GDS=$(TILE_GDS) $(TOP_ORFS_ARGS)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-early top-clean

# Each stage's result is copied out only when its content differs, so that a stage that
# ORFS finds up to date leaves the later stages' dates alone.

# Synthesize the top's own logic with the tiles as black boxes
top-synth:
	$(TOP_ORFS) synth
	cmp -s $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v || cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

# Build the floorplan: pins, tile grid, taps and power grid
top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	cmp -s $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb || cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

# Place the top's own logic around the tiles and repair its timing
top-place: top-floorplan
	$(TOP_ORFS) place place_repair_timing
	cmp -s $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/placed.odb || cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/placed.odb

# Build the clock tree from the repaired placement
# The stages after placement run by their do- targets, so that the tile's routed views, which
# replace the estimated ones used for placement, restart no earlier stage. The stock tree step
# reads 3_place.odb, which is the placement before repair.
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# The tile's views and GDS are checked here but not rebuilt, so that a top stage never restarts
# the tile's flow.
TILE_FINAL_VIEWS := $(CURDIR)/build/dpa_tile/abstract

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/placed.odb
	test -s $(TILE_FINAL_VIEWS)/dpa_tile.lef -a -s $(TILE_FINAL_VIEWS)/dpa_tile_slow.lib -a -s $(TILE_FINAL_VIEWS)/dpa_tile_fast.lib
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

# Balance the clock on a first global route, route globally by the top's own step, then in
# detail, then fill the rows
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/clock_route_balance.tcl RUN_LOG_NAME_STEM=4_2_balance \
		TOP_FLOW_DIR=$(CURDIR)/flow/top run
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt \
		TOP_FLOW_DIR=$(CURDIR)/flow/top M6_REPORT=$(TOP_BUILD)/m6_usage.csv run
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Write the final database, netlist, parasitics and GDS with the tiles' layout
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	test -s $(TILE_GDS)
	$(TOP_ORFS) do-finish do-gds

# The ECO of the routed top is a flow variant of its own
# It hashes its script and constraints, so that a fresh checkout with new dates redoes nothing.
TOP_ECO := $(TOP_BUILD)/results/asap7/dpa_top/eco
TOP_INPUTS := $(TOP_BUILD)/inputs
TOP_ECO_SDC := $(CURDIR)/constraints/dpa_top_func.sdc
TOP_ECO_SHIFT_SDC := $(CURDIR)/constraints/dpa_top_shift.sdc

.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.gds

define top_inputs
$(TOP_INPUTS)/$(1).sha256: FORCE
	@mkdir -p $(TOP_INPUTS)
	@{ sha256sum $(2); echo 'settings: $(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of top stage $(1) changed"; fi
endef

$(eval $(call top_inputs,eco,flow/top/eco.tcl flow/top/eco_clock.tcl flow/top/clock_groups.tcl flow/top/config.mk $(TOP_ECO_SDC) $(TOP_ECO_SHIFT_SDC),$(TOP_DONT_USE)))

# Extract the routed top as sign-off does
# The main sign-off run reads the ECO's result, so the ECO's parasitics come from a run of the
# base variant in a folder of its own.
TOP_BASE_SIGNOFF ?= $(CURDIR)/build/signoff_top_base
TOP_BASE_SPEF := $(addprefix $(TOP_BASE_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)

$(TOP_BASE_SPEF) &: $(TOP_RESULTS)/6_final.gds
	taskset -c $(TOP_CPUS) signoff run signoff/dpa_top.toml -D variant=base -j $(TOP_THREADS) \
		--only parasitics --out $(TOP_BASE_SIGNOFF)

# Repair the last hold and setup misses of the routed top, and route it again
# The ECO session loads the typical corner as well, since sign-off times hold there too.
TOP_ECO_ROUTED := $(TOP_ECO)/6_1_eco.odb
$(TOP_ECO_ROUTED): $(TOP_RESULTS)/6_final.gds $(TOP_BASE_SPEF) $(TOP_INPUTS)/eco.sha256
	test -s $(TILE_GDS) -a -s $(TILE_FINAL_VIEWS)/dpa_tile_typical.lib
	rm -f $(TOP_ECO)/6_1_fill.odb $@
	$(TOP_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TILE_FINAL_VIEWS)/dpa_tile_typical.lib' \
		TOP_ECO_DB=$(TOP_RESULTS)/6_final.odb TOP_ECO_SDC=$(TOP_ECO_SDC) TOP_ECO_SHIFT_SDC=$(TOP_ECO_SHIFT_SDC) TOP_ECO_PAD_CELL=HB1xp67 TOP_ECO_PAD_SLOW_PS=31 \
		TOP_ECO_SLOW_SPEF=$(TOP_BASE_SIGNOFF)/parasitics/SS.spef \
		TOP_ECO_TYPICAL_SPEF=$(TOP_BASE_SIGNOFF)/parasitics/TT.spef \
		TOP_ECO_FAST_SPEF=$(TOP_BASE_SIGNOFF)/parasitics/FF.spef run
	mv $(TOP_ECO)/6_1_fill.odb $@

# Mend the slew, hold and spacing misses of the ECO's route on the routed database, then write the
# top's final views
$(eval $(call top_inputs,eco_post,flow/top/eco_post.tcl flow/top/eco_markers.txt,))

$(TOP_ECO)/6_1_fill.odb: $(TOP_ECO_ROUTED) $(TOP_INPUTS)/eco_post.sha256
	rm -f $@.new
	$(TOP_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/top/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post \
		CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TILE_FINAL_VIEWS)/dpa_tile_typical.lib' \
		TOP_ECO_ROUTED=$(TOP_ECO_ROUTED) TOP_ECO_SDC=$(TOP_ECO_SDC) TOP_ECO_SHIFT_SDC=$(TOP_ECO_SHIFT_SDC) \
		TOP_ECO_SPEF=$(TOP_BUILD)/objects/asap7/dpa_top/eco/6_eco.spef \
		TOP_ECO_MARKERS=$(CURDIR)/flow/top/eco_markers.txt TOP_ECO_POST_OUT=$@.new run
	mv $@.new $@

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Check the constraints on the placed database
top-early: top-place
	signoff run signoff/dpa_top.toml --early $(TOP_BUILD)/placed.odb

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports

# Report placed timing at the slow corner in both modes
TOP_TIMING = TOP_DB=$(TOP_BUILD)/placed.odb TILE_ABSTRACT=$(CURDIR)/build/dpa_tile/abstract FLOW_HOME=$(FLOW_HOME) \
	taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-timing
top-timing: top-place
	TOP_MODE=func TOP_SDC=constraints/dpa_top_func.sdc TOP_REPORT=$(TOP_BUILD)/timing_func.rpt $(TOP_TIMING) flow/top/timing.tcl
	TOP_MODE=shift TOP_SDC=constraints/dpa_top_shift.sdc TOP_REPORT=$(TOP_BUILD)/timing_shift.rpt $(TOP_TIMING) flow/top/timing.tcl

# Route the placed top globally and report M6 over each tile row
.PHONY: top-route-check
top-route-check: top-place
	TOP_DB=$(TOP_BUILD)/placed.odb TOP_BUILD=$(TOP_BUILD) TOP_FLOW_DIR=$(CURDIR)/flow/top \
		M6_REPORT=$(TOP_BUILD)/m6_usage.csv taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS) \
		flow/top/route_check.tcl | tee $(TOP_BUILD)/route_check.log

# Write the bump sites that feed the static drop at sign-off
.PHONY: top-bumps
top-bumps:
	TOP_DB=$(TOP_BUILD)/floorplan.odb BUMP_TOML=signoff/dpa_top.bumps.toml \
		openroad -no_init -exit flow/top/bump_sources.tcl
