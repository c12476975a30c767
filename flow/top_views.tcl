source flow/load.tcl

set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set design $::env(DESIGN_NAME)

# one corner a session: with several loaded, every view takes the slow clock-to-output
if {$view eq "abstract"} {
    set libs $::env(LIB_FILES)
} else {
    set libs $::env(VIEW_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final/$design.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# a corner's view takes the sign-off run's parasitics of that corner once the run has judged this layout
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    puts "views: $view wires from $::env(VIEW_SPEF)"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    puts "views: $view wires from the flow's extraction"
}

# The views are timed in the placement's mode. Its file and the common one are joined in a copy without
# set_driving_cell, which the timing model would otherwise count into every arc of the ports.
set kept {}
foreach sdc [list constraints/bsp_top_$::env(TOP_PLACE_MODE).sdc $::env(SDC_FILE)] {
    set file [open $sdc]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {![regexp {^\s*set_driving_cell\s} $command]} {
            append kept $command
        }
        set command ""
    }
}
set sdc $views/${design}_$view.sdc
set file [open $sdc w]
puts -nonewline $file $kept
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
file delete $sdc

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
    report_clock_latency
    write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
}
