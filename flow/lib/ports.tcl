# PORT CELLS

# Cell that buffer_ports put between a port and the core, or "" if none.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Registers whose data input an input port reaches through buffers only.
proc input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[input_registers $next]
      }
    }
  }
  return $found
}

# Register that drives an output port through buffers only, and drives
# nothing else.
proc output_register {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1} {
    return ""
  }
  if {[[$driver getMaster] isSequential]} {
    return $driver
  }
  if {[is_buffer $driver]} {
    return [output_register [[$driver findITerm A] getNet]]
  }
  return ""
}

# Put the centre of a cell at x y, in dbu, inside the core.
proc move_cell_center {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set bottom [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $left $bottom
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Bring the registers of port paths, and the port buffers, within reach of
# their pins after global placement. The placer pulls a landing register
# towards the logic that reads it, which can be over 100 um from its pin, and
# then the port net to the buffer beside that logic is driven from outside
# the block. A register beyond reach goes along the line to its pin until it
# is reach away, so that the moved registers stay spread over the rows of their
# own pins instead of filling the strip beside the edge. A port buffer beyond
# buffer_reach (reach if not given) goes to its pin.
proc place_port_cells {reach_um {buffer_reach_um ""}} {
  set block [ord::get_db_block]
  set reach [dbu $reach_um]
  if {$buffer_reach_um eq ""} {
    set buffer_reach_um $reach_um
  }
  set buffer_reach [dbu $buffer_reach_um]
  set core [[ord::get_db_block] getCoreArea]
  set clocks [clock_ports]
  set moved_registers 0
  set moved_buffers 0

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
      continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
      continue
    }
    lassign [bterm_center $bterm] pin_x pin_y
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]

    # A port that fans out to several registers leaves them where the
    # placer put them.
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [input_registers [[$buffer findITerm Y] getNet]]
      if {[llength $registers] > 2} {
        set registers {}
      }
    } else {
      set registers [output_register [[$buffer findITerm A] getNet]]
    }
    foreach inst $registers {
      lassign [inst_center $inst] x y
      set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
      if {$distance > $reach} {
        set scale [expr {$reach / $distance}]
        move_cell_center $inst [expr {round($pin_x + ($x - $pin_x) * $scale)}] \
          [expr {round($pin_y + ($y - $pin_y) * $scale)}]
        incr moved_registers
      }
    }

    lassign [inst_center $buffer] x y
    if {hypot($x - $pin_x, $y - $pin_y) > $buffer_reach} {
      move_cell_center $buffer $pin_x $pin_y
      incr moved_buffers
    }
  }
  utl::info FLW 950 "Moved $moved_registers port registers within $reach_um um and $moved_buffers port buffers within $buffer_reach_um um of their pins"
}
