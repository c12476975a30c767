# Synthesis shares an enable's registers out over its gates without knowing where they will lie, so one
# gate could clock registers on both sides of the block. Gates on one enable and clock are alike, so
# after a first placement, where a gate's registers span more than CLOCK_GATE_SPAN, the registers of
# its enable are dealt out again by place, each gate taking those of one part of the area, a part that
# still spans more gets a gate of its own, and each gate moves to the middle of its registers.

proc bisect_registers {registers count} {
    if {$count == 1} {
        return [list $registers]
    }
    set xs [lmap entry $registers {lindex $entry 1}]
    set ys [lmap entry $registers {lindex $entry 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $registers]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [bisect_registers [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [bisect_registers [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc register_span {registers} {
    set xs [lmap entry $registers {lindex $entry 1}]
    set ys [lmap entry $registers {lindex $entry 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_wide_parts {parts span} {
    set result {}
    foreach part $parts {
        if {[llength $part] > 1 && [register_span $part] > $span} {
            lappend result {*}[split_wide_parts [bisect_registers $part 2] $span]
        } else {
            lappend result $part
        }
    }
    return $result
}

proc clone_clock_gate {gate index} {
    set block [ord::get_db_block]
    set name "[$gate getName]_part$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE CLK SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect [odb::dbNet_create $block "${name}_clock"]
    set region [$gate getRegion]
    if {$region ne "NULL"} {
        $region addInst $clone
    }
    return $clone
}

proc regroup_clock_gates {} {
    set block [ord::get_db_block]
    set sets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
            continue
        }
        set key [lmap pin {GATE CLK SCE} {[[$inst findITerm $pin] getNet] getName}]
        dict lappend sets $key $inst
    }

    set span [expr {int($::env(CLOCK_GATE_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set moved 0
    set regrouped 0
    set clones 0
    dict for {key gates} $sets {
        # only gates that clock registers alone
        set registers {}
        set plain 1
        set wide 0
        foreach gate $gates {
            set own {}
            foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[$inst findITerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "CLK"} {
                    set plain 0
                    break
                }
                set box [$inst getBBox]
                lappend own [list $load [$box xCenter] [$box yCenter]]
            }
            if {[llength $own] && [register_span $own] > $span} {
                set wide 1
            }
            lappend registers {*}$own
        }
        # the placer keeps a gate's registers together where it can, so only sets with a wide gate change
        if {!$plain || !$wide} {
            continue
        }
        set parts [split_wide_parts [bisect_registers $registers [llength $gates]] $span]
        if {[llength $parts] == 1 && [llength $gates] == 1} {
            continue
        }
        for {set index 1} {[llength $gates] < [llength $parts]} {incr index} {
            lappend gates [clone_clock_gate [lindex $gates 0] $index]
            incr clones
        }
        foreach gate $gates part $parts {
            set net [[$gate findITerm GCLK] getNet]
            set sum_x 0
            set sum_y 0
            foreach entry $part {
                lassign $entry load x y
                if {[$load getNet] ne $net} {
                    $load disconnect
                    $load connect $net
                    incr moved
                }
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $part]
            if {$count} {
                $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $gate setPlacementStatus PLACED
            }
        }
        incr regrouped
    }
    puts "clock gates: $regrouped enables regrouped by place, $moved registers moved to another gate, $clones gates added for registers over $::env(CLOCK_GATE_SPAN) um apart"
}
