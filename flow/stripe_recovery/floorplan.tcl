source $::env(PROJECT_ROOT)/flow/lib/common.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PLANNED SIZES
set channel 4.0                 ;# between rows and along the west and east edges
set max_channel 12.0
set core_margin 1.08
set aspect 1.3
set halo 4.0                    ;# sensor keep-out, cells and M1 to M6
set combiner_reach 4.0          ;# combiner east edge past the die center
set sensor_reach 15.0           ;# sensor center from the die center
set sensor_limit 30.0
set row_height 0.27
set site_width 0.054
set m7_pitch 0.064

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

lassign [macro_size page_channel] page_width page_height
lassign [macro_size combiner] combiner_width combiner_height
lassign [macro_size thermal_droop_sensor] sensor_width sensor_height

# DIE AND CORE
set die_width [snap_up [expr {$page_width + 2 * $channel}] $site_width]
set die_height [snap [expr {$aspect * $die_width}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set die_center_x [expr {$die_width / 2}]
set die_center_y [expr {$die_height / 2}]
utl::info FLW 960 [format "Die %.3f x %.3f um from a page channel of %.3f x %.3f um" \
  $die_width $die_height $page_width $page_height]

# ROWS FROM NORTH TO SOUTH
# Row 1 stands on the core's north edge, one M4 pitch lower because place_macro
# moves a partition onto its pins' tracks. What the rows leave at the south
# edge holds the port buffers and clock roots, and is a channel like the others.
set row1_y [expr {$die_height - $core_margin - $page_height - 0.048}]
set row2_y [expr {$row1_y - $channel - $page_height}]
set row3_y [expr {$row2_y - $channel - $combiner_height}]
set row4_y [expr {$row3_y - $channel - $page_height}]
set row5_y [expr {$row4_y - $channel - $page_height}]
if {$row5_y < $channel || $row5_y > $max_channel} {
  utl::error FLW 961 [format "The rows leave %.3f um at the south edge, outside %.1f to %.1f um; resize the combiner's height" \
    $row5_y $channel $max_channel]
}
utl::info FLW 962 [format "South strip %.3f um, row 3 %.3f um high" $row5_y $combiner_height]

set combiner_east [expr {$channel + $combiner_width}]
if {$combiner_east - $die_center_x > $combiner_reach} {
  utl::error FLW 963 [format "The combiner's east edge lies %.3f um east of the die center, more than %.1f um" \
    [expr {$combiner_east - $die_center_x}] $combiner_reach]
}

# PARTITIONS
# Each page channel takes the row of the link that its west_ready drives.
# The pin reaches its port through the gate that holds it low in reset.
proc link_of {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm west_ready] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[regexp {^west_ready\[(\d+)\]$} [$bterm getName] -> link]} {
        return $link
      }
    }
  }
  utl::error FLW 964 "$inst_name drives no west_ready port"
}

