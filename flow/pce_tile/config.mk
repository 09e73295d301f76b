# pce_tile layout settings

export DESIGN_NAME = pce_tile
export DESIGN_NICKNAME = pce_tile
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pce_tile/synth/pce_tile.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pce_tile.sdc
export LEVEL_SDC = $(SDC_FILE)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# wire RC of each corner as sign-off reads it (capacitance x 1.12 slow, x 0.88 fast)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/corner_rc.tcl

# floorplan
export CORE_UTILIZATION = 64
export TILE_UTILIZATION = 0.64

# outline limits from the top's tile row and output RAM column
export TILE_HEIGHT = 1275.8
export TILE_MIN_WIDTH = 784.48
export TILE_MAX_WIDTH = 887.7
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_tile.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 2000

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_tile.tcl

# placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# routing and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
