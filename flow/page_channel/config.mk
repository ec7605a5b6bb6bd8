export DESIGN_NAME = page_channel
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_MASTER = fakeregfile_128x64

include $(PROJECT_ROOT)/flow/lib/partition.mk

# FLOORPLAN
export DIE_AREA = 0 0 225.72 45.9
export CORE_AREA = 1.08 1.08 224.64 44.82
export STORE_CHANNEL_DENSITY = 50

# PLACEMENT
# The stores take half of the core within the combiner's x range, where most of
# the logic belongs. At a lower density the placer spills that logic east and
# global routing overflows on the horizontal layers over the macros.
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 5
