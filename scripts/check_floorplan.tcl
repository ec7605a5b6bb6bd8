set failures 0

proc result {name ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-44s %s  %s" $name $text [expr {$ok ? "pass" : "FAIL"}]]
}

proc give_up {text} {
  puts "check_floorplan: FAIL ($text)"
  exit 1
}

# ARGUMENTS
foreach name {CHECK_LEVEL CHECK_ODB} {
  if {![info exists ::env($name)]} {
    puts "usage: CHECK_LEVEL=page_channel|combiner|stripe_recovery CHECK_ODB=placed.odb \\"
    puts "       \[COMBINER_WIDTH=um\] openroad -no_init -exit scripts/check_floorplan.tcl"
    give_up "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {page_channel combiner stripe_recovery}} {
  give_up "unknown level $level"
}
if {![file readable $::env(CHECK_ODB)]} {
  give_up "no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(CHECK_ODB) holds no block"
}
if {[$block getName] ne $level} {
  give_up "$::env(CHECK_ODB) holds [$block getName], not $level"
}
set units [$block getDbUnitsPerMicron]
puts "check_floorplan: $level from $::env(CHECK_ODB)"

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc dbu {um} {
  global units
  return [expr {round($um * $units)}]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box {object} {
  return [corners [$object getBBox]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc bloat {rect amount} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

# Whether the union of rectangles covers a target rectangle.
proc covers {rects target} {
  lassign $target t1 u1 t2 u2
  set xs [list $t1 $t2]
  set ys [list $u1 $u2]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    foreach x [list $x1 $x2] {
      if {$x > $t1 && $x < $t2} {
        lappend xs $x
      }
    }
    foreach y [list $y1 $y2] {
      if {$y > $u1 && $y < $u2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# LIMITS
# Levels: utilization target, highest signal layer.
set targets {
  page_channel    {52.0 6}
  combiner        {48.0 6}
  stripe_recovery {{} 7}
}
lassign [dict get $targets $level] utilization_target top_layer
set utilization_tolerance 3.0
set macro_keepout 1.0           ;# rows stop this far from every macro
set sensor_halo 4.0
set sensor_limit 30.0
set channel_limit 12.0
set aspect_target 1.3
set aspect_tolerance 0.01
set legal_orients {R0 MX MY R180}

# CELLS AND MACROS
set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set cell_area 0.0
set macro_area 0.0
set cell_boxes {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {![string match CORE* [$master getType]]} {
    continue
  }
  lappend cell_boxes [$inst getName] [box $inst]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
result "placed instances" [expr {$unplaced == 0}] "[expr {[llength $cell_boxes] / 2}] cells, [llength $macros] macros, $unplaced unplaced"

# UTILIZATION
# Cells, taps and ties with the macros, over the core. Fill and decap are left out.
set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-44s cells %.1f um2, macros %.1f um2, core %.1f um2" "areas" \
  [expr {$cell_area / $units / $units}] [expr {$macro_area / $units / $units}] [expr {$core_area / $units / $units}]]
if {$utilization_target eq ""} {
  puts [format "%-44s %.2f %%, no target at this level" "utilization" $utilization]
} else {
  set margin [expr {$utilization_tolerance - abs($utilization - $utilization_target)}]
  result "utilization" [expr {$margin >= 0}] \
    [format "%.2f %%  target %.1f +- %.1f  margin %.2f" $utilization $utilization_target $utilization_tolerance $margin]
}

# ORIENTATIONS
foreach inst $macros {
  result "orientation [$inst getName]" [expr {[$inst getOrient] in $legal_orients}] \
    "[$inst getOrient] ([[$inst getMaster] getName])  legal $legal_orients"
}

# KEEP-OUTS
# A macro keeps its ring free of cells by a halo, a placement blockage or rows
# that stop short of it.
proc keepout {inst width_um} {
  global block cell_boxes
  set width [dbu $width_um]
  set ring [bloat [box $inst] $width]
  set inner [bloat [box $inst] [expr {$width - 1}]]

  set ways {}
  if {[$inst getHalo] ne "NULL"} {
    lappend ways halo
  }
  foreach blockage [$block getBlockages] {
    lassign [box $blockage] x1 y1 x2 y2
    lassign $ring r1 s1 r2 s2
    if {[$blockage getMaxDensity] == 0 && $x1 <= $r1 && $y1 <= $s1 && $x2 >= $r2 && $y2 >= $s2} {
      lappend ways blockage
      break
    }
  }
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [box $row] $inner]} {
      incr rows_inside
    }
  }
  if {$rows_inside == 0} {
    lappend ways "rows cut"
  }

  set cells_inside {}
  foreach {name cell} $cell_boxes {
    if {[overlaps $cell $inner]} {
      lappend cells_inside $name
    }
  }
  set ok [expr {[llength $ways] > 0 && [llength $cells_inside] == 0}]
  result "keep-out [$inst getName]" $ok [format "%.1f um by %s, %d rows and %d cells inside%s" \
    $width_um [expr {[llength $ways] ? [join $ways ", "] : "nothing"}] $rows_inside [llength $cells_inside] \
    [expr {[llength $cells_inside] ? ", such as [lrange $cells_inside 0 2]" : ""}]]
}

foreach inst $macros {
  if {[[$inst getMaster] getName] ne "thermal_droop_sensor"} {
    keepout $inst $macro_keepout
  }
}

# PINS
# Edge on which a port's pins lie, or "none" if they are not all on one edge.
proc pin_edge {bterm} {
  global die
  lassign $die x1 y1 x2 y2
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      set edge none
      if {[$rect xMin] <= $x1} {
        set edge west
      } elseif {[$rect xMax] >= $x2} {
        set edge east
      } elseif {[$rect yMin] <= $y1} {
        set edge south
      } elseif {[$rect yMax] >= $y2} {
        set edge north
      }
      lappend edges $edge
    }
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

proc pin_layers_ok {bterm top_level} {
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      if {[[$rect getTechLayer] getRoutingLevel] > $top_level} {
        return 0
      }
    }
  }
  return 1
}

# Bit index of a bus port, or -1.
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Expected edge of each port of the level, or "" where any edge will do.
proc wanted_edge {level name} {
  set base [regsub {\[\d+\]$} $name ""]
  set bit [bit_of $name]
  switch -glob -- $level,$base {
    *,west_* {return west}
    *,east_* {return east}
    page_channel,intrinsic_* -
    page_channel,result_data {return north}
    combiner,intrinsic_data -
    combiner,result_data {return [expr {$bit / 320 < 2 ? "north" : "south"}]}
    combiner,intrinsic_valid {return [expr {$bit < 2 ? "north" : "south"}]}
    combiner,intrinsic_beat {return [expr {$bit / 8 < 2 ? "north" : "south"}]}
    stripe_recovery,ahb_* -
    stripe_recovery,irq -
    stripe_recovery,*_clk -
    stripe_recovery,*_rst_n -
    stripe_recovery,scan_* -
    stripe_recovery,test_mode {return south}
    stripe_recovery,* {return unknown}
  }
  return ""
}

if {$level eq "page_channel"} {
  if {![info exists ::env(COMBINER_WIDTH)]} {
    give_up "COMBINER_WIDTH is not set"
  }
  set combiner_x2 [expr {$die_x1 + [dbu $::env(COMBINER_WIDTH)]}]
}

set edge_counts {}
set wrong_edge {}
set wrong_layer {}
set outside_combiner {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  set wanted [wanted_edge $level $name]
  dict incr edge_counts $edge
  if {$edge eq "none" || ($wanted ne "" && $edge ne $wanted)} {
    lappend wrong_edge "$name ($edge, wanted [expr {$wanted eq "" ? "any" : $wanted}])"
  }
  if {![pin_layers_ok $bterm $top_layer]} {
    lappend wrong_layer $name
  }
  if {$level eq "page_channel" && [regexp {^(intrinsic_|result_data)} $name]} {
    lassign [box $bterm] x1 y1 x2 y2
    if {$x1 < $die_x1 || $x2 > $combiner_x2} {
      lappend outside_combiner $name
    }
  }
}
set counts [join [lmap {edge count} [dict get $edge_counts] {list $edge $count}] ", "]
result "pin sides" [expr {[llength $wrong_edge] == 0}] \
  "[llength $wrong_edge] misplaced ($counts)[expr {[llength $wrong_edge] ? ", such as [lrange $wrong_edge 0 4]" : ""}]"
result "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] above M$top_layer[expr {[llength $wrong_layer] ? ", such as [lrange $wrong_layer 0 4]" : ""}]"
if {$level eq "page_channel"} {
  result "combiner buses within x 0 to $::env(COMBINER_WIDTH) um" [expr {[llength $outside_combiner] == 0}] \
    "[llength $outside_combiner] outside[expr {[llength $outside_combiner] ? ", such as [lrange $outside_combiner 0 4]" : ""}]"
}

# ROUTING LAYERS
# Shapes of a routed wire as {level x1 y1 x2 y2}, from its encoding: path
# segments between points, and vias on both of their layers.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set level 0
  set last {}
  set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {[llength $last]} {
        lassign $last x1 y1
        lassign $point x2 y2
        lappend shapes [list $level [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      if {[llength $last]} {
        lassign $last x y
        lappend shapes [list $bottom $x $y $x $y] [list $top $x $y $x $y]
      } else {
        lappend shapes [list $top 0 0 0 0]
      }
      set level [expr {$level == $bottom ? $top : $bottom}]
    }
  }
  return $shapes
}

set wired 0
set layer_use {}
set high_nets {}
set signal_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    set shapes [wire_shapes $wire]
  }
  foreach swire [$net getSWires] {
    foreach rect [$swire getWires] {
      lappend shapes [list [[$rect getTechLayer] getRoutingLevel] {*}[corners $rect]]
    }
  }
  if {$level eq "stripe_recovery"} {
    lappend signal_shapes [$net getName] $shapes
  }
  set levels [lsort -unique -integer [lmap shape $shapes {lindex $shape 0}]]
  foreach routing_level $levels {
    dict incr layer_use M$routing_level
    if {$routing_level > $top_layer} {
      lappend high_nets [$net getName]
    }
  }
}
set use [join [lmap {layer count} [dict get $layer_use] {list $layer $count}] ", "]
result "signal routing up to M$top_layer" [expr {[llength $high_nets] == 0}] \
  "$wired routed nets[expr {$wired ? " (nets per layer: $use)" : ", placed database"}], [llength $high_nets] above M$top_layer[expr {[llength $high_nets] ? ", such as [lrange $high_nets 0 4]" : ""}]"
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
  result "flow's highest routing layer" [expr {$max_level <= $top_layer}] "M$max_level  limit M$top_layer"
}

