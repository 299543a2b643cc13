# Tile flow targets

TILE_WORK := $(CURDIR)/build/dpa_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/dpa_tile/base
TILE_INPUTS := $(TILE_WORK)/inputs
TILE_THREADS := 6
TILE_CPUS := 0-5

# The platform overwrites DONT_USE_CELLS, so its list is repeated here with
# DFFHQx4 added, which has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = OMP_NUM_THREADS=$(TILE_THREADS) taskset -c $(TILE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' WORK_HOME=$(TILE_WORK)
TILE_OPENROAD = taskset -c $(TILE_CPUS) openroad -no_init -exit -threads $(TILE_THREADS)

# The ECO of the routed tile is a flow variant of its own
TILE_ECO := $(TILE_WORK)/results/asap7/dpa_tile/eco
TILE_ECO_THREADS := 3
TILE_ECO_CPUS := 6-8
TILE_ECO_ORFS = OMP_NUM_THREADS=$(TILE_ECO_THREADS) taskset -c $(TILE_ECO_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk NUM_CORES=$(TILE_ECO_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' WORK_HOME=$(TILE_WORK) FLOW_VARIANT=eco

TILE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dpa_tile.json"))["files"]))')

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-check \
	tile-early tile-design tile-signoff tile-picture tile-columns tile-cells tile-timing tile-eco FORCE
.SECONDARY:

FORCE:

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/dpa_tile_placed.odb tile-check
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-eco: $(TILE_ECO)/6_final.gds
tile-abstract: $(TILE_WORK)/abstract/dpa_tile.lef

# Hash the inputs of each stage
# A stage depends on its hash file, which is replaced only when the content of
# its inputs changes, so that a fresh checkout with new dates redoes nothing.
# Each stage hashes the settings file down to the section of the next stage.
tile_settings = $(shell sed -n '1,/^# $(1)/p' flow/tile/config.mk | sha256sum | cut -c1-16)
define tile_inputs
$(TILE_INPUTS)/$(1).sha256: FORCE
	@mkdir -p $(TILE_INPUTS)
	@{ sha256sum $(2); echo 'settings: $(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of tile stage $(1) changed"; fi
endef

$(eval $(call tile_inputs,synth,$(TILE_SOURCES) designs/dpa_tile.json constraints/dpa_tile.sdc,$(TILE_DONT_USE) $(call tile_settings,Corners)))
$(eval $(call tile_inputs,floorplan,constraints/dpa_tile.sdc flow/tile/pins.tcl flow/tile/scan_flops.tcl flow/tile/pdn.tcl,$(TILE_DONT_USE) $(call tile_settings,Placement)))
$(eval $(call tile_inputs,place,flow/tile/slice_place.tcl flow/tile/scan_stitch.tcl flow/tile/connect_supplies.tcl,$(TILE_DONT_USE) $(call tile_settings,Clock tree)))
$(eval $(call tile_inputs,cts,flow/tile/config.mk constraints/dpa_tile.sdc flow/common/cts_wire.tcl flow/common/cts_repair.tcl,$(TILE_DONT_USE)))
$(eval $(call tile_inputs,route,flow/tile/config.mk,$(TILE_DONT_USE)))
$(eval $(call tile_inputs,final,flow/tile/config.mk,))
$(eval $(call tile_inputs,eco,flow/tile/eco.tcl constraints/dpa_tile.sdc,$(TILE_DONT_USE)))
$(eval $(call tile_inputs,abstract,constraints/dpa_tile.sdc flow/tile/abstract.tcl,))

# Synthesize at the slow corner
$(TILE_RESULTS)/1_synth.odb: $(TILE_INPUTS)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, pins, scan flops and power grid
# Stages run by their do- targets, so that a changed script restarts its own
# stage and never the synthesis before it.
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_INPUTS)/floorplan.sha256
	cp constraints/dpa_tile.sdc $(TILE_RESULTS)/1_synth.sdc
	$(TILE_ORFS) do-floorplan

# Place the slices, then the rest, stitch the chain and repair
$(TILE_RESULTS)/3_6_place_repair_timing.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_INPUTS)/place.sha256
	$(TILE_ORFS) do-place do-3_6_place_repair_timing

$(TILE_WORK)/dpa_tile_placed.odb: $(TILE_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

# Build the clock tree from the repaired placement
# The stock tree step reads 3_place.odb, which is the placement before repair.
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_INPUTS)/cts.sha256
	cp $< $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) do-cts

# Route globally and in detail, then fill the rows
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_INPUTS)/route.sha256
	$(TILE_ORFS) do-route

# Write the final database, netlist, parasitics and GDS
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_INPUTS)/final.sha256
	$(TILE_ORFS) do-finish do-gds

# Extract the routed tile as sign-off does
TILE_BASE_SIGNOFF := $(CURDIR)/build/signoff_tile_base

$(TILE_BASE_SIGNOFF)/parasitics/SS.spef $(TILE_BASE_SIGNOFF)/parasitics/FF.spef &: $(TILE_RESULTS)/6_final.gds
	taskset -c $(TILE_ECO_CPUS) signoff run signoff/dpa_tile.toml -D variant=base -j $(TILE_ECO_THREADS) \
		--only parasitics --out $(TILE_BASE_SIGNOFF)

