# Top trial L1 of record r027: as S, with each net of over 600 um of half-perimeter given Metal4 to
# TopMetal1 once the cells have places (top_place.tcl calls pnr_long_nets where it is defined).
set_opt_config -spend_slack 1

proc pnr_long_nets {} {
    set block [ord::get_db_block]
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > 600 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
            lappend long [$net getName]
        }
    }
    puts "long nets: [llength $long] over 600 um on Metal4 to TopMetal1"
    if {[llength $long]} {
        set_net_routing -layers Metal4-TopMetal1 [get_nets $long]
    }
}
