# Lovebug-DPA build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: tile-place top-place

include tb/bench.mk
include flow/tile.mk
include flow/top.mk
include scripts/checks.mk
include flow/handoff.mk

# Hold the placed tile to its floorplan and scan targets
.PHONY: tile-targets ci
tile-targets: $(CURDIR)/build/dpa_tile/dpa_tile_placed.odb
	CHECK_LEVEL=dpa_tile CHECK_ODB=$< CHECK_CONFIG=flow/tile/config.mk \
		openroad -exit -no_init scripts/check_targets.tcl

# Run the continuous integration steps
ci:
	bash scripts/ci.sh

# Build both levels to GDS and run the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Show the target check failing on a flow setting that routes above M5
.PHONY: tile-targets-selftest
tile-targets-selftest: $(CURDIR)/build/dpa_tile/dpa_tile_placed.odb
	! CHECK_LEVEL=dpa_tile CHECK_ODB=$< CHECK_CONFIG=tests/faults/targets_wrong_layer.mk \
		openroad -exit -no_init scripts/check_targets.tcl

# Draw a layout picture of the placed tile (runs/tile_placed.png is made so)
.PHONY: tile-placed-picture
tile-placed-picture: $(CURDIR)/build/dpa_tile/dpa_tile_placed.odb
	PICTURE_ODB=$< PICTURE_CSV=build/dpa_tile/cells.csv openroad -exit -no_init scripts/dump_cells.tcl
	PICTURE_CSV=build/dpa_tile/cells.csv PICTURE_SLICES=build/dpa_tile/slice_plan.csv \
		PICTURE_PNG=runs/tile_placed.png klayout -zz -r scripts/layout_picture.py

# Draw a layout picture of the routed top after its timing ECO (runs/top_relayout.png is made so)
.PHONY: top-picture
top-picture: $(CURDIR)/build/dpa_top/results/asap7/dpa_top/eco/6_final.odb
	PICTURE_ODB=$< PICTURE_CSV=build/dpa_top/cells.csv openroad -exit -no_init scripts/dump_cells.tcl
	PICTURE_CSV=build/dpa_top/cells.csv PICTURE_PNG=runs/top_relayout.png klayout -zz -r scripts/layout_picture.py

# Check the top's constraints on its synthesized netlist
TILE_VIEWS ?= build/dpa_tile/abstract
.PHONY: top-early-synth
top-early-synth:
	signoff run signoff/dpa_top.toml --early build/dpa_top/synth.v -D tile_views=$(TILE_VIEWS) --out build/signoff/dpa_top.early_synth

# Write estimated views of the placed tile, so that the top can be
# synthesized before the tile is routed
.PHONY: tile-abstract-placed
tile-abstract-placed: $(CURDIR)/build/dpa_tile/dpa_tile_placed.odb
	mkdir -p build/dpa_tile/abstract_placed
	for corner in slow fast typical; do \
		TILE_CORNER=$$corner TILE_PLACED_VIEW=1 TILE_DB=$< TILE_SDC=constraints/dpa_tile.sdc TILE_VIEW=1 \
			TILE_OUT=build/dpa_tile/abstract_placed openroad -no_init -exit -threads 6 flow/tile/abstract.tcl || exit 1; \
	done

# Hold the placed top to its floorplan and scan targets
.PHONY: top-targets
top-targets:
	CHECK_LEVEL=dpa_top CHECK_ODB=build/dpa_top/placed.odb CHECK_CONFIG=flow/top/config.mk \
		openroad -exit -no_init scripts/check_targets.tcl
