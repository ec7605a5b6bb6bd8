set failures 0
set clock_ports {core_clk fabric_clk}
set depth_limit 64

proc result {name ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-44s %s  %s" $name $text [expr {$ok ? "pass" : "FAIL"}]]
}

proc give_up {text} {
  puts "check_spare_clocks: FAIL ($text)"
  exit 1
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Port at the root of a clock pin's net, and the number of buffers and
# inverters on the way, or an error that names the first other driver.
proc clock_root {iterm} {
  global depth_limit
  set net [$iterm getNet]
  set passed {}
  while {1} {
    if {$net eq "NULL"} {
      error "no net at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [llength $passed]]
    }
    set drivers [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}]
    if {[llength $drivers] != 1} {
      error "[llength $drivers] drivers on [$net getName]"
    }
    set iterm [lindex $drivers 0]
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "[$net getName] driven by [$driver getName] ($master)"
    }
    if {[$driver getName] in $passed} {
      error "loop through [$driver getName]"
    }
    lappend passed [$driver getName]
    if {[llength $passed] > $depth_limit} {
      error "more than $depth_limit levels"
    }
    set iterm [lindex [lmap candidate [$driver getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}] 0]
    set net [$iterm getNet]
  }
}

# DATABASE
if {![info exists ::env(CHECK_ODB)]} {
  puts "usage: CHECK_ODB=database.odb openroad -no_init -exit scripts/check_spare_clocks.tcl"
  give_up "CHECK_ODB is not set"
}
if {![file readable $::env(CHECK_ODB)]} {
  give_up "no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(CHECK_ODB) holds no block"
}
puts "check_spare_clocks: [$block getName] from $::env(CHECK_ODB)"

# SPARE CELLS
set flops {}
set gates {}
set ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match TIE* $master]} {
    lappend ties $inst
  } else {
    lappend gates $inst
  }
}

# FLOP CLOCKS
# A flop named *_core or *_fabric must reach that clock's port.
set traced 0
foreach name [lsort [lmap inst $flops {$inst getName}]] {
  set inst [$block findInst $name]
  set wanted $clock_ports
  if {[regexp {_(core|fabric)$} $name -> clock]} {
    set wanted ${clock}_clk
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    result $name 0 "CLK unconnected"
    continue
  }
  if {[catch {clock_root $clock_pin} root]} {
    result $name 0 $root
    continue
  }
  lassign $root port depth
  set ok [expr {$port in $wanted}]
  incr traced $ok
  result $name $ok "$port, depth $depth[expr {$ok ? "" : ", wanted [join $wanted " or "]"}]"
}

# SPARE GATES
# A gate stays dont_touch with no output net, and its inputs on an island's
# tie net. The tie net itself must not be dont_touch, because an ECO moves the
# inputs of the spare that it takes off that net.
set tie_nets {}
set faulty_gates 0
foreach name [lsort [lmap inst $gates {$inst getName}]] {
  set inst [$block findInst $name]
  set faults {}
  if {![$inst isDoNotTouch]} {
    lappend faults "not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend faults "$pin on [$net getName]"
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
        lappend faults "$pin on [net_name $net]"
      } elseif {[$net isDoNotTouch]} {
        lappend faults "[$net getName] is dont_touch"
      } else {
        dict set tie_nets [$net getName] $net
      }
    }
  }
  if {[llength $faults]} {
    incr faulty_gates
    result $name 0 [join [lsort -unique $faults] ", "]
  }
}

# Each tie net must still be driven by its tie cell.
foreach {name net} [lsort -stride 2 $tie_nets] {
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    result $name 0 "no TIELO driver"
  }
}

result "spare flops on ungated clocks" [expr {[llength $flops] > 0 && $traced == [llength $flops]}] \
  "$traced of [llength $flops][expr {[llength $flops] ? "" : ", no spare flop"}]"
result "spare gates dont_touch on tie nets" [expr {[llength $gates] > 0 && $faulty_gates == 0}] \
  "[expr {[llength $gates] - $faulty_gates}] of [llength $gates], [llength $ties] ties, [dict size $tie_nets] tie nets[expr {[llength $gates] ? "" : ", no spare gate"}]"

# VERDICT
if {$failures} {
  puts "check_spare_clocks: FAIL ($failures)"
  exit 1
}
puts "check_spare_clocks: PASS"
