source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# A partition's registers are clocked at its clock pin plus the insertion delay
# that its slow view states. They should see the same mean as the top's own
# core registers, from which the port budgets count.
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
  utl::error FLW 994 "No insertion delay for $master in its slow view"
}

proc top_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc partition_skew {name mean} {
  set inst [[ord::get_db_block] findInst $name]
  set pin [get_property [get_pins $name/clk] arrival_max_rise]
  return [expr {$pin + [insertion_delay [[$inst getMaster] getName]] - $mean}]
}

proc partition_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {page_channel combiner}} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc report_partition_skews {} {
  set mean [top_register_mean]
  foreach name [partition_names] {
    utl::info FLW 995 [format "%s registers %+.0f ps from the top's core registers (%.0f ps)" \
      $name [partition_skew $name $mean] $mean]
  }
}

# The tree builder balances against the views' insertion delay only coarsely.
# The partitions' registers are meant to run PARTITION_CLOCK_LAG behind the
# top's core registers. When the partitions are later than that on average, the top's core registers get
# buffers at the root of their own tree. A partition that is still early then
# gets buffers at its clock pin, one at a time. Each sits at the pin, which
# the legalizer moves just outside the partition, because a buffer at the
# driver's end of the long branch would add several times its own delay.
set skew_tolerance 8.0
set block [ord::get_db_block]
report_partition_skews

# The page channels of the outer rows lie farthest from the handshake ports,
# so PARTITION_CLOCK_LAG_EXTRA gives them more lag still.
proc partition_lag {name} {
  foreach {pattern extra} $::env(PARTITION_CLOCK_LAG_EXTRA) {
    if {[string match $pattern $name]} {
      return [expr {$::env(PARTITION_CLOCK_LAG) + $extra}]
    }
  }
  return $::env(PARTITION_CLOCK_LAG)
}

proc mean_partition_lateness {} {
  set mean [top_register_mean]
  set lateness [lmap name [partition_names] {expr {[partition_skew $name $mean] - [partition_lag $name]}}]
  return [expr {[tcl::mathop::+ {*}$lateness] / [llength $lateness]}]
}

set register_root [$block findNet core_clk_regs]
for {set step 0} {$step < 6 && $register_root ne "NULL"} {incr step} {
  set lateness [mean_partition_lateness]
  utl::info FLW 996 [format "Partitions %+.0f ps from their targets on average" $lateness]
  if {$lateness < $skew_tolerance} {
    break
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net core_clk_regs \
    -buffer_name register_clock_delay_$step -net_name register_clock
  estimate_parasitics -placement
}

foreach name [partition_names] {
  set iterm [[$block findInst $name] findITerm clk]
  for {set step 0} {$step < 6} {incr step} {
    if {[partition_skew $name [top_register_mean]] - [partition_lag $name] > -$skew_tolerance} {
      break
    }
    lassign [inst_center $iterm] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name/clk] \
      -location [list [um $x] [um $y]] \
      -buffer_name ${name}_clock_delay_$step -net_name ${name}_clock
    estimate_parasitics -placement
  }
}
report_partition_skews
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# FAR CLOCK SINKS
# The reset synchronizer and its counter sit beside core_rst_n at the south
# edge, and the tree builder hung them on a leaf 100 um away, whose slew then
# missed 60 ps at TT. Sinks that far from their leaf get a copy of it beside
# them.
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl
set clock_reach 60.0
foreach leaf [clock_leaves] {
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [clock_sinks $net] {
    if {[distance [iterm_center $iterm] [inst_center $leaf]] > [dbu $clock_reach]} {
      serve_far_sinks [$net getName] $clock_reach
      break
    }
  }
}
estimate_parasitics -placement

# REPAIR
# The platform bars every *xp* cell, the HB delay cells among them, which hold
# repair needs on the port inputs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_partition_skews
report_worst_slack -max
report_tns
report_worst_slack -min
