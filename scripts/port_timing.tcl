proc give_up {text} {
  puts "port_timing: FAIL ($text)"
  exit 1
}

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_corner [string toupper $corner]
set model_file $views/stripe_recovery_$corner.lib

# The constraints' load on every output, at which the model's clock-to-output
# tables are read.
set output_load 5.0

# PORT GROUPS
set groups {
  west_data   {west_data[*]}
  west_valid  {west_valid[*]}
  west_ready  {west_ready[*]}
  east_data   {east_data[*]}
  east_valid  {east_valid[*]}
  east_ready  {east_ready[*]}
  ahb_inputs  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  ahb_outputs {ahb_hreadyout ahb_hrdata[*] ahb_hresp}
  irq         {irq}
  scan_in     {scan_in[*]}
  scan_out    {scan_out[*]}
  scan_en     {scan_en test_mode}
}

# MODEL
# Setup and hold of each input, and clock-to-output of each output at the
# constraints' load, as write_timing_model gives them in the Liberty text.
proc interpolate {indices values load} {
  for {set i 1} {$i < [llength $indices] - 1 && [lindex $indices $i] < $load} {incr i} {}
  set x0 [lindex $indices $i-1]
  set x1 [lindex $indices $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

if {![file readable $model_file]} {
  give_up "no $model_file"
}
set stream [open $model_file]
set pin ""
set type ""
set table ""
set indices {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
    set indices {}
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> list]} {
    set indices [split [string map {" " ""} $list] ,]
  } elseif {[regexp {values\("([^"]+)"\)} $line -> list]} {
    set values [split [string map {" " ""} $list] ,]
    if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      lappend arcs($pin,$type) [lindex $values 0]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $table eq "cell_rise"} {
      set arcs($pin,$type) [lindex $values 0]
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      lappend arcs($pin,$type) [interpolate $indices $values $output_load]
    }
  }
}
close $stream

# FLAT DESIGN
# The same netlists, parasitics and constraints as flat timing, from the
# hand-off views.
set kit $flow_home/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram_256x64.lib
read_liberty $views/thermal_droop_sensor_$corner.lib
foreach level {page_channel combiner stripe_recovery} {
  read_verilog $views/netlist/$level.v
}
if {![link_design stripe_recovery]} {
  give_up "stripe_recovery did not link"
}
read_spef $views/spef/stripe_recovery_$corner.spef
foreach level {page_channel combiner} {
  foreach cell [get_cells -filter "ref_name == $level" *] {
    read_spef -path [get_full_name $cell] $views/spef/${level}_$corner.spef
  }
}
# The ports' driving cells are left out as in the model, whose clock pins
# count from the chip's own clock driver. PORT_TIMING_DRIVERS=1 keeps them, as
# flat timing does.
if {![info exists ::env(PORT_TIMING_DRIVERS)]} {
  set ::env(HANDOFF_VIEWS) 1
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/stripe_recovery.sdc

# FLAT FIGURES
# Each group's worst path, taken apart as write_timing_model takes apart its
# own: the data delay from the port against the capture clock's latency for an
# input, the arrival after the clock port's edge for an output. The group's
# ports share one budget, so the worst slack also gives the worst figure.
proc flat_figure {ports check} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set end [lindex [find_timing_paths -from $ports -path_delay $path_delay] 0]
  } else {
    set end [lindex [find_timing_paths -to $ports -path_delay $path_delay] 0]
  }
  if {$end eq "" || [$end is_unconstrained]} {
    return {}
  }
  set slack [expr {[$end slack] * 1e12}]
  if {$direction eq "input"} {
    set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
    set clock [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set figure [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
  } else {
    set figure [expr {[$end data_arrival_time] * 1e12}]
  }
  return [list $figure $slack]
}

proc model_figure {ports check} {
  set figures {}
  set direction [get_property [lindex $ports 0] direction]
  foreach port $ports {
    set type [expr {$direction eq "output" ? "rising_edge" : "${check}_rising"}]
    if {[info exists ::arcs([get_name $port],$type)]} {
      lappend figures {*}$::arcs([get_name $port],$type)
    }
  }
  if {![llength $figures]} {
    return {}
  }
  if {$direction eq "output" && $check eq "hold"} {
    return [tcl::mathfunc::min {*}$figures]
  }
  return [tcl::mathfunc::max {*}$figures]
}

# CLOCK INSERTION
# The rising edge's latency to the earliest and the latest register.
proc flat_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock
  set report [sta::redirect_string_end]
  if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $report -> early late]} {
    give_up "no latency of $clock"
  }
  return [list $early $late]
}

# TABLE
# Rows are gathered and printed at the end, clear of the tool's warnings.
proc cell {value} {
  return [expr {$value eq "" ? "none" : [format %.0f $value]}]
}
proc row {name label model flat slack} {
  set difference [expr {$model ne "" && $flat ne "" ? $model - $flat : ""}]
  lappend ::rows "   * - ``$name``" "     - $label"
  foreach value [list $model $flat $difference $slack] {
    lappend ::rows "     - [cell $value]"
  }
}

set rows {}
foreach clock {core_clk fabric_clk} {
  lassign [flat_insertion $clock] early late
  row $clock "insertion, earliest" $arcs($clock,min_clock_tree_path) $early ""
  row $clock "insertion, latest" $arcs($clock,max_clock_tree_path) $late ""
}
foreach {name patterns} $groups {
  set ports [get_ports $patterns]
  set direction [get_property [lindex $ports 0] direction]
  foreach check {setup hold} {
    set label $check
    if {$direction eq "output"} {
      set label [expr {$check eq "setup" ? "clock to output, max" : "clock to output, min"}]
    }
    lassign [flat_figure $ports $check] flat slack
    row $name $label [model_figure $ports $check] $flat $slack
  }
}

set drivers [expr {[info exists ::env(PORT_TIMING_DRIVERS)] ? "with" : "without"}]
puts ".. list-table:: Ports at $kit_corner in func mode, $drivers driving cells (ps)"
puts "   :header-rows: 1"
puts ""
puts "   * - Ports"
foreach heading {Figure Model Flat Difference "Flat slack"} {
  puts "     - $heading"
}
puts [join $rows \n]
