# Changes on a routed database: only the nets of new, resized or moved cells lose their wires, and the
# router's incremental passes route them again.
proc placement_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $places
}

# Cells that the change left as they were are locked while the new and resized ones find legal places.
proc place_changed_cells {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
                && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# signal nets of every cell that is new, resized or moved since the snapshot, and of removed cells' pins
proc touched_nets {snapshot} {
    set nets [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [list $changed [dict values $nets]]
}

# nets whose pins no longer match their wires (a removed cell, a moved connection)
proc open_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$wire eq "NULL" && $pins > 1} {
            lappend nets $net
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc eco_slack {stage} {
    set slack [dict create]
    foreach corner {slow fast} {
        dict set slack $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
        puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner {*}[dict get $slack $corner]]
    }
    return $slack
}

# a report that is not empty but names no violation counts as one, so that a new format fails
proc eco_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        set count 1
    }
    return $count
}

# the routed database's checks after a change
proc eco_checks {stage report_prefix} {
    detailed_route -check_only -output_drc ${report_prefix}_drc.rpt
    set violations [eco_violations ${report_prefix}_drc.rpt]
    set antennas [check_antennas -report_file ${report_prefix}_antenna.rpt]
    with_output_to_variable text {check_wiring -verbose}
    set rings [regexp -all -line {^Loop } $text]
    set faults [expr {[check_wiring] - $rings}]
    puts "$stage: $violations routing violations, $antennas antenna violations, $faults wiring faults, $rings rings of wire"
    if {$violations || $antennas || $faults} {
        error "$stage: the changed design is not clean"
    }
}
