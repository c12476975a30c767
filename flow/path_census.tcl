proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "paths: error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "paths: error: missing $path"
        exit 1
    }
    return $path
}

proc fail {message} {
    puts "paths: error: $message"
    exit 1
}

set level [need PATHS_LEVEL]
set corner [need PATHS_CORNER]
set sections [need PATHS_SECTIONS]
set modes [need PATHS_MODES]
set periods [need PATHS_PERIODS]
foreach mode $modes {
    foreach sdc [need PATHS_SDC_$mode] {
        need_file $sdc
    }
}

# design, places and parasitics
foreach lib [need PATHS_LIBS] {
    read_liberty [need_file $lib]
}
read_db [need_file [need PATHS_ODB]]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
read_spef [need_file [need PATHS_SPEF]]

# Parasitics go ahead of the constraints, which take the port budgets from the propagated clock tree.
set ::clock_tree_built 1
proc constrain {mode period} {
    set ::sdc_period $period
    foreach sdc [need PATHS_SDC_$mode] {
        uplevel #0 [list source $sdc]
    }
    set_propagated_clock [all_clocks]
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

proc repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [get_property $inst ref_name]
}

proc delay_cell {inst} {
    string match sg13g2_dlygate* [get_property $inst ref_name]
}

# places in um: a pin by its shape, an instance by its centre
proc centre {box} {
    list [expr {[$box xCenter] / double($::micron)}] [expr {[$box yCenter] / double($::micron)}]
}

proc pin_place {pin} {
    set name [get_full_name $pin]
    if {[sta::Pin_is_top_level_port $pin]} {
        return [centre [[$::block findBTerm $name] getBBox]]
    }
    centre [[$::block findITerm $name] getBBox]
}

proc block_instance {inst} {
    [[$::block findInst [get_full_name $inst]] getMaster] isBlock
}

# Partitions and memories are placed by the pin, since their centres lie far from where a path leaves them.
proc place_of {pin} {
    set inst [get_cells -of_objects $pin]
    if {[block_instance $inst]} {
        return [pin_place $pin]
    }
    centre [[$::block findInst [get_full_name $inst]] getBBox]
}

proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# unit: the first component of the instance name, the partition or memory itself, or the top's own logic
proc unit {pin} {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[regexp {^([^.]+)\.} $name -> first]} {
        return $first
    }
    if {[block_instance $inst]} {
        return $name
    }
    return top
}

proc worst_path {kind label args} {
    set path [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] == 0} {
        fail "no $kind path $label"
    }
    return [lindex $path 0]
}

# a net's tree of buffers, inverters and delay cells, level by level
proc tree {net} {
    set pending [list $net]
    set depth 0
    set cells {}
    set loads {}
    set slew 0.0
    while {[llength $pending]} {
        set next {}
        foreach branch $pending {
            foreach pin [get_pins -quiet -of_objects $branch -filter "direction == input"] {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
                set inst [get_cells -of_objects $pin]
                if {[repeater $inst]} {
                    dict incr cells [get_property $inst ref_name]
                    lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
                } else {
                    lappend loads $pin
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set pending $next
    }
    dict create depth $depth cells $cells loads $loads slew $slew
}

proc output_pin {inst} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $pins] != 1} {
        fail "[get_full_name $inst] has [llength $pins] outputs"
    }
    return [lindex $pins 0]
}

proc register {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        fail "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        fail "[get_full_name $pin] drives no net"
    }
    return $net
}

# the stretch of a timed path from one pin to another: length over its hops, repeaters and delay cells
proc leg {path from to} {
    set points [lmap point [get_property $path points] {get_property $point pin}]
    set names [lmap pin $points {get_full_name $pin}]
    set first [lsearch -exact $names [get_full_name $from]]
    set last [lsearch -exact $names [get_full_name $to]]
    if {$first < 0 || $last <= $first} {
        fail "the path does not run from [get_full_name $from] to [get_full_name $to]"
    }
    set length 0.0
    set buffers 0
    set delays 0
    for {set index $first} {$index < $last} {incr index} {
        set pin [lindex $points $index]
        set next [lindex $points [expr {$index + 1}]]
        if {[get_property $pin direction] eq "output"} {
            set length [expr {$length + [manhattan [pin_place $pin] [pin_place $next]]}]
        } elseif {$index > $first} {
            set inst [get_cells -of_objects $pin]
            if {[delay_cell $inst]} {
                incr delays
            } elseif {[repeater $inst]} {
                incr buffers
            }
        }
    }
    list $length $buffers $delays
}

