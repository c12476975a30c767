source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl
source flow/clock_gates.tcl
source flow/ties.tcl
source flow/spares.tcl
source flow/guides.tcl
source flow/fanout_tree.tcl
source flow/feed.tcl

# the layout tool's own settings for the top's placement, from a file of the tool set-up (empty: none)
proc pnr_hook {} {
    if {$::env(TOP_PLACE_PNR_HOOK) ne ""} {
        uplevel #0 [list source $::env(TOP_PLACE_PNR_HOOK)]
    }
}

# Placement and its repair are timed in one sign-off mode, whose file goes ahead of the common one.
# The later stages read the common file alone, with scan_en free for hold repair.
read_libraries
read_db $::env(RESULTS_DIR)/3_pdn.odb
source constraints/bsp_top_$::env(TOP_PLACE_MODE).sdc
source $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
pnr_hook
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# placement guides
# A guide is a region that holds its members and lets other cells in. Sizes follow the members' area.
proc guide {name insts x1 y1 x2 y2} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $region setRegionType INCLUSIVE
    foreach inst $insts {
        $region addInst $inst
    }
    puts [format "place: guide %s holds %d cells in %.2f %.2f to %.2f %.2f um" $name [llength $insts] $x1 $y1 $x2 $y2]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# instance names without the escapes that the database keeps before brackets
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# register bits of a packed array, split in equal parts by the index of their first dimension
proc parts_of {insts pattern parts} {
    set last 0
    foreach inst $insts {
        regexp $pattern [plain_name $inst] -> index
        set last [expr {max($last, $index)}]
    }
    set width [expr {($last + 1) / $parts}]
    set split [lrepeat $parts {}]
    foreach inst $insts {
        regexp $pattern [plain_name $inst] -> index
        lset split [expr {$index / $width}] [concat [lindex $split [expr {$index / $width}]] [list $inst]]
    }
    return $split
}

proc insts_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_box {inst patterns} {
    set x1 1e9
    set y1 1e9
    set x2 -1e9
    set y2 -1e9
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$iterm getBBox]
                set x1 [expr {min($x1, [microns [$box xMin]])}]
                set y1 [expr {min($y1, [microns [$box yMin]])}]
                set x2 [expr {max($x2, [microns [$box xMax]])}]
                set y2 [expr {max($y2, [microns [$box yMax]])}]
            }
        }
    }
    return [list $x1 $y1 $x2 $y2]
}

# height of the middle of a group of ports
proc ports_y {pattern} {
    set heights {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend heights [microns [[$bterm getBBox] yCenter]]
        }
    }
    expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}
}

# a band of the strip that a partition's pins face, from x1 to x2, deep enough for the members
proc strip_guide {name insts partition x1 x2} {
    set box [$partition getBBox]
    lassign [pin_box $partition {smp_data*}] - pin_y1
    set depth [expr {max(10.0, [cell_area $insts] / $::env(TOP_GUIDE_UTILIZATION) * 100.0 / ($x2 - $x1))}]
    if {$pin_y1 > [microns [$box yCenter]]} {
        guide $name $insts $x1 [microns [$box yMax]] $x2 [expr {[microns [$box yMax]] + $depth}]
    } else {
        guide $name $insts $x1 [expr {[microns [$box yMin]] - $depth}] $x2 [microns [$box yMin]]
    }
}

set core_x1 [microns [[$block getCoreArea] xMin]]
set array_x1 1e9
set array_x2 0.0
foreach partition [insts_named {^u_beamformer_\d+$}] {
    set array_x1 [expr {min($array_x1, [microns [[$partition getBBox] xMin]])}]
    set array_x2 [expr {max($array_x2, [microns [[$partition getBBox] xMax]])}]
}
set west_y [ports_y smp_*]
set east_y [ports_y trk_*]
set fill [expr {$::env(TOP_GUIDE_UTILIZATION) / 100.0}]

# receiver and input register in the west column, beside the sample pins
set receiver [insts_named {^u_receiver\.(?!row_)}]
set height [expr {[cell_area $receiver] / $fill / ($array_x1 - $core_x1)}]
guide receiver $receiver $core_x1 [expr {$west_y - $height / 2}] $array_x1 [expr {$west_y + $height / 2}]

