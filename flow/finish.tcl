source flow/load.tcl

set ::clock_tree_built 1
load_stage 6_eco
set_propagated_clock [all_clocks]

# fillers
# Decap cells are left out because they break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of every cell, fillers and diodes included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# final checks
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/7_finish_drc.rpt
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_finish_antenna.rpt]
with_output_to_variable text {check_wiring -verbose}
set rings [regexp -all -line {^Loop } $text]
set faults [expr {[check_wiring] - $rings}]
puts "finish: $antennas antenna violations, $faults wiring faults, $rings rings of wire"
if {$antennas || $faults} {
    error "finish: the final design is not clean"
}

# Extraction drops the router's patches, so the layout is written first.
set final $::env(RESULTS_DIR)/final
file mkdir $final
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_NAME).v

# timing on extracted wires
source flow/extract.tcl
puts [format "finish: slow setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_finish_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/7_finish_electrical.rpt
report_design_area
