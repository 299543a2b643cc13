# Hand-off views of both levels

HANDOFF := $(CURDIR)/build/handoff
TILE_VARIANT ?= eco
TILE_FINAL := $(CURDIR)/build/dpa_tile/results/asap7/dpa_tile/$(TILE_VARIANT)
TILE_SIGNOFF ?= build/signoff/dpa_tile
TOP_VARIANT ?= eco
TOP_FINAL := $(CURDIR)/build/dpa_top/results/asap7/dpa_top/$(TOP_VARIANT)
TOP_SIGNOFF ?= build/signoff/dpa_top

# The kit has one RC model, so the sign-off command's SS extraction serves every corner.
# Its *DATE line is replaced, so that two builds of one layout give the same file.
SPEF_DATE := not recorded
HANDOFF_SPEF = sed '1,20s/^\*DATE .*/*DATE "$(SPEF_DATE)"/'

.PHONY: handoff handoff-tile handoff-top top-abstract handoff-tile-sdc handoff-top-sdc handoff-list
handoff: handoff-tile handoff-top
	$(MAKE) --no-print-directory handoff-list

# Collect the tile's GDS, abstract, timing views, netlist, parasitics and constraints
handoff-tile:
	rm -rf $(HANDOFF)/dpa_tile
	mkdir -p $(HANDOFF)/dpa_tile
	GDS_IN=$(TILE_FINAL)/6_final.gds GDS_OUT=$(HANDOFF)/dpa_tile/dpa_tile.gds klayout -b -r scripts/handoff_gds.py
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/dpa_tile/dpa_tile.v
	$(HANDOFF_SPEF) $(TILE_SIGNOFF)/parasitics/SS.spef > $(HANDOFF)/dpa_tile/dpa_tile.spef
	head -n 20 $(HANDOFF)/dpa_tile/dpa_tile.spef | grep -x '\*DATE "$(SPEF_DATE)"'
	cp $(TILE_FINAL_VIEWS)/dpa_tile.lef $(TILE_FINAL_VIEWS)/dpa_tile_*.lib $(HANDOFF)/dpa_tile/
	NETLIST_DB=$(TILE_FINAL)/6_final.odb NETLIST_OUT=$(HANDOFF)/dpa_tile/dpa_tile_power.v \
		openroad -exit -no_init flow/common/power_netlist.tcl
	cp $(SLICE_PLAN) flow/tile/slice_place.tcl $(HANDOFF)/dpa_tile/
	CHECK_ODB=$(TILE_FINAL)/6_final.odb CHECK_PLAN=$(SLICE_PLAN) \
		openroad -exit -no_init scripts/check_slices.tcl > $(HANDOFF)/dpa_tile/slice_check.log 2>&1
	grep -E '^check_slices: [0-9]+ checks, 0 failed$$' $(HANDOFF)/dpa_tile/slice_check.log
	$(MAKE) --no-print-directory handoff-tile-sdc
	ls -l $(HANDOFF)/dpa_tile

# Write the top's views, one corner per session
top-abstract: $(TOP_FINAL)/6_final.odb
	rm -rf $(HANDOFF)/dpa_top
	mkdir -p $(HANDOFF)/dpa_top
	for corner in slow fast typical; do \
		TOP_CORNER=$$corner TOP_DB=$< TOP_SDC=constraints/dpa_top_func.sdc TOP_VIEW=1 SIGNOFF_MODE=func \
			TILE_ABSTRACT=$(TILE_FINAL_VIEWS) TOP_OUT=$(HANDOFF)/dpa_top \
			taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/abstract.tcl || exit 1; \
	done

# Collect the top's GDS with the tiles, netlist, parasitics and constraints
handoff-top: top-abstract
	GDS_IN=$(TOP_FINAL)/6_final.gds GDS_OUT=$(HANDOFF)/dpa_top/dpa_top.gds klayout -b -r scripts/handoff_gds.py
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/dpa_top/dpa_top.v
	$(HANDOFF_SPEF) $(TOP_SIGNOFF)/parasitics/SS.spef > $(HANDOFF)/dpa_top/dpa_top.spef
	head -n 20 $(HANDOFF)/dpa_top/dpa_top.spef | grep -x '\*DATE "$(SPEF_DATE)"'
	NETLIST_DB=$(TOP_FINAL)/6_final.odb NETLIST_OUT=$(HANDOFF)/dpa_top/dpa_top_power.v \
		openroad -exit -no_init flow/common/power_netlist.tcl
	$(MAKE) --no-print-directory handoff-top-sdc
	ls -l $(HANDOFF)/dpa_top

# Write each level's constraints as read on its routed layout, one mode and corner per session
# Each corner gets its own file, because the register nearest the mean clock arrival, which
# every port delay counts from, is a different one at each corner.
HANDOFF_CORNERS := slow:SS fast:FF typical:TT
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TOP_OPENROAD = taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS)

define handoff_sdc
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	for mode in func shift; do \
		for pair in $(HANDOFF_CORNERS); do \
			corner=$${pair%:*}; \
			name=$(1)_$${mode}_$$corner; \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DB=$(2)/6_final.odb \
				HANDOFF_SPEF=$(3)/parasitics/$${pair#*:}.spef HANDOFF_SDC=$(4) HANDOFF_MACRO_LIBS="$(5)" \
				HANDOFF_OUT=$(HANDOFF)/$(1)/$$name.sdc $(6) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$$name.log 2>&1; \
			status=$$?; \
			grep -E '^handoff_sdc: (FAIL|.*: reference )' $(HANDOFF_LOGS)/$$name.log | sed "s/^handoff_sdc: /$$name: /"; \
			test $$status -eq 0 || { echo "$$name failed, see $(HANDOFF_LOGS)/$$name.log"; exit 1; }; \
		done; \
	done
endef

handoff-tile-sdc:
	$(call handoff_sdc,dpa_tile,$(TILE_FINAL),$(TILE_SIGNOFF),constraints/dpa_tile.sdc,,$(TILE_OPENROAD))

handoff-top-sdc:
	$(call handoff_sdc,dpa_top,$(TOP_FINAL),$(TOP_SIGNOFF),constraints/dpa_top_$$mode.sdc,$(TILE_FINAL_VIEWS)/dpa_tile_$$corner.lib,$(HANDOFF_TOP_OPENROAD))

# List the views with the commit that made them
# A work tree with changes is named as such, since its views belong to no commit.
handoff-list:
	{ echo "Hand-off views of Lovebug-DPA, written by make handoff"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with uncommitted changes')"; \
	  echo "tile layout: $(TILE_VARIANT) variant; top layout: $(TOP_VARIANT) variant"; \
	  echo "dpa_*_MODE_CORNER.sdc are the constraints as read on the routed layout, with the reference pins of that corner"; \
	  echo "every view comes from a routed and extracted layout; none rests on an estimate"; \
	  echo "dpa_*.spef is the sign-off command's extraction with the kit's one RC model, for every corner"; \
	  echo "the GDS files are written without timestamps and each SPEF's *DATE reads \"$(SPEF_DATE)\", so no view carries the build's date"; \
	  cd $(HANDOFF) && sha256sum dpa_tile/* dpa_top/*; } > $(HANDOFF)/views.txt
	cat $(HANDOFF)/views.txt
