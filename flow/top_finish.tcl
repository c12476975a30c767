source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl
source flow/top_back.tcl

set ::clock_tree_built 1
load_top 6_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fillers
# Decap cells are left out because they break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of every cell, fillers and diodes included, by domain
region_supplies
count_supplies finish
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([in_region $inst] || [inside_fence $inst])} {
        continue
    }
    set name [$master getName]
    if {$name in $::env(FILL_CELLS)} {
        dict incr kinds fillers
    } elseif {$name eq $::env(DIODE_CELL)} {
        dict incr kinds diodes
    } elseif {[string match clkbuf_* [$inst getName]]} {
        dict incr kinds "clock buffers"
    } else {
        dict incr kinds "logic cells"
    }
}
puts "finish: in the fence on VDD_ACQ: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"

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
write_spef $final/$::env(DESIGN_NAME).spef
report_slack finish
report_partition_clocks finish
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_finish_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/7_finish_electrical.rpt
report_design_area
