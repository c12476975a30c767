# Timing of a routed layout at a chosen clock, for the speed grade's budget (specification, Clocking).
# It loads a layout the way sign-off does (its database or the two levels' netlists, and sign-off's
# parasitics), applies one mode's constraints at BUDGET_PERIOD, and writes the worst path to each of the
# worst endpoints as full reports, which scripts/grade_budget.py groups by cause.
#
# BUDGET_LOAD   db: BUDGET_ODB and BUDGET_SPEF; flat: BUDGET_TOP_NETLIST, BUDGET_PARTITION_NETLIST,
#               BUDGET_SPEF (the top's) and BUDGET_PARTITION_SPEF, read under each partition instance
# BUDGET_LIBS   Liberty files of the corner
# BUDGET_SDC    the mode's constraint files, in order
# BUDGET_PERIOD the functional clock in ns
# BUDGET_CHECK  max or min
# BUDGET_COUNT  endpoints to report
# BUDGET_OUT    report file
# BUDGET_ENDS   optional: outputs (paths to the output ports) or inputs (paths from the input ports)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "budget: error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "budget: error: missing $path"
        exit 1
    }
    return $path
}

foreach lib [need BUDGET_LIBS] {
    read_liberty [need_file $lib]
}
set load [need BUDGET_LOAD]
if {$load eq "db"} {
    read_db [need_file [need BUDGET_ODB]]
} elseif {$load eq "flat"} {
    read_verilog [need_file [need BUDGET_PARTITION_NETLIST]]
    read_verilog [need_file [need BUDGET_TOP_NETLIST]]
    link_design bsp_top
} else {
    puts "budget: error: BUDGET_LOAD is $load"
    exit 1
}

set ::clock_tree_built 1
set sdc_period [need BUDGET_PERIOD]
foreach sdc [need BUDGET_SDC] {
    source [need_file $sdc]
}
set_propagated_clock [all_clocks]

read_spef [need_file [need BUDGET_SPEF]]
if {$load eq "flat"} {
    foreach cell [get_cells -filter "ref_name == bsp_beamformer" *] {
        read_spef -path [get_full_name $cell] [need_file [need BUDGET_PARTITION_SPEF]]
    }
}

set check [need BUDGET_CHECK]
set count [need BUDGET_COUNT]
set out [need BUDGET_OUT]
set ends_kind [expr {[info exists ::env(BUDGET_ENDS)] ? $::env(BUDGET_ENDS) : "all"}]
if {$ends_kind eq "all"} {
    set through {}
} elseif {$ends_kind eq "outputs"} {
    set through [list -to [all_outputs]]
} elseif {$ends_kind eq "inputs"} {
    set through [list -from [all_inputs]]
} else {
    puts "budget: error: BUDGET_ENDS is $ends_kind"
    exit 1
}
report_checks -path_delay $check {*}$through -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pin fanout cap slew} -digits 3 > $out
set ends [sta::find_timing_paths -path_delay $check {*}$through -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
set failing 0
foreach end $ends {
    if {[$end slack] < 0} {
        incr failing
    }
}
set worst [expr {[llength $ends] ? [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]] : "none"}]
puts "budget: $check period $sdc_period endpoints [llength $ends] failing $failing worst $worst report $out"
