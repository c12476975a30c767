# Setup slack of every endpoint of a routed layout on one set of parasitics, for scripts/rc_correlation.py.
# RC_LIBS, RC_ODB, RC_SDC and RC_PERIOD as for sign-off's timing; RC_SPEF a parasitics file, or
# RC_EXTRACT a script that extracts the loaded layout itself, after the platform's wire values as in the
# stages, and writes RC_SPEF_OUT; RC_OUT the table of slacks.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "rc_correlation: error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "rc_correlation: error: missing $path"
        exit 1
    }
    return $path
}

foreach lib [need RC_LIBS] {
    read_liberty [need_file $lib]
}
read_db [need_file [need RC_ODB]]

# parasitics ahead of the constraints, which measure the clock tree
if {[info exists ::env(RC_EXTRACT)] && $::env(RC_EXTRACT) ne ""} {
    source [need_file [need PLATFORM_DIR]/setRC.tcl]
    source [need_file $::env(RC_EXTRACT)]
    if {[info exists ::env(RC_SPEF_OUT)] && $::env(RC_SPEF_OUT) ne ""} {
        write_spef $::env(RC_SPEF_OUT)
    }
    set wires "extracted by $::env(RC_EXTRACT)"
} else {
    set spef [need_file [need RC_SPEF]]
    if {[catch {read_spef $spef} message]} {
        puts "rc_correlation: error: $spef: $message"
        exit 1
    }
    set wires "from $spef"
}

set ::clock_tree_built 1
set sdc_period [need RC_PERIOD]
foreach sdc [need RC_SDC] {
    source [need_file $sdc]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# A net that no parasitics reach would be timed as an ideal wire, so it is counted.
with_output_to_variable text {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated} $text -> unannotated

set out [open [need RC_OUT] w]
puts $out "# wires $wires"
puts $out "# unannotated $unannotated"
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    puts $out [format "%s\t%s\t%.4f" [get_full_name [$end pin]] $start [expr {[$end slack] * 1e9}]]
}
close $out
puts "rc_correlation: [llength $ends] endpoints, $unannotated nets unannotated, wires $wires"
