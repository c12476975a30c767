# the 150 MHz grade; a caller that sets sdc_period first (the 135 MHz grade's hand-off, budget runs) keeps its own
if {![info exists sdc_period]} {
    set sdc_period 6.667
}

# mission mode: scan shift and test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
