# pce_top layout settings

export DESIGN_NAME = pce_top
export DESIGN_NICKNAME = pce_top
export PLATFORM = ihp-sg13g2

export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
TILE_VIEWS = $(BUILD_DIR)/pce_tile/views
TILE_RESULTS = $(BUILD_DIR)/pce_tile/results/ihp-sg13g2/pce_tile/base

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pce_top/synth/pce_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pce_top.sdc
export LEVEL_SDC = $(SDC_FILE)

# macros: the SRAM and the hardened tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/pce_tile.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(TILE_RESULTS)/6_final.gds

# corners, with the macros' views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/pce_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/pce_tile_fast.lib

# wire RC of each corner as sign-off reads it (capacitance x 1.12 slow, x 0.88 fast)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/corner_rc.tcl

# floorplan
export CORE_UTILIZATION = 50
export TOP_UTILIZATION = 0.62
export TOP_MAX_AREA = 7000000
export TOP_MAX_WIDTH = 3741.12
export TOP_MAX_HEIGHT = 1870.56
export TILE_CHANNEL = 30
export TILE_CORRIDOR = 40
export WRITER_CHANNEL = 80
export MACRO_HALO = 5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.1
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions_top.tcl
export SRAM_MASTER = $(SRAM)
export TILE_MASTER = pce_tile
export CAPTURE_ROWS = 4
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 2000

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# grid trim, and symbol bus pins on the lanes that the grid leaves free
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn_top.tcl
export SYMBOL_BAND_BITS = 60
export STAGE_SPARE_ROWS = 6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place_top.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
export TNS_END_PERCENT = 100

# Keep setup, slew and load in hand before routing. The flow times each
# corner with sign-off's RC spread, so the margin covers only the estimate's
# error against the extracted wires.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# The placement stage drops SETUP_SLACK_MARGIN, so its repair takes a copy.
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Repair setup after routing on the extracted wires, scaled as sign-off
# scales them, with a margin for the difference left between the two.
export ECO_SETUP_MARGIN = 0.15
export ECO_DESIGN_MARGIN = 30
export ECO_LONG_NET = 800

# Pad hold by 0.05 ns. The flow's extraction is sign-off's, and its hold
# slack read within 5 ps of sign-off's on the 300 worst endpoints.
export HOLD_SLACK_MARGIN = 0.05

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_off.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts_top.tcl

# Clock each SRAM six tree levels above its read registers' leaf, through a
# buffer beside its clock pin: 0.25 ns early at the fast corner and 0.65 ns
# at the slow one. That covers most of the SRAM's 0.29 ns hold time and
# hands the read paths the setup that the write paths had to spare.
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_LEVELS = 6
export SRAM_CLOCK_FANOUT = 8

# routing and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
