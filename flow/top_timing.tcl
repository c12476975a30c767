source flow/load.tcl

# one mode a run: the mode's file ahead of the common constraints, as sign-off reads them
set mode $::env(TOP_MODE)
set stage $::env(TOP_TIMING_STAGE)
read_libraries
read_db $::env(RESULTS_DIR)/$stage.odb
source constraints/bsp_top_$mode.sdc
source $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The router ends paths at pins that case analysis holds, as at the clamps' enables in acq_off, where
# sign-off's timer sees none. Such endpoints are listed but left out of the worst slack.
set paths [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set worst ""
set held 0
set listed 0
foreach path $paths {
    set slack [expr {[$path slack] * 1e9}]
    set endpoint [$path pin]
    if {[sta::pin_sim_logic_value $endpoint] ne "X"} {
        incr held
    } elseif {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$listed < 40 || $slack < 0} {
        puts [format "timing: %s %8.3f %s -> %s" $mode $slack [get_full_name [$path startpoint]] [get_full_name $endpoint]]
        incr listed
    }
}
puts "timing: $mode worst setup slack [format %.3f $worst] ns, $held paths to held pins left out"
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap} \
    > $::env(REPORTS_DIR)/${stage}_${mode}_setup.rpt
