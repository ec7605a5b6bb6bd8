source $::env(PROJECT_ROOT)/flow/lib/common.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sensor_name [lindex [macro_insts thermal_droop_sensor] 0]
set sensor [$block findInst $sensor_name]

# SUPPLY NETS
foreach {name type} {VDD POWER VSS GROUND VDDA POWER} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^$sensor_name\$" -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MAP
# Sites are given from the die center. Each bump is a 20 um pad whose supply
# enters the M9 straps under it.
set pad 20.0
set die [$block getDieArea]
set die_center_x [expr {[um [$die xMax]] / 2}]
set die_center_y [expr {[um [$die yMax]] / 2}]
set core [$block getCoreArea]

set bumps {}
set stream [open $::env(BUMP_MAP)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] site array_net net dx dy
  set x [expr {$die_center_x + $dx}]
  set y [expr {$die_center_y + $dy}]
  if {$x - $pad / 2 < [um [$core xMin]] || $x + $pad / 2 > [um [$core xMax]] ||
      $y - $pad / 2 < [um [$core yMin]] || $y + $pad / 2 > [um [$core yMax]]} {
    utl::error FLW 975 "Bump $site at $x $y does not fit on the core"
  }
  lappend bumps [list $site $array_net $net $x $y]
}
close $stream

# The sensor's supply takes the site nearest to the sensor.
set sensor_box [$sensor getBBox]
set sensor_x [expr {([um [$sensor_box xMin]] + [um [$sensor_box xMax]]) / 2}]
set sensor_y [expr {([um [$sensor_box yMin]] + [um [$sensor_box yMax]]) / 2}]
set nearest ""
foreach bump $bumps {
  lassign $bump site array_net net x y
  set distance [expr {hypot($x - $sensor_x, $y - $sensor_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $site $distance]
  }
  if {$net eq "VDDA"} {
    set vdda_bump $bump
  }
}
if {[lindex $vdda_bump 0] ne [lindex $nearest 0]} {
  utl::error FLW 976 "VDDA takes bump [lindex $vdda_bump 0], but [lindex $nearest 0] is nearest to the sensor"
}
lassign $vdda_bump vdda_site vdda_array_net - vdda_x vdda_y
utl::info FLW 977 [format "VDDA on bump %s in place of a %s bump, %.3f um from the sensor's center" \
  $vdda_site $vdda_array_net [lindex $nearest 1]]

# VDDA ROUTE
# An M9 strap runs from the VDDA bump to the sensor's height and an M8 bar
# from there to the sensor's VDDA pin. Routing blockages keep the VDD and VSS
# mesh one spacing clear of both while the grid is built.
set vdda_width 2.0
set wide_spacing 1.0
set vdda_pin [[$sensor findITerm VDDA] getBBox]
set pin_x [um [expr {([$vdda_pin xMin] + [$vdda_pin xMax]) / 2}]]
set bar_y $sensor_y

set half [expr {$vdda_width / 2}]
set vdda_strap_box [list [expr {$vdda_x - $half}] [expr {min($bar_y, $vdda_y - $pad / 2) - $half}] \
  [expr {$vdda_x + $half}] [expr {max($bar_y, $vdda_y + $pad / 2) + $half}]]
set vdda_bar_box [list [expr {min($pin_x, $vdda_x) - $half}] [expr {$bar_y - $half}] \
  [expr {max($pin_x, $vdda_x) + $half}] [expr {$bar_y + $half}]]

proc grown {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]]
}

set pdn_blockages {}
lappend pdn_blockages [odb::dbObstruction_create $block [$tech findLayer M9] {*}[grown $vdda_strap_box $wide_spacing]]
lappend pdn_blockages [odb::dbObstruction_create $block [$tech findLayer M8] {*}[grown $vdda_bar_box $wide_spacing]]

