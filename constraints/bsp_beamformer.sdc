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

# port environment
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# Every partition port is registered on both sides, so the period is split evenly: the top gets half of
# it outside, and the partition keeps the other half less uncertainty and derates inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $sdc_period}]

set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
