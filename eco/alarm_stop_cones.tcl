source $::env(SCRIPTS_DIR)/util.tcl

# CONES OF THE PATCHED NETLIST
# Reads the synthesized netlist of the patched RTL and writes, for each point
# whose function the ECO changes, its combinational fan-in cone. A cone stops
# at register and macro outputs and at input ports, which keep their names in
# the released database. Gate and net names of a new synthesis match nothing
# there, so every gate of a cone is taken over whole.
read_db $::env(ECO_SYNTH_ODB)
set block [ord::get_db_block]

proc is_boundary_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return ""
}

set ::cone_cells {}
set ::boundaries {}

proc trace_cone {net} {
  set source [net_source $net]
  if {$source eq ""} {
    utl::error FLW 960 "Net [$net getName] of the patched netlist has no driver"
  }
  if {[lindex $source 0] eq "port"} {
    dict set ::boundaries [$net getName] $source
    return
  }
  set inst [lindex $source 1]
  if {[is_boundary_cell $inst]} {
    dict set ::boundaries [$net getName] [list pin [$inst getName] [lindex $source 2]]
    return
  }
  if {[dict exists $::cone_cells [$inst getName]]} {
    return
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
  }
  dict set ::cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      trace_cone [$iterm getNet]
    }
  }
}

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [is_boundary_cell $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "[llength $found] registers match $pattern in the patched netlist"
  }
  return [lindex $found 0]
}

# ENDPOINTS
set endpoints {}
foreach {kind pattern} {changed u_ahb_registers.stop_request* new u_ahb_registers.stop_on_alarm*} {
  set register [find_register $pattern]
  set data_net [[$register findITerm D] getNet]
  trace_cone $data_net
  lappend endpoints [list $kind [$register getName] [[$register getMaster] getName] [$data_net getName]]
}

set port [$block findBTerm {ahb_hrdata[31]}]
set port_net [$port getNet]
trace_cone $port_net
lappend endpoints [list port [$port getName] "" [$port_net getName]]

# CONE FILE
set stream [open $::env(ECO_CONES) w]
puts $stream "set eco_endpoints [list $endpoints]"
puts $stream "set eco_cone_cells [list $::cone_cells]"
puts $stream "set eco_boundaries [list $::boundaries]"
close $stream

set counts {}
dict for {name entry} $::cone_cells {
  dict incr counts [lindex $entry 0]
}
utl::info FLW 962 "Cones: [dict size $::cone_cells] cells, [dict size $::boundaries] boundary nets"
dict for {master count} $counts {
  puts [format "  %-28s %d" $master $count]
}
dict for {net source} $::boundaries {
  puts "  boundary $net <- $source"
}
