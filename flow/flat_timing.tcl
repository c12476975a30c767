proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "flat: error: missing $path"
        exit 1
    }
    return $path
}

set step [need FLAT_STEP]

# The top's own nets take a placement estimate until the top is extracted. It is written as SPEF
# here, since the timing session links the netlists from Liberty alone and has no placement.
if {$step eq "parasitics"} {
    foreach lef [need FLAT_LEFS] {
        read_lef [need_file $lef]
    }
    foreach lib [need FLAT_LIBS] {
        read_liberty [need_file $lib]
    }
    read_def [need_file [need FLAT_TOP_DEF]]
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file [need FLAT_TOP_SPEF]
    need_file $::env(FLAT_TOP_SPEF)
    puts "flat: parasitics written to $::env(FLAT_TOP_SPEF)"
    exit 0
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]

# a speed grade other than the constraints' own presets the functional period, and names the mode after it
set label $mode
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
    set sdc_period $::env(FLAT_PERIOD)
    set label "$mode@$sdc_period"
}
foreach lib [need FLAT_LIBS] {
    read_liberty [need_file $lib]
}
read_verilog [need_file [need FLAT_PARTITION_NETLIST]]
read_verilog [need_file [need FLAT_TOP_NETLIST]]
link_design bsp_top

# Before the top's clock tree is built its clock net has no buffers, so only the partitions' trees are
# propagated, from their clock pins, and the top's registers are clocked ideally. Once the tree is built
# the port budgets count from the mean clock arrival, as at sign-off.
set top_clock [need FLAT_TOP_CLOCK]
if {$top_clock eq "propagated"} {
    set ::clock_tree_built 1
}
source constraints/bsp_top_$mode.sdc
source constraints/bsp_top.sdc

if {$top_clock eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$top_clock eq "ideal"} {
    foreach instance [get_cells -filter "ref_name == bsp_beamformer" *] {
        set_propagated_clock [get_pins [get_full_name $instance]/clk]
    }
} else {
    puts "flat: error: FLAT_TOP_CLOCK is $top_clock"
    exit 1
}

