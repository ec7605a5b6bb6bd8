# Report of the cell area near the west edge of a partition, and of how far
# each port buffer stands from its pin. A measurement, not a check: it prints
# figures for a run record and fails only when it cannot read its input.
#   EDGE_ODB=path/to/3_place.odb openroad -no_init -exit scripts/edge_fill.tcl
source [file join [file dirname [info script]] .. flow lib common.tcl]

if {![info exists ::env(EDGE_ODB)] || ![file exists $::env(EDGE_ODB)]} {
  puts stderr "edge_fill: EDGE_ODB not set or missing"
  exit 1
}
read_db $::env(EDGE_ODB)
set block [ord::get_db_block]

# Boxes in um: name x0 y0 x1 y1
set boxes {
  {north-west 0 34 10 45.9}
  {west-middle 0 20 10 30}
  {south-west 0 0 10 10}
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

foreach box $boxes {
  lassign $box name x0 y0 x1 y1
  set area 0.0
  array unset count
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    set name_m [$master getName]
    if {[string match TAPCELL* $name_m] || [string match FILLER* $name_m] || [string match DECAP* $name_m]} {
      continue
    }
    set b [$inst getBBox]
    set dx [overlap [um [$b xMin]] [um [$b xMax]] $x0 $x1]
    set dy [overlap [um [$b yMin]] [um [$b yMax]] $y0 $y1]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
      regsub {_ASAP7.*} $name_m {} short
      incr count($short)
    }
  }
  set total [expr {($x1 - $x0) * ($y1 - $y0)}]
  set top {}
  foreach key [array names count] {
    lappend top [list $key $count($key)]
  }
  set top [lrange [lsort -integer -decreasing -index 1 $top] 0 3]
  puts [format "box %-12s x %g-%g y %g-%g: cell area %.1f of %.1f um2 (%.0f%%) %s" \
    $name $x0 $x1 $y0 $y1 $area $total [expr {100.0 * $area / $total}] $top]
}

# Port buffers by distance from their pins
set far {}
set buckets {0 0 0 0}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  incr ports
  lassign [bterm_center $bterm] px py
  lassign [inst_center $buffer] x y
  set d [um [expr {hypot($x - $px, $y - $py)}]]
  set i [expr {$d <= 2 ? 0 : ($d <= 10 ? 1 : ($d <= 30 ? 2 : 3))}]
  lset buckets $i [expr {[lindex $buckets $i] + 1}]
}
puts [format "port buffers: %d; within 2 um %d, 2-10 um %d, 10-30 um %d, over 30 um %d" \
  $ports {*}$buckets]
if {$ports == 0} {
  puts stderr "edge_fill: no port buffers found"
  exit 1
}
