source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl

# SESSION
# The released top with its own extraction. Fillers are taken out only
# around the new cells, so every other cell keeps its place and name.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(ECO_SOURCE)].spef
}
set_dont_use $::env(DONT_USE_CELLS)
eco_report before

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_alarm

# NEW REGISTER
# STOP_ON_ALARM is the scan twin of the synthesized flop. It is clocked from
# the leaf of the register next to it in the chain, and takes that register's
# place in scan chain 25, which then runs through the new register first.
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name master net
  dict set endpoints $kind [list $name $master $net]
}
lassign [dict get $endpoints new] new_name new_master new_data_net
lassign [dict get $endpoints changed] stop_name - stop_data_net

if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $new_master -> drive vt]} {
  utl::error FLW 970 "New register $new_name is a $new_master, which has no scan twin"
}
set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

set stop_register [$block findInst $stop_name]
if {$stop_register eq "NULL"} {
  utl::error FLW 971 "No register $stop_name in the released top"
}

proc nearest_register {to} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_ahb_registers.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
        || [string match *synchronizer* [$inst getName]]} {
      continue
    }
    if {[$inst getName] eq $to} {
      continue
    }
    if {$best eq "" || [distance [inst_center $inst] [inst_center [[ord::get_db_block] findInst $to]]]
        < [distance [inst_center $best] [inst_center [[ord::get_db_block] findInst $to]]]} {
      set best $inst
    }
  }
  return $best
}

set successor [nearest_register $stop_name]
set new_register [odb::dbInst_create $block $scan_master $new_name]
lassign [inst_center $successor] x y
move_cell_center $new_register $x $y
$new_register setPlacementStatus PLACED
eco_mark $new_register

set clock_net [[$successor findITerm CLK] getNet]
[$new_register findITerm CLK] connect $clock_net
eco_touch $clock_net

# The scan enable comes from the nearest register whose enable net still has
# room under the constraints' fanout limit of 32. The successor's net was
# full in the first ECO run (33 loads on place3327).
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set enable_net ""
set nearest ""
foreach inst [$block getInsts] {
  if {$inst eq $new_register || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [input_count $net] >= 32} {
    continue
  }
  set gap [distance [inst_center $inst] [inst_center $successor]]
  if {$nearest eq "" || $gap < $nearest} {
    set nearest $gap
    set enable_net $net
  }
}
if {$enable_net eq ""} {
  utl::error FLW 983 "No scan enable net with room for $new_name"
}
[$new_register findITerm SE] connect $enable_net
eco_touch $enable_net
utl::info FLW 984 "$new_name takes its scan enable from [$enable_net getName] ([input_count $enable_net] loads)"
set scan_net [[$successor findITerm SI] getNet]
[$successor findITerm SI] disconnect
[$new_register findITerm SI] connect $scan_net
eco_touch $scan_net
set new_output [odb::dbNet_create $block ${prefix}_stop_on_alarm]
[$new_register findITerm QN] connect $new_output
[$successor findITerm SI] connect $new_output
utl::info FLW 972 "$new_name clocked by [[[$successor findITerm CLK] getNet] getName] and placed in scan chain 25 ahead of [$successor getName]"

# REGISTER BLOCK AREA
# New cells are kept within the middle 90% of the register block's cells in
# each direction, in the top logic region of row 3.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_ahb_registers.* [$inst getName]]} {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set area [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
set area_center [list [percentile $xs 0.5] [percentile $ys 0.5]]
utl::info FLW 980 [format "Register block area %.1f %.1f %.1f %.1f um" {*}[lmap value $area {um $value}]]

# BOUNDARIES
# A register or macro output is the same pin in the released top. An input
# port is the copy of its net, past the port buffer and any repeaters, whose
# driver lies nearest the register block.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {net point} {
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq ""} {
      continue
    }
    set gap [distance [inst_center $driver] $point]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  return $best
}

proc boundary_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 973 "No port $name in the released top"
    }
    set net [nearest_copy [port_inner_net $bterm] $::area_center]
    utl::info FLW 981 "$name taken from [$net getName]"
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "No instance $name in the released top"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[regsub -all {\W} $name _]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

