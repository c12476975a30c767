source flow/load.tcl
source flow/ties.tcl

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
relax_scan_enable
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
}

# a report that is not empty but names no violation counts as one, so that a new format fails
proc count_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        set count 1
    }
    return $count
}

# memory inputs
# Sign-off counts a memory input's own metal into the net's antenna ratio, which the router's check leaves
# out (239 against a limit of 200 on one address net that the check read as met), so every memory input
# that logic drives gets a diode beside its pin. Inputs on tie cells have short nets and need none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach macro [macro_insts] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set pin [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "memory_diode_$diodes"]
        $diode setLocation [$pin xMin] [$pin yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
detailed_placement
check_placement
puts "route: $diodes diodes at memory inputs"

# global route
# Metal2 and Metal3 keep room for pin access, which detailed routing needs most.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack grt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
share_tie_cells $::env(TIE_SHARE_RADIUS) $::env(TIE_SHARE_LOADS)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_slack grt_repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_1_grt_hold.rpt
save_stage 6_1_grt

# antennas
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
check_placement
puts "route: [check_antennas -report_file $::env(REPORTS_DIR)/6_1_antenna.rpt] antenna violations after repair on global routes"

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt
set violations [count_violations $::env(REPORTS_DIR)/6_route_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_route_antenna.rpt]
# a ring of wire on one net joins nothing new, so it is counted apart from the faults
with_output_to_variable text {check_wiring -verbose}
set rings [regexp -all -line {^Loop } $text]
set faults [expr {[check_wiring] - $rings}]
puts "route: $violations routing violations, $antennas antenna violations, $faults wiring faults, $rings rings of wire"

# Extraction drops the router's patches, so the database is written first.
save_stage 6_route

# timing on extracted wires
source flow/extract.tcl
report_slack route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/6_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_route_electrical.rpt

if {$violations || $antennas || $faults} {
    error "route: the routed design is not clean"
}
