source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl
load_stage 3_pdn
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc place_globally {args} {
    set options [list -density $::env(TOP_PLACE_DENSITY) -pad_left 0 -pad_right 0]
    if {$::env(TOP_GPL_ROUTABILITY_DRIVEN)} {
        lappend options -routability_driven
    }
    global_placement {*}$options {*}$args
}

# first placement, then chains by location
place_globally
stitch_top_chains
save_stage 4_1_scan

# placement with the chains
if {$::env(TOP_GPL_TIMING_DRIVEN)} {
    place_globally -incremental -timing_driven
} else {
    place_globally -incremental
}

# buffer trees for scan_en and the other wide nets, then legal places
# A buffer that serves only the region joins it, so that it takes VDD_ACQ and stays inside the fence.
set before [lmap inst [$block getInsts] {$inst getName}]
estimate_parasitics -placement
repair_design
set region [$block findRegion $::env(TOP_REGION)]
set joined 0
set acq_supply [$block findNet VDD_ACQ]
foreach inst [region_instances] {
    if {![in_region $inst]} {
        $region addInst $inst
        set supply [$inst findITerm VDD]
        $supply disconnect
        $supply connect $acq_supply
        incr joined
    }
}
global_connect
puts "place: [expr {[llength [$block getInsts]] - [llength $before]}] cells from repair, $joined of them join the region"
detailed_placement
check_placement -verbose

# supply pins by domain
set counts [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            set net [$iterm getNet]
            dict incr counts "[expr {[in_region $inst] ? "region" : "top"}] [expr {$net eq "NULL" ? "none" : [$net getName]}]"
        }
    }
}
dict for {key count} $counts {
    puts "place: $count supply pins of [lindex $key 0] cells on [lindex $key 1]"
}

# timing at the slow corner
estimate_parasitics -placement
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns"
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_place_electrical.rpt
report_design_area

save_stage 4_place
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/4_place.v
