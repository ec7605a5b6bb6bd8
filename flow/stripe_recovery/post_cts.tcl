source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# A partition's registers are clocked at its clock pin plus the mean insertion
# delay that partition_views.tcl writes beside its slow view. They should see
# the same mean as the top's own core registers, from which the port budgets
# count. The view's longest clock path served until run T15, which left the
# combiner 23 ps later against the engine's mean register at SS than the page
# channels, whose longest path lies further from their mean.
proc insertion_delay {master} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set name [file rootname $lib].clock
    if {![file readable $name]} {
      utl::error FLW 993 "No mean insertion delay for $master: $name is missing"
    }
    set stream [open $name]
    set text [read $stream]
    close $stream
    if {[regexp {mean_insertion_ps ([0-9.]+)} $text -> delay]} {
      return $delay
    }
    utl::error FLW 994 "No mean insertion delay for $master in $name"
  }
  utl::error FLW 994 "No slow view of $master among ADDITIONAL_LIBS"
}

# Spare flops drive nothing in function, so they do not steer the tree.
proc top_register_mean {{clock core_clk}} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]]} {
      continue
    }
    if {[string match SDFH* [get_property $cell ref_name]]} {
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
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net core_clk_regs \
    -buffer_name register_clock_delay_$step -net_name register_clock
  estimate_parasitics -placement
}

# A BUFx12f at the pin adds about 12 ps at SS, so a partition stops within
# half of that from its target.
proc balance_partitions {} {
  set block [ord::get_db_block]
  foreach name [partition_names] {
    set iterm [[$block findInst $name] findITerm clk]
    for {set step 0} {$step < 12} {incr step} {
      if {[partition_skew $name [top_register_mean]] - [partition_lag $name] > -6.0} {
        break
      }
      lassign [inst_center $iterm] x y
      set index [llength [get_cells -quiet ${name}_clock_delay_*]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list [um $x] [um $y]] \
        -buffer_name ${name}_clock_delay_$index -net_name ${name}_clock
      estimate_parasitics -placement
    }
  }
}
balance_partitions
report_partition_skews
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# FAR CLOCK SINKS
# The reset synchronizer and its counter sit beside core_rst_n at the south
# edge, and the tree builder hung them on a leaf 100 um away, whose slew then
# missed 60 ps at TT. Sinks that far from their leaf get a copy of it beside
# them, one copy for each group of far sinks that lie within reach of each other.
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl
set clock_reach 60.0

# The tree's own repair put a buffer on some long leaf wires (wire3469 before
# west_taken[0] and [1] in run T9), which then stood as one far sink and drove
# the registers over another 100 um. Such buffers are taken out where they
# drive registers only, so that the registers are served below.
proc drives_registers_only {inst} {
  set loads [buffer_loads $inst]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

foreach leaf [clock_leaves] {
  foreach iterm [clock_sinks [[$leaf findITerm Y] getNet]] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![is_clock_buffer $inst] && [drives_registers_only $inst]} {
      utl::info FLW 936 "Repair buffer [$inst getName] on the leaf net of [$leaf getName] taken out"
      bypass_buffer $inst
    }
  }
}

set far_leaves {}
foreach leaf [clock_leaves] {
  lappend far_leaves {*}[serve_far_groups $leaf $clock_reach]
}
estimate_parasitics -placement

# FAR LEAF FEEDS
# A leaf at far sinks, fed straight from its old input net, hangs on one wire
# of up to 200 um. The placement estimate put the east_taken registers on such
# a wire 21 ps after the mean register, and the routed tree 74 ps (run T9, SS,
# port skew limit 45 ps). Each far leaf of top registers is fed instead through
# copies of itself at most 50 um apart, so that its delay lies in buffers as in
# the rest of the tree, from the net above it that brings its registers nearest
# the mean register of their clock. Leaves of partition clock pins keep their
# feed, which the partition balance above has set.
proc leaf_register_pins {leaf} {
  set pins {}
  foreach iterm [clock_sinks [[$leaf findITerm Y] getNet]] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend pins [sta::find_pin [$inst getName]/CLK]
  }
  return $pins
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Up to two repeaters more than the spacing needs are tried on each feed, each
# adding about one buffer delay, because one level of the tree moves the
# registers by 40 to 60 ps. Feeds on the root nets slow the whole tree a
# little, so every leaf is balanced a second time once all are fed.
set feed_spacing 50.0
set feeds {}
foreach leaf $far_leaves {
  set pins [leaf_register_pins $leaf]
  if {[llength $pins] && [llength [clock_feeds $leaf]]} {
    dict set feeds $leaf [list $pins [clock_feeds $leaf]]
  }
}

for {set pass 0} {$pass < 2} {incr pass} {
  dict for {leaf entry} $feeds {
    lassign $entry pins nets
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    set best {}
    foreach net $nets {
      set run [um [distance [inst_center [net_driver $net]] [inst_center $leaf]]]
      set least [expr {max(0, int(ceil($run / $feed_spacing)) - 1)}]
      for {set count $least} {$count <= $least + 2} {incr count} {
        feed_far_leaf $leaf $net $count
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $pins] - [top_register_mean $clock]}]
        if {![llength $best] || abs($offset) < abs([lindex $best 2])} {
          set best [list $net $count $offset]
        }
      }
    }
    lassign $best net count offset
    feed_far_leaf $leaf $net $count
    utl::info FLW 935 [format "%s fed from %s through %d repeaters, its registers %+.1f ps from the mean %s register" \
      [$leaf getName] [$net getName] $count $offset $clock]
  }
}
estimate_parasitics -placement

# The feeds move the top's mean register, by +21 ps at SS in run T15, so the
# partitions are balanced against it once more.
balance_partitions
report_partition_skews

# CONSTRAINTS ON THE EDITED TREE
# The port budgets refer to the register nearest the mean clock arrival, which
# the edits above move. Read before them, the SDC named a far port register
# whose clock had since been balanced, and the hold repair then saw 1,313
# violating endpoints and fixed none of them.
source $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
# The platform bars every *xp* cell, the HB delay cells among them, which hold
# repair needs on the port inputs. HOLD_BUFFER_CELLS names the ones allowed.
if {[env_var_exists_and_non_empty HOLD_BUFFER_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
} else {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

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
# The scan hops into registers on a leaf copy lost 18 to 26 ps of hold between
# the placement estimate and the routed tree (run T8), where the flow has no
# hold repair. The copies are fed through repeaters now, but their long
# branches are still the least certain part of the tree, so their scan inputs
# keep a target of 30 ps. Data inputs are left to the repair, since a delay
# cell would also stand between the two stages of the reset synchronizer.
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
