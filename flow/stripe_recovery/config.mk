export DESIGN_NAME = stripe_recovery
export DESIGN_NICKNAME = stripe_recovery
export PLATFORM = asap7

TOP_FLOW := $(PROJECT_ROOT)/flow/stripe_recovery
export TOP_FLOW
export PROJECT_ROOT

# SOURCES
# Only the top's own modules are read. The partitions and the sensor come from
# their Liberty views, which slang takes as black boxes.
TOP_MODULES = sre_pkg clock_gate clock_buffer synchronizer reset_synchronizer core_reset \
  sensor_readout ahb_registers stripe_sequencer stripe_recovery
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/stripe_recovery.sdc
export TOP_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# SYNTHESIS
# The readout's clock buffer, the clock gates and the reset synchronizer are
# RVT cells in the RTL, so RVT comes first and also gives the flops.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# PARTITIONS AND SENSOR
# The partitions' abstracts are the routing views written from their routed
# databases, without the M6 obstruction, which the floorplan puts over each
# partition instead.
PARTITION_BUILD ?= $(PROJECT_ROOT)/build
PARTITIONS = page_channel combiner
include $(PROJECT_ROOT)/flow/lib/variants.mk
partition_results = $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/$(variant.$(1))/$(1)
SENSOR_VIEWS = $(PROJECT_ROOT)/views/thermal_droop_sensor

export ADDITIONAL_LEFS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))_routing.lef) $(SENSOR_VIEWS).lef
export ADDITIONAL_LIBS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))_slow.lib) $(SENSOR_VIEWS)_ss.lib
TYPICAL_VIEWS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))_typ.lib) $(SENSOR_VIEWS)_tt.lib
FAST_VIEWS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))_fast.lib) $(SENSOR_VIEWS)_ff.lib
# The partitions' layouts go into the top's GDS. Their store macros and the
# sensor have no layout of their own.
export ADDITIONAL_GDS = $(foreach p,$(PARTITIONS),$(PARTITION_BUILD)/$(p)/results/asap7/$(p)/$(variant.$(p))/6_final.gds)
export GDS_ALLOW_EMPTY = fake.*|thermal_droop_sensor

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_VIEWS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# EARLY SYNTHESIS
# With TOP_EARLY = 1 the top is synthesized before any partition has views, as
# in CI. The partitions are then black boxes with their RTL's ports, and only
# the netlist is written. The whole RTL is read, because slang resolves every
# module below a black box too. The sensor keeps its committed Liberty view,
# through which slang also takes the standard cells in the RTL as black boxes.
ifeq ($(TOP_EARLY),1)
export VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, os; \
  print(" ".join(os.path.join("$(PROJECT_ROOT)", f) for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))') \
  $(PROJECT_ROOT)/models/fakeregfile_128x64.sv $(PROJECT_ROOT)/models/fakeram_256x64.sv
export SYNTH_BLACKBOXES = page_channel combiner thermal_droop_sensor
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/early_blackboxes.tcl
export ADDITIONAL_LEFS = $(SENSOR_VIEWS).lef
export ADDITIONAL_LIBS = $(SENSOR_VIEWS)_ss.lib
endif

# FLOORPLAN
# floorplan.tcl sizes the die from the partitions' abstracts and initializes
# it again, so this first outline only satisfies the flow's floorplan step.
export CORE_UTILIZATION = 30
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
# The partitions are tapped with their first Vt's tap cell, and the top takes
# the same master, because the sign-off wells check counts as taps only the
# tap masters that the top's own database holds.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_flops.tcl
export BUMP_MAP = $(TOP_FLOW)/bumps.csv
# Every macro is placed and fixed by floorplan.tcl. The macro placer still
# runs and would refuse partitions whose halo does not fit the core.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Spare islands, then the scan chains (doc/floorplan.rst, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_gpl.tcl

# Slews are repaired to 80% of the limit, as in the partitions. At the flow's
# own margin sign-off found 9 pins 7 to 11% over the limit after extraction
# (run T11), on a scan output buffer and register-port nets.
export SLEW_MARGIN = 20

# CLOCK TREE
# Port budgets count from the tree, so the SDC is read again once it is built
# and the timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# The tree is built of LVT buffers, as the partitions' trees are. With RVT
# buffers (runs T8 to T14) the top's core registers, padded to the partitions'
# insertion delay, slowed 1.78 times from FF to SS and the partitions' registers
# 1.64 times, so that flat timing of T14 put the top's core registers 15.7 ps
# before the mean register at SS and 38.7 ps before it at FF. The views count
# the port budgets from the top's registers, so the top's hold repair added
# delay cells on link inputs that flat timing did not need, and flat timing
# missed setup on those inputs at SS.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# The partitions' mean registers are clocked this many ps after the top's core
# registers at SS, as the tree step estimates them. The views count the link
# inputs from the top's registers and flat timing from the engine's mean
# register, which is almost all partition registers, so a partition that the
# routed design clocks after the top's registers gives the views setup that
# flat timing does not see and asks for hold delay that flat timing does not
# need. The estimate here takes the top's registers' late arrival, derated by
# 5%, and the partitions' mean insertion at nominal delay. Taken to the mean,
# run T15's estimate put the page channels 16 ps before the top's registers
# and the combiner 10 ps after them, where flat timing of the routed T15 found
# them 11 and 35 ps after, about 26 ps later. At -26 the routed run T17 put
# every partition within 4 ps of the engine's mean register at SS (record 14).
export PARTITION_CLOCK_LAG = -26
export HOLD_SLACK_MARGIN = 10

# HB4xp67 comes in steps of about 45 ps at FF and 124 ps at SS; the one on the
# failing flat path of run T11 gave the top's hold repair its overshoot. The
# finer cells, as in the page channel.
export HOLD_BUFFER_CELLS = */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*
# The partitions' views carry their derates now (flow/lib/view_derate.tcl).
# On run T17's routed top they put page channel 1's east_ready input at
# +4.5 ps, where flat timing finds -4.0 ps: the views rest on the flow's own
# extraction and on each port's worst path. Hold repair keeps this margin of
# setup where it adds delay, so it puts its delay cells on the top's own
# branch of a link input rather than in front of a partition pin.
export SETUP_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
# The detailed router clears what it can within about ten iterations, and at
# two minutes an iteration the stock 64 would only repeat what is stuck.
export DETAILED_ROUTE_END_ITERATION = 30

# FINAL
# The dont_touch spares get their supply pins connected before the flow's own
# global_connect writes the final database.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_supplies.tcl
