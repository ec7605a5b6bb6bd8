# SCAN REPLACEMENT

# Swap every DFFHQN flop for the SDFH flop of the same drive and Vt. The
# instance is rebuilt under its own name, because odb only swaps masters
# with identical pins and equivalence needs the register names.
proc scan_replace {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan flop for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set left [llength [scan_flops DFF*]]
  utl::info FLW 902 "Replaced $swapped flops by scan flops, $left plain flops left"
  return $swapped
}

proc scan_flops {{pattern SDFH*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# SCAN STITCHING

# Chain order: flops of one clock net stay together, so that a shift path
# rarely crosses between gated branches of the tree and needs few hold buffers.
# The clock groups follow each other from west to east, and within a group the
# chain takes a serpentine over horizontal bands.
proc scan_order {flops band} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set placed {}
  dict for {clock members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [inst_center $inst] 0]
    }
    lappend placed [list [expr {$sum / [llength $members]}] $members]
  }

  set ordered {}
  foreach group [lsort -integer -index 0 $placed] {
    set keyed {}
    foreach inst [lindex $group 1] {
      lassign [inst_center $inst] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net seen by the core side of a port: past the buffer that buffer_ports put there.
proc port_inner_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Input pin that finally drives an output port: the input of its port buffer if
# there is one, else the port itself.
proc port_driver_sink {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

# The RTL reads no scan_in, so buffer_ports left it without a buffer. Sign-off
# wants one between every port and its first cell, so one goes in beside the pin.
proc scan_in_buffer {port k} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_in_buffer_$k"]
  lassign [bterm_center $port] x y
  move_cell_center $buffer $x $y
  $buffer setPlacementStatus PLACED
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $port_net
  }
  [$buffer findITerm A] connect $port_net
  set inner_net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm Y] connect $inner_net
  return $inner_net
}

proc remove_dead_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Stitch the scan flops into chains of equal length by location. Each chain runs
# from scan_in[k] through the flops' SI and QN, and leaves on scan_out[k] through
# an AND with the scan enable, so that scan_out stays 0 in functional mode.
proc scan_stitch {chains {band_um 4.32}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set flops [scan_order [scan_flops] $band]
  set total [llength $flops]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
  set enable_net [[[lindex $flops 0] findITerm SE] getNet]

  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {($total * $k) / $chains}]
    set last [expr {($total * ($k + 1)) / $chains - 1}]
    set chain [lrange $flops $first $last]

    set in_port [$block findBTerm "scan_in\[$k\]"]
    if {[$in_port getNet] ne "NULL" && [port_inner_net $in_port] ne [$in_port getNet]} {
      set in_net [port_inner_net $in_port]
    } else {
      set in_net [scan_in_buffer $in_port $k]
    }
    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
    lassign [inst_center [lindex $chain end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set out_net [odb::dbNet_create $block "scan_out_gated_$k"]
    [$gate findITerm Y] connect $out_net

    # The RTL ties scan_out low, so buffer_ports left it without a buffer.
    # Sign-off wants one at every port that switches.
    set port [$block findBTerm "scan_out\[$k\]"]
    set sink [port_driver_sink $port]
    if {$sink eq $port} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$k"]
      lassign [bterm_center $port] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set old_net [$port getNet]
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_port_$k"]
      $port connect $port_net
      [$buffer findITerm Y] connect $port_net
      set sink [$buffer findITerm A]
    } else {
      set old_net [$sink getNet]
      $sink disconnect
    }
    $sink connect $out_net
    remove_dead_tie $old_net

    utl::info FLW 903 "Scan chain $k: [llength $chain] flops"
  }
}