# Repair the last setup misses on the routed tile, then write its final views
# The ECO reads the parasitics of the base variant, which sign-off extracts in
# a folder of its own, since the main sign-off run reads the ECO's result.
$(TILE_ECO)/6_final.gds: $(TILE_RESULTS)/6_final.gds $(TILE_BASE_SIGNOFF)/parasitics/SS.spef \
		$(TILE_BASE_SIGNOFF)/parasitics/FF.spef $(TILE_INPUTS)/eco.sha256
	rm -f $(TILE_ECO)/6_1_fill.odb
	$(TILE_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		TILE_ECO_DB=$(TILE_RESULTS)/6_final.odb \
		TILE_ECO_SLOW_SPEF=$(TILE_BASE_SIGNOFF)/parasitics/SS.spef \
		TILE_ECO_FAST_SPEF=$(TILE_BASE_SIGNOFF)/parasitics/FF.spef run
	cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_ECO)/6_1_fill.sdc
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO)/6_final.sdc
	$(TILE_ECO_ORFS) do-6_report do-gds

# Check constraints, supplies and placement of the placed tile
tile-check: $(TILE_WORK)/dpa_tile_placed.odb
	TILE_DB=$< TILE_SDC=constraints/dpa_tile.sdc TILE_REPORT=$(TILE_WORK)/check \
		$(TILE_OPENROAD) flow/tile/check_flow.tcl

# Write the signed-off tile's views for the top, one corner per session
TILE_VIEW_RUN = TILE_DB=$(TILE_ECO)/6_final.odb TILE_SDC=constraints/dpa_tile.sdc \
	TILE_VIEW=1 TILE_OUT=$(TILE_WORK)/abstract $(TILE_OPENROAD)

$(TILE_WORK)/abstract/dpa_tile.lef: $(TILE_ECO)/6_final.gds $(TILE_INPUTS)/abstract.sha256
	mkdir -p $(TILE_WORK)/abstract
	TILE_CORNER=slow $(TILE_VIEW_RUN) flow/tile/abstract.tcl
	TILE_CORNER=fast $(TILE_VIEW_RUN) flow/tile/abstract.tcl
	TILE_CORNER=typical $(TILE_VIEW_RUN) flow/tile/abstract.tcl

# Draw the routed tile
tile-picture: $(TILE_WORK)/dpa_tile.png

$(TILE_WORK)/dpa_tile.png: $(TILE_RESULTS)/6_final.gds $(CURDIR)/flow/tile/picture.py
	TILE_GDS=$< TILE_LAYERS=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp TILE_PICTURE=$@ \
		klayout -zz -r flow/tile/picture.py

# Sign-off of the constraints on the placed tile, and of the design files
tile-early: $(TILE_WORK)/dpa_tile_placed.odb
	signoff run signoff/dpa_tile.toml --early $<

tile-design:
	signoff run signoff/dpa_tile.toml --only lock,design --out build/signoff_tile_design

# Run the whole sign-off of the routed tile
tile-signoff: $(TILE_RESULTS)/6_final.gds
	signoff run signoff/dpa_tile.toml -j $(TILE_THREADS)

# Synthesize at 3 and 5 columns from a copy of the package
tile-columns: $(CURDIR)/build/dpa_tile_c3/results/asap7/dpa_tile/base/1_2_yosys.v \
	$(CURDIR)/build/dpa_tile_c5/results/asap7/dpa_tile/base/1_2_yosys.v

$(CURDIR)/build/dpa_tile_c%/dpa_pkg.sv: rtl/dpa_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(COLUMNS = )4;/\1$*;/' $< > $@
	grep -q 'COLUMNS = $*;' $@

$(CURDIR)/build/dpa_tile_c%/results/asap7/dpa_tile/base/1_2_yosys.v: $(CURDIR)/build/dpa_tile_c%/dpa_pkg.sv $(TILE_INPUTS)/synth.sha256
	$(TILE_ORFS) WORK_HOME=$(CURDIR)/build/dpa_tile_c$* TILE_PACKAGE=$< do-yosys-canonicalize do-yosys

# Print the cell counts of each synthesis
tile-cells:
	@for work in dpa_tile_c3 dpa_tile dpa_tile_c5; do \
		tclsh flow/tile/cell_count.tcl build/$$work/results/asap7/dpa_tile/base/1_2_yosys.v; \
	done

# Report slack per mode and corner, one corner per session
# TILE_STAGE names the database: placed (the default) or routed.
TILE_STAGE ?= placed
TILE_TIMING_DB = $(if $(filter routed,$(TILE_STAGE)),$(TILE_RESULTS)/6_final.odb,$(TILE_WORK)/dpa_tile_placed.odb)

tile-timing: $(TILE_TIMING_DB)
	for mode in func shift; do for corner in slow fast; do \
		SIGNOFF_MODE=$$mode TILE_CORNER=$$corner TILE_DB=$< TILE_SDC=constraints/dpa_tile.sdc \
		$(TILE_OPENROAD) flow/tile/timing.tcl > $(TILE_WORK)/timing_$(TILE_STAGE)_$${mode}_$${corner}.rpt 2>&1 || exit 1; \
		grep '^timing' $(TILE_WORK)/timing_$(TILE_STAGE)_$${mode}_$${corner}.rpt; \
	done; done
