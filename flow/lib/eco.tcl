source [file join [file dirname [info script]] common.tcl]

# SESSION

# The routed database comes with its extracted SPEF, read for each corner.
proc eco_begin {source} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $source
  set ::clock_tree_built 1
  source $::env(PARTITION_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $source].spef
  }
  set_dont_use $::env(DONT_USE_CELLS)
  eco_report before

  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_fanout -violators
}

# CHANGE RECORD

# Instances that the ECO creates, moves or resizes, and nets whose pins it
# changes. Every other instance is locked while the changed ones are
# legalized, and only these nets and the nets on changed instances are
# routed again.
set ::eco_changed {}
set ::eco_nets {}

proc eco_mark {inst} {
  if {$inst ni $::eco_changed} {
    lappend ::eco_changed $inst
  }
}

proc eco_touch {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

proc eco_snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Marks the instances that a repair command added or resized since the snapshot.
proc eco_mark_repairs {before} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      eco_mark $inst
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      eco_mark $inst
      incr resized
    }
  }
  utl::info FLW 940 "Repair added $added and resized $resized instances"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_center {iterm} {
  return [inst_center [$iterm getInst]]
}

# CLOCK LEAVES

proc is_clock_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Leaf buffers of the tree: clock buffers whose loads are all registers,
# gates or macros.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 1
    foreach iterm [clock_sinks $net] {
      if {[is_clock_buffer [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# The pin that a branch of the tree grows from: the output of its clock gate,
# or the clock port.
proc clock_branch_root {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return [$net getName]
    }
    set inst $driver
  }
}

# A copy of a leaf buffer on the same input, which takes over the given sinks
# on a net of its own. The copy starts at the centre of its sinks.
proc clone_leaf {inst sinks} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set base [$inst getName]
  set index 0
  while {[$block findInst ${base}_split$index] ne "NULL"} {
    incr index
  }
  set clone [odb::dbInst_create $block [$inst getMaster] ${base}_split$index]
  set clone_net [odb::dbNet_create $block "[$net getName]_split$index"]
  $clone_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $clone setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
  $clone setPlacementStatus PLACED

  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  eco_touch $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $clone_net
  }
  eco_mark $clone
  return $clone
}

# Split a leaf net across its longer side at the median sink. The half on the
# far side of the buffer goes to a copy of it, so the original keeps the
# sinks nearest to it and needs no move.
proc split_leaf {inst} {
  set sinks [clock_sinks [[$inst findITerm Y] getNet]]
  set xs [lmap iterm $sinks {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_center $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set own [lindex [inst_center $inst] $axis]

  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [iterm_center $iterm] $axis] $iterm]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set median [lindex $sorted $half 0]
  set far [expr {$own < $median ? $high : $low}]
  return [clone_leaf $inst [lmap entry $far {lindex $entry 1}]]
}

