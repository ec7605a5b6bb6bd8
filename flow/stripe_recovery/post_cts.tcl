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

proc partition_lag {name} {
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

# A delay cell is put in front of load until the hold slack at pin reaches
# target, while the setup slack there allows it.
proc add_hold_delay {load pin target name} {
  for {set step 0} {$step < 4} {incr step} {
    if {[get_property $pin slack_min] >= $target || [get_property $pin slack_max] < 150} {
      break
    }
    lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load \
      -location [list [um $x] [um $y]] -buffer_name ${name}_$step -net_name $name
    estimate_parasitics -placement
  }
  utl::info FLW 997 [format "%s hold slack %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
}

# HEAVY PARTITION PINS
# Some west_data pins of the page channels load their net with about 31 fF,
# more than a delay cell may drive (23 fF), so repair_design puts a buffer
# beside each and the hold repair leaves them short (RSZ-0064, run T8). Their
# delay cells go in front of that buffer instead.
set delay_cell_load 23.0
set heavy 0
foreach name [partition_names] {
  foreach pin [get_pins -filter "direction == input" $name/*] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port capacitance] <= $delay_cell_load
        || [get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    set driver [get_pins -quiet -filter "direction == output" -of_objects [get_nets -of_objects $pin]]
    if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set load [get_pins -filter "direction == input" -of_objects [get_cells -of_objects $driver]]
    add_hold_delay $load $pin $::env(HOLD_SLACK_MARGIN) heavy_pin_delay_$heavy
    incr heavy
  }
}

# LEAF COPIES
# Registers on a leaf copy are clocked through its long wire, about 60 ps after
# their neighbours on the tree. The scan hops into them lost 18 to 26 ps of hold
# between the placement estimate and the routed tree (run T8), where the flow
# has no hold repair, so their scan inputs get a target of 30 ps. Data inputs
# are left to the repair, since a delay cell would also stand between the two
# stages of the reset synchronizer.
set copy_target 30.0
set copied 0
foreach leaf [clock_leaves] {
  if {![string match *_split* [$leaf getName]]} {
    continue
  }
  foreach iterm [clock_sinks [[$leaf findITerm Y] getNet]] {
    set pin [sta::find_pin [[$iterm getInst] getName]/SI]
    if {$pin ne "NULL" && [get_property $pin slack_min] < $copy_target} {
      add_hold_delay $pin $pin $copy_target leaf_copy_delay_$copied
      incr copied
    }
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_partition_skews
report_worst_slack -max
report_tns
report_worst_slack -min