# SENSOR PINS
# No M7 strap may cross the sensor's M7 pins, so M7 is blocked over the sensor
# while the grid is built. Its ground joins from the M8 straps above.
set sensor_keep_out [list [um [$sensor_box xMin]] [um [$sensor_box yMin]] [um [$sensor_box xMax]] [um [$sensor_box yMax]]]
lappend pdn_blockages [odb::dbObstruction_create $block [$tech findLayer M7] {*}[grown $sensor_keep_out 0.2]]

# TOP GRID
# M1 and M2 rails with M5 and M6 straps feed the top's rows in the channels and
# the top logic region. M7 straps land on the partitions' M6 supply pins, and
# the M8 and M9 mesh carries the bumps' current. M8 and M9 take the widest
# straps that the deck allows (2 um, 1 um apart).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
set m6_width 0.288
set ::m6_spacing 0.096
set m6_spacing $::m6_spacing
set m6_pitch 4.32
set ::m6_offset 1.504
set m6_offset $::m6_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# CHANNEL STRAPS
# The 4.32 um pitch leaves the channel between the two northern page channels
# with VDD alone, and pdngen's repair strap there moved between two tracks with
# the size of the environment. Each rail missing from a channel is given its
# own strap, on the M6 track nearest the middle of the free part.
set channel_clearance $m6_spacing
set core_y [um [$core yMin]]
set ::m6_grid [list $core_y $m6_pitch $m6_width $channel_clearance]
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set partitions [concat [macro_insts page_channel] [macro_insts combiner]]
set ::pdn_channels {}
foreach lower_name $partitions {
  set lower [[$block findInst $lower_name] getBBox]
  set upper_found ""
  foreach upper_name $partitions {
    set upper [[$block findInst $upper_name] getBBox]
    if {[$upper yMin] <= [$lower yMax] || [$upper xMin] >= [$lower xMax] || [$upper xMax] <= [$lower xMin]} {
      continue
    }
    if {$upper_found eq "" || [$upper yMin] < [[[$block findInst $upper_found] getBBox] yMin]} {
      set upper_found $upper_name
    }
  }
  if {$upper_found eq ""} {
    continue
  }
  set upper [[$block findInst $upper_found] getBBox]
  lappend ::pdn_channels [list $lower_name $upper_found [um [expr {max([$lower xMin], [$upper xMin])}]] [um [$lower yMax]] \
    [um [expr {min([$lower xMax], [$upper xMax])}]] [um [$upper yMin]]]
}

# Grid straps of one rail inside a channel
proc channel_straps {low high first} {
  lassign $::m6_grid core_y pitch width clearance
  set found {}
  set k [expr {int(floor(($low - $core_y - $first) / $pitch))}]
  for {} {1} {incr k} {
    set y [expr {$core_y + $first + $k * $pitch}]
    if {$y - $width / 2 > $high} {
      break
    }
    if {$y - $width / 2 >= $low + $clearance - 1e-6 && $y + $width / 2 <= $high - $clearance + 1e-6} {
      lappend found $y
    }
  }
  return $found
}

set ::pdn_channel_straps {}
foreach channel $::pdn_channels {
  lassign $channel lower_name upper_name x1 low x2 high
  set present {}
  foreach {net first} [list VSS $m6_offset VDD [expr {$m6_offset + $m6_width + $m6_spacing}]] {
    dict set present $net [channel_straps $low $high $first]
  }
  foreach net {VSS VDD} {
    if {[llength [dict get $present $net]] > 0} {
      continue
    }
    # Largest free gap
    set edges [list [expr {$low + $channel_clearance}]]
    foreach y [lsort -real [dict get $present [expr {$net eq "VSS" ? "VDD" : "VSS"}]]] {
      lappend edges [expr {$y - $m6_width / 2 - $m6_spacing}] [expr {$y + $m6_width / 2 + $m6_spacing}]
    }
    lappend edges [expr {$high - $channel_clearance}]
    set best ""
    foreach {a b} $edges {
      if {$best eq "" || $b - $a > [lindex $best 1] - [lindex $best 0]} {
        set best [list $a $b]
      }
    }
    set middle [dbu [expr {([lindex $best 0] + [lindex $best 1]) / 2}]]
    set track [lindex $m6_tracks 0]
    foreach candidate $m6_tracks {
      if {abs($candidate - $middle) < abs($track - $middle)} {
        set track $candidate
      }
    }
    set y [um $track]
    if {$y - $m6_width / 2 < [lindex $best 0] - 1e-6 || $y + $m6_width / 2 > [lindex $best 1] + 1e-6} {
      utl::error FLW 904 [format "No room for a %s strap in the channel between %s and %s (%.3f to %.3f um)" \
        $net $lower_name $upper_name $low $high]
    }
    add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$y - $core_y}] \
      -number_of_straps 1 -nets $net
    lappend ::pdn_channel_straps [list $net $y]
    utl::info FLW 905 [format "%s strap added at y = %.3f um in the channel between %s and %s (%.3f to %.3f um)" \
      $net $y $lower_name $upper_name $low $high]
  }
}

