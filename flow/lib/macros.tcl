# MACRO PLACEMENT

# Instances of a macro master whose names match a pattern, sorted by name.
proc macro_insts {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

# Two macros whose pins are on their west edge, mirrored so that the pin edges
# face each other across a channel. x and y give the lower left corner of the pair.
proc place_macro_pair {master left right x y channel} {
  lassign [macro_size $master] width
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# Partial placement blockage, in microns, that keeps room for later buffers.
proc reserve_area {x1 y1 x2 y2 max_density} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setMaxDensity $max_density
  return $blockage
}

proc macro_report {master} {
  foreach name [macro_insts $master] {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    utl::info FLW 920 [format "%s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# The detailed placer takes a partial blockage for a full one, so the reserved
# areas are released once global placement has kept them sparse.
proc release_reserved_areas {} {
  set block [ord::get_db_block]
  set released 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  utl::info FLW 921 "Released $released reserved areas"
}
