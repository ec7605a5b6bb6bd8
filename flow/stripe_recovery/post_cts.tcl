source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# A partition's registers are clocked at its clock pin plus the insertion delay
# that its slow view states. The top's own registers should see the same mean.
proc insertion_delay {master} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      return $delay
    }
  }
  return 0
}

proc clock_balance {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match *SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {page_channel combiner}} {
      continue
    }
    set pin [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set inside [expr {$pin + [insertion_delay $master]}]
    utl::info FLW 995 [format "%s clock pin %.0f ps, its registers %.0f ps, %+.0f ps from the top's registers (%.0f ps)" \
      [$inst getName] $pin $inside [expr {$inside - $flop_mean}] $flop_mean]
  }
}

clock_balance
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# REPAIR
# The platform bars every *xp* cell, the HB delay cells among them, which hold
# repair needs on the port inputs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_balance
report_worst_slack -max
report_tns
report_worst_slack -min