# parasitics: the top's own, then each partition's under its instance
read_spef [need_file [need FLAT_TOP_SPEF]]
set partitions [lsort [lmap cell [get_cells -filter "ref_name == bsp_beamformer" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
    puts "flat: error: no partition instance in the top"
    exit 1
}
foreach instance $partitions {
    read_spef -path $instance [need_file [need FLAT_PARTITION_SPEF]]
}
puts "flat: $corner $label partitions [llength $partitions]: $partitions"
puts "flat: parasitics top $::env(FLAT_TOP_SPEF), partitions $::env(FLAT_PARTITION_SPEF), top clock $top_clock"

# The router ends paths at pins that case analysis holds, as at the clamps' enables in acq_off, where
# sign-off's timer sees none. Such endpoints are counted but left out of the worst slack.
proc worst_paths {kind through count} {
    if {$through eq ""} {
        set paths [sta::find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack]
    } else {
        set paths [sta::find_timing_paths -path_delay $kind -through $through -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
    }
    set kept {}
    set held 0
    foreach path $paths {
        if {[sta::pin_sim_logic_value [$path pin]] ne "X"} {
            incr held
        } else {
            lappend kept $path
        }
    }
    return [list $kept $held]
}

proc level_of {name} {
    if {[regexp {^(u_beamformer_\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# setup is signed off at the slow corner alone, hold at both
set signed [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set failed {}

# A register without a clock drops out of every path search, so it would pass unseen; it fails the run instead.
# Spare flops have their clock tied low (specification, Spare cells) and are counted apart.
set registers {}
set spares 0
foreach pin [all_registers -clock_pins] {
    if {[string match "spare_*" [lindex [split [get_full_name $pin] /] end-1]]} {
        incr spares
    } else {
        lappend registers $pin
    }
}
# In acq_off the region's clock gate is held closed, so every region register, and no other, is stopped.
set stopping [expr {$mode eq "acq_off"}]
set clockless {}
set stopped 0
set running_in_region {}
foreach pin $registers {
    set name [get_full_name $pin]
    set in_region [string match "u_acq.*" $name]
    if {[get_property $pin clocks] eq ""} {
        if {$stopping && $in_region} {
            incr stopped
        } else {
            lappend clockless $name
        }
    } elseif {$stopping && $in_region} {
        lappend running_in_region $name
    }
}
set clocked [expr {[llength $registers] - [llength $clockless] - $stopped}]
puts "flat: $corner $label clocked registers $clocked of [llength $registers], spare flops left out $spares"
if {$stopping} {
    puts "flat: $corner $label region registers stopped $stopped, still clocked [llength $running_in_region]"
    if {$stopped == 0 || [llength $running_in_region] > 0} {
        lappend failed region_clock
    }
}
if {[llength $clockless] > 0} {
    puts "flat: $corner $label registers without a clock [llength $clockless], first [lindex $clockless 0]"
    lappend failed clocks
}
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    lassign [worst_paths $kind "" 2000] paths held
    if {[llength $paths] == 0} {
        puts "flat: $corner $label $check no paths"
        lappend failed $check
        continue
    }
    set worst [expr {[[lindex $paths 0] slack] * 1e9}]
    set failing 0
    foreach path $paths {
        if {[$path slack] < 0} {
            incr failing
        }
    }
    puts [format "flat: %s %s %s worst %.3f ns, %d of the %d worst endpoints failing, %d held endpoints left out" \
        $corner $label $check $worst $failing [llength $paths] $held]
    foreach path [lrange $paths 0 2] {
        puts [format "flat: %s %s %s path %.3f ns %s -> %s" $corner $label $check [expr {[$path slack] * 1e9}] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    if {$worst < 0 && $check in $signed} {
        lappend failed $check
    }

    lassign [worst_paths $kind $boundary 200] crossing held
    set listed 0
    foreach path $crossing {
        set from [get_full_name [$path startpoint]]
        set to [get_full_name [$path pin]]
        if {[level_of $from] eq [level_of $to]} {
            continue
        }
        if {$listed < 3} {
            puts [format "flat: %s %s %s crossing %.3f ns %s -> %s" $corner $label $check \
                [expr {[$path slack] * 1e9}] $from $to]
        }
        incr listed
    }
    puts "flat: $corner $label $check crossing paths $listed"
}

# enables at the clock gates, which sit ahead of their registers in the tree
set gate_enables {}
foreach pin [get_pins -hierarchical */GATE] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(CLOCK_GATE_CELL)} {
        lappend gate_enables $pin
    }
}
foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set paths [sta::find_timing_paths -path_delay $kind -to $gate_enables -group_path_count [llength $gate_enables] \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "flat: %s %s gate enables %s worst %.3f ns over %d gates, %s -> %s" $corner $label $check \
            [expr {[$path slack] * 1e9}] [llength $gate_enables] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        if {[$path slack] < 0 && $check in $signed} {
            lappend failed "gate_$check"
        }
    }
}

# clock arrival at every register, by level
# Pin arrivals are propagated even where the clock is ideal, so with the top's clock ideal a partition's
# registers are measured from its clock pin and the top's registers are listed without figures.
if {[info exists ::env(FLAT_CLOCK_ARRIVALS)] && $::env(FLAT_CLOCK_ARRIVALS) eq "1"} {
    foreach pin $registers {
        set level [level_of [get_full_name $pin]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || [get_property $pin clocks] eq ""} {
            incr unclocked($level)
            continue
        }
        if {$top_clock eq "ideal" && $level ne "top"} {
            set root [get_pins $level/clk]
            set late [expr {$late - [get_property $root arrival_max_rise]}]
            set early [expr {$early - [get_property $root arrival_min_rise]}]
        }
        if {![info exists latest($level)]} {
            set latest($level) $late
            set earliest($level) $early
            set count($level) 0
        }
        set latest($level) [expr {max($latest($level), $late)}]
        set earliest($level) [expr {min($earliest($level), $early)}]
        incr count($level)
    }
    foreach level [lsort [array names latest]] {
        if {$top_clock eq "ideal" && $level eq "top"} {
            puts "flat: $corner $label clock top registers $count(top) ideal"
            continue
        }
        puts [format "flat: %s %s clock %s registers %d arrival %.3f to %.3f ns" $corner $label $level \
            $count($level) $earliest($level) $latest($level)]
    }
    foreach level [array names unclocked] {
        puts "flat: $corner $label clock $level registers $unclocked($level) unclocked"
    }
}
if {[llength $failed] > 0} {
    puts "flat: $corner $label FAIL on $failed"
    exit 1
}
puts "flat: $corner $label pass"
