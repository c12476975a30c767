# instance names of the top's modules, read from the top's RTL
proc module_instances {module} {
    set source [open rtl/bsp_top.sv]
    set text [read $source]
    close $source
    return [lmap {match name} [regexp -all -inline -line "^\\s*$module\\M.*\\s(\\w+)\\s*\\($" $text] {set name}]
}

# placement guides are regions too, so membership is judged by the region's name
proc in_region {inst} {
    set region [$inst getRegion]
    expr {$region ne "NULL" && [$region getName] eq $::env(TOP_REGION)}
}

proc plain_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![boundary_cell $inst]}
}

# The netlist is flat, so only the region's flops and memories keep its name. Its logic is what they
# drive up to the next flop or clamp, and what drives nothing but the region.
proc region_instances {} {
    set block [ord::get_db_block]
    set members [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match "$::env(TOP_REGION).*" [$inst getName]]} {
            dict set members [$inst getName] $inst
            lappend pending $inst
        }
    }

    # synthesis names its clock gates apart from their registers, so a gate that clocks nothing but the
    # region's registers joins the region
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [boundary_cell $inst]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set loads 0
        set outside 0
        foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
                incr loads
                if {![dict exists $members [[$load getInst] getName]]} {
                    incr outside
                }
            }
        }
        if {$loads && !$outside} {
            dict set members [$inst getName] $inst
        }
    }

    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {[$load isInputSignal] && ![dict exists $members [$other getName]] && [plain_logic $other]} {
                    dict set members [$other getName] $other
                    lappend pending $other
                }
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $members [$inst getName]] || ![plain_logic $inst]} {
                continue
            }
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    incr outside
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        if {![dict exists $members [[$load getInst] getName]]} {
                            incr outside
                        }
                    }
                }
            }
            if {$loads && !$outside} {
                dict set members [$inst getName] $inst
                set changed 1
            }
        }
    }
    return [dict values $members]
}

proc boundary_cell {inst} {
    if {![info exists ::boundary_prefixes]} {
        set ::boundary_prefixes {}
        foreach module $::env(TOP_BOUNDARY_CELLS) {
            lappend ::boundary_prefixes {*}[module_instances $module]
        }
    }
    set name [$inst getName]
    foreach prefix $::boundary_prefixes {
        if {[string match "$prefix.*" $name]} {
            return 1
        }
    }
    return 0
}

# first and second stage of each synchronizer, as instances
proc synchronizer_pairs {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach entry $::env(TOP_SYNCHRONIZERS) {
        lassign [split $entry :] module first second
        foreach name [module_instances $module] {
            set stages {}
            foreach stage [list $first $second] {
                set found {}
                foreach inst [$block getInsts] {
                    if {[string first "$name.$stage\$" [string map {\\ ""} [$inst getName]]] == 0
                            && [[$inst getMaster] isSequential]} {
                        lappend found $inst
                    }
                }
                if {[llength $found] != 1} {
                    error "scan: [llength $found] flops for $name.$stage"
                }
                lappend stages [lindex $found 0]
            }
            lappend pairs $stages
        }
    }
    return $pairs
}

# entries of flop, x, y and the number of flops that the entry stands for
proc flop_entries {flops {weights {}}} {
    lmap flop $flops {
        set box [$flop getBBox]
        set name [$flop getName]
        list $flop [$box xCenter] [$box yCenter] [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1}]
    }
}

# equal shares of flops from a list of entries, split at one coordinate (1 for x, 2 for y)
proc split_entries {entries count index} {
    set entries [lsort -integer -index $index $entries]
    set total 0
    foreach entry $entries {
        incr total [lindex $entry 3]
    }
    set parts [lrepeat $count {}]
    set sum 0
    foreach entry $entries {
        set weight [lindex $entry 3]
        set part [expr {min($count - 1, int(($sum + $weight / 2.0) * $count / $total))}]
        lset parts $part [concat [lindex $parts $part] [list $entry]]
        incr sum $weight
    }
    return $parts
}

proc link_flops {head flops} {
    set block [ord::get_db_block]
    set previous $head
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
            $q connect $previous
        }
    }
    return $previous
}

