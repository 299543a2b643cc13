# Tile flow targets

TILE_WORK := $(CURDIR)/build/dpa_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/dpa_tile/base
TILE_THREADS := 6

# The platform overwrites DONT_USE_CELLS, so its list is repeated here with
# DFFHQx4 added, which has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = OMP_NUM_THREADS=$(TILE_THREADS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_SOURCES := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dpa_tile.json"))["files"]))'))
TILE_SCRIPTS := $(CURDIR)/flow/tile/config.mk $(CURDIR)/designs/dpa_tile.json

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-check tile-early tile-design tile-columns tile-cells tile-timing
.SECONDARY:

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/dpa_tile_placed.odb tile-check
tile-abstract: $(TILE_WORK)/abstract/dpa_tile.lef

# Synthesize at the slow corner
$(TILE_RESULTS)/1_synth.odb: $(TILE_SOURCES) $(TILE_SCRIPTS)
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, pins, scan flops and power grid
# Stages run by their do- targets, so that a changed script restarts its own
# stage and never the synthesis before it.
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(CURDIR)/constraints/dpa_tile.sdc \
		$(CURDIR)/flow/tile/pins.tcl $(CURDIR)/flow/tile/scan_flops.tcl $(CURDIR)/flow/tile/pdn.tcl
	cp constraints/dpa_tile.sdc $(TILE_RESULTS)/1_synth.sdc
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) do-floorplan

# Place the slices, then the rest, and repair
$(TILE_RESULTS)/3_6_place_repair_timing.odb: $(TILE_RESULTS)/2_floorplan.odb $(CURDIR)/flow/tile/slice_place.tcl $(CURDIR)/flow/tile/connect_supplies.tcl
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) do-place do-3_6_place_repair_timing

$(TILE_WORK)/dpa_tile_placed.odb: $(TILE_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

# Check constraints, supplies and placement of the placed tile
tile-check: $(TILE_WORK)/dpa_tile_placed.odb
	TILE_DB=$< TILE_SDC=constraints/dpa_tile.sdc TILE_REPORT=$(TILE_WORK)/check \
		openroad -no_init -exit -threads $(TILE_THREADS) flow/tile/check_flow.tcl

# Write the placed views, one corner per session
TILE_VIEW_RUN = TILE_DB=$(TILE_WORK)/dpa_tile_placed.odb TILE_SDC=constraints/dpa_tile.sdc \
	TILE_VIEW=1 TILE_OUT=$(TILE_WORK)/abstract openroad -no_init -exit -threads $(TILE_THREADS)

$(TILE_WORK)/abstract/dpa_tile.lef: $(TILE_WORK)/dpa_tile_placed.odb $(CURDIR)/flow/tile/abstract.tcl
	mkdir -p $(TILE_WORK)/abstract
	TILE_CORNER=slow $(TILE_VIEW_RUN) flow/tile/abstract.tcl
	TILE_CORNER=fast $(TILE_VIEW_RUN) flow/tile/abstract.tcl
	TILE_CORNER=typical $(TILE_VIEW_RUN) flow/tile/abstract.tcl

# Sign-off of the constraints on the placed tile, and of the design files
tile-early: $(TILE_WORK)/dpa_tile_placed.odb
	signoff run signoff/dpa_tile.toml --early $<

tile-design:
	signoff run signoff/dpa_tile.toml --only lock,design --out build/signoff_tile_design

# Synthesize at 3 and 5 columns from a copy of the package
tile-columns: $(CURDIR)/build/dpa_tile_c3/results/asap7/dpa_tile/base/1_2_yosys.v \
	$(CURDIR)/build/dpa_tile_c5/results/asap7/dpa_tile/base/1_2_yosys.v

$(CURDIR)/build/dpa_tile_c%/dpa_pkg.sv: rtl/dpa_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(COLUMNS = )4;/\1$*;/' $< > $@
	grep -q 'COLUMNS = $*;' $@

$(CURDIR)/build/dpa_tile_c%/results/asap7/dpa_tile/base/1_2_yosys.v: $(CURDIR)/build/dpa_tile_c%/dpa_pkg.sv $(TILE_SOURCES) $(TILE_SCRIPTS)
	$(TILE_ORFS) WORK_HOME=$(CURDIR)/build/dpa_tile_c$* TILE_PACKAGE=$< do-yosys-canonicalize do-yosys

# Print the cell counts of each synthesis
tile-cells:
	@for work in dpa_tile_c3 dpa_tile dpa_tile_c5; do \
		tclsh flow/tile/cell_count.tcl build/$$work/results/asap7/dpa_tile/base/1_2_yosys.v; \
	done

# Report placed timing per mode and corner, one corner per session
tile-timing: $(TILE_WORK)/dpa_tile_placed.odb
	for mode in func shift; do for corner in slow fast; do \
		SIGNOFF_MODE=$$mode TILE_CORNER=$$corner TILE_DB=$< TILE_SDC=constraints/dpa_tile.sdc \
		openroad -no_init -exit -threads $(TILE_THREADS) flow/tile/timing.tcl > $(TILE_WORK)/timing_$${mode}_$${corner}.rpt 2>&1 || exit 1; \
		grep '^timing' $(TILE_WORK)/timing_$${mode}_$${corner}.rpt; \
	done; done