with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts "paths: $level $corner from $::env(PATHS_ODB) and $::env(PATHS_SPEF), $unannotated drivers unannotated"

# long paths
# Only paths between registers, memories and partitions are counted. Port paths are left out, since the
# router's timer takes another register as the mean clock arrival than sign-off's in acq_off, which moves
# every port budget. Scan data pins are counted apart, since their chains are stitched by location.
proc long_paths {mode period} {
    set distance [need PATHS_DISTANCE]
    set start [clock milliseconds]
    set ends [find_timing_paths -path_delay max -path_group clk -group_path_count 1000000 -endpoint_path_count 1]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {[llength $ends] == 0} {
        fail "$mode at $period ns: no setup path"
    }
    set counted 0
    set ports 0
    set held 0
    set scan 0
    set scan_long 0
    set long 0
    set groups {}
    foreach path $ends {
        set to [$path pin]
        set from [get_property $path startpoint]
        if {[sta::Pin_is_top_level_port $to] || [sta::Pin_is_top_level_port $from]} {
            incr ports
            continue
        }
        # held by case analysis, as the clamps' enables in acq_off, where sign-off's timer sees no path
        if {[sta::pin_sim_logic_value $to] ne "X"} {
            incr held
            continue
        }
        set length [manhattan [place_of $from] [place_of $to]]
        if {[get_property $to lib_pin_name] eq "SCD"} {
            incr scan
            if {$length > $distance} {
                incr scan_long
            }
            continue
        }
        incr counted
        if {$length <= $distance} {
            continue
        }
        incr long
        set key "[unit $from] [unit $to]"
        set slack [$path slack]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack {} {} 0]
        }
        lassign [dict get $groups $key] count worst worst_from worst_to worst_length
        incr count
        if {$slack <= $worst} {
            set worst $slack
            set worst_from [get_full_name $from]
            set worst_to [get_full_name $to]
            set worst_length $length
        }
        dict set groups $key [list $count $worst $worst_from $worst_to $worst_length]
    }
    if {$counted == 0} {
        fail "$mode at $period ns: no path between registers"
    }
    set found [format "%d endpoints in %.2f s, %d between registers, %d of them over %s um in %d groups" \
        [llength $ends] $seconds $counted $long $distance [dict size $groups]]
    puts [format "long: %s %s ns: %s, left out: ports %d, held %d, scan data %d (%d over %s um)" \
        $mode $period $found $ports $held $scan $scan_long $distance]
    set rows {}
    dict for {key entry} $groups {
        lappend rows [list {*}$key {*}$entry]
    }
    foreach row [lsort -real -index 3 $rows] {
        lassign $row from_unit to_unit count worst worst_from worst_to worst_length
        puts [format "long: %s %s ns %s -> %s: paths %d, worst %s ns %s -> %s, %.0f um" $mode $period \
            $from_unit $to_unit $count [ns $worst] $worst_from $worst_to $worst_length]
    }
}

proc region_instance {inst} {
    set region [[$::block findInst [get_full_name $inst]] getRegion]
    expr {$region ne "NULL" && [$region getName] eq "u_acq"}
}

proc reset_check {root loads kind} {
    set path [worst_path $kind "through [get_full_name $root]" -through $root -through $loads]
    if {[$path path_group_name] eq "asynchronous"} {
        set check [expr {$kind eq "max" ? "recovery" : "removal"}]
    } else {
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
    }
    list $check [$path slack] [get_full_name [$path pin]]
}

