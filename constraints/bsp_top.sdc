# the mode files set sdc_period and the case analysis ahead of this file; the flow reads it alone
if {![info exists sdc_period]} {
    set sdc_period 6.667
}

# clock
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical
# data transition bar of both grades (specification, Clocking)
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# board
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample port and test inputs, west edge
set west_inputs [get_ports {smp_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3.3 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# tracked stream and west outputs
set_output_delay {*}$outside -max 3.7 [get_ports {trk_* scan_out* acq_clamp}]
set_output_delay {*}$outside -min 0 [get_ports {trk_* scan_out* acq_clamp}]

# report port
set_input_delay {*}$outside -max 3.0 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max 3.0 [get_ports {rpt_valid rpt_last rpt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_last rpt_data*}]

# asynchronous inputs
# rst_n and acq_pwr_on reach only their synchronizers (and in test mode the resets directly), so their
# wires are bounded to half a period from the pin and carry no hold check. The zero input delay only
# anchors them to the clock for check_setup.
set async_inputs [get_ports {rst_n acq_pwr_on}]
if {[info exists ::env(SDC_SYNTHESIS)]} {
    # Synthesis gives no clock gate to a register whose clear lies under an exception, so there the
    # same half period is an input delay.
    set_input_delay {*}$outside [expr {0.5 * $sdc_period}] $async_inputs
} else {
    set_input_delay {*}$outside 0 $async_inputs
    set_max_delay -ignore_clock_latency -from $async_inputs [expr {0.5 * $sdc_period}]
    set_false_path -hold -from $async_inputs
}
