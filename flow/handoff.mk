# Hand-off views of both levels

HANDOFF := $(CURDIR)/build/handoff
TILE_VARIANT ?= eco
TILE_FINAL := $(CURDIR)/build/dpa_tile/results/asap7/dpa_tile/$(TILE_VARIANT)
TOP_FINAL := $(CURDIR)/build/dpa_top/results/asap7/dpa_top/base

.PHONY: handoff handoff-tile handoff-top top-abstract
handoff: handoff-tile handoff-top

# Collect the tile's GDS, abstract, timing views, netlist, parasitics and constraints
handoff-tile:
	mkdir -p $(HANDOFF)/dpa_tile
	cp $(TILE_FINAL)/6_final.gds $(HANDOFF)/dpa_tile/dpa_tile.gds
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/dpa_tile/dpa_tile.v
	cp $(TILE_FINAL)/6_final.spef $(HANDOFF)/dpa_tile/dpa_tile.spef
	cp build/dpa_tile/abstract/dpa_tile.lef build/dpa_tile/abstract/dpa_tile_*.lib $(HANDOFF)/dpa_tile/
	cp constraints/dpa_tile.sdc $(HANDOFF)/dpa_tile/dpa_tile.sdc
	ls -l $(HANDOFF)/dpa_tile

# Write the top's views, one corner per session
top-abstract: $(TOP_FINAL)/6_final.odb
	mkdir -p $(HANDOFF)/dpa_top
	for corner in slow fast typical; do \
		TOP_CORNER=$$corner TOP_DB=$< TOP_SDC=constraints/dpa_top_func.sdc TOP_VIEW=1 SIGNOFF_MODE=func \
			TILE_ABSTRACT=$(CURDIR)/build/dpa_tile/abstract TOP_OUT=$(HANDOFF)/dpa_top \
			taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/abstract.tcl || exit 1; \
	done

# Collect the top's GDS with the tiles, netlist, parasitics and constraints of both modes
handoff-top: top-abstract
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/dpa_top/dpa_top.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/dpa_top/dpa_top.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/dpa_top/dpa_top.spef
	cp constraints/dpa_top_func.sdc constraints/dpa_top_shift.sdc $(HANDOFF)/dpa_top/
	ls -l $(HANDOFF)/dpa_top
