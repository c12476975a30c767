source flow/load.tcl
source flow/eco.tcl
set top [info exists ::env(TOP_REGION)]
if {$top} {
    source flow/scan.tcl
    source flow/top_scan.tcl
    source flow/top_back.tcl
    source flow/fanout_tree.tcl
}

# the routed database at both corners
set ::clock_tree_built 1
if {$top} {
    load_top 6_route
    set min_layer $::env(TOP_MIN_ROUTING_LAYER)
    set max_layer $::env(TOP_MAX_ROUTING_LAYER)
} else {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $::env(RESULTS_DIR)/6_route.odb
    read_sdc $::env(SDC_FILE)
    relax_scan_enable
    source $::env(PLATFORM_DIR)/setRC.tcl
    set min_layer $::env(MIN_ROUTING_LAYER)
    set max_layer $::env(MAX_ROUTING_LAYER)
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# timing on extracted wires
source flow/extract.tcl
set slack [eco_slack eco_start]
set setup [expr {min([lindex [dict get $slack slow] 0], [lindex [dict get $slack fast] 0])}]
set hold [expr {min([lindex [dict get $slack slow] 1], [lindex [dict get $slack fast] 1])}]
set setup_margin [expr {$top ? $::env(TOP_ECO_SETUP_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
set hold_margin [expr {$top ? $::env(TOP_ECO_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]

# transitions against the bar, less the stage's share, at either corner
set slew_margin [expr {$top ? $::env(TOP_ECO_SLEW_MARGIN) : $::env(ECO_SLEW_MARGIN)}]
# At the top the ports that the placement mode holds are let go, so that their trees are read as well.
set slew_check {list [sta::max_slew_check_slack_limit] [sta::max_slew_check_slack] [sta::max_slew_violation_count]}
if {$top} {
    lassign [with_held_ports_free $slew_check] slew_limit slew_slack slew_over
} else {
    lassign [eval $slew_check] slew_limit slew_slack slew_over
}
set slew_short [expr {$slew_limit < $slew_margin / 100.0}]
puts [format "eco: worst transition slack %.3f ns, %d pins over the bar" $slew_slack $slew_over]

# Repair runs only where the routed slack falls short of the stage's margins, so that a met design
# keeps every wire.
if {$setup < $setup_margin || $hold < $hold_margin || $slew_short} {
    set snapshot [placement_snapshot]
    if {$top} {
        set boundary_cells [lmap inst [$block getInsts] {expr {[boundary_cell $inst] ? $inst : [continue]}}]
        foreach inst $boundary_cells {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    if {$slew_short && $top} {
        repair_design_held -slew_margin $slew_margin
    } elseif {$slew_short} {
        repair_design -slew_margin $slew_margin
    }
    # A transition repair can slow a path that met, so setup and hold are repaired after it as well.
    if {$setup < $setup_margin || $slew_short} {
        if {$top} {
            repair_timing_held -setup -setup_margin $setup_margin -skip_pin_swap
        } else {
            repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
        }
    }
    # At the top, hold repair takes the router's own options of the tool set-up, which mend the ends
    # under the margin alone, so that the ECO stays a few cells.
    if {$hold < $hold_margin || $slew_short} {
        if {$top} {
            repair_timing_held -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)
        } else {
            repair_timing -hold -hold_margin $hold_margin
        }
    }
    if {$top} {
        foreach inst $boundary_cells {
            $inst setDoNotTouch 0
        }
        keep_region eco
    }
    place_changed_cells $snapshot
    if {$top} {
        region_supplies
    }
    check_placement
    lassign [touched_nets $snapshot] changed nets
    set nets [concat $nets [open_nets]]
    puts "eco: $changed cells new, resized or moved, [destroy_wires $nets] nets lose their wires"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_end_iter 64 -verbose 1
    eco_checks eco $::env(REPORTS_DIR)/6_eco
} else {
    puts "eco: nothing to repair"
}

# Extraction drops the router's patches, so the database is written first.
save_stage 6_eco
source flow/extract.tcl
eco_slack eco
if {$top} {
    report_designed_trees eco
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_eco_hold.rpt