set row_of_link [list $row1_y $row2_y $row4_y $row5_y]
set page_channels {}
foreach name [macro_insts page_channel] {
  set link [link_of $name]
  dict set page_channels $link $name
  # Links 0 and 1 face the combiner with their south edge, so they are mirrored.
  set orientation [expr {$link < 2 ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $channel [lindex $row_of_link $link]] -orientation $orientation
}

set combiner_name [lindex [macro_insts combiner] 0]
place_macro -macro_name $combiner_name -location [list $channel $row3_y] -orientation R0

# PARTITION M6
# The partitions' routing views leave out their M6 obstruction, so M6 is
# blocked over each partition here. FastRoute takes an M6 obstruction of a
# block as blocking M7 too, but not one of the top.
foreach name [concat [macro_insts page_channel] [macro_insts combiner]] {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block [$tech findLayer M6] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SENSOR
# The sensor is placed from the die center and only moved east as far as the
# combiner and the halo need. Its x is kept on the M7 pitch so that its pins
# sit on the top's M7 tracks.
set sensor_name [lindex [macro_insts thermal_droop_sensor] 0]
set sensor_x [snap_up [expr {max($die_center_x - $sensor_width / 2, $combiner_east + $halo)}] $m7_pitch]
set sensor_y [snap [expr {$die_center_y - $sensor_height / 2}] $row_height]
set sensor_y [expr {max($sensor_y, $row3_y + $halo)}]
set sensor_y [expr {min($sensor_y, $row3_y + $combiner_height - $halo - $sensor_height)}]
place_macro -macro_name $sensor_name -location [list $sensor_x $sensor_y] -orientation R0 -exact

set sensor [$block findInst $sensor_name]
set sensor_box [$sensor getBBox]
set sensor_center_x [expr {([um [$sensor_box xMin]] + [um [$sensor_box xMax]]) / 2}]
set sensor_center_y [expr {([um [$sensor_box yMin]] + [um [$sensor_box yMax]]) / 2}]
set sensor_distance [expr {hypot($sensor_center_x - $die_center_x, $sensor_center_y - $die_center_y)}]
if {$sensor_distance > $sensor_reach} {
  utl::error FLW 965 [format "The sensor's center lies %.3f um from the die center, more than %.1f um" $sensor_distance $sensor_reach]
}
utl::info FLW 966 [format "Sensor center %.3f um from the die center, %.3f um inside the %.0f um limit" \
  $sensor_distance [expr {$sensor_limit - $sensor_distance}] $sensor_limit]

# SENSOR HALO
# The instance halo, given as the margin on each side, cuts the rows around the
# sensor at the tap cell step. The blockages keep cells and M1 to M6 out of it
# and of the sensor itself.
set halo_dbu [dbu $halo]
odb::dbBox_create $sensor $halo_dbu $halo_dbu $halo_dbu $halo_dbu
set keep_out [list [expr {[$sensor_box xMin] - $halo_dbu}] [expr {[$sensor_box yMin] - $halo_dbu}] \
  [expr {[$sensor_box xMax] + $halo_dbu}] [expr {[$sensor_box yMax] + $halo_dbu}]]
odb::dbBlockage_create $block {*}$keep_out
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out
}

# SENSOR M7
# The sensor's signal pins stand on M7 at its north and south edges, in the
# same columns, and its supply pins run north to south across it. A net that
# crosses the sensor on M7 would meet another net's pin or a supply pin, so M7
# is blocked over the sensor between the two pin rows, except over the supply
# pins and a gap beside them that no wire fits into.
set signal_bottom [$sensor_box yMin]
set signal_top [$sensor_box yMax]
set supply_columns {}
foreach iterm [$sensor getITerms] {
  set box [$iterm getBBox]
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend supply_columns [list [$box xMin] [$box xMax]]
  } elseif {[$box yMax] < ([$sensor_box yMin] + [$sensor_box yMax]) / 2} {
    set signal_bottom [expr {max($signal_bottom, [$box yMax])}]
  } else {
    set signal_top [expr {min($signal_top, [$box yMin])}]
  }
}
set gap [dbu 0.08]
set left [$sensor_box xMin]
foreach column [lsort -integer -index 0 $supply_columns] {
  lassign $column column_left column_right
  if {$column_left - $gap > $left} {
    odb::dbObstruction_create $block [$tech findLayer M7] $left [expr {$signal_bottom + $gap}] \
      [expr {$column_left - $gap}] [expr {$signal_top - $gap}]
  }
  set left [expr {$column_right + $gap}]
}
if {$left < [$sensor_box xMax]} {
  odb::dbObstruction_create $block [$tech findLayer M7] $left [expr {$signal_bottom + $gap}] \
    [$sensor_box xMax] [expr {$signal_top - $gap}]
}

# A partition pin under the keep-out, or on its edge, could not be reached.
set reach [dbu 0.1]
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2
set keep_x1 [expr {$keep_x1 - $reach}]
set keep_y1 [expr {$keep_y1 - $reach}]
set keep_x2 [expr {$keep_x2 + $reach}]
set keep_y2 [expr {$keep_y2 + $reach}]
set buried {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $sensor} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] < $keep_x2 && [$box xMax] > $keep_x1 && [$box yMin] < $keep_y2 && [$box yMax] > $keep_y1} {
      lappend buried "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $buried]} {
  utl::error FLW 971 "[llength $buried] partition pins lie under the sensor's keep-out, such as [lrange $buried 0 4]"
}

