# the 150 MHz grade; a caller that sets sdc_period first (the 135 MHz grade's hand-off, budget runs) keeps its own
if {![info exists sdc_period]} {
    set sdc_period 6.667
}

# mission mode with VDD_ACQ removed: scan shift and test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The clamps stay engaged while the region is off, so its outputs are held at 0. Each clamp is an
# sg13g2_and2_1 with the controller's enable on pin B.
set clamps [get_cells -hierarchical -filter "ref_name == sg13g2_and2_1" *clamp*]
set_case_analysis 0 [get_pins -of_objects $clamps -filter "lib_pin_name == B"]

# Scan data moves only in shift, but the cells' setup checks on SCD do not depend on SCE, and the chains'
# ends are stitched by location far from their pins. Setup from scan_in and to scan_out is therefore
# left to the shift mode. Hold stays checked. With scan_en held at 0 no scan_in reaches a register's next
# state, which the sign-off equivalence and rtl checks prove on the netlist under that same constant.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# With VDD_ACQ off the power controller holds the region's clock gate closed, so the mode times the
# always-on logic with the region stopped. The gate is an sg13g2_slgcp_1 whose test enable is scan_en,
# held at 0 above.
set region_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *acq_clock_gate*]
if {[llength $region_gate] != 1} {
    error "acq_off: expected one region clock gate, found [llength $region_gate]"
}
set_case_analysis 0 [get_pins -of_objects $region_gate -filter "lib_pin_name == GATE"]
