# Report of the partitions' register clock against the top's own registers, at
# the one corner loaded (CORNERS), on a top database with global or detailed
# routes. A measurement for run records, not a check. A partition's registers
# are taken at its clock pin plus the insertion delay that its view states.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 981 "partition_lag: load one corner, got $::env(CORNERS)"
}
read_db $::env(LAG_ODB)
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(LAG_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set source "extracted"
} elseif {[llength [[ord::get_db_block] getNets]] && ![catch {estimate_parasitics -global_routing}]} {
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement"
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc view_insertion {master} {
  foreach lib [sta::liberty_library_iterator_list] {}
  return ""
}
set libs [expr {$::env(CORNERS) eq "fast" ? [split $::env(FAST_LIB_FILES)] : [split $::env(SLOW_LIB_FILES)]}]
proc insertion {master libs} {
  foreach lib $libs {
    if {![string match "*/${master}_*.lib" $lib]} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      return $delay
    }
  }
  error "no insertion delay for $master"
}
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "corner %s, %s: %d top core registers, mean clock %.1f ps" $::env(CORNERS) $source [llength $arrivals] $mean]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {page_channel combiner}} {
    continue
  }
  set name [$inst getName]
  set pin [get_property [get_pins $name/clk] arrival_max_rise]
  set ins [insertion $master $libs]
  puts [format "%-18s clock pin %.1f + insertion %.1f = %.1f ps, %+.1f ps from the top's mean" \
    $name $pin $ins [expr {$pin + $ins}] [expr {$pin + $ins - $mean}]]
}
