read_db $::env(BAD_IN)
set block [ord::get_db_block]

proc new_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The page channel's clock port stands in for the top's core_clk.
set clock_port [$block findBTerm clk]
set root [$clock_port getNet]
$clock_port rename core_clk
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate in [$block getName]"
}
lassign [$gate getLocation] x y

# GOOD ISLAND
# A tie, two gates, a flop on the root net and one behind a buffer and two inverters.
set tie_net [new_net spare_good_tie_lo]
[[new_cell spare_good_tie TIELOx1_ASAP7_75t_R $x $y] findITerm L] connect $tie_net
foreach {short master} {nand2 NAND2x1_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R} {
  set inst [new_cell spare_good_$short $master $x $y]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  $inst setDoNotTouch 1
}

set flop [new_cell spare_good_flop_core SDFHx1_ASAP7_75t_R $x $y]
[$flop findITerm D] connect $tie_net
[$flop findITerm CLK] connect $root

set net $root
foreach {name master} {clock_case_buffer BUFx4_ASAP7_75t_L clock_case_inverter_0 INVx4_ASAP7_75t_L \
  clock_case_inverter_1 INVx4_ASAP7_75t_L} {
  set inst [new_cell $name $master $x $y]
  [$inst findITerm A] connect $net
  set net [new_net ${name}_out]
  [$inst findITerm Y] connect $net
}
set flop [new_cell spare_good_tree_flop_core SDFHx1_ASAP7_75t_R $x $y]
[$flop findITerm D] connect $tie_net
[$flop findITerm CLK] connect $net

if {[info exists ::env(GOOD_OUT)]} {
  write_db $::env(GOOD_OUT)
}

# BAD CELLS
# A flop behind a clock gate, one on a two-inverter ring, one on an undriven
# net and one with CLK open.
set flop [new_cell spare_bad_flop_core SDFHx1_ASAP7_75t_R $x $y]
[$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
puts "bad: spare_bad_flop_core clocked from [[[$gate findITerm GCLK] getNet] getName] of [$gate getName]"

set ring_a [new_net clock_case_ring_a]
set ring_b [new_net clock_case_ring_b]
set inst [new_cell clock_case_ring_0 INVx2_ASAP7_75t_R $x $y]
[$inst findITerm A] connect $ring_b
[$inst findITerm Y] connect $ring_a
set inst [new_cell clock_case_ring_1 INVx2_ASAP7_75t_R $x $y]
[$inst findITerm A] connect $ring_a
[$inst findITerm Y] connect $ring_b
[[new_cell spare_ring_flop_core SDFHx1_ASAP7_75t_R $x $y] findITerm CLK] connect $ring_a
puts "bad: spare_ring_flop_core clocked from an inverter ring"

[[new_cell spare_floating_flop_core SDFHx1_ASAP7_75t_R $x $y] findITerm CLK] connect [new_net clock_case_floating]
puts "bad: spare_floating_flop_core clocked from an undriven net"

new_cell spare_open_flop_fabric SDFHx1_ASAP7_75t_R $x $y
puts "bad: spare_open_flop_fabric with CLK open"

# A gate that is free to change and drives a net, and one on a dont_touch tie net.
set inst [new_cell spare_bad_nand2 NAND2x1_ASAP7_75t_R $x $y]
[$inst findITerm A] connect $tie_net
[$inst findITerm B] connect $tie_net
[$inst findITerm Y] connect [new_net spare_bad_nand2_out]
puts "bad: spare_bad_nand2 not dont_touch, output on a net"

set held_net [new_net spare_held_tie_lo]
[[new_cell spare_held_tie TIELOx1_ASAP7_75t_R $x $y] findITerm L] connect $held_net
set inst [new_cell spare_held_inv INVx1_ASAP7_75t_R $x $y]
[$inst findITerm A] connect $held_net
$inst setDoNotTouch 1
$held_net setDoNotTouch 1
puts "bad: spare_held_inv on the dont_touch net spare_held_tie_lo"

write_db $::env(BAD_OUT)
