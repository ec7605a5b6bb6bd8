# PIN PLACEMENT BY QUERY

# Ports of a bus, in bit order, or a single port.
proc bus_bits {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $bterm]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 910 "No port named $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc bus_bit {name index} {
  return [[ord::get_db_block] findBTerm "$name\[$index\]"]
}

# Track positions of a layer across an edge, in dbu, between lo and hi.
# North and south edges take the layer's x grid, west and east its y grid.
proc edge_tracks {layer edge lo hi} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set inside {}
  foreach position $positions {
    if {$position >= $lo && $position <= $hi} {
      lappend inside $position
    }
  }
  return $inside
}

# Supply wires of a layer that come within reach of an edge, as {lo hi} spans
# along the edge, so that pins keep clear of the straps.
proc supply_spans {layer edge clearance} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [dbu 2.0]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          north {set near [expr {[$box yMax] > [$die yMax] - $reach}]}
          south {set near [expr {[$box yMin] < [$die yMin] + $reach}]}
          west  {set near [expr {[$box xMin] < [$die xMin] + $reach}]}
          east  {set near [expr {[$box xMax] > [$die xMax] - $reach}]}
        }
        if {!$near} {
          continue
        }
        if {$edge in {north south}} {
          lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

proc track_is_free {position spans} {
  foreach span $spans {
    if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# Place one pin on an edge of the die, centred on a track position.
proc place_edge_pin {bterm layer edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set half [expr {$width / 2}]
  set units [$block getDbUnitsPerMicron]
  set depth [expr {max(3 * $width, int(ceil([$tech_layer getArea] * $units * $units / $width)))}]

  switch $edge {
    north {set box [list [expr {$position - $half}] [expr {[$die yMax] - $depth}] [expr {$position + $half}] [$die yMax]]}
    south {set box [list [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [expr {[$die yMin] + $depth}]]}
    west  {set box [list [$die xMin] [expr {$position - $half}] [expr {[$die xMin] + $depth}] [expr {$position + $half}]]}
    east  {set box [list [expr {[$die xMax] - $depth}] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]]}
  }

  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tech_layer {*}$box
  $pin setPlacementStatus FIRM
}

# Spread pins evenly over the free tracks of a span, in the order given.
# lo and hi are in microns along the edge.
proc place_pins_in_span {bterms layer edge lo hi {taken_name ::pins_taken}} {
  upvar #0 $taken_name taken
  set count [llength $bterms]
  if {!$count} {
    return
  }
  set spans [supply_spans $layer $edge [dbu 0.1]]
  set tracks {}
  foreach position [edge_tracks $layer $edge [dbu $lo] [dbu $hi]] {
    if {[track_is_free $position $spans] && ![info exists taken($layer,$edge,$position)]} {
      lappend tracks $position
    }
  }
  set free [llength $tracks]
  if {$free < $count} {
    utl::error FLW 911 "$count pins need $free free $layer tracks on the $edge edge from $lo to $hi um"
  }
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $tracks [expr {int(($i + 0.5) * $free / $count)}]]
    set taken($layer,$edge,$position) 1
    place_edge_pin [lindex $bterms $i] $layer $edge $position
  }
}

# Bit-sliced buses: slice i takes bits width*i to width*i+width-1 of every
# bus named, over an equal share of the span lo to hi, in the order given.
proc place_sliced_pins {buses width slices layer edge lo hi} {
  set pitch [expr {double($hi - $lo) / $slices}]
  for {set i 0} {$i < $slices} {incr i} {
    set group {}
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach bus $buses {
        lassign $bus name offset
        lappend group [bus_bit $name [expr {$offset + $width * $i + $bit}]]
      }
    }
    place_pins_in_span $group $layer $edge [expr {$lo + $i * $pitch}] [expr {$lo + ($i + 1) * $pitch}]
  }
}

# Ports not placed yet, those named in first ahead of the rest.
proc remaining_ports {first} {
  set block [ord::get_db_block]
  set ahead {}
  foreach name $first {
    lappend ahead {*}[bus_bits $name]
  }
  set rest {}
  foreach name [lsort -dictionary [unplaced_ports]] {
    set bterm [$block findBTerm $name]
    if {$bterm ni $ahead} {
      lappend rest $bterm
    }
  }
  return [concat $ahead $rest]
}

proc unplaced_ports {} {
  set left {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
      lappend left [$bterm getName]
    }
  }
  return $left
}
