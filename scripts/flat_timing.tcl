proc give_up {text} {
  puts "flat_timing: FAIL ($text)"
  exit 1
}

# ARGUMENTS
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "usage: FLAT_CORNER=SS|FF FLAT_MODE=func|shift \[FLAT_SIGNOFF=build/signoff\] sta -no_init -exit scripts/flat_timing.tcl"
  puts "       FLAT_NETLIST_level and FLAT_SPEF_level replace the sign-off run's final.v and CORNER.spef of a level."
  give_up "corner $corner, mode $mode"
}
puts "flat_timing: corner $corner, mode $mode"

# FILES
# Each level's netlist and parasitics from its sign-off run.
set levels {stripe_recovery page_channel combiner}
set missing {}
foreach level $levels {
  set netlist($level) $signoff_dir/$level/layout/final.v
  set spef($level) $signoff_dir/$level/parasitics/$corner.spef
  if {[info exists ::env(FLAT_NETLIST_$level)]} {
    set netlist($level) $::env(FLAT_NETLIST_$level)
  }
  if {[info exists ::env(FLAT_SPEF_$level)]} {
    set spef($level) $::env(FLAT_SPEF_$level)
  }
  foreach file [list $netlist($level) $spef($level)] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}

# The platform's own releases of each library, as its flow reads them.
set kit $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    lappend missing $library
  }
}
foreach file [list $kit/fakeregfile_128x64.lib $kit/fakeram_256x64.lib views/thermal_droop_sensor_[string tolower $corner].lib constraints/stripe_recovery.sdc] {
  if {[file readable $file]} {
    lappend libraries $file
  } else {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    puts "missing $file"
  }
  give_up "[llength $missing] files missing"
}

# DESIGN
# The store macros have a typical view only. The SDC derates them when the
# partitions' netlists are linked in.
foreach library [lrange $libraries 0 end-1] {
  read_liberty $library
}
foreach level {page_channel combiner stripe_recovery} {
  read_verilog $netlist($level)
}
if {![link_design stripe_recovery]} {
  give_up "stripe_recovery did not link"
}

# PARASITICS
read_spef $spef(stripe_recovery)
set instances {}
foreach level {page_channel combiner} {
  foreach cell [get_cells -filter "ref_name == $level" *] {
    read_spef -path [get_full_name $cell] $spef($level)
    lappend instances [get_full_name $cell]
  }
}
if {[llength $instances] != 5} {
  give_up "found [llength $instances] partition instances ($instances), not 5"
}
puts "partitions: $instances"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_all]} {
  give_up "no parasitic annotation report"
}

# Outputs that drive nothing, such as a half adder's unused sum, and unread
# ports have no parasitics to read, so only drivers with a load count.
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    give_up "unannotated driver $name not found"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated driver with a load: $name"
    }
  }
}
puts "unannotated drivers $unannotated_all, with a load $unannotated"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/stripe_recovery.sdc

# A measurement script that sources this one stops here, with the design loaded.
if {[info exists ::flat_timing_load_only]} {
  return
}

# SLACK
set failures [expr {$unannotated > 0}]
foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  set ok [expr {$worst >= 0}]
  incr failures [expr {!$ok}]
  puts [format "%-6s WNS %9.1f ps  TNS %11.1f ps  limit 0  margin %9.1f  %s" $check $worst $total $worst \
    [expr {$ok ? "pass" : "FAIL"}]]
}

# WORST PATHS
set paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
foreach path_delay {max min} {
  report_checks -path_delay $path_delay -group_path_count $paths -format end
  report_checks -path_delay $path_delay -fields {slew cap input_pins} -digits 1
}

if {$failures} {
  puts "flat_timing $corner $mode: FAIL"
  exit 1
}
puts "flat_timing $corner $mode: PASS"
