set sdc_period 40.0

# scan shift at 25 MHz: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
