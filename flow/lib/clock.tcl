# MACRO CLOCK OFFSET

# The tree builder balances the macro clock pins with the registers, and pads
# their branches with delay buffers to do so. Taking some of those buffers out
# again clocks the macros a little early, which widens the read path out of
# them and covers the 50 ps hold of their write pins without delay cells.

proc clock_pin_latency {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc buffer_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match *BUF* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# Clock pins of the macros, and the tree buffers whose loads are only those
# pins or other such buffers.
proc macro_clock_pins {pin_names} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $pin_names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc macro_only_buffers {pins} {
  set only {}
  set frontier {}
  foreach iterm $pins {
    set driver [buffer_driver $iterm]
    if {$driver ne "" && $driver ni $frontier} {
      lappend frontier $driver
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set pure 1
      foreach load [buffer_loads $inst] {
        if {$load ni $pins && [$load getInst] ni $only} {
          set pure 0
        }
      }
      if {$pure && $inst ni $only} {
        lappend only $inst
        set driver [buffer_driver [$inst findITerm A]]
        if {$driver ne ""} {
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $only
}

# Remove a buffer, its loads taking its input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [buffer_loads $inst]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

proc buffer_depth {inst} {
  set depth 0
  while {[set inst [buffer_driver [$inst findITerm A]]] ne ""} {
    incr depth
  }
  return $depth
}

proc drives_any {inst pins} {
  foreach load [buffer_loads $inst] {
    if {$load in $pins} {
      return 1
    }
  }
  return 0
}

# Bypass macro-only buffers, nearest the root first, until every macro clock pin
# arrives at least offset ahead of the mean flop clock pin at the slow corner.
# The buffers that drive the pins themselves stay.
proc advance_macro_clocks {pin_names offset} {
  estimate_parasitics -placement
  set flops {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    lappend flops [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set target [expr {$mean - $offset}]

  set pins [macro_clock_pins $pin_names]
  set removed 0
  while 1 {
    set late {}
    foreach iterm $pins {
      if {[clock_pin_latency $iterm] > $target} {
        lappend late $iterm
      }
    }
    set candidate ""
    foreach inst [macro_only_buffers $late] {
      if {[drives_any $inst $pins]} {
        continue
      }
      if {$candidate eq "" || [buffer_depth $inst] < [buffer_depth $candidate]} {
        set candidate $inst
      }
    }
    if {$candidate eq ""} {
      break
    }
    bypass_buffer $candidate
    incr removed
    estimate_parasitics -placement
  }

  set latencies [lmap iterm $pins {clock_pin_latency $iterm}]
  utl::info FLW 930 [format "Removed %d macro clock buffers. Macro clock pins at %.0f to %.0f ps, flops' mean %.0f ps" \
    $removed [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
}

# CLOCK GATE VT

# The RTL instantiates RVT clock gates. Gates of the flops' Vt have about 15 ps
# less enable setup, which the stage gates behind advance can use.
proc swap_clock_gates {vt} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> cell]} {
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$vt]
      incr swapped
    }
  }
  utl::info FLW 932 "Clock gates in $vt: $swapped"
}

# FAR SINKS

# The tree builder leaves some registers far from the buffer that drives them:
# a lone register in a store channel, or the ends of a small gated net that it
# covers with the H-tree alone. Clock slew grows with the square of that wire.
# Register clock pins farther than reach from their tree buffer are grouped by
# place, at most max_sinks a group, and each group moves to a copy of that
# buffer, driven from the same net and placed at the group's centre.
proc split_far_sinks {reach_um max_sinks} {
  set block [ord::get_db_block]
  set reach [dbu $reach_um]
  set copies 0
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }

  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [inst_center $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $distance $x $y $iterm]
      }
    }

    # Farthest sink first, with the far sinks around it
    set far [lsort -integer -decreasing -index 0 $far]
    set group_index 0
    while {[llength $far]} {
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry - x y
        if {[llength $group] < $max_sinks && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest

      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set name "[$driver getName]_far_$group_index"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      move_cell_center $copy [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set copy_net [odb::dbNet_create $block "${name}_clk"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach entry $group {
        set iterm [lindex $entry 3]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr group_index
      incr copies
      incr moved [llength $group]
    }
  }
  utl::info FLW 933 "Moved $moved clock sinks farther than $reach_um um from their buffer to $copies buffer copies"
}

# FAR CLOCK BUFFERS

# split_far_sinks hangs each copy on the net that feeds the buffer it copies,
# which adds loads to the tree's upper nets. In run P15 one such net, driven by
# a BUFx24 at (84, 39) um, fed 12 leaf buffers up to 72 um away, and
# extraction put four of them at 256 ps of input slew at FF (limit 250).
# Clock buffer inputs farther than reach from the buffer that drives them are
# grouped by place, at most max_loads a group, and each group moves to a copy
# of that driver, fed from the driver's own input net, so the tree keeps its
# depth. The groups are found on the tree as it stands before any is moved.
proc split_far_buffer_loads {reach_um max_loads} {
  set block [ord::get_db_block]
  set reach [dbu $reach_um]
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [inst_center $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry - x y
        if {[llength $group] < $max_loads && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      lappend plans [list $driver $group]
    }
  }

  set copies 0
  set moved 0
  set index [dict create]
  foreach plan $plans {
    lassign $plan driver group
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set driver_name [$driver getName]
    dict incr index $driver_name
    set name "${driver_name}_fan_[expr {[dict get $index $driver_name] - 1}]"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    move_cell_center $copy [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "${name}_clk"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach entry $group {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
    incr moved [llength $group]
  }
  utl::info FLW 937 "Moved $moved clock buffers farther than $reach_um um from their driver to $copies driver copies"
}

# GATED BRANCHES

# The tree builder pads the ungated registers to the deepest gated branch, but
# leaves shallower gated branches early: in run P7 one egress slot was clocked
# 40 ps and the ingress APP stage up to 50 ps ahead of the registers that feed
# them. A gate whose registers' mean latency at the slow corner lies more than
# tolerance ahead of the mean of all registers gets delay buffers at its clock
# pin, one at a time.
proc register_mean_latency {pins} {
  set latencies {}
  foreach pin $pins {
    set latency [get_property $pin arrival_max_rise]
    if {$latency ne "" && $latency ne "INF"} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc gate_registers {gate} {
  set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend found $load
        } elseif {[string match BUF* $master]} {
          lappend next [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc balance_gated_branches {tolerance buffer_cell max_steps} {
  estimate_parasitics -placement
  set all [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
  set mean [register_mean_latency $all]
  set inserted 0
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set registers [gate_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set before [register_mean_latency $registers]
    for {set step 0} {$step < $max_steps} {incr step} {
      set early [expr {$mean - [register_mean_latency $registers]}]
      if {$early <= $tolerance} {
        break
      }
      lassign [inst_center [sta::sta_to_db_inst $gate]] x y
      set stem [string map {. _ [ _ ] _} $name]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] \
        -location [list [um $x] [um $y]] -buffer_name ${stem}_delay_$step -net_name ${stem}_clock
      estimate_parasitics -placement
      incr inserted
    }
    if {$step} {
      utl::info FLW 934 [format "%s: registers' mean latency %.0f to %.0f ps, all registers %.0f ps" \
        $name $before [register_mean_latency $registers] $mean]
    }
  }
  utl::info FLW 935 "Inserted $inserted delay buffers ahead of early clock gates"
}
