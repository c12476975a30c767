# memories' read registers at their output pins
# The macro's clock-to-output takes most of the cycle, so the wire from an output pin to its register
# must stay short (specification, Path budgets of the two grades). Each register is moved to the pin that
# drives it, just outside the halo, and legalization finds it the nearest free site. The query follows
# the pin's net through any buffer or inverter that placement or synthesis put in front of the register.
proc single_stage {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && [regexp {^sg13g2_(buf|inv)_} [$master getName]]}
}

proc read_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]]} {
            continue
        }
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $macro || ![$load isInputSignal]} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    lappend found [list $inst $iterm]
                } elseif {[single_stage $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# The registers moved are remembered, since a repair buffer can later come between a pin and its
# registers, and a query of the pin's net would no longer find them.
proc place_read_registers {halo expected} {
    set moved 0
    set ::read_register_entries {}
    foreach macro [macro_insts] {
        if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
            continue
        }
        set box [$macro getBBox]
        foreach entry [read_registers $macro] {
            lassign $entry inst iterm
            set pin [$iterm getBBox]
            set master [$inst getMaster]
            set x [expr {[$pin xCenter] - [$master getWidth] / 2}]
            if {[$pin yCenter] < [$box yCenter]} {
                set y [expr {[$box yMin] - [dbu $halo] - [$master getHeight]}]
            } else {
                set y [expr {[$box yMax] + [dbu $halo]}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend ::read_register_entries $entry
            incr moved
        }
    }
    if {$moved < $expected} {
        error "place: $moved read registers found at the memories' output pins, $expected expected"
    }
    return $moved
}

# the read registers with their pins: those moved in this session, or else those found on the pins' nets
proc read_register_entries {} {
    if {[info exists ::read_register_entries]} {
        return $::read_register_entries
    }
    set entries {}
    foreach macro [macro_insts] {
        if {[string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
            set entries [concat $entries [read_registers $macro]]
        }
    }
    return $entries
}

# report of the read registers' distance from their pins, after legalization
proc read_register_reach {} {
    set worst 0.0
    set count 0
    foreach entry [read_register_entries] {
        lassign $entry inst iterm
        set pin [$iterm getBBox]
        set box [$inst getBBox]
        set reach [microns [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]
        set worst [expr {max($worst, $reach)}]
        incr count
    }
    return [list $count $worst]
}

# The logic in front of a group of registers, up to other registers, blocks and ports. A cell joins only
# if it is in no guide yet and drives nothing outside the cone, so that shared logic stays free.
proc logic_in_front {registers depth} {
    set members [dict create]
    foreach inst $registers {
        dict set members [$inst getName] 1
    }
    set front {}
    set pins {}
    foreach inst $registers {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL"} {
            lappend pins $iterm
        }
    }
    for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
        set next {}
        foreach iterm $pins {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[dict exists $members [$cell getName]] || [$master isBlock] || [$master isSequential]
                    || [$cell getRegion] ne "NULL"} {
                    continue
                }
                set inside 1
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                            set inside 0
                        }
                    }
                }
                if {!$inside} {
                    continue
                }
                dict set members [$cell getName] 1
                lappend front $cell
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set pins $next
    }
    return $front
}

# Once legal, the read registers stay where they are: timing repair would otherwise move them toward
# their loads, away from the macro's pins (435 um at the top's second bank, and 473 um where a repair
# buffer had come between a pin and seven registers before they were held).
proc hold_read_registers {} {
    set held 0
    foreach entry [read_register_entries] {
        [lindex $entry 0] setPlacementStatus FIRM
        incr held
    }
    return $held
}