# TOP LOGIC REGION
# Row 3 east of the sensor's halo is the only wide free area, so the top's own
# cells settle there without a fence. A fence would also push the tree's and
# the repair's buffers out of it, which join no group.
set region_width [expr {$die_width - $channel - [um [lindex $keep_out 2]]}]
utl::info FLW 967 [format "Top logic region %.3f x %.3f um" $region_width $combiner_height]

# SENSOR CLOCK BUFFER
# The sensor clock is defined on this buffer's output, so it may be neither
# resized nor removed. Its supply pins are joined first, because the global
# connections skip an instance that must not be touched.
foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
foreach inst [$block getInsts] {
  if {[string match *u_sensor_clock* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    foreach pin {VDD VSS} {
      [$inst findITerm $pin] connect [$block findNet $pin]
    }
    $inst setDoNotTouch 1
    utl::info FLW 968 "Sensor clock buffer [$inst getName] marked do-not-touch"
  }
}

# LINK PINS
# Every link port sits on the M4 track nearest to the page channel pin that it
# feeds, so that its port buffer lies on a straight run across the edge channel.
proc partition_pin_y {bterm inst_name} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

proc place_aligned_pins {bterms inst_name layer edge lo hi} {
  global pins_taken
  set tracks [edge_tracks $layer $edge $lo $hi]
  set wanted {}
  foreach bterm $bterms {
    set y [partition_pin_y $bterm $inst_name]
    if {$y eq ""} {
      set y [expr {($lo + $hi) / 2}]
    }
    lappend wanted [list $y $bterm]
  }
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry y bterm
    set best ""
    foreach track $tracks {
      if {[info exists pins_taken($layer,$edge,$track)]} {
        continue
      }
      if {$best eq "" || abs($track - $y) < abs($best - $y)} {
        set best $track
      }
    }
    if {$best eq ""} {
      utl::error FLW 969 "No free $layer track left on the $edge edge for [$bterm getName]"
    }
    set pins_taken($layer,$edge,$best) 1
    place_edge_pin $bterm $layer $edge $best
  }
}

dict for {link name} $page_channels {
  set box [[$block findInst $name] getBBox]
  set lo [$box yMin]
  set hi [$box yMax]
  set west [concat [lrange [bus_bits west_data] [expr {320 * $link}] [expr {320 * $link + 319}]] \
    [bus_bit west_ready $link] [bus_bit west_valid $link]]
  set east [concat [lrange [bus_bits east_data] [expr {256 * $link}] [expr {256 * $link + 255}]] \
    [bus_bit east_valid $link] [bus_bit east_ready $link]]
  place_aligned_pins $west $name M4 west $lo $hi
  place_aligned_pins $east $name M4 east $lo $hi
}

# SOUTH PINS
# Scan and test pins take the west half, the core clock and reset the middle,
# and the register port with its clock and reset the east half under the top
# logic region.
set test_pins {}
foreach bus {scan_in scan_out} {
  lappend test_pins {*}[bus_bits $bus]
}
lappend test_pins [$block findBTerm scan_en] [$block findBTerm test_mode]
place_pins_in_span $test_pins M5 south 8.0 [expr {$die_center_x - 12.0}]

set core_pins [list [$block findBTerm core_rst_n] [$block findBTerm core_clk]]
place_pins_in_span $core_pins M5 south [expr {$die_center_x - 4.0}] [expr {$die_center_x + 4.0}]

set fabric_pins [list [$block findBTerm fabric_clk] [$block findBTerm fabric_rst_n]]
foreach bus {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp irq} {
  lappend fabric_pins {*}[bus_bits $bus]
}
place_pins_in_span $fabric_pins M5 south [expr {$die_center_x + 12.0}] [expr {$die_width - 8.0}]

if {[llength [unplaced_ports]]} {
  utl::error FLW 970 "Ports left unplaced: [unplaced_ports]"
}

macro_report page_channel
macro_report combiner
macro_report thermal_droop_sensor
