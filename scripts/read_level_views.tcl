source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set level $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
proc give_up {text} {
  puts "read_views $::level $::mode: FAIL ($text)"
  exit 1
}

set files [list netlist/$level.v sdc/${level}_$mode.sdc]
foreach corner {ff tt ss} {
  lappend files spef/${level}_$corner.spef
}
foreach file $files {
  if {![file readable $views/$file]} {
    give_up "no $views/$file"
  }
}

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $views/netlist/$level.v
link_design $level
set instances [llength [get_cells *]]
puts "read_views $level $mode: netlist $instances instances, [llength [get_ports *]] ports"

# PARASITICS
# Each corner's parasitics in turn, the slow corner's last for the timing below.
# Outputs that drive nothing have no parasitics, so the count is of those
# drivers alone.
foreach corner {ff tt ss} {
  read_spef $views/spef/${level}_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "no annotation report for ${level}_$corner.spef"
  }
  puts "read_views $level $mode: ${level}_$corner.spef, $unannotated unannotated drivers"
}

# CONSTRAINTS
read_sdc $views/sdc/${level}_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
if {![llength $clocks]} {
  give_up "no clock in ${level}_$mode.sdc"
}
puts [format "read_views %s %s: %s, clocks %s, setup WNS %.1f ps, hold WNS %.1f ps at SS" $level $mode \
  ${level}_$mode.sdc $clocks [worst_slack -max] [worst_slack -min]]
puts "read_views $level $mode: PASS"
