set sdc_period 7.407

# capture at speed: the functional paths under test mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
