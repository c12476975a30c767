source flow/load.tcl
source flow/scan.tcl
source flow/clock_gates.tcl
source flow/ties.tcl
source flow/spares.tcl
source flow/guides.tcl
load_stage 3_pdn
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc place_globally {args} {
    set options [list -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0]
    if {$::env(GPL_ROUTABILITY_DRIVEN)} {
        lappend options -routability_driven
    }
    global_placement {*}$options {*}$args
}

# first placement, then chains by location
place_globally
stitch_scan_chains $::env(SCAN_CHAINS)
regroup_clock_gates
save_stage 4_1_scan

# placement with the chains
if {$::env(GPL_TIMING_DRIVEN)} {
    place_globally -incremental -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE)
} else {
    place_globally -incremental
}

puts "place: [place_read_registers [lindex $::env(MACRO_PLACE_HALO) 1] $::env(READ_REGISTERS)] read registers moved to their memories' pins"

# buffer trees for scan_en and the other wide nets, then legal places
estimate_parasitics -placement
repair_design
share_tie_cells $::env(TIE_SHARE_RADIUS) $::env(TIE_SHARE_LOADS)
detailed_placement
hold_read_registers
check_placement -verbose

# spare cells, off the chains and out of repair's reach, then the logic around them
set logic [lmap inst [[ord::get_db_block] getInsts] {expr {[change_logic $inst] ? $inst : [continue]}}]
set added [place_spare_clusters spare_g $::env(SPARE_REACH) $::env(SPARE_CELLS) $logic "" "" VDD]
incr added [place_spare_clusters spare_q $::env(SPARE_WIDE_REACH) $::env(SPARE_WIDE_CELLS) $logic "" "" VDD]
puts "spares: $added cells, [format %.1f [spare_area_um2]] um2"
detailed_placement
check_placement -verbose
lassign [read_register_reach] count reach
puts [format "place: %d read registers, the farthest %.1f um from its pin" $count $reach]

# timing at the slow corner
estimate_parasitics -placement
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns"
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_place_electrical.rpt
report_design_area

# gates: every constraint matches, every endpoint is timed, the macros are legal, every supply is whole
check_constraints $::env(SDC_FILE)
check_placement
check_supplies {VDD VSS}

save_stage 4_place
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/4_place.v
