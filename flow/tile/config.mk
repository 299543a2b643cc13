# Tile flow settings

TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME ?= dpa_tile
export DESIGN_NICKNAME ?= dpa_tile
TILE_PACKAGE ?= $(TILE_ROOT)/rtl/dpa_pkg.sv
TILE_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_ROOT)/designs/dpa_tile.json)
export VERILOG_FILES ?= $(patsubst $(TILE_ROOT)/rtl/dpa_pkg.sv,$(TILE_PACKAGE),$(addprefix $(TILE_ROOT)/,$(TILE_SOURCES)))
export SDC_FILE = $(TILE_ROOT)/constraints/dpa_tile.sdc
export TILE_SDC = $(SDC_FILE)
export TILE_FLOW = $(TILE_ROOT)/flow/tile

# Synthesis at the slow corner
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners for repair and timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan: outline, pins and scan flops
TILE_DIE_AREA ?= 0 0 84.24 84.24
TILE_CORE_AREA ?= 1.08 1.08 83.16 83.16
export DIE_AREA = $(TILE_DIE_AREA)
export CORE_AREA = $(TILE_CORE_AREA)
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_flops.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Placement: slices fixed before global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/slice_place.tcl
export TILE_SLICE_PLAN = $(WORK_HOME)/slice_plan.csv
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# Repair slew to 80% of the limit
# A long net of many loads, such as a branch of the scan enable tree, reads up
# to 9% slower with extracted wires than with the estimate that repair uses.
export SLEW_MARGIN = 20

# Scan chain stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl

# Connect the supplies of the cells that repair added
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_FLOW)/connect_supplies.tcl

# Routing layers of a tile
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree, then repair against port budgets taken from the tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TILE_ROOT)/flow/common/cts_wire.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TILE_ROOT)/flow/common/cts_repair.tcl
