source $::env(PROJECT_ROOT)/flow/lib/common.tcl

set die [[ord::get_db_block] getDieArea]
set height [um [$die yMax]]
set width [um [$die xMax]]

# NORTH EDGE: CHANNELS 1 AND 0
# Slice i stands under position i of the page channels. Channel 1 faces the
# combiner across one top channel and takes the page channel's own x places,
# channel 0 comes over it on M7 and takes the places between them.
place_sliced_pins {{intrinsic_data 320} {intrinsic_data 0} {result_data 320} {result_data 0}} \
  5 64 M5 north $::env(SLICE_WEST) $::env(SLICE_EAST)
set beats {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend beats [bus_bit intrinsic_beat [expr {8 + $bit}]] [bus_bit intrinsic_beat $bit]
}
place_pins_in_span [concat [bus_bit intrinsic_valid 1] [bus_bit intrinsic_valid 0] $beats] \
  M5 north $::env(SLICE_EAST) [expr {$width - 1.0}]

# SOUTH EDGE: CHANNELS 2 AND 3
place_sliced_pins {{intrinsic_data 640} {intrinsic_data 960} {result_data 640} {result_data 960}} \
  5 64 M5 south $::env(SLICE_WEST) $::env(SLICE_EAST)
set beats {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend beats [bus_bit intrinsic_beat [expr {16 + $bit}]] [bus_bit intrinsic_beat [expr {24 + $bit}]]
}
place_pins_in_span [concat [bus_bit intrinsic_valid 2] [bus_bit intrinsic_valid 3] $beats] \
  M5 south $::env(SLICE_EAST) [expr {$width - 1.0}]

# WEST EDGE
place_pins_in_span [bus_bits west_taken] M4 west 1.0 [expr {$height - 1.0}]

# EAST EDGE: CLOCK, JOB, CONFIGURATION, STATUS AND TEST
# The sensor and its keep-out abut this edge at the die center, which the top
# puts at mid-height of the combiner, so the pins leave a band of 36 um there.
set east_ports [remaining_ports {clk reset_in job_start job_stop east_taken}]
set half [expr {[llength $east_ports] / 2}]
set band_south [expr {$height / 2.0 - 18.0}]
set band_north [expr {$height / 2.0 + 18.0}]
place_pins_in_span [lrange $east_ports 0 [expr {$half - 1}]] M4 east 1.0 $band_south
place_pins_in_span [lrange $east_ports $half end] M4 east $band_north [expr {$height - 1.0}]

if {[llength [unplaced_ports]]} {
  utl::error FLW 940 "Ports left unplaced: [unplaced_ports]"
}