# PARTITIONS
# Each partition gets VDD and VSS M7 straps in pairs, 0.072 um apart, every
# 2.7 um, and one pair straddles its center. The drop analysis draws a
# partition's whole current at its center line, from every M6 pin, so vias of
# both rails must stand right beside that line.
set pair_half [expr {0.544 / 2 + 0.072 / 2}]
set pair_pitch 2.7

# The buses of the outer page channels cross the two page channels next to
# the combiner on M7, west of their center line. Those two keep the dense pairs
# east of that line only, and a pair every 10.8 um west of it.
set combiner_y [lindex [inst_center [$block findInst [lindex [macro_insts combiner] 0]]] 1]
set by_distance {}
foreach name [macro_insts page_channel] {
  set y [lindex [inst_center [$block findInst $name]] 1]
  lappend by_distance [list [expr {abs($y - $combiner_y)}] $name]
}
set crossed [lmap entry [lrange [lsort -real -index 0 $by_distance] 0 1] {lindex $entry 1}]
set uncrossed [concat [macro_insts combiner] [lmap entry [lrange [lsort -real -index 0 $by_distance] 2 end] {lindex $entry 1}]]

# CROSSED EDGES
# A bus leaves a crossed page channel on M7 and can step down to M6 only in
# the channel beyond the edge. The top grid's channel straps ended 48 to 72 nm
# from these edges, too close for a via, so the bus tracks under them were
# dead ends (run T9). M7 is blocked beside both edges while the grid is built,
# which moves those strap ends 0.37 um out, room for vias on three M6 tracks.
set edge_band [dbu 0.3]
foreach name $crossed {
  set box [[$block findInst $name] getBBox]
  foreach {low high} [list [expr {[$box yMin] - $edge_band}] [$box yMin] [$box yMax] [expr {[$box yMax] + $edge_band}]] {
    lappend pdn_blockages [odb::dbObstruction_create $block [$tech findLayer M7] [$box xMin] $low [$box xMax] $high]
  }
}

foreach name $uncrossed {
  set width [um [[[$block findInst $name] getBBox] getDX]]
  define_pdn_grid -macro -instances $name -name $name -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.072 -pitch $pair_pitch \
    -offset [expr {fmod($width / 2 - $pair_half, $pair_pitch)}]
}

set sparse_pitch [expr {4 * $pair_pitch}]
foreach name $crossed {
  set width [um [[[$block findInst $name] getBBox] getDX]]
  set center_pair [expr {$width / 2 - $pair_half}]
  define_pdn_grid -macro -instances $name -name $name -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.072 -pitch $pair_pitch \
    -offset $center_pair -number_of_straps [expr {int(($width - $center_pair) / $pair_pitch)}]
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.072 -pitch $sparse_pitch \
    -offset [expr {fmod($center_pair, $sparse_pitch)}] -number_of_straps [expr {int($center_pair / $sparse_pitch)}]
}

foreach name [concat $uncrossed $crossed] {
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# SENSOR
# Only its ground joins the mesh here, from the M8 straps that cross its pin.
define_pdn_grid -macro -cells thermal_droop_sensor -name sensor -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M7 M8}
