source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl

read_libraries
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set region_name $::env(TOP_REGION)
set region_insts [region_instances]
set region_names [lmap inst $region_insts {$inst getName}]

# areas of the netlist with scan flops, before any buffering; a partition counts at its outline
set std_area 0.0
set macro_area 0.0
set partition_area 0.0
set region_std_area 0.0
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "bsp_beamformer"} {
        set partition_area [expr {$partition_area + $area}]
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
    } else {
        set std_area [expr {$std_area + $area}]
        if {[$inst getName] in $region_names} {
            set region_std_area [expr {$region_std_area + $area}]
        }
    }
}
if {[llength $partitions] != 4 || [llength $banks] != 2} {
    error "floorplan: [llength $partitions] partitions and [llength $banks] memories, not 4 and 2"
}

# frozen outline, which the netlist must fill to within a point of the target utilization
set site_master [$db findMaster sg13g2_inv_1]
set site_width [microns [[$site_master getSite] getWidth]]
set row_height [microns [[$site_master getSite] getHeight]]
set total_area [expr {$std_area + $macro_area + $partition_area}]
set core_width $::env(TOP_CORE_WIDTH)
set core_height $::env(TOP_CORE_HEIGHT)
set margin_x $::env(TOP_CORE_MARGIN_X)
set margin_y $::env(TOP_CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
if {abs([microns [$core dx]] - $core_width) > 0.01 || abs([microns [$core dy]] - $core_height) > 0.01} {
    error "floorplan: the core was snapped to [microns [$core dx]] x [microns [$core dy]] um"
}
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

set utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, memories %.0f um2, partitions %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $std_area $macro_area $partition_area $core_width $core_height $die_width $die_height $utilization]
if {abs($utilization - $::env(TOP_CORE_UTILIZATION)) > 1.0} {
    error [format "floorplan: utilization %.2f%% at the frozen outline, more than a point from %s%%" $utilization $::env(TOP_CORE_UTILIZATION)]
}

# 2 x 2 array: strips take what the array leaves of the core's height, the east strip what it leaves of the width
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set channel_x $::env(TOP_CHANNEL_X)
set channel_y $::env(TOP_CHANNEL_Y)
set array_width [expr {2 * $partition_width + $channel_x}]
set array_height [expr {2 * $partition_height + $channel_y}]
set west_column $::env(TOP_WEST_COLUMN)
set east_strip [expr {$core_width - $west_column - $array_width}]
set free_height [expr {$core_height - $array_height}]
set south_strip [expr {$row_height * floor($free_height / 2 / $row_height)}]
set north_strip [expr {$free_height - $south_strip}]
if {$east_strip <= 0 || $south_strip <= 0} {
    error "floorplan: the array ($array_width x $array_height um) does not fit the core"
}
puts [format "floorplan: partition %.2f x %.2f um, channels %.2f um (x) and %.2f um (y), array %.2f x %.2f um" \
    $partition_width $partition_height $channel_x $channel_y $array_width $array_height]
puts [format "floorplan: west column %.2f um, east strip %.2f um, north strip %.2f um, south strip %.2f um" \
    $west_column $east_strip $north_strip $south_strip]

# north row R0 and south row MX, so that both rows face a strip with their pins
set array_x1 [expr {$core_x1 + $west_column}]
set array_y1 [expr {$core_y1 + $south_strip}]
set array_x2 [expr {$array_x1 + $array_width}]
set array_y2 [expr {$array_y1 + $array_height}]
set east_x [expr {$array_x1 + $partition_width + $channel_x}]
set north_y [expr {$array_y1 + $partition_height + $channel_y}]
foreach {name x y orient} [list \
        u_beamformer_0 $array_x1 $north_y R0 \
        u_beamformer_1 $east_x $north_y R0 \
        u_beamformer_2 $array_x1 $array_y1 MX \
        u_beamformer_3 $east_x $array_y1 MX] {
    place_macro -macro_name $name -orientation $orient -location [list $x $y] -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [lmap value [$inst getLocation] {microns $value}] [$inst getOrient]"
}

# plain channels
foreach box [list \
        [list [expr {$array_x1 + $partition_width}] $array_y1 $east_x $array_y2] \
        [list $array_x1 [expr {$array_y1 + $partition_height}] $array_x2 $north_y]] {
    odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]
}

# acquisition region in the north-east corner: one bank at its north edge, one mirrored at its south
# edge, and the region's logic between them
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
lassign $::env(TOP_MACRO_HALO) halo_x halo_y
set region_margin $::env(TOP_REGION_MARGIN)
set region_width [expr {$site_width * ceil(($bank_width + 2 * $region_margin) / $site_width)}]
set band_height [expr {$region_std_area / ($::env(TOP_REGION_UTILIZATION) / 100.0) / $region_width}]
set region_height [expr {$row_height * ceil((2 * ($bank_height + $halo_y) + $band_height) / $row_height)}]
set region_x1 [expr {$core_x2 - $region_width}]
set region_y1 [expr {$core_y2 - $region_height}]
if {$region_x1 < $array_x2 + $region_margin} {
    error "floorplan: the region ($region_width um wide) does not fit the east strip"
}
set region [odb::dbRegion_create $block $region_name]
odb::dbBox_create $region [dbu $region_x1] [dbu $region_y1] [dbu $core_x2] [dbu $core_y2]
$region setRegionType EXCLUSIVE
foreach inst $region_insts {
    $region addInst $inst
}
set members [llength $region_insts]
puts [format "floorplan: region %s at %.2f %.2f to %.2f %.2f um (%.2f x %.2f um), %d instances, logic %.0f um2" \
    $region_name $region_x1 $region_y1 $core_x2 $core_y2 $region_width $region_height $members $region_std_area]

