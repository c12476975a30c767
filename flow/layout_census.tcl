# Census of a routed level at one corner on sign-off's parasitics: every net's worst pin transition, for
# the record's counts above 0.5, 0.8 and 1.0 ns (specification, Transition bar), and the memories' read
# slack at each speed grade.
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
set counts {0.5 0 0.8 0 1.0 0}
dict for {net entry} $worst {
    lassign $entry slew pin
    foreach bar {0.5 0.8 1.0} {
        if {$slew > $bar} {
            dict incr counts $bar
        }
    }
    if {$slew > 0.3} {
        puts $out [format "%s %.4f %s" $net $slew $pin]
    }
}
close $out
puts [format "slew: %d nets, above 0.5 ns %d, above 0.8 ns %d, above 1.0 ns %d" \
    [dict size $worst] [dict get $counts 0.5] [dict get $counts 0.8] [dict get $counts 1.0]]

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
