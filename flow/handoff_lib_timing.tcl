proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc ns {seconds} {
    format %.6f [sta::time_sta_ui $seconds]
}

# Worst margin of the paths from one input edge, as a Liberty check arc holds it: the data's arrival less
# the capturing clock's latency plus the check for setup, and the reverse for hold. A maximum delay that
# ends at a pin held by case analysis has no capturing clock and no arc.
proc margin {port side edge} {
    set worst ""
    foreach end [sta::find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 100000000 \
        -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
            continue
        }
        if {$side eq "max"} {
            set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        } else {
            set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

if {[catch {
    foreach lib [need LIB_LIBS] {
        read_liberty $lib
    }
    read_verilog [need LIB_NETLIST]
    link_design [need LIB_TOP]

    # The view's arcs hold no port environment, so the SDC's port delays, drivers, slews and loads are
    # left out as it is read, and each point below sets its own.
    set environment {set_input_delay set_output_delay set_driving_cell set_load set_input_transition}
    foreach command $environment {
        rename $command held_$command
        proc $command {args} {}
    }
    read_sdc [need LIB_SDC]
    foreach command $environment {
        rename $command {}
        rename held_$command $command
    }
    if {[info exists ::env(LIB_SPEF)] && $::env(LIB_SPEF) ne ""} {
        read_spef $::env(LIB_SPEF)
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set_cmd_units -time ns -capacitance pF

    # clock ports and data ports
    set clocks {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            if {[$source is_top_level_port]} {
                lappend clocks [get_name $clock]
                lappend clock_ports [get_full_name $source]
            }
        }
    }
    if {[llength $clocks] != 1} {
        error "the view is checked against exactly one clock port, found [llength $clocks]: $clock_ports"
    }
    set clock [lindex $clocks 0]
    set clock_port [get_ports [lindex $clock_ports 0]]
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] [lindex $clock_ports 0]]
    set outputs [lmap port [all_outputs] {get_full_name $port}]

    # points: name, clock slew, data slew; loads by port
    set points {}
    set loads {}
    set file [open [need LIB_POINTS]]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "point"} {
            lappend points [lrange $line 1 3]
        } elseif {[lindex $line 0] eq "load"} {
            dict set loads [lindex $line 1] [lindex $line 2] [lindex $line 3]
        }
    }
    close $file

    set result [open [need LIB_RESULT] w]
    puts $result "clock [get_full_name $clock_port]"

    # input checks, with the SDC's derates as sign-off times them
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach point $points {
        lassign $point name clock_slew data_slew
        set_input_transition $clock_slew $clock_port
        set_input_transition $data_slew [get_ports $inputs]
        foreach input $inputs {
            foreach side {max min} check {setup hold} {
                foreach edge {rise fall} {
                    set value [margin [get_ports $input] $side $edge]
                    if {$value ne ""} {
                        puts $result "$check $name $input $edge [ns $value]"
                    }
                }
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]

    # Delays without the derates, which a chip's timer applies to the view's delay arcs in turn:
    # the arrival at each output from the clock's edge at its port, and the clock's latency at the registers.
    unset_timing_derate
    foreach point $points {
        lassign $point name clock_slew data_slew
        set_input_transition $clock_slew $clock_port
        foreach output $outputs {
            set_load [dict get $loads $name $output] [get_ports $output]
        }
        sta::find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1
        foreach output $outputs {
            set pin [sta::get_port_pin [get_ports $output]]
            foreach edge {rise fall} {
                if {[catch {set late [get_property $pin arrival_max_$edge]}] ||
                    [catch {set early [get_property $pin arrival_min_$edge]}]} {
                    continue
                }
                # an output that case analysis holds has no finite arrival
                if {[string is double -strict $late] && [string is double -strict $early] &&
                    abs($late) < 1e6 && abs($early) < 1e6} {
                    puts $result "output $name $output $edge [format %.6f $early] [format %.6f $late]"
                }
            }
        }
        sta::redirect_string_begin
        report_clock_latency -include_internal_latency -clock $clock -digits 6
        set latency [sta::redirect_string_end]
        set found 0
        foreach line [split $latency \n] {
            if {[regexp {^(rise|fall) -> } $line -> edge]} {
                continue
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
                puts $result "tree $name $edge $early $late"
                incr found
            }
        }
        if {$found != 2} {
            error "cannot read report_clock_latency: $latency"
        }
    }
    puts $result "end"
    close $result
} message]} {
    puts "handoff_lib: error: $message"
    exit 1
}