set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_x [expr {$region_x1 + $region_margin}]
place_macro -macro_name [[lindex $banks 0] getName] -orientation R0 -exact \
    -location [list $bank_x [expr {$core_y2 - $bank_height}]]
place_macro -macro_name [[lindex $banks 1] getName] -orientation MX -exact -location [list $bank_x $region_y1]
foreach bank $banks {
    $bank setPlacementStatus FIRM
    puts "floorplan: [$bank getName] at [lmap value [$bank getLocation] {microns $value}] [$bank getOrient]"
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The grid gives a whole row the region's supply, so rows are split at the region's west edge, with a
# gap of six sites between the top's rails and the region's: the cells' wells reach past their outlines,
# and two sites left the wells of the two supplies closer than the kit's 0.62 um. A row that the banks'
# halos end within the gap is shortened to it as well.
set gap [expr {6 * $site_width}]
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] < [dbu $region_y1] || [$box xMin] >= [dbu $region_x1] || [$box xMax] <= [dbu [expr {$region_x1 - $gap}]]} {
        continue
    }
    set name [$site_row getName]
    set site [$site_row getSite]
    set orient [$site_row getOrient]
    set west_sites [expr {int(($region_x1 - $gap - [microns [$box xMin]]) / $site_width + 1e-6)}]
    set east_sites [expr {int(round(([microns [$box xMax]] - $region_x1) / $site_width))}]
    set x [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $site_row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_top $site $x $y $orient HORIZONTAL $west_sites [dbu $site_width]
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_region $site [dbu $region_x1] $y $orient HORIZONTAL $east_sites [dbu $site_width]
    }
}

# always-on cells at the region's boundary: clamps and clock gate in columns just west of it, beside the
# logic between the banks
set boundary_cells {}
foreach inst [$block getInsts] {
    if {[boundary_cell $inst]} {
        lappend boundary_cells $inst
    }
}
set boundary_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $boundary_cells]
set first_row [expr {int(ceil(($region_y1 + $bank_height + $halo_y - $core_y1) / $row_height))}]
set last_row [expr {int(floor(($core_y2 - $bank_height - $halo_y - $core_y1) / $row_height)) - 1}]
set rows [expr {$last_row - $first_row + 1}]
set column_width 0.0
foreach inst $boundary_cells {
    set column_width [expr {max($column_width, [microns [[$inst getMaster] getWidth]])}]
}
set index 0
foreach inst $boundary_cells {
    set row [expr {$first_row + $index % $rows}]
    set column [expr {$index / $rows + 1}]
    set x [expr {$region_x1 - $gap - $column * $column_width}]
    set y [expr {$core_y1 + $row * $row_height}]
    set orient ""
    foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [$box xMax] > [dbu $x]} {
            set orient [$site_row getOrient]
        }
    }
    if {$orient eq ""} {
        error "floorplan: no row at $x $y for [$inst getName]"
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    incr index
}
puts "floorplan: [llength $boundary_cells] clamps and clock gates in [expr {($index + $rows - 1) / $rows}] columns west of the region"

# signal pins at mid-height of the west and east edges
proc edge_ports {patterns} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    set ordered {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
            if {$port ni $ordered} {
                lappend ordered $port
            }
        }
    }
    return $ordered
}

set west_ports [edge_ports $::env(TOP_WEST_PINS)]
set east_ports [edge_ports $::env(TOP_EAST_PINS)]
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $west_ports && $name ni $east_ports} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports on no edge: $unplaced"
}

set pitch $::env(TOP_PIN_PITCH)
set track [expr {$row_height / 9.0}]
foreach {edge ports x} [list west $west_ports 0 east $east_ports $die_width] {
    set span [expr {$pitch * ([llength $ports] - 1)}]
    set y [expr {$track * round(($die_height - $span) / 2 / $track)}]
    foreach port $ports {
        place_pin -pin_name $port -layer $::env(TOP_PIN_LAYER) -location [list $x $y] \
            -pin_size {1.00 0.30} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    puts [format "floorplan: %d %s pins from y = %.2f to %.2f um" [llength $ports] $edge \
        [expr {$y - $pitch - $span}] [expr {$y - $pitch}]]
}

# the swap makes new instances, which take the region's membership of their names
swap_scan_flops
foreach name $region_names {
    set inst [$block findInst $name]
    if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
    }
}

report_design_area
save_stage 2_floorplan
