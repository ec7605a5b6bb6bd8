read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY PINS
# The top has no supply terminals, since its supplies enter from bumps. The
# abstract takes the M8 and M9 grid of each supply as its pin, which is where
# the chip connects, and these terminals live only in this session.
set grid_layers {M8 M9}
foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "The layout has no $name net"
  }
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set pin [odb::dbBPin_create $term]
  set shapes 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $grid_layers} {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr shapes
    }
  }
  if {$shapes == 0} {
    utl::error FLW 993 "$name has no shape on $grid_layers"
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 994 "$name pin: $shapes shapes on $grid_layers"
}

# ABSTRACT
# The writer obstructs each used layer over the bounding box of its shapes. Its
# obstructions are replaced by M1 to M7 over the whole outline, and the grid
# layers stay open for the chip's own grid to land on the pins.
set raw $::env(VIEW_LEF).raw
write_abstract_lef $raw

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set outline [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  format %.3f [expr {double($coordinate) / $units}]
}]
set source [open $raw]
set lef [open $::env(VIEW_LEF) w]
set in_obstruction 0
while {[gets $source line] >= 0} {
  if {[regexp {^  OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction} {
    set in_obstruction [expr {![regexp {^  END\s*$} $line]}]
  } elseif {[regexp "^END [$block getName]\\s*\$" $line]} {
    puts $lef "  OBS"
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
        puts $lef "    LAYER [$layer getName] ;"
        puts $lef "      RECT $outline ;"
      }
    }
    puts $lef "  END"
    puts $lef $line
  } else {
    puts $lef $line
  }
}
close $source
close $lef
file delete $raw
