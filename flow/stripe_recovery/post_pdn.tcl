source $::env(PROJECT_ROOT)/flow/stripe_recovery/vdda.tcl

# CHANNEL CHECK
# A strap off the grid's pitch and off the planned channel straps comes from
# pdngen's channel repair, whose track is not reproducible.
set block [ord::get_db_block]
lassign $::m6_grid core_y pitch width clearance
set planned {}
foreach {net first} [list VSS $::m6_offset VDD [expr {$::m6_offset + $width + $::m6_spacing}]] {
  dict set planned $net [list $first]
}
set strap_count 0
set found {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      incr strap_count
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set on_grid 0
      set phase [expr {fmod($y - $core_y - [lindex [dict get $planned $net] 0], $pitch)}]
      if {abs($phase) < 1e-6 || abs($phase - $pitch) < 1e-6} {
        set on_grid 1
      }
      foreach added $::pdn_channel_straps {
        lassign $added added_net added_y
        if {$added_net eq $net && abs($added_y - $y) < 1e-6} {
          set on_grid 1
        }
      }
      if {!$on_grid} {
        utl::error FLW 906 [format "%s M6 strap at y = %.3f um is off the planned places (channel repair)" $net $y]
      }
      dict lappend found $net $y
    }
  }
}
if {$strap_count == 0} {
  utl::error FLW 907 "No M6 straps of VDD or VSS to check"
}
foreach channel $::pdn_channels {
  lassign $channel lower_name upper_name x1 low x2 high
  foreach net {VDD VSS} {
    set inside 0
    foreach y [dict get $found $net] {
      if {$y - $width / 2 >= $low && $y + $width / 2 <= $high} {
        incr inside
      }
    }
    if {!$inside} {
      utl::error FLW 908 [format "No %s M6 strap in the channel between %s and %s (%.3f to %.3f um)" \
        $net $lower_name $upper_name $low $high]
    }
  }
}
utl::info FLW 909 [format "M6 straps: %d, all on the grid or planned; %d channels hold both rails, %d channel straps added" \
  $strap_count [llength $::pdn_channels] [llength $::pdn_channel_straps]]
