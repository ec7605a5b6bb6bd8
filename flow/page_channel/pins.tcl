source $::env(PROJECT_ROOT)/flow/lib/common.tcl

set die [[ord::get_db_block] getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# WEST EDGE: APP LINK
# The registered transfers of all links come from the top's registers beside
# the west and east ports.
place_pins_in_span [concat [bus_bits west_data] [bus_bits west_valid] [bus_bits west_ready] \
  [bus_bits west_taken]] M4 west 1.0 [expr {$height - 1.0}]

# EAST EDGE: EXTRINSIC LINK
place_pins_in_span [concat [bus_bits east_data] [bus_bits east_valid] [bus_bits east_ready] \
  [bus_bits east_taken]] M4 east 1.0 [expr {$height - 1.0}]

# NORTH EDGE: COMBINER BUSES
# The combiner lies north in this frame. Position i of intrinsic_data and
# result_data stands over combiner slice i.
place_sliced_pins {{intrinsic_data 0} {result_data 0}} 5 64 M5 north $::env(SLICE_WEST) $::env(SLICE_EAST)
place_pins_in_span [concat [bus_bits intrinsic_valid] [bus_bits intrinsic_beat]] \
  M5 north $::env(SLICE_EAST) [expr {$::env(COMBINER_WIDTH) - 1.0}]

# NORTH EDGE: CLOCK, CONTROL AND TEST
# The clock pin comes first, nearest the middle of the block.
place_pins_in_span [remaining_ports clk] M5 north [expr {$::env(COMBINER_WIDTH) + 1.0}] [expr {$width - 1.0}]

if {[llength [unplaced_ports]]} {
  utl::error FLW 940 "Ports left unplaced: [unplaced_ports]"
}
