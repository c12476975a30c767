proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

if {[catch {
    foreach lib [need HANDOFF_LIBS] {
        read_liberty $lib
    }
    read_verilog [need HANDOFF_NETLIST]
    link_design [need HANDOFF_TOP]

    # The hand-off SDC asks for no arrival while it is read, so the parasitics can follow it.
    read_sdc [need HANDOFF_SDC]
    read_spef [need HANDOFF_SPEF]

    # the analysis that sign-off sets beside its SDC
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    set_cmd_units -time ns -capacitance fF -resistance kohm
    set result [open [need HANDOFF_RESULT] w]
    puts $result "worst max [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $result "worst min [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

    # worst slack of each kind of check, as sign-off lists them
    foreach side {max min} {
        set worst [dict create]
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set role [string map {" " _} [$end check_role]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
                dict set worst $role $slack
            }
        }
        dict for {role slack} $worst {
            puts $result "role $role [format %.6f $slack]"
        }
    }

    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "cannot read report_parasitic_annotation"
    }
    puts $result "unannotated $unannotated"

    # the constraints as the timer holds them, in sign-off's units
    write_sdc -no_timestamp -digits 6 [need HANDOFF_CONSTRAINTS]
    puts $result "end"
    close $result
} message]} {
    puts "handoff_timing: error: $message"
    exit 1
}
