export DESIGN_NAME = page_channel
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_MASTER = fakeregfile_128x64

include $(PROJECT_ROOT)/flow/lib/partition.mk

# FLOORPLAN
export DIE_AREA = 0 0 225.72 45.9
export CORE_AREA = 1.08 1.08 224.64 44.82
export STORE_CHANNEL_DENSITY = 50

# The strip along the west edge, west of the store macros, holds the APP link's
# port buffers and their hold cells. At 10 um its north-west corner was 80%
# full after routing and kept 10 router markers (runs P8, P9, P13), while the
# channels between the store pairs were 24 to 30% full. At 14 um the global
# route's hold repair overflowed (GRT-0232); 18 um routed clean (record 14).
export WEST_STRIP ?= 18

# PLACEMENT
# The stores take half of the core within the combiner's x range, where most of
# the logic belongs. At a lower density the placer spills that logic east and
# global routing overflows on the horizontal layers over the macros.
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 5

# Slews are repaired to 65% of the limit here. The west_data nets run about
# 115 um from their port buffers in the strip to three ingress slot registers,
# and the global route's estimate of them varies with the route taken: net1142
# read 185 ps on one global route of run P14's placement and 288.8 ps on the
# flow's final one, and extraction gave it 317.5 ps. Extraction gave such nets
# 1.4 to 1.5 times the resistance and 1.25 to 1.35 times the capacitance of the
# per-layer estimate (net1059: 213 ps estimated, 289 ps extracted). At 80% of
# the limit, 25 pins of P14 were over it at sign-off.
export SLEW_MARGIN = 35

# CLOCK TREE
# Leaves that still spanned 50 um in run P7 were 53 to 70 ps slower than the
# rest, which spread the ingress slots over 45 ps and left a leaf round a store
# macro at 91 ps of clock slew. The egress slot 0 and the ingress APP stage
# were clocked up to 40 ps ahead of the registers that feed them.
export CLOCK_SINK_REACH = 18
export GATE_BALANCE_TOLERANCE = 12

# The far-sink copies hang on the tree's upper nets. In run P15 a BUFx24 fed 12
# leaf buffers up to 72 um away, and four of them had 256 ps of input slew at
# FF after extraction (limit 250). Leaf buffers farther than 36 um from their
# driver move to copies of it: on P15's tree that made 23 copies and took the
# worst estimated input slew of a tree buffer at FF from 139 to 79 ps.
export CLOCK_BUFFER_REACH = 36

# HB4xp67 comes in steps of about 45 ps at FF and 130 ps at SS. It overshot the
# link inputs' hold by 45 ps in run P7, which cost their setup at SS.
export HOLD_BUFFER_CELLS = */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*

# DETAILED ROUTE
# Run P8 held 3 markers on M3 from the 36th iteration on, and its 51st
# iteration took over 20 minutes. The ECO stage takes what is left.
export DETAILED_ROUTE_END_ITERATION = 20
