source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl
source flow/top_back.tcl
source flow/ties.tcl
source flow/spares.tcl
source flow/fanout_tree.tcl

load_top 4_place
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# The clamps and the clock gate keep their cells and places at the region's boundary.
set boundary_cells [lmap inst [$block getInsts] {expr {[boundary_cell $inst] ? $inst : [continue]}}]
foreach inst $boundary_cells {
    $inst setDoNotTouch 1
}

# synchronizers beside their pins, again, since placement's repair may have strung buffers along the
# old way
synchronizers_to_pins cts

# port buffers
# test_mode is held by case analysis, so buffer_ports leaves it alone, yet its net crosses the die to the
# four partitions: it gets a port buffer, and repair splits the long wire after it.
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_port -net_name test_mode_buffered
estimate_parasitics -placement
repair_design_held -max_wire_length 800
keep_region cts
detailed_placement
estimate_parasitics -placement

# clock tree
# The tree takes each partition's clock pin early by the insertion delay of its Liberty view, and
# balances the gated branch of the region against the rest. The gate itself is never copied.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none -no_gate_clones
set_propagated_clock [all_clocks]
keep_region cts

# the tree builder gives each tied pin its own tie cell again
share_tie_cells $::env(TOP_TIE_SHARE_RADIUS) $::env(TOP_TIE_SHARE_LOADS)
detailed_placement
estimate_parasitics -placement

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_partition_clocks cts

# timing repair
# Repair goes on past the ends that checked_slack leaves out, to close every other one.
set_opt_config -close_reachable 1
repair_timing_held -setup -setup_margin $::env(TOP_SETUP_SLACK_MARGIN) -skip_pin_swap -copy_registers off
repair_timing_held -recover_power 100 -setup_margin $::env(TOP_RECOVER_MARGIN)
# IHP's memory inputs need hold margin beyond the cells' own.
repair_timing_held -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# transitions that recovery and the tree's arrivals took over the recovery bar
repair_design_held -slew_margin $::env(TOP_RECOVER_SLEW_MARGIN)
repair_timing_held -setup -setup_margin $::env(TOP_SETUP_SLACK_MARGIN) -skip_pin_swap -copy_registers off
foreach inst $boundary_cells {
    $inst setDoNotTouch 0
}
keep_region cts
share_tie_cells $::env(TOP_TIE_SHARE_RADIUS) $::env(TOP_TIE_SHARE_LOADS)
detailed_placement

# spares for logic that repair moved, then legal places around them
top_up_top_spares
check_placement -verbose
count_supplies cts

# reports
estimate_parasitics -placement
report_partition_clocks cts
report_clock_skew
report_clock_skew -include_internal_latency
report_clock_latency
report_slack cts
report_tns
report_designed_trees cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_cts_electrical.rpt
report_design_area

save_stage 5_cts
