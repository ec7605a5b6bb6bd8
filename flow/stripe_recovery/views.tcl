source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner is loaded per session. With several loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the chip.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 995 "Timing views are written one corner a session, got CORNERS = $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model is written in functional mode, with scan_en and test_mode held low
# as at sign-off. The ports' driving cells are left out, because
# write_timing_model would count them into every arc, the clock ports' into
# every setup and hold time.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(SIGNOFF_MODE)
set ::env(HANDOFF_VIEWS) 1
set ::clock_tree_built 1
source $::env(TOP_SDC)

# TIMING MODEL
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] \
  -cell_name [current_design] $::env(VIEW_LIB)

# INSERTION DELAYS
# The model's insertion delays leave out the partitions' own trees (241 to
# 297 ps for core_clk at SS, against 427 to 655 ps to the registers), and at FF
# its minimum came out above its maximum. Each clock pin gets the latency that
# report_clock_latency gives to every register instead, the partitions'
# internal trees included.
proc clock_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency
  set report [sta::redirect_string_end]
  set totals [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $report]
  if {[llength $totals] != 6} {
    utl::error FLW 996 "No rise and fall latency of $clock in:\n$report"
  }
  lassign $totals - rise_min rise_max - fall_min fall_max
  return [list $rise_min $fall_min $rise_max $fall_max]
}

set stream [open $::env(VIEW_LIB)]
set model [read $stream]
close $stream
foreach clock {core_clk fabric_clk} {
  set insertion [clock_insertion $clock]
  set start [string first "pin(\"$clock\")" $model]
  foreach value $insertion {
    regexp -start $start -indices {values\("([-0-9.]+)"\)} $model -> span
    set model [string replace $model {*}$span [format %.5f $value]]
    set start [lindex $span 1]
  }
  utl::info FLW 997 "$clock insertion delay $insertion ps (min rise, fall, max rise, fall)"
}
set stream [open $::env(VIEW_LIB) w]
puts -nonewline $stream $model
close $stream

# DERATES
# write_timing_model leaves the SDC's derates out, so they are added to the
# model's setup and hold arcs (flow/lib/view_derate.tcl), and the changes are
# written beside it. The chip derates the model's delay arcs as cell delays.
source $::env(PROJECT_ROOT)/flow/lib/view_derate.tcl
set deltas [view_derate_deltas]
view_write_deltas [file rootname $::env(VIEW_LIB)].derate $deltas
view_derate_liberty $::env(VIEW_LIB) $deltas
