# Lovebug-DPA build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: tile-place top-place

include tb/bench.mk
include flow/tile.mk
include flow/top.mk

# Hold the placed tile to its floorplan and scan targets
.PHONY: tile-targets ci
tile-targets: $(CURDIR)/build/dpa_tile/dpa_tile_placed.odb
	CHECK_LEVEL=dpa_tile CHECK_ODB=$< CHECK_CONFIG=flow/tile/config.mk \
		openroad -exit -no_init scripts/check_targets.tcl

# Run the continuous integration steps
ci:
	bash scripts/ci.sh

# Show the target check failing on a flow setting that routes above M5
.PHONY: tile-targets-selftest
tile-targets-selftest: $(CURDIR)/build/dpa_tile/dpa_tile_placed.odb
	! CHECK_LEVEL=dpa_tile CHECK_ODB=$< CHECK_CONFIG=tests/faults/targets_wrong_layer.mk \
		openroad -exit -no_init scripts/check_targets.tcl
