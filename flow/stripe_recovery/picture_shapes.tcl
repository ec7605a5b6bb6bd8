read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set shapes [open $::env(PICTURE_SHAPES) w]

proc put_box {kind name x1 y1 x2 y2} {
  global shapes dbu
  puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

set die [$block getDieArea]
put_box die [$block getName] [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# PARTITION DATABASES
# The top holds the partitions as abstracts, so their macros come from each
# partition's own routed database. A database whose die differs from the
# abstract's size is from another run and would put the macros in the wrong
# place.
set partitions {}
foreach {name path} $::env(PICTURE_PARTITION_DBS) {
  if {![file readable $path]} {
    utl::error FLW 956 "No database $path for $name"
  }
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $path
  set partition [[$partition_db getChip] getBlock]
  set master [[ord::get_db] findMaster $name]
  set partition_die [$partition getDieArea]
  set scale [expr {double($dbu) / [$partition getDbUnitsPerMicron]}]
  if {$master eq "NULL"} {
    utl::error FLW 957 "The top has no master $name for $path"
  }
  if {round([$partition_die dx] * $scale) != [$master getWidth] || round([$partition_die dy] * $scale) != [$master getHeight]} {
    utl::error FLW 958 "$path has a die of [$partition_die dx] x [$partition_die dy], the abstract $name is [$master getWidth] x [$master getHeight]"
  }
  dict set partitions $name [list $partition $scale]
}

# BLOCK INSTANCES
# A block without a database of its own is the sensor's black box. Only points
# go through dbTransform from Tcl, so each macro is mapped by two opposite
# corners.
set corner [odb::new_Point 0 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $partitions [$master getName]]} {
    put_box sensor [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  put_box partition [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

  lassign [dict get $partitions [$master getName]] partition scale
  set transform [$inst getTransform]
  set partition_die [$partition getDieArea]
  foreach macro [$partition getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set macro_box [$macro getBBox]
    set xs {}
    set ys {}
    foreach {x y} [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]] {
      $corner setX [expr {round(($x - [$partition_die xMin]) * $scale)}]
      $corner setY [expr {round(($y - [$partition_die yMin]) * $scale)}]
      $transform apply $corner
      lappend xs [$corner getX]
      lappend ys [$corner getY]
    }
    put_box macro [$inst getName]/[$macro getName] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  }
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [$inst getBBox]
    put_box halo [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  put_box blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# TOP CELLS
# Fill and tap cells are left out, so that the marks show where the logic sits.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "cell"}]
  put_box $kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SPARE ISLANDS
# An island is every cell on its tie net, framed 1.5 um wider.
set frame [expr {round(1.5 * $dbu)}]
foreach net [$block getNets] {
  if {![regexp {^spare_(.+)_tie_lo$} [$net getName] -> island]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  put_box island $island [expr {[tcl::mathfunc::min {*}$xs] - $frame}] [expr {[tcl::mathfunc::min {*}$ys] - $frame}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $frame}] [expr {[tcl::mathfunc::max {*}$ys] + $frame}]
}

# ROUTING
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach layer_name $::env(PICTURE_ROUTING_LAYERS) {
  set layer [$tech findLayer $layer_name]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          put_box supply $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          put_box wire $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

close $shapes
