# UNITS AND PLACES

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slew repair of the flow, with a longest wire where LONG_WIRE_UM is set.
proc repair_long_wires {} {
  if {![env_var_exists_and_non_empty LONG_WIRE_UM]} {
    repair_design_helper
    return
  }
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin 0 \
    -max_wire_length $::env(LONG_WIRE_UM)
}

foreach part {scan pins macros clock ports} {
  source [file join [file dirname [info script]] $part.tcl]
}
