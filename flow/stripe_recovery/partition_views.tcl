source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner is loaded per session. With several loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 990 "Partition views are written one corner a session, got CORNERS = $view_corner"
}
set suffix [dict get {slow slow typical typ fast fast} $view_corner]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE AND PARASITICS
# The routed database comes with its extracted SPEF. An earlier database, used
# while the partition is still being routed, gets placement estimates.
set source_db $::env(RESULTS_DIR)/6_final.odb
if {[env_var_exists_and_non_empty VIEW_SOURCE]} {
  set source_db $::env(VIEW_SOURCE)
}
set view_dir $::env(RESULTS_DIR)
if {[env_var_exists_and_non_empty VIEW_DIR]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

read_db $source_db
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $source_db].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The SDC is read without the ports' driving cells, which write_timing_model
# would count into every arc. The scan enable stays free, so that the shift
# arcs into the scan data pins are kept for the top's shift mode.
set ::clock_tree_built 1
set ::env(NO_DRIVING_CELLS) 1
source $::env(PARTITION_SDC)
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$suffix $view_dir/${design}_$suffix.lib

# MEAN INSERTION DELAY
# The view states only the shortest and longest clock paths. The top balances
# each partition's mean register against its own registers, so the mean goes
# into a file of its own beside the view.
set stream [open $view_dir/${design}_$suffix.clock w]
puts $stream [format "mean_insertion_ps %.2f" [mean_clock_arrival [lindex [all_clocks] 0]]]
close $stream

# DERATES
# write_timing_model leaves the SDC's derates out, so they are added to the
# view's setup and hold arcs afterwards (flow/lib/view_derate.tcl); the
# changes go beside the view. This takes the derates off the design, so it comes after every figure
# that needs them.
source $::env(PROJECT_ROOT)/flow/lib/view_derate.tcl
set deltas [view_derate_deltas]
view_write_deltas $view_dir/${design}_$suffix.derate $deltas
view_derate_liberty $view_dir/${design}_$suffix.lib $deltas

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # ROUTING VIEW
  # The top reads a copy without the M6 obstruction and blocks M6 over each
  # partition with a routing obstruction of its own. FastRoute takes a block's
  # obstruction on M6 as blocking M7 above it as well, and M7 is the only layer
  # on which the top crosses a partition.
  set stream [open $view_dir/$design.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set routing_view {}
  set in_obstructions 0
  set skip 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $word eq "LAYER"} {
      set skip [expr {[lindex [string trim $line] 1] eq "M6"}]
    } elseif {$in_obstructions && $word eq "END"} {
      set in_obstructions 0
      set skip 0
    }
    if {!$skip} {
      lappend routing_view $line
    }
  }
  set stream [open $view_dir/${design}_routing.lef w]
  puts -nonewline $stream [join $routing_view "\n"]
  close $stream
}
utl::info FLW 991 "Wrote the $view_corner view of $design from [file tail $source_db] to $view_dir"
