# Spare cells for metal-only changes (specification, Spare cells). Clusters stand on a grid of tiles
# whose pitch is at most twice the reach, one cluster in each tile that holds logic of the domain, so
# that every such cell has a cluster within the reach in x and in y. Every spare input is tied low
# to a tie cell of its own cluster, so that no output toggles, and the outputs are left open.

proc spare_cell {inst} {
    string match "spare_*" [$inst getName]
}

# logic that a change can reach: standard cells other than fill, taps, ties, diodes and spares
proc change_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_cell $inst]} {
        return 0
    }
    expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]}
}

# the core's box, or the region's fence
proc spare_area {region} {
    set block [ord::get_db_block]
    if {$region ne ""} {
        return [lindex [[$block findRegion $region] getBoundaries] 0]
    }
    set core [$block getCoreArea]
    return $core
}

proc inside_box {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# Places where no row cell may stand: macros and partitions with a margin, and for the always-on
# clusters of the top the region's fence too.
proc spare_blockages {fence margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [odb::Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    if {$fence ne ""} {
        set box [lindex [[[ord::get_db_block] findRegion $fence] getBoundaries] 0]
        lappend boxes [odb::Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc blocked {boxes x y} {
    foreach box $boxes {
        if {[inside_box $box $x $y]} {
            return 1
        }
    }
    return 0
}

# $members: the domain's logic as a list of instances; returns {name x y} for each tile with logic
proc spare_sites {prefix area reach members boxes} {
    set width [expr {[$area xMax] - [$area xMin]}]
    set height [expr {[$area yMax] - [$area yMin]}]
    set columns [expr {int(ceil($width / (2.0 * [dbu $reach])))}]
    set rows [expr {int(ceil($height / (2.0 * [dbu $reach])))}]
    set pitch_x [expr {double($width) / $columns}]
    set pitch_y [expr {double($height) / $rows}]

    set tiles [dict create]
    foreach inst $members {
        set box [$inst getBBox]
        set column [expr {min($columns - 1, max(0, int(([$box xCenter] - [$area xMin]) / $pitch_x)))}]
        set row [expr {min($rows - 1, max(0, int(([$box yCenter] - [$area yMin]) / $pitch_y)))}]
        dict lappend tiles "$column $row" [list [$box xCenter] [$box yCenter]]
    }

    # a tile whose centre is blocked takes the place of its logic cell nearest to the centre
    set sites {}
    foreach key [lsort -dictionary [dict keys $tiles]] {
        lassign $key column row
        set x [expr {round([$area xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$area yMin] + ($row + 0.5) * $pitch_y)}]
        if {[blocked $boxes $x $y]} {
            set best ""
            foreach point [dict get $tiles $key] {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$point]
                }
            }
            lassign $best - x y
        }
        lappend sites [list "${prefix}_${column}_${row}" $x $y]
    }
    puts "spares: $prefix grid $columns x $rows, pitch [format %.2f [microns $pitch_x]] x [format %.2f [microns $pitch_y]] um, [llength $sites] clusters"
    return $sites
}

# One cluster: its cells in a row from (x, y), and tie-low cells of at most $most loads each. Spare
# flops keep their clock tied low and stay off the scan chains.
proc add_spare_cluster {name x y masters region supply most} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_master [$db findMaster sg13g2_tielo]
    set offset 0
    set spares {}
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master "${name}_[incr index]_[string range $master_name 7 end]"]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
        lappend spares $inst
    }

    set inputs {}
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $most} {
        set tie [odb::dbInst_create $block $tie_master "${name}_tie[llength $ties]"]
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        incr offset [$tie_master getWidth]
        set net [odb::dbNet_create $block "${name}_tie[llength $ties]_low"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $most - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    # Repair and the tree builder leave the gates and ties alone. A spare flop is left free, since the
    # tree builder stops on a flop that it may not touch.
    foreach inst [concat $spares $ties] {
        if {$region ne ""} {
            [$block findRegion $region] addInst $inst
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect [$block findNet $supply]
            } elseif {$type eq "GROUND"} {
                $iterm connect [$block findNet VSS]
            }
        }
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    return [llength [concat $spares $ties]]
}

# clusters of one kind over one domain; returns the number of cells added
proc place_spare_clusters {prefix reach masters members region fence supply} {
    set area [spare_area $region]
    set boxes [spare_blockages $fence [dbu 5.0]]
    set added 0
    foreach site [spare_sites $prefix $area $reach $members $boxes] {
        lassign $site name x y
        incr added [add_spare_cluster $name $x $y $masters $region $supply $::env(SPARE_TIE_LOADS)]
    }
    return $added
}

proc spare_area_um2 {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_cell $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}
