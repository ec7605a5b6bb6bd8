global vdda_strap_box vdda_bar_box pdn_blockages sensor_name bumps pad

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set vdda [$block findNet VDDA]
set sensor [$block findInst $sensor_name]

# BLOCKAGES
foreach obstruction $pdn_blockages {
  odb::dbObstruction_destroy $obstruction
}

# VIA ARRAYS
# Cuts fill the overlap of two shapes on a fixed pitch, one cut width inside
# its edges. The pitches keep the deck's cut spacing on V7 and V8.
proc via_array {swire via_name box pitch} {
  set via [[ord::get_db_tech] findVia $via_name]
  lassign $box x1 y1 x2 y2
  set margin [dbu 0.06]
  set step [dbu $pitch]
  set count 0
  for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $step} {
    for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $step} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}

proc in_dbu {box} {
  return [lmap value $box {dbu $value}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# ROUTE
set swire [odb::dbSWire_create $vdda ROUTED]
set strap [in_dbu $vdda_strap_box]
set bar [in_dbu $vdda_bar_box]
odb::dbSBox_create $swire [$tech findLayer M9] {*}$strap STRIPE
odb::dbSBox_create $swire [$tech findLayer M8] {*}$bar STRIPE

set pin_box [[$sensor findITerm VDDA] getBBox]
set pin [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]

set upper_cuts [via_array $swire VIA89 [overlap $strap $bar] 0.114]
set lower_cuts [via_array $swire VIA78 [overlap $bar $pin] 0.078]

utl::info FLW 979 [format "VDDA route: M9 strap %.1f um, M8 bar %.1f um, %d V8 and %d V7 cuts" \
  [um [expr {[lindex $strap 3] - [lindex $strap 1]}]] [um [expr {[lindex $bar 2] - [lindex $bar 0]}]] \
  $upper_cuts $lower_cuts]

# BUMP SOURCES
# A pad feeds every M9 strap of its rail that it covers, along the whole of
# its 16 um. Each strap under a pad gets a source point every 2 um over that
# length, which the sign-off configuration takes as the power sources.
set source_step 2.0
set sources {}
foreach bump $bumps {
  lassign $bump site array_net net x y
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($middle - $x) > $pad / 2 || [dbu $y] < [$box yMin] || [dbu $y] > [$box yMax]} {
        continue
      }
      set half_width [expr {[um [$box getDX]] / 2}]
      set low [expr {max($y - $pad / 2, [um [$box yMin]]) + $half_width}]
      set high [expr {min($y + $pad / 2, [um [$box yMax]]) - $half_width}]
      for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $source_step}]} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle $point]
      }
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 980 "Bump $site reaches no M9 strap of $net"
  }
}
set stream [open $::env(RESULTS_DIR)/bump_sources.toml w]
dict for {net points} $sources {
  puts $stream "sources.$net = \[[join $points {, }]\]"
}
close $stream
