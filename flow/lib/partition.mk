FLOW_LIB := $(PROJECT_ROOT)/flow/lib
PARTITION_DIR := $(PROJECT_ROOT)/flow/$(DESIGN_NAME)

export PLATFORM = asap7
export PROJECT_ROOT

# SOURCES
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json
export VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, os; \
  print(" ".join(os.path.join("$(PROJECT_ROOT)", f) for f in json.load(open("$(DESIGN_JSON)"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
export PARTITION_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# SYNTHESIS
# Flops and clock buffers take the first Vt named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The SDC holds the periods of both modes, so the flow would read the wrong one.
export ABC_CLOCK_PERIOD_IN_PS = 909

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/floorplan.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Every macro is placed by the floorplan script, so the macro placer has nothing
# to move and must not see halos that cross the core edge.
export MACRO_PLACE_HALO = 0 0

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/place.tcl

# Slews are repaired to 80% of the limit, because extraction gives long nets
# about twice the resistance of the placement estimate.
export SLEW_MARGIN = 20

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export CLOCK_SINK_REACH ?= 35
export HOLD_BUFFER_CELLS ?= */HB*xp67_ASAP7_75t_*
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# The builder's own clustering put up to 40 registers on one leaf, over the
# SDC's fan-out limit of 32, and spread a leaf over 50 um. Leaves of at most 24
# sinks within 25 um, and a second clustering level above them, keep every leaf
# under the limit. CTS_ARGS replaces the flow's arguments, so it names them all.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 \
  -sink_clustering_max_diameter 25 -sink_clustering_levels 2

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_grt.tcl

# BOUNDARY BUSES
# Position i of the page channel buses lines up with combiner slice i. Both
# partitions stand at the same x at the top, so these are die coordinates of both.
export COMBINER_WIDTH = 116.64
export SLICE_WEST = 1.08
export SLICE_EAST = 110.16
