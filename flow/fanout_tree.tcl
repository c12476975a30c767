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
    with_held_ports_free [list repair_design {*}$args]
}

# place of a pin, the middle of its shapes
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

# A point held to its domain's side of the region's fence, a row outside it for the top's cells, since
# loads may still stand on the wrong side before legalization.
proc domain_point {domain x y} {
    set fence [lindex [[[ord::get_db_block] findRegion $::env(TOP_REGION)] getBoundaries] 0]
    set gap [dbu 4.0]
    set x1 [$fence xMin]
    set y1 [$fence yMin]
    set x2 [$fence xMax]
    set y2 [$fence yMax]
    set inside [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
    if {$domain eq "region"} {
        set x [expr {min(max($x, $x1 + $gap), $x2 - $gap)}]
        set y [expr {min(max($y, $y1 + $gap), $y2 - $gap)}]
    } elseif {$inside} {
        set moves [list [list [expr {$x - $x1}] [expr {$x1 - $gap}] $y] [list [expr {$x2 - $x}] [expr {$x2 + $gap}] $y] \
            [list [expr {$y - $y1}] $x [expr {$y1 - $gap}]] [list [expr {$y2 - $y}] $x [expr {$y2 + $gap}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    list [microns $x] [microns $y]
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
proc report_fanout_tree {net_name stage} {
    lassign [with_held_ports_free [list fanout_tree_figures $net_name]] buffers depth loads worst
    puts [format "%s: %s tree of %d buffers, %d deep, %d loads, worst transition %.3f ns" $stage $net_name \
        $buffers $depth $loads $worst]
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
