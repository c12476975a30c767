source flow/load.tcl
source flow/ties.tcl
source flow/spares.tcl

# slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
relax_scan_enable
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers
# Every switching port needs a cell of its own between it and the logic, which also parts scan outputs from
# the functional outputs that their chains end on.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at that size.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none
set_propagated_clock [all_clocks]

# the tree builder gives each tied pin its own tie cell again
share_tie_cells $::env(TIE_SHARE_RADIUS) $::env(TIE_SHARE_LOADS)
detailed_placement
estimate_parasitics -placement

# memory clock pins against their read data registers
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin"
    }
    return [list $early $late]
}

proc report_memory_clocks {} {
    set worst 1e9
    foreach macro [macro_insts] {
        set name [$macro getName]
        set prefix [string range $name 0 [string last . $name]]
        set captures [get_pins -quiet "${prefix}read_data*/CLK"]
        if {![llength $captures]} {
            error "cts: no read data registers beside $name"
        }
        foreach corner {slow fast} {
            set early_capture 1e9
            foreach pin $captures {
                set early_capture [expr {min($early_capture, [lindex [clock_arrival $pin $corner] 0])}]
            }
            foreach port {A_CLK B_CLK} {
                set late_memory [lindex [clock_arrival [get_pins $name/$port] $corner] 1]
                set lead [expr {$early_capture - $late_memory}]
                if {$corner eq "slow"} {
                    set worst [expr {min($worst, $lead)}]
                }
                puts [format "cts: %s/%s at %s arrives %.3f ns late, read data registers %.3f ns early at the earliest, lead %.3f ns" \
                    $name $port $corner $late_memory $early_capture $lead]
            }
        }
    }
    return $worst
}

set lead [report_memory_clocks]

# A memory clock that arrives after its read data registers eats into the read's setup margin, which is
# signed off at the slow corner; the fast corner, with ample setup, is only reported. The registers' clock
# pins on each leaf net are then moved behind one buffer, which clocks them that much later.
if {$lead < 0} {
    set leaves [dict create]
    foreach macro [macro_insts] {
        set name [$macro getName]
        set prefix [string range $name 0 [string last . $name]]
        foreach pin [get_pins "${prefix}read_data*/CLK"] {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    dict for {net loads} $leaves {
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
            -buffer_name memory_capture_delay -net_name memory_capture_clock
    }
    detailed_placement
    estimate_parasitics -placement
    set lead [report_memory_clocks]
    if {$lead < 0} {
        error "cts: a memory clock still arrives [format %.3f [expr {-$lead}]] ns after its read data registers"
    }
}

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
relax_scan_enable
estimate_parasitics -placement

# Timing repair, area back where setup is well met, and hold, all within the transition bar. The nets
# that the tree's arrivals still take over the bar are repaired last, since repairing them first cost
# 1,700 um2 here.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_MARGIN)
# IHP's memory inputs need hold margin beyond the cells' own.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
share_tie_cells $::env(TIE_SHARE_RADIUS) $::env(TIE_SHARE_LOADS)
detailed_placement

# spares for logic that repair moved, then legal places around them
set logic [lmap inst [[ord::get_db_block] getInsts] {expr {[change_logic $inst] ? $inst : [continue]}}]
set added [top_up_spares spare_g $::env(SPARE_REACH) $::env(SPARE_CELLS) $logic "" "" VDD]
incr added [top_up_spares spare_q $::env(SPARE_WIDE_REACH) $::env(SPARE_WIDE_CELLS) $logic "" "" VDD]
if {$added} {
    detailed_placement
}
check_placement -verbose

# reports
estimate_parasitics -placement
report_memory_clocks
report_clock_skew
report_clock_latency
puts "cts: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
foreach corner {slow fast} {
    puts "cts: $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] ns, hold [format %.3f [sta::worst_slack -min -scene $corner]] ns"
}
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_cts_electrical.rpt
report_design_area

save_stage 5_cts
