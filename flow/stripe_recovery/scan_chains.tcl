source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# PARTITION CHAINS
# Each partition's scan_out bit leaves on the scan_out port whose index equals
# that of the scan_in port feeding the partition's scan_in bit of the same place.
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [port_behind [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}

# The RTL ties scan_out low, so buffer_ports left those ports without a buffer.
# Each gets one here, because sign-off wants a buffer at every port that switches.
proc connect_scan_out {index net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set sink [port_driver_sink $port]
  if {$sink eq $port} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
    lassign [bterm_center $port] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set old_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set sink [$buffer findITerm A]
  } else {
    set old_net [$sink getNet]
    $sink disconnect
  }
  $sink connect $net
  remove_dead_tie $old_net
}

set block [ord::get_db_block]
set partition_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set port [port_behind [$iterm getNet]]
    if {$port eq "" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
      utl::error FLW 985 "[$inst getName]/scan_in\[$bit\] is fed by no scan_in port"
    }
    set out [$inst findITerm "scan_out\[$bit\]"]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_out_[$inst getName]_$bit"]
      $out connect $net
    }
    connect_scan_out $index $net
    incr partition_chains
  }
}
utl::info FLW 986 "$partition_chains partition chains joined to their scan_out ports"

# TOP CHAINS
# The top's own flops form one chain for each clock, found by tracing each
# flop's clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# The chain must not end on a synchronizer's first stage, whose output would
# then leave the synchronizer twice.
proc chain_order {flops} {
  set ordered [scan_order $flops [dbu 4.32]]
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $ordered $i]
    if {![string match *first_stage* [$inst getName]]} {
      return [concat [lreplace $ordered $i $i] [list $inst]]
    }
  }
  return $ordered
}

proc stitch_chain {flops index} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set previous [port_inner_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The chain leaves through an AND with the scan enable, so scan_out stays 0
  # in functional mode.
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  lassign [inst_center [lindex $flops end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[[lindex $flops 0] findITerm SE] getNet]
  set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $out_net
  connect_scan_out $index $out_net
  utl::info FLW 987 "Scan chain $index: [llength $flops] flops"
}

set domains {}
foreach inst [scan_flops] {
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
foreach {port index} {core_clk 24 fabric_clk 25} {
  if {![dict exists $domains $port]} {
    utl::error FLW 988 "No scan flop is clocked from $port"
  }
  stitch_chain [chain_order [dict get $domains $port]] $index
}
if {[dict size $domains] != 2} {
  utl::error FLW 989 "Scan flops found on clocks [dict keys $domains], expected core_clk and fabric_clk"
}

# SCAN INPUT BUFFERS
# buffer_ports passes by inputs that the RTL leaves unread, and the chains were
# joined to them afterwards. Sign-off wants a buffer at every port that switches.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[port_inner_net $bterm] ne $net} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_in_buffer_$buffered"]
  lassign [bterm_center $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "scan_in_inner_$buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  incr buffered
}
utl::info FLW 990 "$buffered scan inputs given a port buffer"
