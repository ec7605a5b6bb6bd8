# Mean clock arrival of each level's registers in flat timing, against the
# mean of all registers (clock gates left out) that the port budgets count from. A measurement for
# run records, not a check.
#   FLAT_CORNER=SS|FF sta -no_init -exit scripts/flat_clock_groups.tcl
set ::flat_timing_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set_propagated_clock [all_clocks]

# ARRIVALS
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set groups [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  regexp {^(u_page_channel_\d|u_combiner)/} $name -> group
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "flat_clock_groups: FAIL (no arrival at $name)"
    exit 1
  }
  dict lappend groups $group $arrival
}
if {[dict size $groups] != 6} {
  puts "flat_clock_groups: FAIL (found the groups [dict keys $groups], not the top and five partitions)"
  exit 1
}

set all {}
dict for {group values} $groups {
  lappend all {*}$values
}
set engine_mean [mean $all]
puts [format "%s core_clk: %d registers, mean arrival %.1f ps" $corner [llength $all] $engine_mean]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "%-18s %5d registers  mean %6.1f ps (%+6.1f)  min %6.1f  max %6.1f" $group [llength $values] \
    [mean $values] [expr {[mean $values] - $engine_mean}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
