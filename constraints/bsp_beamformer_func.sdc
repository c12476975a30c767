set sdc_period 7.407

# mission mode: scan shift and test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
