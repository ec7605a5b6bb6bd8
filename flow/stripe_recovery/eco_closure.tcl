source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl

set ::env(PARTITION_SDC) $::env(TOP_SDC)
eco_begin $::env(ECO_SOURCE)

set block [ord::get_db_block]
set hold_endpoint {west_taken[3]$_DFF_P_/D}
report_checks -path_delay min -corner fast -to $hold_endpoint -digits 4
report_checks -path_delay max -corner slow -to $hold_endpoint -digits 4

# AHB_HWDATA[20] PORT NET
# The port's one load, input68, stands 127 um north of the pin, and the
# driver that the constraints give the port (BUFx2) reaches it with 250.5 ps
# of slew at SS, over the 250 ps limit. A BUFx4 beside the pin drives the run.
set bterm [$block findBTerm {ahb_hwdata[20]}]
set net [$bterm getNet]
if {[llength [$net getITerms]] != 1 || [[[lindex [$net getITerms] 0] getInst] getName] ne "input68"} {
  utl::error FLW 960 "ahb_hwdata\[20\] does not drive input68 alone"
}
set core [$block getCoreArea]
set pin [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {max([$core yMin], ([$pin yMin] + [$pin yMax]) / 2) + [dbu 1.0]}]
insert_repeater $net [$net getITerms] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
  eco_port_ahb_hwdata_20 $pin_x $pin_y

# WEST_VALID[3] HOLD
# The path from the port to west_taken[3] misses hold at FF by 1.8 ps: its
# register hangs on a leaf 50 ps after the mean arrival that the port's
# budget refers to. Its hold cell takes the next delay of the same family.
set hold_cell [$block findInst hold3610]
if {$hold_cell eq "NULL" || [[$hold_cell getMaster] getName] ne "HB3xp67_ASAP7_75t_R"} {
  utl::error FLW 961 "hold3610 is not the HB3xp67 on the west_valid\[3\] path"
}
$hold_cell swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
eco_mark $hold_cell

eco_finish

report_checks -path_delay min -corner fast -to $hold_endpoint -digits 4
report_checks -path_delay max -corner slow -to $hold_endpoint -digits 4
report_checks -path_delay max -corner slow -through [get_pins input68/A] -fields {slew cap} -digits 4
