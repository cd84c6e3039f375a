export PLATFORM = ihp-sg13g2
export DESIGN_NAME = minke
export DESIGN_NICKNAME = minke

export BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_HOME := $(abspath $(BLOCK_HOME)/../..)
export FLOW_LIB = $(PROJECT_HOME)/flow/lib

# BUS LAYERS
# The route stage's bus-layer measures (doc/plan.rst, Long buses: route.tcl, detail_route.tcl,
# hold_fix.tcl and the ECO) are on unless BUS_LAYERS=0 is given. Runs up to 016 had them off.
export BUS_LAYERS ?= 1

# SOURCES
# The lane is a hardened block, read here as its abstract and timing views.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(filter-out $(PROJECT_HOME)/rtl/twlane%,$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
# The flow repairs against the functional constraints with the test controls free and shift's hold budgets
# added (flow.sdc); sign-off reads the two modes' own files.
export SDC_FILE = $(BLOCK_HOME)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
# The flow reads synthesis's clock period out of SDC_FILE, which here only sources the functional file, so
# the core clock's period is given here, in picoseconds as the platform converts it.
export ABC_CLOCK_PERIOD_IN_PS = 11111

# MACROS
# The platform adds the pad views to these lists once FOOTPRINT_TCL is set. The kit's SRAM views give the
# read data a max_capacitance of 6.4e-14 in a library that counts in picofarads, which stops the resizer
# (RSZ-0169), so the flow reads copies that put it at 0.064 pF.
SRAM_NAMES = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_VIEWS := $(abspath $(WORK_HOME))/sram_views
$(shell mkdir -p $(SRAM_VIEWS); for name in $(SRAM_NAMES); do for corner in $(SRAM_CORNERS); do \
  test -s $(SRAM_VIEWS)/$${name}_$${corner}.lib || sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$${name}_$${corner}.lib > $(SRAM_VIEWS)/$${name}_$${corner}.lib; done; done)
sram_libs = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_$(1).lib)

export LANE_VIEWS ?= $(PROJECT_HOME)/build/twlane/results/ihp-sg13g2/twlane/base
LANE_LIBS = $(LANE_VIEWS)/twlane_$(1).lib

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_HOME)/ihp-sg13g2/lef/$(name).lef) \
                         $(LANE_VIEWS)/twlane.lef
export ADDITIONAL_SLOW_LIBS = $(call sram_libs,slow_1p08V_125C) $(call LANE_LIBS,slow)
export ADDITIONAL_FAST_LIBS = $(call sram_libs,fast_1p32V_m55C) $(call LANE_LIBS,fast)
export ADDITIONAL_TYP_LIBS = $(call sram_libs,typ_1p20V_25C) $(call LANE_LIBS,typ)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_HOME)/ihp-sg13g2/gds/$(name).gds) \
                        $(LANE_VIEWS)/6_final.gds

# CORNERS
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.03

# SYNTHESIS
# Input pads would otherwise serve ABC as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The south edge sets the width: 46 pads of 80 um, 20 um of fillers beside the supply pads, and on each
# side a 180 um corner, a 70 um bond pad and 70 um to the seal ring, so 46 x 80 + 20 + 2 x 320 = 4,340 um.
# The core keeps 20 um from the pad ring for the core ring, so it is 3,660 um wide.
# Utilization sets the height. The macros take 3.464 mm2 (four 2048x64 of 0.492, four 512x64 of 0.150
# and six lanes of 0.150) and synthesis gives about 0.50 mm2 of cells once the flops are scan flops,
# 3.97 mm2 in all. At 52% that is a core of 7.63 mm2, 2,085 um high over its 3,660 um, which also holds
# the 2,069 um that the rows need (strip 200, records 40 + 627, lane array 80 + 386 + 80 + 386 + 80,
# history 191). A die of 2,772 um leaves 2,090 um of core on the 3.78 um row grid.
DIE_WIDTH = 4340
DIE_HEIGHT = 2772
CORE_INSET = 340
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(shell expr $(DIE_WIDTH) - $(CORE_INSET)) $(shell expr $(DIE_HEIGHT) - $(CORE_INSET))
export FOOTPRINT_TCL = $(BLOCK_HOME)/pad.tcl
export BOND_LIST = $(BLOCK_HOME)/bond_list.txt
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_HOME)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_HOME)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_HOME)/clock_roots.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(BLOCK_HOME)/tapcell.tcl
export PDN_TCL = $(BLOCK_HOME)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_HOME)/pad_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export DONT_BUFFER_PORTS = 1
# The flow's estimates ran under the extracted slew and load: repair buffers over their load by up to 33%,
# SRAM read pins up to 12% over 64 fF, and slews a few percent over the limits (run 006); with 20% inside
# the limits, 13 pins were still up to 27% over their load (run 008). Repair aims 30% inside them.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export PLACE_DENSITY = 0.55
# The fences of regions.txt are off unless PLACEMENT_REGIONS=1 is given. With them, global placement runs
# free, and regions.tcl then moves each fence's members onto it. Every legalization from the place stage
# on first puts the cells that repair and the tree have added inside a fence into its group
# (region_groups.tcl). Global placement's timing-driven repair is undone after each round, because the
# buffers that it kept would stay behind when the units move. The place stage's own repair follows.
# They stay off until a full run with them has passed. Trial 3 (doc/plan.rst, Placement regions) kept
# every region and planned length to global routing with +0.58 ns of setup, against +1.12 ns without.
export PLACEMENT_REGIONS ?= 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_HOME)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_HOME)/region_groups.tcl
ifeq ($(PLACEMENT_REGIONS),1)
export GPL_KEEP_OVERFLOW = 0
endif
# The lane array and the macro rows leave wide areas without rows, so a repair buffer that lands inside
# one may be 400 um from the nearest site. The limits are in microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 800}

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_HOME)/region_groups.tcl
export POST_CTS_TCL = $(BLOCK_HOME)/post_cts.tcl

# ROUTING AND FINISH
# The hook before global routing sets the layers' capacity and guards the lanes' pins against antennas;
# the one after it repairs antennas with a margin, in place of the flow's own repair without one.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_HOME)/detail_route.tcl
# Decap cells break the Metal1 spacing rule beside routed wires, so the rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