# row distribution registers at the west end of their strips, over the west partition's input pins
set row_fields [dict create]
foreach inst [insts_named {^u_receiver\.row_}] {
    regexp {^u_receiver\.row_(\w+)\[} [plain_name $inst] -> field
    dict lappend row_fields $field $inst
}
set row_members [list {} {}]
dict for {field insts} $row_fields {
    foreach row {0 1} part [parts_of $insts {\[(\d+)\]} 2] {
        lset row_members $row [concat [lindex $row_members $row] $part]
    }
}
foreach row {0 1} partition [list [$block findInst u_beamformer_0] [$block findInst u_beamformer_2]] {
    lassign [pin_box $partition {smp_* cfg_* steer_* wgt_swap rst_n}] x1 - x2 -
    strip_guide row_$row [lindex $row_members $row] $partition $x1 $x2
}

# tracking unit in the east strip at mid-height, next to the east pins
set tracking [insts_named {^u_tracking\.(?!rep_rows\[|part_unit\[)}]
set side [expr {sqrt([cell_area $tracking] / $fill)}]
set tracking_x1 [expr {$array_x2 + 10.0}]
set tracking_x2 [expr {$tracking_x1 + $side}]
guide tracking $tracking $tracking_x1 [expr {$east_y - $side / 2}] $tracking_x2 [expr {$east_y + $side / 2}]

# Each partition's beam repeaters stand in its strip where they split the way from its beam pins to
# the tracking unit evenly, but not east of the array. Their row multiplexers stand with them, since a
# multiplexer left at the beam pins drives the whole first half of the way through one small gate.
set repeaters [parts_of [insts_named {^u_tracking\.rep_rows\[}] {\[(\d+)\]} 4]
set selects [parts_of [insts_named {^u_tracking\.part_unit\[}] {\[(\d+)\]} 4]
foreach index {0 1 2 3} {
    set partition [$block findInst u_beamformer_$index]
    set members [concat [lindex $repeaters $index] [lindex $selects $index]]
    set members [concat $members [logic_in_front [lindex $repeaters $index] 4]]
    lassign [pin_box $partition {beam_*}] x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set x [expr {(($x1 + $x2) / 2 + ($tracking_x1 + $tracking_x2) / 2 + abs($y1 - $east_y)) / 2}]
    set x [expr {min($x, $array_x2 - $width / 2)}]
    strip_guide repeaters_$index $members $partition [expr {$x - $width / 2}] [expr {$x + $width / 2}]
}

proc place_globally {args} {
    set options [list -density $::env(TOP_PLACE_DENSITY) -pad_left 0 -pad_right 0]
    if {$::env(TOP_GPL_ROUTABILITY_DRIVEN)} {
        lappend options -routability_driven
    }
    global_placement {*}$options {*}$args
}

# first placement, then the feed's registers from its data flow, then chains by location
place_globally
lassign [place_feed_registers] inputs repeaters
puts "place: $inputs region input registers at the fence, $repeaters repeater registers halfway from the partitions"
hold_feed_registers
stitch_top_chains
regroup_clock_gates
save_stage 4_1_scan

# Each tied pin gets a tie cell of its own before timing-driven placement, which otherwise buffers a
# tie net of several hundred reset pins like any wide net, and close ones share a tie again.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
share_tie_cells $::env(TOP_TIE_SHARE_RADIUS) $::env(TOP_TIE_SHARE_LOADS)

# placement with the chains
if {$::env(TOP_GPL_TIMING_DRIVEN)} {
    # Empty keeps the placer's own buffers and sizes; 0 keeps none (record r027).
    if {$::env(TOP_GPL_KEEP_RESIZE) eq ""} {
        place_globally -incremental -timing_driven
    } else {
        place_globally -incremental -timing_driven -keep_resize_below_overflow $::env(TOP_GPL_KEEP_RESIZE)
    }
} else {
    place_globally -incremental
}
foreach inst [concat [feed_registers rep] [feed_registers pw]] {
    $inst setPlacementStatus PLACED
}
# a hook may give long nets their layers once the cells have places (record r027)
if {[llength [info procs pnr_long_nets]]} {
    pnr_long_nets
}
puts "place: [place_read_registers [lindex $::env(TOP_MACRO_HALO) 1] $::env(TOP_READ_REGISTERS)] read registers moved to their memories' pins"

# A buffer inside the fence that serves only the region joins it and takes VDD_ACQ. One outside the
# fence stays on VDD, since the region's inputs need no isolation, so that no wire runs unbuffered from
# the top's side to a buffer that the fence pulled in.
proc join_region {} {
    set block [ord::get_db_block]
    set region [$block findRegion $::env(TOP_REGION)]
    set fence [lindex [$region getBoundaries] 0]
    set acq_supply [$block findNet VDD_ACQ]
    set joined 0
    foreach inst [region_instances] {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {![in_region $inst] && $x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
            set guide [$inst getRegion]
            if {$guide ne "NULL"} {
                $guide removeInst $inst
            }
            $region addInst $inst
            set supply [$inst findITerm VDD]
            $supply disconnect
            $supply connect $acq_supply
            incr joined
        }
    }
    global_connect
    return $joined
}

# The clamps and the clock gate keep their cells and places at the region's boundary while the
# repairs run. The mark is taken off again after them, so that later stages see the cells as before.
set boundary_cells [lmap inst [$block getInsts] {expr {[boundary_cell $inst] ? $inst : [continue]}}]

# With TOP_CLAMP_PORT_BUFFERS, a clamp that drives a port gets a buffer beside it, since repair leaves the
# clamp's own net alone and the port lies across the die (scan_out[6] and scan_out[7] from the region's
# chains). The placer's own buffers serve these nets where it keeps them (record r027).
if {$::env(TOP_CLAMP_PORT_BUFFERS)} {
    set clamp_buffers 0
    foreach inst $boundary_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
                continue
            }
            set box [$inst getBBox]
            insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name clamp_port \
                -location [list [microns [$box xCenter]] [microns [$box yCenter]]]
            incr clamp_buffers
        }
    }
    puts "place: $clamp_buffers clamps that drive ports buffered beside them"
}

# synchronizers beside their pins, ahead of the reset tree
synchronizers_to_pins place

# scan enable tree
# scan_en reaches every scan flop and clock gate of the top across the die. Its tree is built from where
# these loads stand, leaves first, and repair then splits its long wires like any other.
set tree_levels [lmap level $::env(TOP_SCAN_ENABLE_TREE) {split $level :}]
foreach {level cell made} [build_fanout_tree scan_en scan_enable $tree_levels] {
    puts "place: scan enable tree level $level, $made $cell"
}

# reset tree
# The reset after the test-mode multiplexer reaches every register of the top. Its tree is built the same
# way, with larger cells for the recovery paths across the die (specification, Resets).
set reset_levels [lmap level $::env(TOP_RESET_TREE) {split $level :}]
foreach {level cell made} [build_fanout_tree [[reset_root_net] getName] reset_tree $reset_levels] {
    puts "place: reset tree level $level, $made $cell"
}

# feed legs
lassign [repeat_feed_legs $::env(TOP_FEED_REPEATER) $::env(TOP_FEED_REPEATER_SPACING)] legs made
puts "place: $made $::env(TOP_FEED_REPEATER) repeaters on $legs legs of the feed"

foreach inst $boundary_cells {
    $inst setDoNotTouch 1
}

# buffer trees for the other wide nets, then legal places
set before [llength [$block getInsts]]
estimate_parasitics -placement
if {$::env(TOP_PLACE_MAX_WIRE) eq ""} {
    repair_design_held
} else {
    repair_design_held -max_wire_length $::env(TOP_PLACE_MAX_WIRE)
}
set joined [join_region]
puts "place: [expr {[llength [$block getInsts]] - $before}] cells from repair, $joined of them join the region"
share_tie_cells $::env(TOP_TIE_SHARE_RADIUS) $::env(TOP_TIE_SHARE_LOADS)
detailed_placement
hold_read_registers
hold_feed_registers

# setup repair on legal places, then legal places again
estimate_parasitics -placement
set before [llength [$block getInsts]]
# Without TOP_PLACE_SETUP_REPAIR, setup waits for the tree, whose repair reads propagated clocks
# (record r027).
if {$::env(TOP_PLACE_SETUP_REPAIR)} {
    repair_timing_held -setup -skip_pin_swap -copy_registers off
}
set joined [join_region]
puts "place: [expr {[llength [$block getInsts]] - $before}] cells from timing repair, $joined of them join the region"
share_tie_cells $::env(TOP_TIE_SHARE_RADIUS) $::env(TOP_TIE_SHARE_LOADS)
foreach inst $boundary_cells {
    $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# spare cells, off the chains and out of repair's reach, then the logic around them; the region's take
# VDD_ACQ inside its fence
set always_on {}
set region_logic {}
foreach inst [$block getInsts] {
    if {[change_logic $inst]} {
        if {[in_region $inst]} {
            lappend region_logic $inst
        } else {
            lappend always_on $inst
        }
    }
}
set ::env(SPARE_TIE_LOADS) $::env(TOP_SPARE_TIE_LOADS)
set added [place_spare_clusters spare_b $::env(TOP_SPARE_REACH) $::env(TOP_SPARE_CELLS) $always_on "" $::env(TOP_REGION) VDD]
incr added [place_spare_clusters spare_w $::env(TOP_SPARE_WIDE_REACH) $::env(TOP_SPARE_WIDE_CELLS) $always_on "" \
    $::env(TOP_REGION) VDD]
incr added [place_spare_clusters spare_acq_b $::env(TOP_SPARE_REGION_REACH) $::env(TOP_SPARE_CELLS) $region_logic \
    $::env(TOP_REGION) "" VDD_ACQ]
incr added [place_spare_clusters spare_acq_w $::env(TOP_SPARE_REGION_WIDE_REACH) $::env(TOP_SPARE_WIDE_CELLS) \
    $region_logic $::env(TOP_REGION) "" VDD_ACQ]
puts "spares: $added cells, [format %.1f [spare_area_um2]] um2"
detailed_placement
check_placement -verbose
lassign [read_register_reach] count reach
puts [format "place: %d read registers, the farthest %.1f um from its pin" $count $reach]

# supply pins by domain
set counts [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            set net [$iterm getNet]
            dict incr counts "[expr {[in_region $inst] ? "region" : "top"}] [expr {$net eq "NULL" ? "none" : [$net getName]}]"
        }
    }
}
dict for {key count} $counts {
    puts "place: $count supply pins of [lindex $key 0] cells on [lindex $key 1]"
}

# timing at the slow corner
estimate_parasitics -placement
report_designed_trees place
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns"
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_place_electrical.rpt
report_design_area

save_stage 4_place
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/4_place.v
