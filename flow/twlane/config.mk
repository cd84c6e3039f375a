export PLATFORM = ihp-sg13g2
export DESIGN_NAME = twlane
export DESIGN_NICKNAME = twlane

BLOCK_HOME := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_HOME := $(abspath $(BLOCK_HOME)/../..)
export FLOW_LIB = $(PROJECT_HOME)/flow/lib

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_HOME)/rtl/minke_pkg.sv \
                       $(PROJECT_HOME)/rtl/clk_gate.sv \
                       $(sort $(wildcard $(PROJECT_HOME)/rtl/twlane*.sv))

# The functional constraints leave scan_en free, so the flow closes the shift paths with them.
export SDC_FILE = $(BLOCK_HOME)/func.sdc
export FLOW_SDC = $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.03

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Synthesis gives about 60,700 um2 at ten taps, and the swap to scan flops brings it to 68,800 um2. A
# core of 350.4 x 351.54 um (730 sites, 93 rows) holds that at 56%. The core sits one row and ten sites
# inside the die, which leaves the pins room for their vias.
export DIE_AREA = 0 0 360.0 359.1
export CORE_AREA = 4.8 3.78 355.2 355.32
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_HOME)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_HOME)/pins.tcl
export PDN_TCL = $(BLOCK_HOME)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_HOME)/place.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(BLOCK_HOME)/clock.tcl
# The tree builder takes the largest buffer it is given. buf_8 drives the eight sinks of a leaf within
# the slew limit, at half the area of buf_16.
export CTS_BUF_LIST = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/route.tcl
# Decap cells break the Metal1 spacing rule beside routed wires, so the rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