proc split_wide_leaves {max_sinks} {
  set split 0
  foreach inst [clock_leaves] {
    set count [llength [clock_sinks [[$inst findITerm Y] getNet]]]
    if {$count > $max_sinks} {
      set clone [split_leaf $inst]
      utl::info FLW 941 "[$inst getName]: $count sinks split with [$clone getName]"
      incr split
    }
  }
  utl::info FLW 942 "Split $split leaf nets over $max_sinks sinks"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sinks farther than reach from their leaf buffer get a buffer of their own
# beside them, a copy of the leaf on the same input. Where every sink is far,
# the leaf buffer itself moves to them.
proc serve_far_sinks {leaf_net reach} {
  set net [[ord::get_db_block] findNet $leaf_net]
  if {$net eq "NULL"} {
    utl::error FLW 952 "No clock net $leaf_net"
  }
  set driver [net_driver $net]
  set sinks [clock_sinks $net]
  set far {}
  foreach iterm $sinks {
    if {[distance [iterm_center $iterm] [inst_center $driver]] > [dbu $reach]} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    utl::warn FLW 953 "$leaf_net has no sink farther than $reach um"
    return
  }
  if {[llength $far] < [llength $sinks]} {
    set clone [clone_leaf $driver $far]
    utl::info FLW 954 "[llength $far] of [llength $sinks] sinks of $leaf_net moved to [$clone getName]"
    return
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$driver getMaster]
  $driver setLocation [expr {$sum_x / [llength $far] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  eco_mark $driver
  utl::info FLW 955 "[$driver getName] moved to its [llength $far] sinks"
}

# Sinks farther than reach from their leaf buffer are grouped by place, each
# group within reach of its farthest sink, and each group gets a copy of the
# leaf at its centre. Where every sink is far, the leaf itself takes the last
# group. Returns the buffers that now serve far sinks.
proc serve_far_groups {leaf reach} {
  set net [[$leaf findITerm Y] getNet]
  set sinks [clock_sinks $net]
  set far {}
  foreach iterm $sinks {
    set gap [distance [iterm_center $iterm] [inst_center $leaf]]
    if {$gap > [dbu $reach]} {
      lappend far [list $gap $iterm]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  set groups {}
  while {[llength $far]} {
    set seed [iterm_center [lindex $far 0 1]]
    set group {}
    set rest {}
    foreach entry $far {
      if {[distance [iterm_center [lindex $entry 1]] $seed] <= [dbu $reach]} {
        lappend group [lindex $entry 1]
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set far $rest
  }

  set served {}
  foreach group $groups {
    if {[llength $group] == [llength $sinks]} {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      move_cell_center $leaf [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $leaf setPlacementStatus PLACED
      eco_mark $leaf
      lappend served $leaf
      utl::info FLW 955 "[$leaf getName] moved to its [llength $group] sinks"
    } else {
      set clone [clone_leaf $leaf $group]
      lappend served $clone
      utl::info FLW 954 "[llength $group] of [llength $sinks] sinks of [$net getName] moved to [$clone getName]"
    }
    set sinks [clock_sinks $net]
  }
  return $served
}

# FAR LEAF FEEDS

# Clock nets that a leaf buffer hangs below, its own input net first, up to the
# last net that a tree buffer drives.
proc clock_feeds {leaf} {
  set feeds {}
  set net [[$leaf findITerm A] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return $feeds
    }
    lappend feeds $net
    set net [[$driver findITerm A] getNet]
  }
}

proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc box_at {x y boxes} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return ""
}

# A point inside a block goes out over the block's nearest edge by margin.
proc clear_of_blocks {x y boxes margin} {
  set box [box_at $x $y $boxes]
  if {$box eq ""} {
    return [list $x $y]
  }
  set exits [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
  return [lrange [lindex [lsort -integer -index 0 $exits] 0] 1 2]
}

# Points evenly along an L-shaped run from one point to another. The run turns
# at the corner that leaves less of it over blocks.
proc run_points {from to count boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set step [dbu 1.0]
  set best ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set legs [list [list $x0 $y0 {*}$corner] [list {*}$corner $x1 $y1]]
    set covered 0
    foreach leg $legs {
      lassign $leg ax ay bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set at 0} {$at < $length} {incr at $step} {
        set x [expr {$ax + ($bx - $ax) * $at / max($length, 1)}]
        set y [expr {$ay + ($by - $ay) * $at / max($length, 1)}]
        if {[box_at $x $y $boxes] ne ""} {
          incr covered $step
        }
      }
    }
    if {$best eq "" || $covered < [lindex $best 0]} {
      set best [list $covered $legs]
    }
  }

  set length [distance $from $to]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    foreach leg [lindex $best 1] {
      lassign $leg ax ay bx by
      set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $leg_length} {
        set x [expr {$ax + ($bx - $ax) * $along / max($leg_length, 1)}]
        set y [expr {$ay + ($by - $ay) * $along / max($leg_length, 1)}]
        lappend points [clear_of_blocks $x $y $boxes [dbu 1.0]]
        break
      }
      set along [expr {$along - $leg_length}]
    }
  }
  return $points
}

# Feed a far leaf from the given clock net through a chain of count copies of
# itself, placed evenly along the run from the net's driver. A chain made
# before is taken out first.
proc feed_far_leaf {leaf net count} {
  set block [ord::get_db_block]
  unfeed_far_leaf $leaf $net
  set master [$leaf getMaster]
  set points [run_points [inst_center [net_driver $net]] [inst_center $leaf] $count [block_boxes]]
  set input [$leaf findITerm A]
  set previous $net
  set index 0
  foreach point $points {
    set name "[$leaf getName]_feed$index"
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
      [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $output
    eco_mark $repeater
    set previous $output
    incr index
  }
  $input disconnect
  $input connect $previous
  eco_touch $net
  return [llength $points]
}

proc unfeed_far_leaf {leaf net} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set index 0
  while {[set repeater [$block findInst "[$leaf getName]_feed$index"]] ne "NULL"} {
    set output [[$repeater findITerm Y] getNet]
    set ::eco_changed [lsearch -all -inline -not -exact $::eco_changed $repeater]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    incr index
  }
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

# Hand a sink that lies far from its leaf buffer to the nearest other leaf of
# the same branch that has room for it. Leaves of one branch are balanced by
# the tree builder, so the sink keeps about the same latency.
proc move_far_sinks {leaf_net reach max_sinks} {
  set block [ord::get_db_block]
  set net [$block findNet $leaf_net]
  if {$net eq "NULL"} {
    utl::error FLW 943 "No clock net $leaf_net"
  }
  set driver [net_driver $net]
  set root [clock_branch_root $driver]
  set siblings {}
  foreach inst [clock_leaves] {
    if {$inst ne $driver && [clock_branch_root $inst] eq $root} {
      lappend siblings $inst
    }
  }

  set moved 0
  foreach iterm [clock_sinks $net] {
    set at [iterm_center $iterm]
    if {[distance $at [inst_center $driver]] <= [dbu $reach]} {
      continue
    }
    set best ""
    foreach inst $siblings {
      set sibling_net [[$inst findITerm Y] getNet]
      if {[llength [clock_sinks $sibling_net]] >= $max_sinks} {
        continue
      }
      if {$best eq "" || [distance $at [inst_center $inst]] < [distance $at [inst_center $best]]} {
        set best $inst
      }
    }
    if {$best eq "" || [distance $at [inst_center $best]] >= [distance $at [inst_center $driver]]} {
      continue
    }
    set best_net [[$best findITerm Y] getNet]
    eco_touch $net
    eco_touch $best_net
    $iterm disconnect
    $iterm connect $best_net
    utl::info FLW 944 "[[$iterm getInst] getName] moved from [$driver getName] to [$best getName]"
    incr moved
  }
  utl::info FLW 945 "Moved $moved sinks of $leaf_net"
}

# PORT BUFFERS

# Put a buffer on a net at a point: the pins named in loads move to a new net
# that the buffer drives. A port keeps a net of its own name, because the
# netlist writer names a port's net after the port, and a driver left on an
# inner net of that name would be joined to the port.
proc insert_repeater {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_out]
  foreach term $loads {
    $term disconnect
    $term connect $inner
    if {[string match *dbBTerm* $term]} {
      set port_name [$net getName]
      $net rename ${name}_in
      $inner rename $port_name
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  eco_mark $buffer
  eco_touch $net
  return $buffer
}

# A port whose net runs farther than reach between the pin and the one cell
# on it gets a chain of buffers along that run, the first beside the pin and
# the others at most spacing apart. An input then meets a buffer at its pin,
# and the top's driver and every buffer see a short wire.
proc buffer_long_port_nets {reach spacing master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set chained 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    set far [lindex $iterms 0]
    lassign [bterm_center $bterm] pin_x pin_y
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    lassign [iterm_center $far] far_x far_y
    set gap [expr {abs($far_x - $pin_x) + abs($far_y - $pin_y)}]
    if {$gap <= [dbu $reach]} {
      continue
    }
    set count [expr {int(ceil(double($gap) / [dbu $spacing]))}]
    set base "eco_port_[regsub -all {\W} [$bterm getName] _]"

    # Each new buffer takes over the rest of the run: on an input the buffers
    # are added from the cell back to the pin, on an output from the cell out.
    for {set i 0} {$i < $count} {incr i} {
      if {[$bterm getIoType] eq "INPUT"} {
        set step [expr {$count - 1 - $i}]
        set at [expr {double($step) / $count}]
        set x [expr {round($pin_x + ($far_x - $pin_x) * $at)}]
        set y [expr {round($pin_y + ($far_y - $pin_y) * $at)}]
        insert_repeater $net [$net getITerms] $master ${base}_$step $x $y
      } else {
        set at [expr {double($i + 1) / $count}]
        set x [expr {round($far_x + ($pin_x - $far_x) * $at)}]
        set y [expr {round($far_y + ($pin_y - $far_y) * $at)}]
        insert_repeater [$bterm getNet] [list $bterm] $master ${base}_$i $x $y
      }
    }
    utl::info FLW 946 [format "%s: %d buffers over %.1f um" [$bterm getName] $count [um $gap]]
    incr chained
  }
  utl::info FLW 947 "Buffered $chained port nets longer than $reach um"
}

# LEGALIZATION

# Only the changed instances may move. Every other one is locked for the
# detailed placer and gets its own status back afterwards.
proc legalize_changed {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $::eco_changed || ![$inst isPlaced]} {
      continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $::eco_changed {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# ROUTER MARKERS

# Signal nets that the flow's detailed route left in a marker are routed again.
proc touch_marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set count 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net ni $::eco_nets} {
      incr count
    }
    eco_touch $net
  }
  utl::info FLW 952 "$count nets in the markers of [file tail $report] are routed again"
}

# ROUTING

# Signal and clock nets on the changed instances. Their wires are removed so
# that the routers take them up again.
proc changed_nets {} {
  set nets $::eco_nets
  foreach inst $::eco_changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc unroute_changed {} {
  set nets [changed_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 950 "Removed the wires of [llength $nets] nets on [llength $::eco_changed] changed instances"
}

# ROUNDS

# The detailed route of an ECO can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch (run P10, on the scan enable pin
# of an unchanged register). The wires of that pin's net are taken out as
# well and the route is run again, at most five times. The pin's name is read
# from the session's log, since the error carries only its code.
proc access_failure_pin {} {
  set stem 5_4_eco
  if {[info exists ::env(RUN_LOG_NAME_STEM)]} {
    set stem $::env(RUN_LOG_NAME_STEM)
  }
  set log [file join $::env(LOG_DIR) $stem.log]
  if {![file exists $log]} {
    return ""
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $found]} {
    return ""
  }
  return [lindex $found end]
}

proc eco_detailed_route {} {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {
      detailed_route \
        -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -verbose 1
    } message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    flush stdout
    set name [access_failure_pin]
    set iterm [[ord::get_db_block] findITerm $name]
    if {$name eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 953 "DRT-1231 on a pin that the ECO cannot find: '$name'"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 954 "DRT-1231 on $name: removed the wires of [$net getName] and routing again"
  }
  utl::error FLW 955 "The ECO's detailed route stopped with DRT-1231 five times"
}

proc eco_route {} {
  legalize_changed
  unroute_changed
  global_route -end_incremental
  eco_detailed_route
  if {![design_is_routed]} {
    utl::error FLW 951 "The ECO left nets unrouted"
  }
}

# Extraction runs in a session of its own on a copy of the routed database.
# extract_parasitics reorders every wire of the block it reads and drops the
# router's patch shapes (RECT entries of dbWire) on the way, so an extraction
# in this session would leave Min_Area and spacing errors on every net.
proc eco_extract {} {
  set routed $::env(RESULTS_DIR)/5_4_eco_routed.odb
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  set script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
  write_db $routed
  set file [open $script w]
  puts $file "read_db $routed"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/5_4_eco_extract.log
  file delete $routed $script

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# REPAIR
# No placement estimate is made in the session, because the resizer refuses
# to mix estimated and extracted nets (EST-0104). Nets that a round adds are
# judged on wire load until the next extraction.

proc eco_repair_design {slew_margin} {
  set before [eco_snapshot]
  repair_design -slew_margin $slew_margin
  eco_mark_repairs $before
}

# The HB delay cells are freed for hold buffers only.
proc eco_repair_timing {setup_margin hold_margin} {
  set before [eco_snapshot]
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  eco_mark_repairs $before
}

# A further round starts from the routed and extracted design and routes only
# its own changes.
proc eco_next_round {} {
  set ::eco_changed {}
  set ::eco_nets {}
  global_route -start_incremental
}

proc eco_finish {} {
  eco_route
  eco_extract
  eco_report final

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
