# ports held by the placement mode's case analysis, with their values
proc held_ports {} {
    set channel [open constraints/bsp_top_$::env(TOP_PLACE_MODE).sdc]
    set text [read $channel]
    close $channel
    set held {}
    foreach {- value port} [regexp -all -inline {set_case_analysis ([01]) \[get_ports (\w+)\]} $text] {
        lappend held $port $value
    }
    return $held
}

# Repair and the transition checks read a net that case analysis holds as one that never switches, so
# that a wide net such as scan_en would keep any transition on sign-off's parasitics. The held ports
# are let go while they run.
proc with_held_ports_free {script} {
    set held [held_ports]
    foreach {port value} $held {
        unset_case_analysis [get_ports $port]
    }
    set status [catch {uplevel 1 $script} result]
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
    if {$status} {
        error $result
    }
    return $result
}

proc repair_design_held {args} {
    with_designed_cells_held [list with_held_ports_free [list repair_design {*}$args]]
}

# place of a pin, the middle of its shapes
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

# A point held to its domain's side of the region's fence, since loads may still stand on the wrong side
# before legalization. A top cell stands clear of the fence by more than the widest buffer, as its
# origin is the point given.
proc domain_point {domain x y} {
    set fence [lindex [[[ord::get_db_block] findRegion $::env(TOP_REGION)] getBoundaries] 0]
    set gap [dbu [expr {$domain eq "region" ? 4.0 : 16.0}]]
    set x1 [$fence xMin]
    set y1 [$fence yMin]
    set x2 [$fence xMax]
    set y2 [$fence yMax]
    set inside [expr {$x > $x1 - $gap && $x < $x2 + $gap && $y > $y1 - $gap && $y < $y2 + $gap}]
    if {$domain eq "region"} {
        set x [expr {min(max($x, $x1 + $gap), $x2 - $gap)}]
        set y [expr {min(max($y, $y1 + $gap), $y2 - $gap)}]
    } elseif {$inside} {
        lassign [point_outside $x $y $x1 $y1 $x2 $y2 $gap] x y
    }
    if {$domain ne "region"} {
        foreach box [macro_boxes] {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 - $gap && $x < $x2 && $y > $y1 - $gap && $y < $y2} {
                lassign [point_outside $x $y $x1 $y1 $x2 $y2 $gap] x y
            }
        }
    }
    list [microns $x] [microns $y]
}

# the nearest point outside a box, gap beyond its edge
proc point_outside {x y x1 y1 x2 y2 gap} {
    set moves [list [list [expr {$x - $x1}] [expr {$x1 - $gap}] $y] [list [expr {$x2 - $x}] [expr {$x2 + $gap}] $y] \
        [list [expr {$y - $y1}] $x [expr {$y1 - $gap}]] [list [expr {$y2 - $y}] $x [expr {$y2 + $gap}]]]
    lrange [lindex [lsort -real -index 0 $moves] 0] 1 2
}

# A tree's buffer never stands on a partition or a memory, where legalization would take it far from its
# loads. The boxes of the top's blocks, once a session.
proc macro_boxes {} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && ![in_region $inst]} {
                set box [$inst getBBox]
                lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $::macro_boxes
}

# Loads split along the longer side of their box until each group has at most count loads
# within span um of half perimeter. A load is a list of pin, x and y.
proc split_loads {loads count span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $count && $width + $height <= [dbu $span]} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    # a full share of groups on each side where the count splits them, else the middle
    set groups [expr {([llength $sorted] + $count - 1) / $count}]
    if {$groups > 1} {
        set half [expr {$count * (($groups + 1) / 2)}]
    } else {
        set half [expr {[llength $sorted] / 2}]
    }
    concat [split_loads [lrange $sorted 0 $half-1] $count $span] [split_loads [lrange $sorted $half end] $count $span]
}

# A buffer tree for a wide net, built level by level from where its loads stand. Each level groups the
# loads of the one below by place, with the region's apart from the rest so that each buffer serves one
# domain, and puts a buffer at the middle of each group. Levels are given as cell, loads and span.
proc build_fanout_tree {net_name prefix levels} {
    set domains [dict create]
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isOutputSignal]} {
            continue
        }
        set domain [expr {[in_region [$iterm getInst]] ? "region" : "top"}]
        dict lappend domains $domain [list $pin {*}[pin_point $iterm]]
    }
    set level 0
    set census {}
    foreach spec $levels {
        lassign $spec cell count span
        incr level
        set made 0
        set next [dict create]
        dict for {domain loads} $domains {
            if {[llength $loads] <= $count && [dict size $domains] > 1} {
                dict set next $domain $loads
                continue
            }
            foreach group [split_loads $loads $count $span] {
                set x 0
                set y 0
                foreach load $group {
                    set x [expr {$x + [lindex $load 1]}]
                    set y [expr {$y + [lindex $load 2]}]
                }
                lassign [domain_point $domain [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
                set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] \
                    -location [list $x $y] -buffer_name ${prefix}_$level -net_name ${prefix}_$level]
                set input [get_pins -of_objects $buffer -filter "direction == input"]
                dict lappend next $domain [list $input {*}[pin_point [sta::sta_to_db_pin $input]]]
                incr made
            }
        }
        lappend census $level $cell $made
        set all [concat {*}[dict values $next]]
        if {[llength $all] <= $count} {
            break
        }
        set domains $next

        # the domains' last buffers share the levels above, which stand outside the fence
        if {[tcl::mathfunc::max {*}[lmap loads [dict values $domains] {llength $loads}]] <= $count} {
            set domains [dict create top $all]
        }
    }
    return $census
}

