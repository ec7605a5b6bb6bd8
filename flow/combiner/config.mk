export DESIGN_NAME = combiner
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_MASTER = fakeram_256x64

include $(PROJECT_ROOT)/flow/lib/partition.mk

# FLOORPLAN
export DIE_AREA = 0 0 $(COMBINER_WIDTH) 95.58
export CORE_AREA = 1.08 1.08 115.56 94.5
export STORE_CHANNEL_DENSITY = 50

# PLACEMENT
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 4
