# DERATES IN THE TIMING VIEWS
# write_timing_model leaves the SDC's set_timing_derate out of every arc: a
# view written with and without the derates is the same file. The level above
# derates the view's delay arcs itself, as cell delays (run T17 read page
# channel 1's east_valid arc at 570.15 ps where the view gives 542 to 550 ps),
# but not its setup and hold arcs, which are timing checks. Those then stand
# as if the block had no on-chip variation inside: east_ready's setup arc was
# 28.8 ps short at the slow corner (run P14). These procedures measure, for
# every data input, what the derates change, and add that to the view's checks:
#
#   setup and recovery arcs   + change of (data delay from the port
#                               - capture clock delay + setup time)
#   hold and removal arcs     + change of (capture clock delay + hold time
#                               - data delay from the port)
#
# The data delay counts from the port, so the clock arrival at the register
# that the SDC's port budgets reference (-reference_pin) is left out: the level
# above brings its own launch clock. On P14 at the slow corner, east_ready's
# slack fell by 42.6 ps under the derates, of which 13.8 ps was that reference.
#
# Each figure is that of the port's worst path, so a port's arcs move by one
# amount for rise and fall. Delay and transition arcs stay as written.

# Figures of each data input's worst paths in seconds, with the derates as
# they stand: {setup hold}, each {data_delay clock_delay margin}, or "" where
# there is no such path.
proc view_port_figures {} {
  set figures [dict create]
  foreach port [all_inputs -no_clocks] {
    set setup [view_worst -from $port -path_delay max]
    set hold [view_worst -from $port -path_delay min]
    if {$setup ne "" || $hold ne ""} {
      dict set figures [get_full_name $port] [list $setup $hold]
    }
  }
  return $figures
}

# The figures of the worst constrained path end, read at once, since path ends
# are freed by the next search. The data delay counts from the arrival at the
# port, the input delay and its reference clock left out.
proc view_worst {args} {
  foreach path_end [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set start [[$path_end path] start_path]
    return [list [expr {[$path_end data_arrival_time] - [$start arrival]}] \
      [$path_end target_clk_delay] [$path_end margin]]
  }
  return ""
}

# Changes in ps that the derates make to each input's checks: a dict of
# port -> {setup hold}, "" where a check has no path. The derates are taken
# off the design at the end; write the view and every figure that needs them
# first.
proc view_derate_deltas {} {
  set derated [view_port_figures]
  unset_timing_derate
  set plain [view_port_figures]
  set deltas [dict create]
  dict for {port figure} $derated {
    if {![dict exists $plain $port]} {
      utl::error FLW 972 "Port $port has a path with derates and none without"
    }
    lassign $figure setup hold
    lassign [dict get $plain $port] plain_setup plain_hold
    dict set deltas $port [list [view_check_delta $setup $plain_setup setup] \
      [view_check_delta $hold $plain_hold hold]]
  }
  return $deltas
}

# Change of a setup or hold constraint, from {data_delay clock_delay margin}.
proc view_check_delta {derated plain check} {
  if {$derated eq "" || $plain eq ""} {
    return ""
  }
  lassign $derated data clock margin
  lassign $plain plain_data plain_clock plain_margin
  set data [expr {$data - $plain_data}]
  set clock [expr {$clock - $plain_clock}]
  set margin [expr {$margin - $plain_margin}]
  if {$check eq "setup"} {
    return [expr {($data - $clock + $margin) * 1e12}]
  }
  return [expr {($clock + $margin - $data) * 1e12}]
}

# Rewrites the Liberty file in place.
proc view_derate_liberty {path deltas} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream

  set pin ""
  set timing_type ""
  set table ""
  set changed [dict create setup 0 hold 0]
  set largest [dict create setup 0.0 hold 0.0]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set timing_type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> timing_type]} {
    } elseif {[regexp {^\s*([a-z_]+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
              && [dict exists $deltas $pin] && $table in {rise_constraint fall_constraint}} {
      lassign [dict get $deltas $pin] setup hold
      set kind ""
      set delta ""
      if {[string match setup_* $timing_type] || [string match recovery_* $timing_type]} {
        set kind setup
        set delta $setup
      } elseif {[string match hold_* $timing_type] || [string match removal_* $timing_type]} {
        set kind hold
        set delta $hold
      }
      if {$kind ne "" && $delta ne ""} {
        set values [lmap value [split $numbers ,] {
          format %.5f [expr {[string trim $value] + $delta}]
        }]
        set line "$head[join $values ,]$tail"
        dict incr changed $kind
        if {abs($delta) > abs([dict get $largest $kind])} {
          dict set largest $kind $delta
        }
      }
    }
    lappend result $line
  }
  set stream [open $path w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
  dict for {kind count} $changed {
    utl::info FLW 973 [format "%s: %d %s tables moved by the derates, the largest by %.1f ps" \
      [file tail $path] $count $kind [dict get $largest $kind]]
  }
  return $changed
}

# Writes the changes beside the view, one port a line, for the records.
proc view_write_deltas {path deltas} {
  set stream [open $path w]
  puts $stream "# port\tsetup_ps\thold_ps (written by flow/lib/view_derate.tcl)"
  dict for {port delta} $deltas {
    puts $stream [join [concat [list $port] [lmap value $delta {
      expr {$value eq "" ? "-" : [format %.2f $value]}
    }]] \t]
  }
  close $stream
}
