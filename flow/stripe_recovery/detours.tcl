# ROUTE WALKS
proc nearest_point {graph xy} {
  set best ""
  foreach point [dict keys $graph] {
    if {$best eq "" || [distance $point $xy] < [distance $best $xy]} {
      set best $point
    }
  }
  return $best
}

# Points of the route from one pin to another, by the shortest walk.
proc route_walk {graph from to} {
  set start [nearest_point $graph $from]
  set goal [nearest_point $graph $to]
  set cost [dict create $start 0]
  set previous {}
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list apply {{cost a b} {
      expr {[dict get $cost $a] - [dict get $cost $b]}
    }} $cost] $open]
    set here [lindex $open 0]
    set open [lrange $open 1 end]
    if {$here eq $goal} {
      break
    }
    foreach next [dict get $graph $here] {
      set step [expr {[dict get $cost $here] + [distance $here $next]}]
      if {![dict exists $cost $next] || $step < [dict get $cost $next]} {
        dict set cost $next $step
        dict set previous $next $here
        lappend open $next
      }
    }
  }
  set walk [list $goal]
  while {[lindex $walk 0] ne $start} {
    if {![dict exists $previous [lindex $walk 0]]} {
      return {}
    }
    set walk [linsert $walk 0 [dict get $previous [lindex $walk 0]]]
  }
  return $walk
}

# The point a given length along a walk.
proc point_along {walk length} {
  set left $length
  foreach a [lrange $walk 0 end-1] b [lrange $walk 1 end] {
    set step [distance $a $b]
    if {$step >= $left} {
      lassign $a ax ay
      lassign $b bx by
      set share [expr {$step ? double($left) / $step : 0.0}]
      return [list [expr {round($ax + ($bx - $ax) * $share)}] [expr {round($ay + ($by - $ay) * $share)}]]
    }
    set left [expr {$left - $step}]
  }
  return [lindex $walk end]
}

proc walk_length {walk} {
  set length 0
  foreach a [lrange $walk 0 end-1] b [lrange $walk 1 end] {
    incr length [distance $a $b]
  }
  return $length
}

proc graph_length {graph} {
  set length 0
  dict for {point neighbours} $graph {
    foreach next $neighbours {
      incr length [distance $point $next]
    }
  }
  return [expr {$length / 2}]
}

proc inside_block {xy margin} {
  lassign $xy x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The global route of a net as a graph of its guides' centres. Guides that
# touch, on one layer or on neighbouring ones, are joined.
proc guide_graph {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set graph {}
  foreach a $boxes {
    lassign $a level x1 y1 x2 y2
    set here [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    dict lappend graph $here
    foreach b $boxes {
      lassign $b other u1 v1 u2 v2
      if {$a eq $b || abs($level - $other) > 1 || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} {
        continue
      }
      set there [list [expr {($u1 + $u2) / 2}] [expr {($v1 + $v2) / 2}]]
      if {$there ne $here} {
        dict lappend graph $here $there
      }
    }
  }
  return $graph
}

# DETOURS
# Nets between partitions whose direct path over a partition row was full
# were routed round the row through the channels, up to 500 um, with no
# repeater (run T5). They get a repeater every step along their own route,
# so the new pieces follow it. Repeaters are put in from the sink backwards.
proc repeat_long_nets {graph_of min_length step master} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set graph [$graph_of $net]
    if {[um [graph_length $graph]] < $min_length} {
      continue
    }
    lassign $iterms first second
    set driver [expr {[$first isOutputSignal] ? $first : $second}]
    set sink [expr {$driver eq $first ? $second : $first}]
    set walk [route_walk $graph [pin_center $driver] [pin_center $sink]]
    if {![llength $walk]} {
      utl::warn FLW 981 "[$net getName]: no walk from driver to sink"
      continue
    }
    set length [walk_length $walk]
    if {[um $length] < $min_length} {
      continue
    }
    set places {}
    for {set at [dbu $step]} {$at < $length - [dbu $step] / 2} {set at [expr {$at + [dbu $step]}]} {
      set xy [point_along $walk $at]
      while {[inside_block $xy 0] && $at < $length} {
        set at [expr {$at + [dbu 2.0]}]
        set xy [point_along $walk $at]
      }
      if {$at < $length} {
        lappend places $xy
      }
    }
    set load [pin_name $sink]
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set index [llength $places]
    foreach xy [lreverse $places] {
      incr index -1
      lassign $xy x y
      set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $load] \
        -location [list [um $x] [um $y]] -buffer_name repeat_${name}_$index -net_name repeat_${name}_$index]
      set inst [$block findInst [get_full_name $buffer]]
      eco_mark $inst
      set load "[$inst getName]/A"
    }
    eco_touch $net
    utl::info FLW 982 [format "%s: %.0f um, %d repeaters" [$net getName] [um $length] [llength $places]]
    incr count
  }
  utl::info FLW 983 "Repeaters on $count nets longer than $min_length um"
}

