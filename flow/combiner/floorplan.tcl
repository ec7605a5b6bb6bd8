source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# SCAN FLOPS AND CLOCK GATES
scan_replace scan_en
swap_clock_gates L

# CORRECTION MACRO
# Every slice takes one bit of the correction word, so the macro stands at the
# centre of the core, its pins facing west towards the hard bits of a pass.
# Slices over the macro reach their far edge on M5 and M6 across it.
set master fakeram_256x64
lassign [macro_size $master] width height
set core [[ord::get_db_block] getCoreArea]
set x [expr {([um [$core xMin]] + [um [$core xMax]] - $width) / 2}]
set y [expr {([um [$core yMin]] + [um [$core yMax]] - $height) / 2}]
place_macro -macro_name [lindex [macro_insts $master] 0] -location [list $x $y] -orientation R0
reserve_area [expr {$x - 5.0}] $y $x [expr {$y + $height}] $::env(STORE_CHANNEL_DENSITY)
macro_report $master