set net_map {}
dict for {net source} $eco_boundaries {
  dict set net_map $net [boundary_net $source]
}

# CONE CELLS
set index 0
set new_cells {}
dict for {name entry} $eco_cone_cells {
  lassign $entry master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$index]
  incr index
  lappend new_cells $inst
  eco_mark $inst
  foreach {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block ${prefix}_net_[dict size $net_map]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
    eco_touch [dict get $net_map $net]
  }
}
utl::info FLW 975 "Created [llength $new_cells] cone cells"

# ENDPOINTS
# Buffers in front of stop_request and of the ahb_hrdata[31] port buffer,
# hold and repair buffers among them, stay. The new cone drives the first of
# them, and the old cone is left without loads and swept below.
proc logic_sink {sink} {
  while 1 {
    set driver [net_driver [$sink getNet]]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $sink
    }
    set loads 0
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [llength [[$sink getNet] getBTerms]]} {
      return $sink
    }
    set sink [$driver findITerm A]
  }
}

proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  eco_touch $old
  eco_touch $net
  utl::info FLW 979 "[[$sink getInst] getName]/[[$sink getMTerm] getName] moved from [$old getName] to [$net getName]"
  return $old
}

# The old cones' size in the released top bounds what the sweep may remove.
proc cone_size {net} {
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set driver [net_driver [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$driver eq "" || $driver in $seen || [[$driver getMaster] isBlock]
        || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} {
      continue
    }
    lappend seen $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [llength $seen]
}

set old_cone_cells [expr {[cone_size [[$stop_register findITerm D] getNet]]
  + [cone_size [[port_driver_sink [$block findBTerm [lindex [dict get $endpoints port] 0]]] getNet]]}]
utl::info FLW 982 "The old cones of stop_request and ahb_hrdata\[31\] hold $old_cone_cells cells"

set old_nets {}
lappend old_nets [move_sink [logic_sink [$stop_register findITerm D]] [dict get $net_map $stop_data_net]]
[$new_register findITerm D] connect [dict get $net_map $new_data_net]

lassign [dict get $endpoints port] port_name - port_net
set port_sink [port_driver_sink [$block findBTerm $port_name]]
if {[string match *dbBTerm* $port_sink]} {
  utl::error FLW 976 "$port_name has no port buffer in the released top"
}
lappend old_nets [move_sink [logic_sink $port_sink] [dict get $net_map $port_net]]

# SWEEP
# Gates whose outputs no longer reach a load are removed, back through their
# inputs, and so are nets left with no pin.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[net_has_load $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [[$driver getMaster] getName]]} {
    continue
  }
  set inputs {}
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_load [$iterm getNet]]} {
      set dead 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $output]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    eco_touch $input
    lappend pending $input
  }
}
utl::info FLW 977 "Removed [llength $removed] gates of the old cones"
foreach entry $removed {
  puts "  removed $entry"
}

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, found
# again a few times so that cells inside a cone follow their neighbours.
proc connected_center {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      lassign [inst_center [$other getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

lassign [inst_center $new_register] start_x start_y
foreach inst $new_cells {
  move_cell_center $inst $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set center [connected_center $inst]
    if {$center ne ""} {
      lassign $center x y
      lassign $area x0 y0 x1 y1
      move_cell_center $inst [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
    }
  }
}

# Fillers give way only in a window around the new cells.
set xs {}
set ys {}
foreach inst $::eco_changed {
  lassign [inst_center $inst] x y
  lappend xs $x
  lappend ys $y
}
set margin [dbu $::env(ECO_FILL_MARGIN)]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set fillers 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  lassign $window x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 978 [format "Removed %d fillers in the window %.1f %.1f %.1f %.1f um" $fillers \
  [um [lindex $window 0]] [um [lindex $window 1]] [um [lindex $window 2]] [um [lindex $window 3]]]

# ROUTE AND FINISH
eco_route
eco_extract
eco_report final

# PATHS OF THE CHANGE
foreach delay {max min} {
  foreach corner $::env(CORNERS) {
    foreach endpoint [list [get_pins [$stop_register getName]/D] [get_pins [$new_register getName]/D] [get_ports $port_name]] {
      report_checks -to $endpoint -path_delay $delay -corner $corner -format end
    }
  }
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
