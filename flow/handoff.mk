# Hand-off views of both levels

HANDOFF := $(CURDIR)/build/handoff
TILE_VARIANT ?= eco
TILE_FINAL := $(CURDIR)/build/dpa_tile/results/asap7/dpa_tile/$(TILE_VARIANT)
TOP_VARIANT ?= eco
TOP_FINAL := $(CURDIR)/build/dpa_top/results/asap7/dpa_top/$(TOP_VARIANT)
TOP_SIGNOFF ?= build/signoff/dpa_top

.PHONY: handoff handoff-tile handoff-top top-abstract handoff-list
handoff: handoff-tile handoff-top
	$(MAKE) --no-print-directory handoff-list

# Collect the tile's GDS, abstract, timing views, netlist, parasitics and constraints
handoff-tile:
	mkdir -p $(HANDOFF)/dpa_tile
	cp $(TILE_FINAL)/6_final.gds $(HANDOFF)/dpa_tile/dpa_tile.gds
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/dpa_tile/dpa_tile.v
	cp $(TILE_FINAL)/6_final.spef $(HANDOFF)/dpa_tile/dpa_tile.spef
	cp build/dpa_tile/abstract/dpa_tile.lef build/dpa_tile/abstract/dpa_tile_*.lib $(HANDOFF)/dpa_tile/
	cp constraints/dpa_tile.sdc $(HANDOFF)/dpa_tile/dpa_tile.sdc
	for corner in SS TT FF; do cp build/signoff/dpa_tile/parasitics/$$corner.spef $(HANDOFF)/dpa_tile/dpa_tile_$$corner.spef; done
	NETLIST_DB=$(TILE_FINAL)/6_final.odb NETLIST_OUT=$(HANDOFF)/dpa_tile/dpa_tile_power.v \
		openroad -exit -no_init flow/common/power_netlist.tcl
	cp build/dpa_tile/slice_plan.csv flow/tile/slice_place.tcl $(HANDOFF)/dpa_tile/
	CHECK_ODB=$(TILE_FINAL)/6_final.odb CHECK_PLAN=build/dpa_tile/slice_plan.csv \
		openroad -exit -no_init scripts/check_slices.tcl > $(HANDOFF)/dpa_tile/slice_check.log 2>&1
	grep -E '^check_slices: [0-9]+ checks, 0 failed$$' $(HANDOFF)/dpa_tile/slice_check.log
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
	for corner in SS TT FF; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/dpa_top/dpa_top_$$corner.spef; done
	NETLIST_DB=$(TOP_FINAL)/6_final.odb NETLIST_OUT=$(HANDOFF)/dpa_top/dpa_top_power.v \
		openroad -exit -no_init flow/common/power_netlist.tcl
	cp constraints/dpa_top_func.sdc constraints/dpa_top_shift.sdc $(HANDOFF)/dpa_top/
	ls -l $(HANDOFF)/dpa_top

# List the views with the commit that made them
# A work tree with changes is named as such, since its views belong to no commit.
handoff-list:
	{ echo "Hand-off views of Lovebug-DPA, written by make handoff"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with uncommitted changes')"; \
	  echo "tile layout: $(TILE_VARIANT) variant; top layout: $(TOP_VARIANT) variant"; \
	  echo "every view comes from a routed and extracted layout; none rests on an estimate"; \
	  echo "the SPEF of each corner is the sign-off command's extraction, dpa_*.spef the flow's"; \
	  cd $(HANDOFF) && sha256sum dpa_tile/* dpa_top/*; } > $(HANDOFF)/views.txt
	cat $(HANDOFF)/views.txt
