proc give_up {text} {
  puts "read_views: FAIL ($text)"
  exit 1
}

set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
foreach file [list stripe_recovery.lef thermal_droop_sensor.lef stripe_recovery_$corner.lib thermal_droop_sensor_$corner.lib] {
  if {![file readable $views/$file]} {
    give_up "no $views/$file"
  }
}

# ABSTRACTS
read_lef $::env(TECH_LEF)
read_lef $views/stripe_recovery.lef
read_lef $views/thermal_droop_sensor.lef

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# Signal pins as "side layer" and supply pins as "name layer", each with its
# count, and the obstructed layers that cover the whole outline.
proc abstract {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    give_up "no LEF macro $name"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set signals {}
  set supplies {}
  set names {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$term getSigType] in {POWER GROUND}} {
          dict incr supplies "[$term getName] $layer"
          continue
        }
        set side inside
        if {[$box xMin] == 0} {set side west}
        if {[$box xMax] == $width} {set side east}
        if {[$box yMin] == 0} {set side south}
        if {[$box yMax] == $height} {set side north}
        dict incr signals "$side $layer"
      }
    }
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  puts "read_views: $name [um $width] x [um $height] um, [llength $names] signal pins"
  puts "read_views: $name signal pins $signals"
  puts "read_views: $name supply pins $supplies"
  puts "read_views: $name obstructed over the outline $covered"
  return [dict create width [um $width] height [um $height] names [lsort $names] \
    signals $signals supplies $supplies covered $covered]
}

set engine [abstract stripe_recovery]
set sensor [abstract thermal_droop_sensor]

set failures {}
foreach {key layers} {signals {M4 M5} supplies {M8 M9}} {
  dict for {place count} [dict get $engine $key] {
    if {[lindex $place 1] ni $layers || [lindex $place 0] eq "inside"} {
      lappend failures "engine $key at $place"
    }
  }
}
if {[dict get $engine covered] ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend failures "engine obstructions [dict get $engine covered]"
}
foreach name {VDD VSS} {
  if {![dict exists [dict get $engine supplies] "$name M9"]} {
    lappend failures "engine $name without M9 pin"
  }
}

# The sensor sheet: 14 x 10 um, M1 to M6 blocked, VDDA on M7.
if {[dict get $sensor width] != 14.0 || [dict get $sensor height] != 10.0} {
  lappend failures "sensor outline"
}
if {[dict get $sensor covered] ne {M1 M2 M3 M4 M5 M6}} {
  lappend failures "sensor obstructions [dict get $sensor covered]"
}
if {[dict keys [dict get $sensor supplies]] ne {{VDDA M7} {VSS M7}}} {
  lappend failures "sensor supply pins [dict get $sensor supplies]"
}

# TIMING MODELS
# Every signal pin of each abstract has its Liberty pin, and no other.
proc liberty_bits {library name} {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || [[$cell liberty_library] name] ne $library} {
    give_up "no cell $name in library $library"
  }
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] bus_name]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      lappend bits [$port bus_name]
    }
  }
  $ports finish
  return [lsort $bits]
}

foreach {name abstract} [list stripe_recovery $engine thermal_droop_sensor $sensor] {
  read_liberty $views/${name}_$corner.lib
  set bits [liberty_bits ${name}_$corner $name]
  puts "read_views: ${name}_$corner.lib [llength $bits] signal pins"
  if {$bits ne [dict get $abstract names]} {
    lappend failures "${name}_$corner.lib pins differ from the LEF"
  }
}

# SENSOR FIGURES
# The sensor alone, on an ideal 10 ns clock, gives its setup and hold times
# and the settling of its outputs.
set wrapper $views/sensor_sheet.v
set stream [open $wrapper w]
puts $stream "module sensor_sheet(clk, enable, valid);"
puts $stream "  input clk;"
puts $stream "  input enable;"
puts $stream "  output valid;"
puts $stream "  thermal_droop_sensor u_sensor(.clk(clk), .enable(enable), .valid(valid));"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design sensor_sheet
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports enable]
set_output_delay 0 -clock clk [get_ports valid]

# A path end lasts only until the next search.
set path [lindex [find_timing_paths -to [get_pins u_sensor/enable] -path_delay max] 0]
set setup [expr {[$path margin] * 1e12}]
set path [lindex [find_timing_paths -to [get_pins u_sensor/enable] -path_delay min] 0]
set hold [expr {[$path margin] * 1e12}]
set path [lindex [find_timing_paths -to [get_ports valid] -path_delay max] 0]
set settle [expr {[$path data_arrival_time] * 1e12}]

sta::redirect_string_begin
report_power
set power [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  give_up "no power report of the sensor"
}
set supply [expr {$leakage * 1e3}]
puts [format "read_views: sensor %s setup %.0f ps, hold %.0f ps, outputs settle %.0f ps after clk, VDDA %.2f mW" \
  $corner $setup $hold $settle $supply]
if {round($setup) != 400 || round($hold) != 100 || round($settle) > 1200 || abs($supply - 0.42) > 0.005} {
  lappend failures "sensor figures at $corner"
}

if {[llength $failures]} {
  give_up [join $failures ", "]
}
puts "read_views $corner: PASS"
