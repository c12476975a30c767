# A stage of the top at both corners, slow for setup and fast for hold. The back end is timed in the
# placement's mode, whose file goes ahead of the common one. The common file alone leaves test_mode and
# rst_n free, so it times paths that every sign-off mode cuts and repair would chase them.
# the layout tool's own settings for the top, from a file of the tool set-up (empty: none)
proc pnr_hook {} {
    if {$::env(TOP_PNR_HOOK) ne ""} {
        uplevel #0 [list source $::env(TOP_PNR_HOOK)]
    }
}

proc load_top {stage} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_top_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    pnr_hook
}

proc read_top_constraints {} {
    uplevel #0 [list read_sdc constraints/bsp_top_$::env(TOP_PLACE_MODE).sdc]
    uplevel #0 [list read_sdc $::env(SDC_FILE)]
}

# the region's fence
proc fence_box {} {
    lindex [[[ord::get_db_block] findRegion $::env(TOP_REGION)] getBoundaries] 0
}

proc inside_fence {inst} {
    set fence [fence_box]
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    expr {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]}
}

proc to_region_supply {inst} {
    set supply [$inst findITerm VDD]
    if {$supply ne "NULL"} {
        $supply disconnect
        $supply connect [[ord::get_db_block] findNet VDD_ACQ]
    }
}

# A new cell that serves only the region joins it on VDD_ACQ where it stands in the fence, and is pulled
# in from outside when it drives the region's clock, so that the gated branch stays in its domain. An
# always-on cell that the tree or a repair dropped in the fence is pushed out past the nearer of its west
# and south edges, since legalization cannot move a cell out of an exclusive region.
proc keep_region {stage} {
    set block [ord::get_db_block]
    set region [$block findRegion $::env(TOP_REGION)]
    set fence [fence_box]
    set members [dict create]
    foreach inst [region_instances] {
        dict set members [$inst getName] $inst
    }
    set gated {}
    foreach inst [$block getInsts] {
        if {[boundary_cell $inst] && [$inst findITerm GCLK] ne "NULL"} {
            lappend gated [[$inst findITerm GCLK] getNet]
        }
    }
    set clock_cells [dict create]
    while {[llength $gated]} {
        set net [lindex $gated end]
        set gated [lrange $gated 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $members [$inst getName]] && ![[$inst getMaster] isSequential]
                    && ![dict exists $clock_cells [$inst getName]]} {
                dict set clock_cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend gated [$output getNet]
                    }
                }
            }
        }
    }

    set joined 0
    set pulled 0
    set pushed 0
    set margin [dbu 2.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [in_region $inst]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $members $name]} {
            if {![inside_fence $inst]} {
                if {![dict exists $clock_cells $name]} {
                    continue
                }
                set box [$inst getBBox]
                set x [expr {max([$box xMin], [$fence xMin] + $margin)}]
                set y [expr {min(max([$box yMin], [$fence yMin] + $margin), [$fence yMax] - $margin - [$box dy])}]
                $inst setLocation $x $y
                incr pulled
            }
            set guide [$inst getRegion]
            if {$guide ne "NULL"} {
                $guide removeInst $inst
            }
            $region addInst $inst
            to_region_supply $inst
            incr joined
        } elseif {[inside_fence $inst]} {
            set box [$inst getBBox]
            if {[$box xMin] - [$fence xMin] < [$box yMin] - [$fence yMin]} {
                $inst setLocation [expr {[$fence xMin] - [$box dx] - $margin}] [$box yMin]
            } else {
                $inst setLocation [$box xMin] [expr {[$fence yMin] - [$box dy] - $margin}]
            }
            incr pushed
        }
    }
    puts "$stage: $joined cells join the region ($pulled of them pulled into the fence), $pushed always-on cells pushed out of it"
}

# Supplies are set by script, since global_connect's region rule is not relied on. Cells in the fence,
# diodes and fillers included, take VDD_ACQ and all others VDD.
proc region_supplies {} {
    set block [ord::get_db_block]
    set ground [$block findNet VSS]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set supply [$block findNet [expr {[in_region $inst] || [inside_fence $inst] ? "VDD_ACQ" : "VDD"}]]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            set net [expr {$type eq "POWER" ? $supply : $type eq "GROUND" ? $ground : ""}]
            if {$net ne "" && [$iterm getNet] ne $net} {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
                incr count
            }
        }
    }
    return $count
}

# supply pins by domain
proc count_supplies {stage} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set domain [expr {[in_region $inst] || (![[$inst getMaster] isBlock] && [inside_fence $inst]) ? "region" : "top"}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                set net [$iterm getNet]
                dict incr counts "$domain [expr {$net eq "NULL" ? "none" : [$net getName]}]"
            }
        }
    }
    dict for {key count} $counts {
        puts "$stage: $count supply pins of [lindex $key 0] cells on [lindex $key 1]"
    }
    foreach wrong {"region VDD" "top VDD_ACQ" "region none" "top none"} {
        if {[dict exists $counts $wrong]} {
            error "$stage: [dict get $counts $wrong] supply pins of [lindex $wrong 0] cells on [lindex $wrong 1]"
        }
    }
}

