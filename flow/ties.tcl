# Repair gives every tied pin a tie cell of its own. A register without a reset ties its reset pin high,
# so some 800 tie cells stood in a partition. Loads close together share one tie cell again, up to the
# kit's fanout limit, and only between tie cells of one region, so that no supply feeds another's loads.
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ties: [$inst getName] has no output"
}

proc region_name {inst} {
    set region [$inst getRegion]
    expr {$region eq "NULL" ? "" : [$region getName]}
}

proc share_tie_cells {radius most} {
    set block [ord::get_db_block]
    set reach [expr {int($radius * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set removed 0
    foreach master_name {sg13g2_tiehi sg13g2_tielo} {
        set ties {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && ![string match "spare_*" [$inst getName]]} {
                set box [$inst getBBox]
                lappend ties [list $inst [$inst getName] [$box xCenter] [$box yCenter] [region_name $inst]]
            }
        }
        set ties [lsort -integer -index 2 $ties]
        set taken [dict create]
        foreach keeper $ties {
            lassign $keeper inst name x y region
            if {[dict exists $taken $name]} {
                continue
            }
            set net [[tie_output $inst] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set loads [expr {[llength [$net getITerms]] - 1}]
            foreach other $ties {
                lassign $other candidate other_name other_x other_y other_region
                if {$other_x - $x > $reach} {
                    break
                }
                if {$other_name eq $name || [dict exists $taken $other_name] || $other_region ne $region
                        || abs($other_x - $x) + abs($other_y - $y) > $reach} {
                    continue
                }
                set other_output [tie_output $candidate]
                set other_net [$other_output getNet]
                if {$other_net eq "NULL" || [llength [$other_net getBTerms]]} {
                    continue
                }
                set other_loads {}
                foreach iterm [$other_net getITerms] {
                    if {$iterm ne $other_output} {
                        lappend other_loads $iterm
                    }
                }
                if {$loads + [llength $other_loads] > $most} {
                    continue
                }
                foreach load $other_loads {
                    $load disconnect
                    $load connect $net
                }
                incr loads [llength $other_loads]
                dict set taken $other_name 1
                odb::dbInst_destroy $candidate
                odb::dbNet_destroy $other_net
                incr removed
            }
            dict set taken $name 1
        }
    }
    puts "ties: $removed tie cells removed, their loads joined to a tie within $radius um"
}
