# the 150 MHz grade; a caller that sets sdc_period first (the 135 MHz grade's hand-off, budget runs) keeps its own
if {![info exists sdc_period]} {
    set sdc_period 6.667
}

# mission mode: scan shift and test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan data moves only in shift, but the cells' setup checks on SCD do not depend on SCE, and the chains'
# ends are stitched by location far from their pins. Setup from scan_in and to scan_out is therefore
# left to the shift mode. Hold stays checked. With scan_en held at 0 no scan_in reaches a register's next
# state, which the sign-off equivalence and rtl checks prove on the netlist under that same constant.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
