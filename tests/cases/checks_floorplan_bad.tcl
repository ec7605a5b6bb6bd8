read_db $::env(BAD_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc first_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# A standard cell moved onto the corner of a macro's keep-out.
proc cell_into_keepout {macro} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      set box [$macro getBBox]
      $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
      return [$inst getName]
    }
  }
}

# A signal wire on a layer, between two points in dbu.
proc wire_on {layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
      $encoder addPoint $x1 $y1
      $encoder addPoint $x2 $y2
      $encoder end
      return [$net getName]
    }
  }
}

# A port moved to the wrong edge, on the same layer.
proc pin_to_north {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set rect [lindex [$bpin getBoxes] 0]
  set layer [$rect getTechLayer]
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2 + 12}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
  $bpin setPlacementStatus FIRM
}

switch [$block getName] {
  page_channel {
    # One store macro loses its mirror, one APP bit leaves the west edge.
    set store [first_macro *u_bank1_lane2]
    $store setPlacementStatus PLACED
    $store setOrient MY
    puts "bad: [$store getName] turned to MY"
    puts "bad: [cell_into_keepout [first_macro *u_bank0_lane0]] moved into a keep-out"
    pin_to_north {west_data[7]}
    puts "bad: west_data\[7\] moved to the north edge"
    puts "bad: [wire_on M8 2000 2000 12000 2000] routed on M8"
  }
  stripe_recovery {
    # The sensor moves 40 um north and loses M3 cover, a cell enters its halo.
    set sensor [$block findInst u_sensor]
    $sensor setPlacementStatus PLACED
    lassign [$sensor getLocation] x y
    $sensor setLocation $x [expr {$y + 40 * $units}]
    puts "bad: u_sensor moved 40 um north"
    set box [$sensor getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts "bad: [wire_on M4 [expr {[$box xMin] - 8000}] $y [expr {[$box xMax] + 8000}] $y] routed on M4 across the sensor"
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    puts "bad: M3 obstruction removed"
    puts "bad: [cell_into_keepout $sensor] moved into the sensor halo"
    pin_to_north {ahb_hrdata[3]}
    puts "bad: ahb_hrdata\[3\] moved to the north edge"
    puts "bad: [wire_on M8 2000 2000 12000 2000] routed on M8"
  }
  default {
    error "no damage defined for [$block getName]"
  }
}

write_db $::env(BAD_OUT)
