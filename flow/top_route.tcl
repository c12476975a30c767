source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl
source flow/top_back.tcl
source flow/ties.tcl
source flow/spares.tcl
source flow/fanout_tree.tcl

set ::clock_tree_built 1
load_top 5_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set_opt_config -close_reachable 1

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

# diodes at the partitions' edges
# check_antennas sees a partition only through its abstract, which gives no antenna values for some pins
# (test_mode), so a wire across the partition's edge can break the rule in the GDS unseen. Each input
# pin gets a diode beside it, and each gate that a partition drives gets one beside that gate.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
proc add_diode {net x y} {
    global diode_master
    set block [ord::get_db_block]
    set name "partition_diode_[llength [$block getInsts]]"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set diodes 0
foreach partition [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bsp_beamformer" ? [$inst getName] : [continue]}}]] {
    set inst [$block findInst $partition]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [$pin xCenter]
            if {[$pin yCenter] > [$box yCenter]} {
                set y [expr {[$box yMax] + [dbu 1.0]}]
            } else {
                set y [expr {[$box yMin] - [$diode_master getHeight] - [dbu 1.0]}]
            }
            add_diode $net $x $y
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                    set gate_box [$gate getBBox]
                    add_diode $net [$gate_box xMax] [$gate_box yMin]
                    incr diodes
                }
            }
        }
    }
}
puts "route: $diodes diodes beside the partitions' pins and the gates they drive"
keep_region route
detailed_placement
region_supplies
check_placement

# global route
# Metal2 and Metal3 keep room for pin access, which detailed routing needs most.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack grt

# repair on global routes
set boundary_cells [lmap inst [$block getInsts] {expr {[boundary_cell $inst] ? $inst : [continue]}}]
foreach inst $boundary_cells {
    $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design_held -slew_margin $::env(TOP_RECOVER_SLEW_MARGIN)
repair_timing_held -setup -setup_margin $::env(TOP_SETUP_SLACK_MARGIN) -skip_pin_swap -copy_registers off
repair_timing_held -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# area back on global routes where setup is well met, then transitions under the recovery bar again
repair_timing_held -recover_power 100 -setup_margin $::env(TOP_ROUTE_RECOVER_MARGIN)
repair_design_held -slew_margin $::env(TOP_RECOVER_SLEW_MARGIN)
foreach inst $boundary_cells {
    $inst setDoNotTouch 0
}
keep_region grt
share_tie_cells $::env(TOP_TIE_SHARE_RADIUS) $::env(TOP_TIE_SHARE_LOADS)
detailed_placement

# spares for logic that the repairs on global routes moved, then legal places around them
top_up_top_spares
region_supplies
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_slack grt_repaired
report_designed_trees grt_repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_1_grt_hold.rpt
save_stage 6_1_grt

# antennas
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
keep_region antennas
detailed_placement
region_supplies
check_placement
puts "route: [check_antennas -report_file $::env(REPORTS_DIR)/6_1_antenna.rpt] antenna violations after repair on global routes"

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
    -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

# rings of wire
# The router can close a net's wire on itself, as seen on nets where a diode stands beside the gate that
# it guards. The wires of those nets are removed and routed again. A ring that is left joins pins of one
# net twice, so it is reported but does not fail the stage.
proc looped_nets {} {
    with_output_to_variable text {check_wiring -verbose}
    lsort -unique [lmap {- name} [regexp -all -inline -line {^Loop (\S+) } $text] {set name}]
}

for {set round 0} {$round < 3} {incr round} {
    set looped [looped_nets]
    if {![llength $looped]} {
        break
    }
    foreach name $looped {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "route: [llength $looped] nets with rings of wire routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
        -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt
set violations [count_violations $::env(REPORTS_DIR)/6_route_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_route_antenna.rpt]
with_output_to_variable text {check_wiring -verbose}
set rings [regexp -all -line {^Loop } $text]
set faults [expr {[check_wiring] - $rings}]
puts "route: $violations routing violations, $antennas antenna violations, $faults wiring faults, $rings rings of wire"
count_supplies route

# Extraction drops the router's patches, so the database is written first.
save_stage 6_route

# timing on extracted wires
source flow/extract.tcl
report_slack route
report_designed_trees route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/6_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_route_electrical.rpt

if {$violations || $antennas || $faults} {
    error "route: the routed design is not clean"
}