# PIN ACCESS
# A buffer just outside a partition pin, so that a long run to the pin ends
# in the open rather than at the partition's edge.
proc buffer_partition_pin {iterm offset master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  lassign [pin_center $iterm] x y
  set side [lindex [lsort -real -index 1 [list \
    [list west [expr {abs($x - [$box xMin])}]] [list east [expr {abs($x - [$box xMax])}]] \
    [list south [expr {abs($y - [$box yMin])}]] [list north [expr {abs($y - [$box yMax])}]]]] 0 0]
  switch $side {
    west  { set x [expr {[$box xMin] - [dbu $offset]}] }
    east  { set x [expr {[$box xMax] + [dbu $offset]}] }
    south { set y [expr {[$box yMin] - [dbu $offset]}] }
    north { set y [expr {[$box yMax] + [dbu $offset]}] }
  }
  set label [regsub -all {[^A-Za-z0-9_]} [pin_name $iterm] _]
  if {[$iterm isInputSignal]} {
    set loads [get_pins [pin_name $iterm]]
  } else {
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads [get_pins [pin_name $other]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [get_ports [$bterm getName]]
    }
  }
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list [um $x] [um $y]] \
    -buffer_name access_$label -net_name access_$label]
  eco_mark [$block findInst [get_full_name $buffer]]
  eco_touch $net
  utl::info FLW 985 "[$net getName]: buffer beside [pin_name $iterm] on the $side edge"
}

proc buffer_partition_pins {pins offset master} {
  set block [ord::get_db_block]
  foreach name $pins {
    lassign [split $name /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      utl::error FLW 984 "No partition pin $name"
    }
    buffer_partition_pin $iterm $offset $master
  }
}

# PORT RUNS
# An output port whose global route runs longer than min_length from the one
# cell on its net gets a repeater every step along that route, each moved on
# past any block that the step ends in. The repeaters go in from the cell out,
# so that the port keeps its own net.
proc repeat_long_port_runs {min_length step master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set walk [route_walk [guide_graph $net] [pin_center [lindex $iterms 0]] [bterm_center $bterm]]
    if {![llength $walk]} {
      utl::warn FLW 924 "[$bterm getName]: no walk from its cell to the pin"
      continue
    }
    set length [walk_length $walk]
    if {[um $length] < $min_length} {
      continue
    }
    set places {}
    for {set at [dbu $step]} {$at < $length - [dbu $step] / 2} {set at [expr {$at + [dbu $step]}]} {
      set xy [point_along $walk $at]
      while {[inside_block $xy 0] && $at < $length} {
        set at [expr {$at + [dbu 2.0]}]
        set xy [point_along $walk $at]
      }
      if {$at < $length} {
        lappend places $xy
      }
    }
    if {![llength $places]} {
      continue
    }
    set base "repeat_[regsub -all {\W} [$bterm getName] _]"
    set index 0
    foreach xy $places {
      insert_repeater [$bterm getNet] [list $bterm] $master ${base}_$index {*}$xy
      incr index
    }
    utl::info FLW 925 [format "%s: %.0f um, %d repeaters" [$bterm getName] [um $length] [llength $places]]
    incr count
  }
  utl::info FLW 926 "Repeaters on $count output port runs longer than $min_length um"
}
