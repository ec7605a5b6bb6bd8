set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE AND FABRIC CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 909
  set fabric_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# SENSOR CLOCK
# Bit 3 of the readout's divider reaches the sensor through one BUFx4 behind the
# clock_buffer wrapper. The clock is defined on that buffer's output, because a
# generated clock on the divider flop itself stops the tree builder.
set sensor_clock_buffer {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUFx*" *] {
  if {[string match *u_sensor_clock* [get_full_name $cell]]} {
    lappend sensor_clock_buffer $cell
  }
}
if {[llength $sensor_clock_buffer] != 1} {
  error "expected one sensor clock buffer, found [llength $sensor_clock_buffer]"
}
create_generated_clock -name sensor_clk -source [get_ports core_clk] -divide_by 16 \
  [get_pins -of_objects $sensor_clock_buffer -filter "direction == output"]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Store macros have a typical view only. They are seen here only when the
# partitions' netlists are linked in for flat timing.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# MODES
if {$mode eq "shift"} {
  # Shift mode: the scan enable is held high.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: test mode is held high, which also bypasses the core reset synchronizer.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: the tester holds the core reset inactive while the chains
  # shift. With test mode high it would reach west_ready and east_valid
  # through the link gates without a register.
  set_case_analysis 1 [get_ports core_rst_n]
} elseif {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode: the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is held low.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The flow leaves scan_en and test_mode free, so that the shift paths get
  # hold repair. Their setup is never timed at sign-off, where both modes hold
  # them constant.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
if {![info exists ::env(HANDOFF_VIEWS)]} {
  if {$mode eq "shift"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  } else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {west_* east_* ahb_*}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in[*]}]
  }
}
set_load 5 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set core_inputs [get_ports {west_data[*] west_valid[*] east_ready[*]}]
set core_outputs [get_ports {west_ready[*] east_data[*] east_valid[*]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# Chains 0 to 23 run through the partitions and chain 24 through the top's core
# logic, all on core_clk. Chain 25 holds the register block on fabric_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[25]}]
set fabric_scan_outputs [get_ports {scan_out[25]}]

if {$mode eq "shift"} {
  set core_input_delay 3000
  set core_output_delay 3000
  set fabric_delay 3000
  set scan_input_delay 3000
  set scan_output_delay 3000
} else {
  set core_input_delay 365
  set core_output_delay 455
  set fabric_delay 900
  set scan_input_delay 365
  set scan_output_delay 455
}

set_input_delay {*}$core_outside -max $core_input_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_output_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$fabric_outside -max $fabric_delay $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_delay $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

set_input_delay {*}$core_outside -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $scan_input_delay $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $scan_output_delay $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_input_delay $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

if {$mode ne "shift"} {
  # Scan inputs feed only scan data pins, which the scan enable deselects
  # outside shift, and chains 0 to 19 reach page channels up to 250 um away
  # from the south edge. Their setup is timed in shift mode alone, and hold
  # stays checked here.
  set_false_path -setup -from [concat $core_scan_inputs $fabric_scan_inputs]
  # Every chain leaves its partition or the top through an AND with the scan
  # enable, so scan_out holds 0 outside shift. The partitions' timing models
  # do not show that gate, so the setup of these outputs is cut here too.
  # Before the chains are stitched, scan_out is tied low and has no path.
  if {[llength [get_cells -quiet scan_out_buffer_*]]} {
    set_false_path -setup -to [concat $core_scan_outputs $fabric_scan_outputs]
  }
}

# CORE RESET
# core_rst_n is asynchronous and enters only the two flops of the reset
# synchronizer and the test-mode bypass behind them. Its paths are bounded to
# one core period and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The synchronizer's release reaches the reset gate of west_ready and
# east_valid, which spans every row's ports. The partitions hold their ready
# and valid low for at least 16 more cycles after it (specification, Core
# reset), so the gate's output does not change in the cycle after the release,
# as the assertion ports_quiet_at_release in stripe_recovery checks in every
# simulation, and the release gets two cycles to reach the ports.
set reset_release [get_pins {u_core_reset.u_reset_synchronizer.u_second_stage/CLK}]
set reset_gated_ports [get_ports {west_ready[*] east_valid[*]}]
set_multicycle_path -setup 2 -end -from $reset_release -to $reset_gated_ports
set_multicycle_path -hold 1 -end -from $reset_release -to $reset_gated_ports

# CORE AND FABRIC CROSSINGS
# Levels cross through two-flop synchronizers, and held data (job configuration,
# round count, sensor readings) is sampled only after a synchronized qualifier
# has changed, as the specification's Clock-domain crossings section gives. Each
# crossing path is bounded to one core period, less than the two-flop latency of
# its qualifier, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# SENSOR READINGS
# The sensor clock rises as the readout's divider becomes 8, and the outputs are
# captured only as it becomes 12. The readout's assertion capture_outside_settling
# proves that no capture falls on a sensor clock edge or within the two core edges
# after it, so three core cycles are claimed for setup and the hold check stays on
# the launching edge.
set_multicycle_path -setup 3 -end -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_multicycle_path -hold 2 -end -from [get_clocks sensor_clk] -to [get_clocks core_clk]

# SENSOR ENABLE
# The enable register loads only as the divider wraps to 0, eight core cycles
# after the sensor clock's rising edge and eight before the next one, as the
# readout's assertion enable_away_from_edges checks outside reset. Setup gets
# those eight cycles. A core reset clears the divider and the enable on the same
# edge, which comes at least one core cycle after a rising sensor edge, so the
# hold check allows one core cycle after the capturing edge. Checked on the
# capturing edge itself, it asked for 140 ps of delay cells at FF, and for 555 ps
# in the flow, whose two-corner session gives the divided clock its slow latency
# at the fast corner.
set_multicycle_path -setup 8 -start -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_multicycle_path -hold 8 -start -from [get_clocks core_clk] -to [get_clocks sensor_clk]
