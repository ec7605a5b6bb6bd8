source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# SCAN FLOPS AND CLOCK GATES
scan_replace scan_en
swap_clock_gates L

# STORE MACROS
# Four mirrored pairs stand on the south edge within the combiner's x range,
# the two banks of lane l in quarter l, under the positions that the lane holds.
# The pin edges of a pair face each other across a channel that keeps room for
# the hold buffers of the macro inputs. A strip of WEST_STRIP along the west
# edge is left for the APP link's port buffers and landing registers.
set master fakeregfile_128x64
lassign [macro_size $master] width height
set core [[ord::get_db_block] getCoreArea]
set west [expr {[um [$core xMin]] + $::env(WEST_STRIP)}]
set east [expr {$::env(COMBINER_WIDTH) - 1.0}]
set south [um [$core yMin]]
set quarter [expr {($east - $west) / 4}]
set gap 1.0
set channel [expr {$quarter - 2 * $width - $gap}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$west + $pair * $quarter + $gap / 2}]
  place_macro_pair $master {*}[macro_insts $master *lane$pair] $x $south $channel
  reserve_area [expr {$x + $width}] $south [expr {$x + $width + $channel}] [expr {$south + $height}] \
    $::env(STORE_CHANNEL_DENSITY)
}
macro_report $master