# buffers, depth and worst transition of a tree, read with the held ports let go
proc report_fanout_tree {net_name stage {label ""}} {
    lassign [with_held_ports_free [list fanout_tree_figures $net_name]] buffers depth loads worst
    if {$label eq ""} {
        set label $net_name
    }
    puts [format "%s: %s tree of %d buffers, %d deep, %d loads, worst transition %.3f ns" $stage $label \
        $buffers $depth $loads $worst]
}

# both designed trees, with the reset tree's cells by size and its worst recovery and removal
proc report_designed_trees {stage} {
    report_fanout_tree scan_en $stage
    set reset [reset_root_net]
    report_fanout_tree [$reset getName] $stage reset
    puts "$stage: reset tree cells [tree_sizes $reset]"
    foreach {kind check} {recovery max removal min} {
        set paths [find_timing_paths -path_delay $check -group_path_count 1 -path_group asynchronous]
        if {[llength $paths]} {
            foreach path $paths {
                puts [format "%s: worst %s slack %.3f ns at %s" $stage $kind [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
            }
        } else {
            puts "$stage: no $kind path found"
        }
    }
}

proc fanout_tree_figures {net_name} {
    set pending [list [get_nets $net_name]]
    set buffers 0
    set depth 0
    set loads 0
    set worst 0.0
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                set inst [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]} {
                    incr buffers
                    lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
                } else {
                    incr loads
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set pending $next
    }
    list $buffers $depth $loads $worst
}

# The top's reset after the test-mode multiplexer. The synchronizer's last stage drives the multiplexer,
# through buffers where repair put some, and the multiplexer's output carries the reset to every load.
proc reset_root_net {} {
    set block [ord::get_db_block]
    set source ""
    foreach inst [$block getInsts] {
        if {[string match {u_reset_sync.stage\[1\]*} [string map {\\ ""} [$inst getName]]]} {
            set source $inst
        }
    }
    if {$source eq ""} {
        error "no reset synchronizer found"
    }
    set root ""
    set widest 0
    set pending [list [[$source findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend pending [$output getNet]
                } elseif {[tree_loads [$output getNet]] > $widest} {
                    set root [$output getNet]
                    set widest [tree_loads $root]
                }
            }
        }
    }
    if {$root eq ""} {
        error "no reset multiplexer behind the synchronizer"
    }
    return $root
}

# loads that a net reaches through buffers and inverters
proc tree_loads {net} {
    set loads 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                incr loads
            }
        }
    }
    return $loads
}

# buffers and inverters of a tree, from its root net
proc tree_cells {net} {
    set cells {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}

# The designed nets keep their cells and sizes through every repair and recovery: the scan enable's and
# the reset's trees, the reset's multiplexer, and the feed's repeaters (specification, Area recovery).
# Transition repair may still buffer their wires.
proc designed_cells {} {
    set block [ord::get_db_block]
    set reset [reset_root_net]
    set cells [concat [tree_cells [[$block findBTerm scan_en] getNet]] [tree_cells $reset] \
        [list [[$reset getFirstOutput] getInst]]]
    foreach inst [$block getInsts] {
        if {[string match feed_repeater* [$inst getName]]} {
            lappend cells $inst
        }
    }
    lsort -unique $cells
}

# nets of the two trees, from their roots through every buffer and inverter
proc designed_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach root [list [[$block findBTerm scan_en] getNet] [reset_root_net]] {
        lappend nets $root
        foreach inst [tree_cells $root] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    lsort -unique $nets
}

# Timing repair also keeps off the trees' nets, since it reads a recovery check as a setup path and
# would otherwise string buffers along the reset's branches.
proc with_designed_cells_held {script {nets 0}} {
    set held {}
    foreach object [concat [designed_cells] [expr {$nets ? [designed_nets] : {}}]] {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    set status [catch {uplevel 1 $script} result]
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$status} {
        error $result
    }
    return $result
}

proc repair_timing_held {args} {
    with_designed_cells_held [list repair_timing {*}$args] 1
}

# cells of a designed tree by size
proc tree_sizes {net} {
    set sizes [dict create]
    foreach inst [tree_cells $net] {
        dict incr sizes [[$inst getMaster] getName]
    }
    set text {}
    foreach cell [lsort -dictionary [dict keys $sizes]] {
        lappend text "[dict get $sizes $cell] $cell"
    }
    join $text ", "
}
