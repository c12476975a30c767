set sdc_period 40.0

# scan shift at 25 MHz: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Scan runs with VDD_ACQ on, so the request that releases the clamps in test mode is held high.
set_case_analysis 1 [get_ports acq_pwr_on]