# Chains 0 to 3 leave partition i and go on through top flops of the always-on domain, split in a
# 3 x 2 grid of equal counts: north and south bands to the chains of the partitions there, the middle
# band to chains 4 and 5. Chains 6 and 7 take the region's flops, west and east half.
proc stitch_top_chains {} {
    set block [ord::get_db_block]

    # A synchronizer's first stage stands for nothing in the split, and its second stage for both, since
    # the first goes into the second's chain.
    set pairs [synchronizer_pairs]
    set firsts [lmap pair $pairs {lindex $pair 0}]
    set weights [dict create]
    foreach pair $pairs {
        dict set weights [[lindex $pair 1] getName] 2
    }
    set always_on {}
    set region {}
    foreach flop [scan_flops] {
        if {$flop in $firsts} {
            continue
        }
        if {[in_region $flop]} {
            lappend region $flop
        } else {
            lappend always_on $flop
        }
    }

    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    lassign [split_entries [flop_entries $always_on $weights] 3 2] south middle north
    set groups [dict create]
    foreach band {south middle north} {
        lassign [split_entries [set $band] 2 1] west east
        dict set groups $band west $west
        dict set groups $band east $east
    }

    set chains [dict create]
    foreach chain $::env(TOP_ALWAYS_ON_CHAINS) {
        set partition [$block findInst "u_beamformer_$chain"]
        if {$partition ne "NULL"} {
            set box [$partition getBBox]
            set band [expr {[$box yCenter] > $middle_y ? "north" : "south"}]
            set side [expr {[$box xCenter] < $middle_x ? "west" : "east"}]
        } else {
            set band middle
            set side [expr {[dict exists $chains middle west] ? "east" : "west"}]
        }
        if {[dict exists $chains $band $side]} {
            error "scan: chains [dict get $chains $band $side] and $chain share the $band $side group"
        }
        dict set chains $band $side $chain
    }
    set order {}
    dict for {band sides} $chains {
        dict for {side chain} $sides {
            dict set order $chain [lmap entry [serpentine [dict get $groups $band $side] [dbu 40]] {lindex $entry 0}]
        }
    }
    foreach chain $::env(TOP_REGION_CHAINS) part [split_entries [flop_entries $region $weights] 2 1] {
        dict set order $chain [lmap entry [serpentine $part [dbu 40]] {lindex $entry 0}]
    }

    # A synchronizer's first stage goes straight before its second stage, so that its output feeds
    # nothing else and no chain ends on it.
    foreach pair $pairs {
        lassign $pair first second
        dict for {chain flops} $order {
            set flops [lsearch -all -inline -not -exact $flops $first]
            set at [lsearch -exact $flops $second]
            if {$at >= 0} {
                set flops [linsert $flops $at $first]
            }
            dict set order $chain $flops
        }
    }

    foreach chain [lsort -integer [dict keys $order]] {
        set flops [dict get $order $chain]
        set partition [$block findInst "u_beamformer_$chain"]
        if {$partition ne "NULL"} {
            # the partition's last chain is the head of the top's part
            set exit [$partition findITerm "scan_out\[3\]"]
            $exit disconnect
            set head [odb::dbNet_create $block "scan_link_$chain"]
            $exit connect $head
        } else {
            set head [port_net "scan_in\[$chain\]"]
        }
        set tail [link_flops $head $flops]
        if {$chain in $::env(TOP_REGION_CHAINS)} {
            # the region's chain leaves through the clamp that drives scan_out
            set clamp [lindex [lmap iterm [[port_net "scan_out\[$chain\]"] getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
            }] 0]
            if {$clamp eq "" || ![boundary_cell $clamp]} {
                error "scan: scan_out\[$chain\] is not driven by a clamp"
            }
            set input [$clamp findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $tail
            remove_dead_net $old
        } else {
            tie_off_free_port "scan_out\[$chain\]" $tail
        }
        puts "scan: chain $chain holds [llength $flops] top flops[expr {$partition ne "NULL" ? " after partition $chain" : ""}]"
    }
}

# synchronizers beside their pins
# rst_n and acq_pwr_on are bounded to half a period from the pin, but their input delay counts from the
# mean clock arrival, which a tree across this die puts at about 2 ns at the slow corner. Each
# synchronizer that such a pin feeds is moved next to it in the west column before the reset tree is
# built at placement, and again before the clock tree, with the buffers that repair strung along the old
# way taken out first.
proc buffer_cell {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc port_behind {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc synchronizers_to_pins {stage} {
    set moves {}
    foreach pair [synchronizer_pairs] {
        foreach iterm [[lindex $pair 0] getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                set port [port_behind [$iterm getNet]]
                if {$port ne ""} {
                    lappend moves $pair $port
                    break
                }
            }
        }
    }
    set strung {}
    foreach {pair port} $moves {
        set pending [list [$port getNet]]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [buffer_cell $inst] && [$inst getName] ni $strung} {
                    lappend strung [$inst getName]
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
        }
    }
    if {[llength $strung]} {
        remove_buffers {*}$strung
    }
    set core_x1 [[[ord::get_db_block] getCoreArea] xMin]
    foreach {pair port} $moves {
        set y [[$port getBBox] yCenter]
        foreach flop $pair offset {0 1} {
            $flop setLocation [expr {$core_x1 + [dbu 5.0]}] [expr {$y + $offset * [dbu 3.78]}]
        }
        puts "$stage: [join [lmap flop $pair {$flop getName}] " and "] moved beside [$port getName]"

        # The pin's bound also ends at the other cells it feeds, such as the reset bypass of test mode, which
        # follow the flops.
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst ni $pair && ![[$inst getMaster] isBlock]} {
                $inst setLocation [expr {$core_x1 + [dbu 10.0]}] [expr {$y + [dbu 7.56]}]
                puts "$stage: [$inst getName] moved beside [$port getName]"
            }
        }
    }
    puts "$stage: [llength $strung] buffers taken off the synchronizers' inputs"
}