# acquisition feed
# Each bit has three legs: the partition's output to its repeater register, that register to the region's
# input register, and the input register to its first loads in the region. A leg is {lane bit number
# driver option ends}, timed with -through the driver and the option on the ends.
set legs {}
if {"feed" in $sections} {
    set bits {}
    foreach partition {0 1 2 3} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend bits "u_beamformer_$partition pwr_data" "u_beamformer_$partition/pwr_data\[$bit\]"
        }
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend bits "u_beamformer_0 pwr_beam" "u_beamformer_0/pwr_beam\[$bit\]"
    }
    lappend bits "u_beamformer_0 pwr_valid" "u_beamformer_0/pwr_valid"

    foreach {lane bit} $bits {
        set output [get_pins $bit]
        set repeaters [lmap pin [dict get [tree [net_of $output]] loads] {
            set name [get_full_name [get_cells -of_objects $pin]]
            set data [expr {[get_property $pin lib_pin_name] eq "D"}]
            expr {$data && [string match "u_acq_feed.rep_*" $name] ? $pin : [continue]}
        }]
        if {[llength $repeaters] != 1} {
            fail "$bit reaches [llength $repeaters] repeater registers"
        }
        set repeater [get_cells -of_objects [lindex $repeaters 0]]
        set input [get_cells -quiet [string map {.rep_ .pw_} [get_full_name $repeater]]]
        if {[llength $input] != 1} {
            fail "no region input register for [get_full_name $repeater]"
        }
        set input_data [get_pins -of_objects $input -filter "lib_pin_name == D"]
        set input_output [output_pin $input]
        set loads [lmap pin [dict get [tree [net_of $input_output]] loads] {
            set scan [expr {[get_property $pin lib_pin_name] eq "SCD"}]
            expr {!$scan && [region_instance [get_cells -of_objects $pin]] ? $pin : [continue]}
        }]
        if {[llength $loads] == 0} {
            fail "[get_full_name $input] has no load in the region"
        }
        lappend legs [list $lane $bit 1 $output -to [lindex $repeaters 0]]
        lappend legs [list $lane $bit 2 [output_pin $repeater] -to $input_data]
        lappend legs [list $lane $bit 3 $input_output -through $loads]
    }
}

# reset trees
# The top's reset is the output of the test-mode multiplexer behind the synchronizer's last stage. The
# region's reset and the partition's are synchronous and have no multiplexer, so their trees start at the
# register or port itself, and their checks are setup and hold where the top's are recovery and removal.
set roots {}
if {"reset" in $sections && $level eq "bsp_top"} {
    set stage [register {u_reset_sync.stage[1]*}]
    set cells [lmap pin [dict get [tree [net_of [output_pin $stage]]] loads] {
        expr {[get_property $pin lib_pin_name] ne "SCD" ? $pin : [continue]}
    }]
    if {[llength $cells] != 1} {
        fail "the synchronizer reaches [llength $cells] cells, where the multiplexer alone was expected"
    }
    dict set roots synchronized [output_pin [get_cells -of_objects [lindex $cells 0]]]
    dict set roots region [output_pin [register {u_acq_power.region_rst_n*}]]
} elseif {"reset" in $sections} {
    dict set roots port [get_ports rst_n]
    dict set roots registered [output_pin [register {u_input_stage.reset_n_q*}]]
}

# timing, mode by mode and grade by grade
# acq_off only adds case analysis to func, so func is timed first and both share the session. The feed's
# legs follow the first grade's worst paths, and each later grade is timed through the same pins.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set first_mode [lindex $modes 0]
set first_period [lindex $periods 0]
set trees {}
set checks {}
foreach mode $modes {
    foreach period $periods {
        constrain $mode $period
        if {"long" in $sections} {
            long_paths $mode $period
        }
        if {$mode ne $first_mode} {
            continue
        }

        foreach leg $legs {
            lassign $leg lane bit number driver option ends
            if {$period eq $first_period} {
                set path [worst_path max "through [get_full_name $driver]" -through $driver $option $ends]
                set points [lmap point [get_property $path points] {get_property $point pin}]
                set end [lindex $points end]
                if {$option eq "-through"} {
                    foreach pin [lrange $points 1 end] {
                        if {[get_property $pin direction] eq "input" && ![repeater [get_cells -of_objects $pin]]} {
                            set end $pin
                            break
                        }
                    }
                }
                set feed($leg) [list $end [leg $path $driver $end] [$path slack]]
            } else {
                lassign $feed($leg) end figures slacks
                set path [worst_path max "through [get_full_name $driver]" -through $driver $option $end]
                lset feed($leg) 2 [list {*}$slacks [$path slack]]
            }
        }

        dict for {name root} $roots {
            if {![dict exists $trees $name]} {
                dict set trees $name [tree [net_of $root]]
            }
            # scan data pins on the tree belong to the chain, not to the reset
            set loads [lmap pin [dict get $trees $name loads] {
                expr {[get_property $pin lib_pin_name] ne "SCD" ? $pin : [continue]}
            }]
            if {[llength $loads] == 0} {
                fail "the $name reset [get_full_name [net_of $root]] reaches no load"
            }
            dict lappend checks $name [list $period {*}[reset_check $root $loads $kind]]
        }
    }
}

# feed by lane and leg, then the worst bit
set leg_names {1 "output to repeater" 2 "repeater to input register" 3 "input register to region"}
set lanes {}
foreach leg $legs {
    lassign $leg lane bit number
    lassign $feed($leg) end figures slacks
    dict lappend lanes "$lane $number" [list $bit {*}$figures $slacks]
}
dict for {key rows} $lanes {
    set number [lindex $key end]
    lassign [lindex [lsort -real -decreasing -index 1 $rows] 0] longest_bit longest
    set fewest [lindex [lsort -integer -index 2 $rows] 0 2]
    set most [lindex [lsort -integer -decreasing -index 2 $rows] 0 2]
    set delays [lindex [lsort -integer -decreasing -index 3 $rows] 0 3]
    set timed {}
    for {set grade 0} {$grade < [llength $periods]} {incr grade} {
        set row [lindex [lsort -real -index [list 4 $grade] $rows] 0]
        set period [lindex $periods $grade]
        lappend timed [format "%s ns at %s ns (%s)" [ns [lindex $row 4 $grade]] $period [lindex $row 0]]
    }
    set cells [format "%d to %d buffers and inverters, at most %d delay cells" $fewest $most $delays]
    puts [format "feed: %s leg %d, %s: bits %d, longest %.0f um (%s), %s, worst slack %s" [lrange $key 0 end-1] \
        $number [dict get $leg_names $number] [llength $rows] $longest $longest_bit $cells [join $timed ", "]]
}
if {[llength $legs]} {
    set timed_legs [lmap leg $legs {list $leg {*}$feed($leg)}]
    lassign [lindex [lsort -real -index {3 0} $timed_legs] 0] worst end figures slacks
    lassign $worst lane bit number driver
    lassign $figures length buffers delays
    set timed [lmap period $periods slack $slacks {format "%s ns at %s ns" [ns $slack] $period}]
    puts [format "feed: worst bit %s leg %d: %s -> %s, %.0f um, %d buffers and inverters, %d delay cells, slack %s" \
        $bit $number [get_full_name $driver] [get_full_name $end] $length $buffers $delays [join $timed ", "]]
}

# reset trees
dict for {name found} $trees {
    set cells [dict get $found cells]
    set count [tcl::mathop::+ 0 {*}[dict values $cells]]
    set types [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {list $type $number}]
    set timed [join [lmap entry [dict get $checks $name] {
        lassign $entry period check slack end
        format "%s %s ns at %s ns into %s" $check [ns $slack] $period $end
    }] ", "]
    set shape [format "%d buffers, inverters and delay cells, depth %d, %d loads" $count [dict get $found depth] \
        [llength [dict get $found loads]]]
    puts [format "reset: %s %s %s %s: %s, worst transition %.3f ns, %s, by type: %s" $level $corner $name \
        [get_full_name [net_of [dict get $roots $name]]] $shape [dict get $found slew] $timed \
        [expr {$count ? [join $types ", "] : "no cells"}]]
}