# Worst slack at the ends that sign-off checks (registers, memories, partitions and ports). The router
# also ends rst_n and acq_pwr_on at gate pins where test_mode's case analysis stops them, which
# sign-off's timer does not in this mode, so these are left out here.
proc checked_slack {side corner} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
        -sort_by_slack -scene $corner]
    foreach path $paths {
        set pin [$path pin]
        if {[get_property $pin is_port] || [get_property [$pin instance] is_sequential]
                || [get_property [$pin instance] is_macro]} {
            return [expr {[$path slack] * 1e9}]
        }
    }
    error "no checked end among the [llength $paths] worst paths at $corner"
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
            [checked_slack max $corner] [checked_slack min $corner]]
    }
}

# clock arrival at a pin of the current corner, early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# the top's registers on paths to and from a partition's ports
proc interface_registers {partition} {
    set inputs [get_pins -quiet -filter "direction == input" $partition/*]
    set outputs [get_pins -quiet -filter "direction == output" $partition/*]
    set clocks {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock] && ![get_property [$pin instance] is_macro]} {
            lappend clocks [get_full_name $pin]
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
                || [get_property [$pin instance] is_macro]} {
            continue
        }
        foreach clock [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
            lappend clocks [get_full_name $clock]
        }
    }
    return [get_pins [lsort -unique $clocks]]
}

# the clock tree path of the partition's view, rising, at a clock slew, as {early late} in ns
proc partition_insertion {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set templates [dict create]
    foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\x7b[^\x7d]*index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set clock [string range $text [string first {pin("clk")} $text] end]
    set times {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"" \
                $clock -> template values]} {
            error "no ${kind}_clock_tree_path in $lib"
        }
        set index [dict get $templates $template]
        set values [split $values ,]
        set at [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            if {$slew <= [lindex $index [expr {$i + 1}]]} {
                set at $i
                break
            }
        }
        lassign [lrange $index $at [expr {$at + 1}]] x1 x2
        lassign [lrange $values $at [expr {$at + 1}]] y1 y2
        lappend times [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
    }
    return $times
}

# A partition's registers see its clock pin's arrival plus the insertion delay of its view. Their mean
# is held against the top's registers that talk to that partition.
proc report_partition_clocks {stage} {
    foreach corner {slow fast} variable {LIB_FILES FAST_LIB_FILES} {
        set lib [lsearch -inline -glob $::env($variable) *bsp_beamformer_*.lib]
        foreach partition {u_beamformer_0 u_beamformer_1 u_beamformer_2 u_beamformer_3} {
            set pin [get_pins $partition/clk]
            lassign [clock_arrival $pin $corner] pin_early pin_late
            set slew [get_property $pin slew_max_rise]
            lassign [partition_insertion $lib $slew] inside_early inside_late
            set inside [expr {($pin_early + $pin_late + $inside_early + $inside_late) / 2}]
            set registers [interface_registers $partition]
            set sum 0.0
            set low 1e9
            set high -1e9
            foreach register $registers {
                lassign [clock_arrival $register $corner] early late
                set mean [expr {($early + $late) / 2}]
                set sum [expr {$sum + $mean}]
                set low [expr {min($low, $mean)}]
                set high [expr {max($high, $mean)}]
            }
            set mean [expr {$sum / [llength $registers]}]
            puts [format "%s: %s %s clock pin %.3f:%.3f ns, insertion %.3f:%.3f ns, registers inside %.3f ns;\
                %d top registers at %.3f to %.3f ns, mean %.3f ns; skew %+.3f ns" \
                $stage $corner $partition $pin_early $pin_late $inside_early $inside_late $inside \
                [llength $registers] $low $high $mean [expr {$inside - $mean}]]
        }
    }
}

# spares for logic that repair moved, on each side of the fence
proc top_up_top_spares {} {
    set always_on {}
    set region_logic {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[change_logic $inst]} {
            if {[in_region $inst]} {
                lappend region_logic $inst
            } else {
                lappend always_on $inst
            }
        }
    }
    # The feed's registers are let go while the spares go in, so that a cluster beside the fence can
    # take their place and legalization moves them aside.
    set feed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_acq_feed\.(rep|pw)_} [$inst getName]]} {
            $inst setPlacementStatus PLACED
            lappend feed $inst
        }
    }
    set margin $::env(TOP_SPARE_TOP_UP_MARGIN)
    set ::env(SPARE_ROW_SEARCH) $::env(TOP_SPARE_ROW_SEARCH)
    set ::env(SPARE_TIE_LOADS) $::env(TOP_SPARE_TIE_LOADS)
    set added [top_up_spares spare_b $::env(TOP_SPARE_REACH) $::env(TOP_SPARE_CELLS) $always_on "" $::env(TOP_REGION) \
        VDD $margin]
    incr added [top_up_spares spare_w $::env(TOP_SPARE_WIDE_REACH) $::env(TOP_SPARE_WIDE_CELLS) $always_on "" \
        $::env(TOP_REGION) VDD $margin]
    incr added [top_up_spares spare_acq_b $::env(TOP_SPARE_REGION_REACH) $::env(TOP_SPARE_CELLS) $region_logic \
        $::env(TOP_REGION) "" VDD_ACQ $margin]
    incr added [top_up_spares spare_acq_w $::env(TOP_SPARE_REGION_WIDE_REACH) $::env(TOP_SPARE_WIDE_CELLS) \
        $region_logic $::env(TOP_REGION) "" VDD_ACQ $margin]
    detailed_placement
    foreach inst $feed {
        $inst setPlacementStatus FIRM
    }
    return $added
}
