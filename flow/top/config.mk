# dpa_top flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/top

export DESIGN_NAME = dpa_top
export DESIGN_NICKNAME = dpa_top
export PLATFORM = asap7

# Sources
# The tile is a hardened block, so its own RTL stays out and its Liberty view makes it a black box.
# The package and the clock-gate wrapper are shared by both levels.
TOP_FILES_SCRIPT := import json; d = lambda n: json.load(open("$(PROJECT_DIR)/designs/" + n + ".json"))["files"]; \
  tile = set(d("dpa_tile")) - {"rtl/dpa_pkg.sv", "rtl/dpa_clock_gate.sv"}; \
  print(" ".join(f for f in d("dpa_top") if f not in tile))
TOP_VERILOG ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c '$(TOP_FILES_SCRIPT)'))
export VERILOG_FILES = $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/dpa_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Tile views
# The top reads the tile's view without its M5 obstruction, and covers the tiles on M5 itself.
TILE_ABSTRACT ?= $(PROJECT_DIR)/build/dpa_tile/abstract
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/dpa_tile_top.lef
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/dpa_tile_slow.lib

# Corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/dpa_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/dpa_tile_fast.lib

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Floorplan
# Tiles sit in a 4 x 4 grid with plain channels. The strips around the grid hold the top's own logic.
TILE_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(TILE_ABSTRACT)/dpa_tile.lef 2>/dev/null)
export TILE_WIDTH = $(word 1,$(TILE_SIZE))
export TILE_HEIGHT = $(word 2,$(TILE_SIZE))
export TILE_CHANNEL = 10.0
export WEST_STRIP = 20.0
export EAST_STRIP = 16.0
export SOUTH_STRIP = 10.0
export NORTH_STRIP = 3.0
export CORE_EDGE = 1.08
DIE_WIDTH := $(shell echo "$(WEST_STRIP) + 4 * $(TILE_WIDTH) + 3 * $(TILE_CHANNEL) + $(EAST_STRIP) + 2 * $(CORE_EDGE)" | bc)
DIE_HEIGHT := $(shell echo "$(SOUTH_STRIP) + 4 * $(TILE_HEIGHT) + 3 * $(TILE_CHANNEL) + $(NORTH_STRIP) + 2 * $(CORE_EDGE)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_EDGE) $(CORE_EDGE) $(shell echo "$(DIE_WIDTH) - $(CORE_EDGE)" | bc) $(shell echo "$(DIE_HEIGHT) - $(CORE_EDGE)" | bc)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_tiles.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.864
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/connect_supplies.tcl
export TNS_END_PERCENT = 100

# Timing repair
# The B data nets cross a tile row over the tiles, where no buffer can stand, and their
# drivers' slew read up to 0.51 ns on the extracted layout against 0.32 ns, where the estimates
# had passed them. Repair therefore aims well inside the limits.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 0

# Clock tree
# The tree builder counts the tile's clock insertion delay from its Liberty view, and repair then
# runs against port budgets taken from the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
export TILE_CLOCK_INSERTION = 261
# The tile's input registers by class, in ps after its clk pin at SS with the late derate, as
# TILE_CLOCK_INSERTION (doc/specification.rst)
export TILE_INPUT_INSERTION = shadow 220 operand 238 control 270 scan 251
# The distribution registers aim this much after the tile registers that they feed, inside the
# 30 ps bound, since paths into W2 have little setup slack and paths out of it have much. On the
# routed top of runs/top_class_balance.rst, a lag of 10 ps gave tile input offsets of -28.9 to
# +20.5 ps at SS and -27.6 to +15.0 ps at FF once the registers that the ECO had trimmed are
# counted without their trim (flow/top/eco_clock.tcl): 5 ps centres both corners.
export DISTRIBUTION_LAG = 5
export CTS_SETUP_SLACK_MARGIN = 20
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Routing
# The tiles' M5 is covered in the top's own block (flow/top/pdn.tcl), so that the global router
# counts the M6 tracks over them in full and routes without overflow.
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
export TOP_GRT_REPAIR = 1

# Final database and GDS with the tile's layout
TILE_GDS ?= $(PROJECT_DIR)/build/dpa_tile/results/asap7/dpa_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
