# the acquisition region's feed, placed from its data flow (specification, Region feed)

proc feed_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc feed_registers {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match "u_acq_feed.${kind}_*" [feed_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc repeater_cell {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# the pins that a net reaches through buffers and inverters
proc reached_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# the pin that drives a net, behind any buffers and inverters
proc source_pin {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![repeater_cell $inst]} {
            return $driver
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

# The way from a partition's power pins runs along its strip to the east column, then up or down the
# column to the register's height and east to the register, so a point at some share of it never lies on
# a partition.
proc feed_way {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    set column $::feed_column_x
    list [list $x1 $y1] [list $column $y1] [list $column $y2] [list $x2 $y2]
}

proc way_length {way} {
    set length 0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc way_point {way distance} {
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$distance <= $step && $step > 0} {
            set share [expr {double($distance) / $step}]
            return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $way end]
}

proc move_register {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Region input registers stand outside the fence's west edge at the height of their loads, since the banks
# fill the fence's south and north rows and the integrator is reached between them. Repeater registers
# stand at the middle of the way from the partition's pin to their region input register.
proc place_feed_registers {} {
    set block [ord::get_db_block]
    set fence [lindex [[$block findRegion $::env(TOP_REGION)] getBoundaries] 0]
    set array_x2 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "bsp_beamformer"} {
            set array_x2 [expr {max($array_x2, [[$inst getBBox] xMax])}]
        }
    }
    set ::feed_column_x [expr {$array_x2 + [dbu $::env(TOP_FEED_COLUMN_OFFSET)]}]

    set targets [dict create]
    set inputs 0
    foreach inst [feed_registers pw] {
        set ys {}
        foreach load [reached_loads [[$inst findITerm Q] getNet]] {
            if {[in_region [$load getInst]]} {
                lappend ys [lindex [pin_centre $load] 1]
            }
        }
        if {![llength $ys]} {
            continue
        }
        set sum 0
        foreach y $ys {
            set sum [expr {$sum + $y}]
        }
        set y [expr {round(double($sum) / [llength $ys])}]
        set y [expr {min(max($y, [$fence yMin]), [$fence yMax])}]
        set point [list [expr {[$fence xMin] - [dbu 4.0] - [[$inst getMaster] getWidth] / 2}] $y]
        move_register $inst $point
        dict set targets [$inst getName] $point
        incr inputs
    }

    set repeaters 0
    foreach inst [feed_registers rep] {
        set source [source_pin [[$inst findITerm D] getNet]]
        set next ""
        foreach load [reached_loads [[$inst findITerm Q] getNet]] {
            if {[dict exists $targets [[$load getInst] getName]]} {
                set next [dict get $targets [[$load getInst] getName]]
            }
        }
        if {$source eq "" || $next eq ""} {
            continue
        }
        set way [feed_way [pin_centre $source] $next]
        move_register $inst [way_point $way [expr {[way_length $way] / 2}]]
        incr repeaters
    }
    return [list $inputs $repeaters]
}

# Each leg gets a repeater every TOP_FEED_REPEATER_SPACING um along its way, of one size, built from the
# register back to the pin. The repeaters keep their size to the end.
proc repeat_leg {load_iterm cell spacing} {
    set source [source_pin [$load_iterm getNet]]
    if {$source eq ""} {
        return 0
    }
    set way [feed_way [pin_centre $source] [pin_centre $load_iterm]]
    set length [way_length $way]
    set count [expr {int($length / [dbu $spacing])}]
    set load [sta::db_to_sta_pin $load_iterm]
    set repeaters {}
    for {set index $count} {$index >= 1} {incr index -1} {
        lassign [way_point $way [expr {$length * $index / ($count + 1)}]] x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] -location [list [microns $x] [microns $y]] \
            -buffer_name feed_repeater -net_name feed_leg]
        lappend repeaters [sta::sta_to_db_inst $buffer]
        set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
    foreach inst $repeaters {
        $inst setDoNotTouch 1
    }
    return $count
}

proc repeat_feed_legs {cell spacing} {
    set made 0
    set legs 0
    foreach inst [concat [feed_registers rep] [feed_registers pw]] {
        incr made [repeat_leg [$inst findITerm D] $cell $spacing]
        incr legs
    }
    list $legs $made
}

proc hold_feed_registers {} {
    set held 0
    foreach inst [concat [feed_registers rep] [feed_registers pw]] {
        $inst setPlacementStatus FIRM
        incr held
    }
    return $held
}
