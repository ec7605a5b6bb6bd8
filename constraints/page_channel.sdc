set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports clk]
} else {
  create_clock -name core_clk -period 909 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODES
if {$mode eq "shift"} {
  # Shift mode: the scan enable is held high.
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode: the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that the shift paths get hold repair. Its
  # setup is never timed at sign-off, where both modes hold it constant.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
if {![info exists ::env(NO_DRIVING_CELLS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set link_inputs [get_ports {west_data[*] west_valid east_ready}]
set link_outputs [get_ports {west_ready east_data[*] east_valid}]
set level_inputs [get_ports {reset_in west_taken[*] east_taken[*] job_start job_stop member_count[*]
  failing_mask[*] round_limit[*] channel_index[*] result_data[*] scan_en scan_in[*]}]
set level_outputs [get_ports {intrinsic_data[*] intrinsic_valid intrinsic_beat[*] scan_out[*]}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
} else {
  # Link pins at the die edge: the top's 365 ps in and 455 ps out, less 50 ps
  # for its port buffer.
  set_input_delay {*}$outside -max 415 $link_inputs
  set_output_delay {*}$outside -max 505 $link_outputs
  set_input_delay {*}$outside -max 450 $level_inputs
  set_output_delay {*}$outside -max 450 $level_outputs
}
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