# STORE MACROS IN MIRRORED PAIRS
# Each macro's pin edge comes from its signal pins. A pair stands on one row
# with mirrored orientations and pin edges that face each other, with no macro
# between them.
proc macro_pin_side {inst} {
  lassign [box $inst] x1 y1 x2 y2
  set votes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [box $iterm] a1 b1 a2 b2
    set x [expr {($a1 + $a2) / 2.0}]
    set y [expr {($b1 + $b2) / 2.0}]
    set distance [dict create west [expr {$x - $x1}] east [expr {$x2 - $x}] south [expr {$y - $y1}] north [expr {$y2 - $y}]]
    dict incr votes [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

proc mirror_of {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

if {$level eq "page_channel"} {
  set stores [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
  result "store macros" [expr {[llength $stores] == 8}] "[llength $stores]  wanted 8"
  foreach inst $stores {
    set side($inst) [macro_pin_side $inst]
  }
  set paired 0
  foreach inst $stores {
    if {$side($inst) ne "east"} {
      continue
    }
    lassign [box $inst] x1 y1 x2 y2
    set partner ""
    foreach other $stores {
      lassign [box $other] a1 b1 a2 b2
      if {$other eq $inst || $b1 != $y1 || $a1 < $x2} {
        continue
      }
      if {$partner eq "" || $a1 < [lindex [box $partner] 0]} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      result "pair [$inst getName]" 0 "no macro east of it on its row"
      continue
    }
    set ok [expr {$side($partner) eq "west" && [$partner getOrient] eq [mirror_of [$inst getOrient]]}]
    if {$ok} {
      incr paired 2
    }
    result "pair [$inst getName] [$partner getName]" $ok [format "%s %s, pins %s %s, channel %.3f um" \
      [$inst getOrient] [$partner getOrient] $side($inst) $side($partner) [um [expr {[lindex [box $partner] 0] - $x2}]]]
  }
  result "macros in mirrored pairs" [expr {$paired == [llength $stores]}] "$paired of [llength $stores]"

  # The far edge is the south edge, opposite the combiner buses.
  set far {}
  set wide {}
  foreach inst $stores {
    lassign [box $inst] x1 y1 x2 y2
    if {$y1 - $core_y1 > [dbu 1.0]} {
      lappend far [$inst getName]
    }
    if {$x2 > $combiner_x2} {
      lappend wide [$inst getName]
    }
  }
  result "macros on the south core edge" [expr {[llength $far] == 0}] "[llength $far] away from it [lrange $far 0 3]"
  result "macros within the combiner's x range" [expr {[llength $wide] == 0}] "[llength $wide] outside [lrange $wide 0 3]"
}

# TOP LEVEL
if {$level eq "stripe_recovery"} {
  lassign [list [um [expr {$die_x2 - $die_x1}]] [um [expr {$die_y2 - $die_y1}]]] die_width die_height
  set aspect [expr {$die_height / $die_width}]
  set margin [expr {$aspect_tolerance - abs($aspect / $aspect_target - 1.0)}]
  result "die height / width" [expr {$margin >= 0}] \
    [format "%.4f (%.3f x %.3f um)  target %.2f +- %.0f %%  margin %.2f %%" $aspect $die_width $die_height \
      $aspect_target [expr {100 * $aspect_tolerance}] [expr {100 * $margin}]]

  # Sensor
  set sensor [$block findInst u_sensor]
  if {$sensor eq "NULL"} {
    give_up "no instance u_sensor"
  }
  result "sensor orientation" [expr {[$sensor getOrient] in $legal_orients}] "[$sensor getOrient]  legal $legal_orients"
  lassign [box $sensor] x1 y1 x2 y2
  set distance [expr {hypot([um [expr {($x1 + $x2 - $die_x1 - $die_x2) / 2.0}]], [um [expr {($y1 + $y2 - $die_y1 - $die_y2) / 2.0}]])}]
  result "sensor center from die center" [expr {$distance <= $sensor_limit}] \
    [format "%.3f um  limit %.1f  margin %.3f" $distance $sensor_limit [expr {$sensor_limit - $distance}]]
  set keep_out [bloat [box $sensor] [dbu $sensor_halo]]
  keepout $sensor $sensor_halo

  # M1 to M6 over the sensor and its halo: the block's obstructions and the
  # sensor's own, together, must cover the whole area on every layer.
  set orient [$sensor getOrient]
  set covering {}
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    dict lappend covering [[$rect getTechLayer] getRoutingLevel] [corners $rect]
  }
  set master [$sensor getMaster]
  foreach rect [$master getObstructions] {
    if {[$rect getTechLayer] eq "NULL"} {
      continue
    }
    lassign [corners $rect] a1 b1 a2 b2
    if {$orient in {MY R180}} {
      lassign [list [expr {$x2 - $a2}] [expr {$x2 - $a1}]] a1 a2
    } else {
      lassign [list [expr {$x1 + $a1}] [expr {$x1 + $a2}]] a1 a2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$y2 - $b2}] [expr {$y2 - $b1}]] b1 b2
    } else {
      lassign [list [expr {$y1 + $b1}] [expr {$y1 + $b2}]] b1 b2
    }
    dict lappend covering [[$rect getTechLayer] getRoutingLevel] [list $a1 $b1 $a2 $b2]
  }
  set open_layers {}
  for {set routing_level 1} {$routing_level <= 6} {incr routing_level} {
    set rects [expr {[dict exists $covering $routing_level] ? [dict get $covering $routing_level] : {}}]
    if {![covers $rects $keep_out]} {
      lappend open_layers M$routing_level
    }
  }
  result "M1 to M6 blocked over sensor and halo" [expr {[llength $open_layers] == 0}] \
    "[expr {[llength $open_layers] ? "open on $open_layers" : "covered"}]"

  # Wires on M1 to M6 that still cross the sensor or its halo, supply too.
  lassign $keep_out k1 l1 k2 l2
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach rect [$swire getWires] {
        if {[$rect getTechLayer] ne "NULL" && [[$rect getTechLayer] getRoutingLevel] <= 6 && [overlaps [corners $rect] $keep_out]} {
          lappend crossing [$net getName]
          break
        }
      }
    }
  }
  foreach {name shapes} $signal_shapes {
    foreach shape $shapes {
      lassign $shape routing_level x1 y1 x2 y2
      if {$routing_level <= 6 && $x1 < $k2 && $x2 > $k1 && $y1 < $l2 && $y2 > $l1} {
        lappend crossing $name
        break
      }
    }
  }
  result "M1 to M6 wires over sensor and halo" [expr {[llength $crossing] == 0}] \
    "[llength $crossing] nets[expr {[llength $crossing] ? ", such as [lrange [lsort -unique $crossing] 0 4]" : ""}]"

  # Partitions
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {page_channel combiner}} {
      dict set partitions [$inst getName] $inst
    }
  }
  set names {u_page_channel_0 u_page_channel_1 u_combiner u_page_channel_2 u_page_channel_3}
  foreach name $names {
    if {![dict exists $partitions $name]} {
      give_up "no partition $name"
    }
  }
  set tops [lmap name $names {lindex [box [dict get $partitions $name]] 1}]
  result "rows north to south" [expr {$tops eq [lsort -integer -decreasing $tops]}] \
    "[join $names ", "] at y [join [lmap y $tops {format %.3f [um $y]}] ", "]"

  # Each page channel's combiner buses face the combiner, and its APP link the west edge.
  lassign [box [dict get $partitions u_combiner]] c1 combiner_y1 c2 combiner_y2
  foreach name {u_page_channel_0 u_page_channel_1 u_page_channel_2 u_page_channel_3} {
    set inst [dict get $partitions $name]
    lassign [box $inst] x1 y1 x2 y2
    lassign [box [$inst findITerm {intrinsic_data[0]}]] a1 b1 a2 b2
    lassign [box [$inst findITerm {west_data[0]}]] w1 v1 w2 v2
    set buses [expr {$b1 + $b2 > $y1 + $y2 ? "north" : "south"}]
    set link [expr {$w1 + $w2 < $x1 + $x2 ? "west" : "east"}]
    set wanted [expr {$y1 > $combiner_y2 ? "south" : "north"}]
    result "facing $name" [expr {$buses eq $wanted && $link eq "west"}] \
      "[$inst getOrient], combiner buses $buses (wanted $wanted), APP link $link"
  }

  # Channels: the gap on each side of a partition to the next partition that
  # overlaps it, or to the die edge. The gap that holds the sensor is the top
  # logic region of row 3, not a channel.
  set widest 0
  foreach name $names {
    lassign [box [dict get $partitions $name]] x1 y1 x2 y2
    foreach side {north south east west} {
      switch $side {
        north {set gap [expr {$die_y2 - $y2}]; set span [list $x1 $y2 $x2 $die_y2]}
        south {set gap [expr {$y1 - $die_y1}]; set span [list $x1 $die_y1 $x2 $y1]}
        east  {set gap [expr {$die_x2 - $x2}]; set span [list $x2 $y1 $die_x2 $y2]}
        west  {set gap [expr {$x1 - $die_x1}]; set span [list $die_x1 $y1 $x1 $y2]}
      }
      foreach other $names {
        lassign [box [dict get $partitions $other]] a1 b1 a2 b2
        if {$other eq $name} {
          continue
        }
        set x_overlap [expr {$a1 < $x2 && $a2 > $x1}]
        set y_overlap [expr {$b1 < $y2 && $b2 > $y1}]
        switch $side {
          north {if {$x_overlap && $b1 >= $y2 && $b1 - $y2 < $gap} {set gap [expr {$b1 - $y2}]; set span [list $x1 $y2 $x2 $b1]}}
          south {if {$x_overlap && $b2 <= $y1 && $y1 - $b2 < $gap} {set gap [expr {$y1 - $b2}]; set span [list $x1 $b2 $x2 $y1]}}
          east  {if {$y_overlap && $a1 >= $x2 && $a1 - $x2 < $gap} {set gap [expr {$a1 - $x2}]; set span [list $x2 $y1 $a1 $y2]}}
          west  {if {$y_overlap && $a2 <= $x1 && $x1 - $a2 < $gap} {set gap [expr {$x1 - $a2}]; set span [list $a2 $y1 $x1 $y2]}}
        }
      }
      if {[overlaps $span [box $sensor]]} {
        puts [format "%-44s %.3f um, sensor pocket and top logic region" "region $name $side" [um $gap]]
        continue
      }
      set widest [expr {max($widest, $gap)}]
      result "channel $name $side" [expr {[um $gap] <= $channel_limit}] \
        [format "%.3f um  limit %.1f  margin %.3f" [um $gap] $channel_limit [expr {$channel_limit - [um $gap]}]]
    }
  }
  puts [format "%-44s %.3f um  limit %.1f" "widest channel" [um $widest] $channel_limit]
}

# VERDICT
if {$failures} {
  puts "check_floorplan $level: FAIL ($failures)"
  exit 1
}
puts "check_floorplan $level: PASS"
