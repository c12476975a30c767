# Spare cells for metal-only changes (specification, Spare cells). Clusters stand on a grid of tiles
# whose pitch is at most twice the reach, one cluster in each tile that holds logic of the domain, so
# that every such cell has a cluster within the reach in x and in y. They are added once the logic
# has legal places, and the next legalization moves the logic around them. Every spare input is tied low
# to a tie cell of its own cluster, so that no output toggles, and the outputs are left open.

proc spare_cell {inst} {
    string match "spare_*" [$inst getName]
}

# logic that a change can reach: the netlist's standard cells other than fill, taps, ties, diodes and
# spares; buffers that repair and the tree add are left out
proc change_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_cell $inst] || [$inst getSourceType] eq "TIMING"} {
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

# Places where no row cell may stand: macros and partitions with a margin, fixed cells, placement
# blockages, and for the always-on clusters of the top the region's fence too.
proc spare_blockages {fence margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [odb::Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend boxes [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    set columns [expr {int(ceil($width / (2.0 * [dbu [expr {$reach - 4.0}]])))}]
    set rows [expr {int(ceil($height / (2.0 * [dbu [expr {$reach - 4.0}]])))}]
    set pitch_x [expr {double($width) / $columns}]
    set pitch_y [expr {double($height) / $rows}]

    set tiles [dict create]
    foreach inst $members {
        set box [$inst getBBox]
        set column [expr {min($columns - 1, max(0, int(([$box xCenter] - [$area xMin]) / $pitch_x)))}]
        set row [expr {min($rows - 1, max(0, int(([$box yCenter] - [$area yMin]) / $pitch_y)))}]
        dict lappend tiles "$column $row" [list [$box xCenter] [$box yCenter]]
    }

    # A cluster stands at the centre of its tile's logic, which keeps every cell of the tile in reach.
    # Where that centre is blocked, it takes the place of the tile's logic cell nearest to it that stands
    # clear of the blockages, since global placement leaves some cells over a macro's edge.
    set sites {}
    foreach key [lsort -dictionary [dict keys $tiles]] {
        lassign $key column row
        set points [dict get $tiles $key]
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        if {[blocked $boxes $x $y]} {
            set best ""
            foreach point $points {
                if {[blocked $boxes {*}$point]} {
                    continue
                }
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$point]
                }
            }
            if {$best eq ""} {
                continue
            }
            lassign $best - x y
        }
        lappend sites [list "${prefix}_${column}_${row}" $x $y]
    }

    # A cluster moved off a blocked centre can leave cells of its tile out of reach. Each such cell gets
    # a cluster of its own at its place, which then covers its neighbours, with room for legalization.
    set cover [dbu [expr {$reach - 4.0}]]
    set uncovered {}
    foreach inst $members {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {[blocked $boxes $x $y]} {
            continue
        }
        set covered 0
        foreach site $sites {
            if {max(abs([lindex $site 1] - $x), abs([lindex $site 2] - $y)) <= $cover} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered [list $x $y]
        }
    }
    set added 0
    while {[llength $uncovered]} {
        lassign [lindex $uncovered 0] x y
        lappend sites [list "${prefix}_[expr {1000 + $added}]_0" $x $y]
        incr added
        set uncovered [lmap point $uncovered {
            expr {max(abs([lindex $point 0] - $x), abs([lindex $point 1] - $y)) <= $cover ? [continue] : $point}
        }]
    }
    puts "spares: $prefix grid $columns x $rows, pitch [format %.2f [microns $pitch_x]] x [format %.2f [microns $pitch_y]] um, [llength $sites] clusters, $added of them for cells out of reach"
    return $sites
}

# A free stretch of a row for a cluster of $width near (x, y), clear of the blockages and of the clusters
# placed before, in the nearest row that has one.
proc cluster_origin {x y width boxes area} {
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set low [expr {max([$box xMin], [$area xMin])}]
        set high [expr {min([$box xMax], [$area xMax]) - $width}]
        set left [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
        if {$left < $low} {
            set left [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $site)) * $site}]
        }
        if {$left > $high} {
            set left [expr {[$box xMin] + int(floor(double($high - [$box xMin]) / $site)) * $site}]
        }
        if {$left < $low || $left > $high} {
            continue
        }
        # With a row search, places further along each row are tried too, in steps of ten sites, so that
        # a cluster can stand beyond a column of fixed cells in its own rows.
        set offsets {0}
        if {[info exists ::env(SPARE_ROW_SEARCH)] && $::env(SPARE_ROW_SEARCH) > 0} {
            for {set step 1} {$step <= $::env(SPARE_ROW_SEARCH)} {incr step} {
                lappend offsets [expr {-10 * $step * $site}] [expr {10 * $step * $site}]
            }
        }
        foreach offset $offsets {
            set place [expr {$left + $offset}]
            if {$place < $low || $place > $high} {
                continue
            }
            set distance [expr {abs($place + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
            lappend candidates [list $distance $place [$box yMin] [$box yMax] [$row getOrient]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - left bottom top orient
        set right [expr {$left + $width}]
        set clear 1
        foreach other [concat $boxes $::spare_taken] {
            if {[llength $other] == 4} {
                lassign $other x1 y1 x2 y2
            } else {
                set x1 [$other xMin]
                set y1 [$other yMin]
                set x2 [$other xMax]
                set y2 [$other yMax]
            }
            if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend ::spare_taken [list $left $bottom $right $top]
            return [list $left $bottom $orient]
        }
    }
    error "spares: no free row near [microns $x] [microns $y] um"
}
set ::spare_taken {}

# One cluster: its cells and tie-low cells of at most $most loads each, side by side in one row. Spare
# flops keep their clock tied low and stay off the scan chains. The cluster is FIRM, so that legalization
# moves the logic around it and the cluster keeps its reach.
proc add_spare_cluster {name x y masters region supply most boxes area} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_master [$db findMaster sg13g2_tielo]
    set spares {}
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        lappend spares [odb::dbInst_create $block $master "${name}_[incr index]_[string range $master_name 7 end]"]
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
        set net [odb::dbNet_create $block "${name}_tie[llength $ties]_low"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $most - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    set width 0
    foreach inst [concat $spares $ties] {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [cluster_origin $x $y $width $boxes $area] left bottom orient
    foreach inst [concat $spares $ties] {
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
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
                $iterm setSpecial
            } elseif {$type eq "GROUND"} {
                $iterm connect [$block findNet VSS]
                $iterm setSpecial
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
        incr added [add_spare_cluster $name $x $y $masters $region $supply $::env(SPARE_TIE_LOADS) $boxes $area]
    }
    return $added
}

# After the tree and its repair: a logic cell that repair moved out of reach gets a cluster of its own
# at its place, as at placement. A cell within margin um of the reach counts as out of it, since later
# legalization still moves cells. Returns the number of cells added.
proc top_up_spares {prefix reach masters members region fence supply {margin 4.0}} {
    set block [ord::get_db_block]
    set centres [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^(${prefix}_\\d+_\\d+)_" [$inst getName] - cluster]} {
            set box [$inst getBBox]
            dict lappend centres $cluster [list [$box xCenter] [$box yCenter]]
        }
    }
    set sites {}
    dict for {cluster points} $centres {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend sites [list $cluster $x $y]
    }
    set area [spare_area $region]
    set boxes [spare_blockages $fence [dbu 5.0]]
    set cover [dbu [expr {$reach - $margin}]]
    set added 0
    foreach inst $members {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set covered 0
        foreach site $sites {
            if {max(abs([lindex $site 1] - $x), abs([lindex $site 2] - $y)) <= $cover} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            set name "${prefix}_[expr {2000 + [llength $sites]}]_0"
            incr added [add_spare_cluster $name $x $y $masters $region $supply $::env(SPARE_TIE_LOADS) $boxes $area]
            lappend sites [list $name $x $y]
        }
    }
    puts "spares: $prefix $added cells added for logic that repair moved out of reach"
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
