# DRIVERS AND LOADS
# The timing views for integration leave out the driving cell, because a model written with it counts
# the driver's delay into every arc from the clock port.
if {![info exists gme_port_drivers] || $gme_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The scan ports in every mode, and all ports in shift mode, take 40% of the period.
set test_budget [expr {0.4 * $gme_clock_period}]
if {$gme_mode eq "shift"} {
  set stream_input_budget $test_budget
  set ready_output_budget $test_budget
  set result_output_budget $test_budget
  set result_ready_budget $test_budget
} else {
  set stream_input_budget 400
  set ready_output_budget 440
  set result_output_budget 470
  set result_ready_budget 490
}

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max $stream_input_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $ready_output_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max $result_output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max $result_ready_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
set reset_first_stage [get_pins -hierarchical *stage1*/D]
# rst_n has no timing relation to clk and feeds only the synchronizer's first stage. Its path there is
# bounded to one functional period in every mode.
set_max_delay $gme_func_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage
# The synchronizer resolves a reset edge that lands near the clock, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage
