# Census of a routed level at one corner on sign-off's parasitics: every net's worst pin transition, for
# the record's counts above 0.5, 0.8, 0.9 and 1.0 ns (specification, Transition bar), the ten widest nets that
# are not clocks with their trees, and the memories' read slack at each speed grade.
#
# SLEW_LIBS     Liberty files of the corner (the partition's view among them for the top)
# SLEW_NETLIST  the level's final netlist
# SLEW_TOP      its module
# SLEW_SPEF     sign-off's parasitics of the corner
# SLEW_SDC      the func mode's constraint files, in order
# SLEW_OUT      one line a net above 0.3 ns: net, transition in ns, worst pin
# SLEW_PERIODS  the grades' periods for the read slack

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "slew: error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "slew: error: missing $path"
        exit 1
    }
    return $path
}

foreach lib [need SLEW_LIBS] {
    read_liberty [need_file $lib]
}
read_verilog [need_file [need SLEW_NETLIST]]
link_design [need SLEW_TOP]

set ::clock_tree_built 1
proc constrain {period} {
    set ::sdc_period $period
    foreach sdc [need SLEW_SDC] {
        uplevel #0 [list source [need_file $sdc]]
    }
    set_propagated_clock [all_clocks]
}
set periods [need SLEW_PERIODS]
constrain [lindex $periods 0]
read_spef [need_file [need SLEW_SPEF]]

# Ports that the mode holds by case analysis are let go, since a held net reads no transition here but
# sign-off reads its wires as switching.
proc let_go_held_ports {} {
    foreach sdc [need SLEW_SDC] {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        foreach {- value port} [regexp -all -inline {set_case_analysis ([01]) \[get_ports (\w+)\]} $text] {
            unset_case_analysis [get_ports $port]
        }
    }
}
let_go_held_ports

# every pin's worst transition, rise or fall, kept per net
set worst [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
        dict set worst $name [list $slew [get_full_name $pin]]
    }
}
if {$pins == 0} {
    puts "slew: error: no pin read"
    exit 1
}

set out [open [need SLEW_OUT] w]
set counts {0.5 0 0.8 0 0.9 0 1.0 0}
dict for {net entry} $worst {
    lassign $entry slew pin
    foreach bar {0.5 0.8 0.9 1.0} {
        if {$slew > $bar} {
            dict incr counts $bar
        }
    }
    if {$slew > 0.3} {
        puts $out [format "%s %.4f %s" $net $slew $pin]
    }
}
close $out
puts [format "slew: %d nets, above 0.5 ns %d, above 0.8 ns %d, above 0.9 ns %d, above 1.0 ns %d" \
    [dict size $worst] [dict get $counts 0.5] [dict get $counts 0.8] [dict get $counts 0.9] [dict get $counts 1.0]]

# Wide nets: each net driven by a port or by a cell other than a buffer or inverter, with the tree of
# buffers and inverters behind it, ranked by the loads that the tree reaches. Trees that end on clock
# pins are the clock's and are left out.
proc repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]
}

proc clock_pin {inst pin} {
    set name "[get_property $inst ref_name]/[get_property $pin lib_pin_name]"
    if {![info exists ::clock_pins($name)]} {
        set lib_pin [get_lib_pins -quiet $name]
        set ::clock_pins($name) [expr {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]}]
    }
    return $::clock_pins($name)
}

proc net_tree {net} {
    set pending [list $net]
    set buffers 0
    set loads 0
    set clocked 0
    set worst 0.0
    while {[llength $pending]} {
        set next {}
        foreach branch $pending {
            foreach pin [get_pins -quiet -of_objects $branch -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                set inst [get_cells -of_objects $pin]
                if {[repeater $inst]} {
                    incr buffers
                    lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
                } else {
                    incr loads
                    if {[clock_pin $inst $pin]} {
                        set clocked 1
                    }
                }
            }
        }
        set pending $next
    }
    list $loads $buffers $worst $clocked
}

set trees {}
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [repeater [get_cells -of_objects $drivers]]} {
        continue
    }
    lassign [net_tree $net] loads buffers slew clocked
    if {!$clocked && $loads > 8} {
        set source [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "port"}]
        lappend trees [list [get_full_name $net] $loads $buffers $slew $source]
    }
}
foreach tree [lrange [lsort -integer -decreasing -index 1 $trees] 0 9] {
    lassign $tree net loads buffers slew source
    puts [format "fanout: %s (%s) %d loads, %d buffers and inverters, worst transition %.3f ns" $net $source $loads \
        $buffers $slew]
}

# memories' reads: from their output pins into the read registers
set outputs [get_pins -hierarchical -quiet {*/A_DOUT* */B_DOUT*}]
if {[llength $outputs] == 0} {
    puts "slew: error: no memory output pin"
    exit 1
}
foreach period $periods {
    constrain $period
    set path [find_timing_paths -from $outputs -path_delay max]
    if {[llength $path] == 0} {
        puts "slew: error: no timed path from the memories' outputs"
        exit 1
    }
    puts [format "read: %.3f ns, worst memory read slack %.3f ns into %s" $period [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
