source flow/load.tcl
source flow/scan.tcl
source flow/top_scan.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set region_name $::env(TOP_REGION)
set region [$block findRegion $region_name]
set region_box [lindex [$region getBoundaries] 0]

# supplies: the region's rules first, so that its cells and memories take VDD_ACQ
add_global_connection -net VDD_ACQ -region $region_name -pin_pattern {^VDD$} -power
add_global_connection -net VDD_ACQ -region $region_name -pin_pattern {^VDD!$}
add_global_connection -net VDD_ACQ -region $region_name -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -region $region_name -power VDD_ACQ -ground VSS

# top logic: Metal1 rails, Metal4 and Metal5 straps; the partitions and the region cut them
set bus_pitch $::env(TOP_BUS_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 60.48 -offset 15.12
add_pdn_stripe -grid core -layer Metal5 -width $::env(TOP_STRAP_WIDTH) -pitch $bus_pitch -offset [expr {$bus_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# region: own rails and TopMetal1 straps on VDD_ACQ and VSS
define_pdn_grid -name region -voltage_domains $region_name
add_pdn_stripe -grid region -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid region -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -pitch 75.6 -offset 13.6
add_pdn_connect -grid region -layers {Metal1 TopMetal1}

pdngen

# shapes of a supply net on one layer, as {x1 y1 x2 y2} in dbu
proc supply_shapes {net_name layer_name} {
    set shapes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $shapes
}

proc draw {net_name layer_name box} {
    set net [[ord::get_db_block] findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] {*}$box STRIPE
}

# A via onto a wire of 1.4 um or wider needs two cuts on Metal1 to Metal5, so every stitch onto Metal5
# is a pair of the technology's via cut, side by side along the overlap at the layer's cut spacing, with
# the via's own enclosures. The pair is made once for each via and direction as a via of the block.
proc via_pair {via_name along} {
    set block [ord::get_db_block]
    set name ${via_name}_pair_$along
    set pair [$block findVia $name]
    if {$pair ne "NULL"} {
        return $pair
    }
    set tech [ord::get_db_tech]
    set via [$tech findVia $via_name]
    set params [odb::dbViaParams]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut $box
            $params setCutLayer $layer
        }
    }
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set x [expr {([$box dx] - [$cut dx]) / 2}]
        set y [expr {([$box dy] - [$cut dy]) / 2}]
        if {$layer eq [$via getBottomLayer]} {
            $params setBottomLayer $layer
            $params setXBottomEnclosure $x
            $params setYBottomEnclosure $y
        } elseif {$layer eq [$via getTopLayer]} {
            $params setTopLayer $layer
            $params setXTopEnclosure $x
            $params setYTopEnclosure $y
        }
    }
    set spacing [[$params getCutLayer] getSpacing]
    $params setXCutSize [$cut dx]
    $params setYCutSize [$cut dy]
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutRows [expr {$along eq "y" ? 2 : 1}]
    $params setNumCutCols [expr {$along eq "x" ? 2 : 1}]
    set pair [odb::dbVia_create $block $name]
    $pair setViaGenerateRule [$tech findViaGenerateRule [dict get {TopVia1EWNS viagen56 Via4_XX via4Array} $via_name]]
    $pair setViaParams $params
    return $pair
}

# TopVia2 cuts carry 2.2 ohm each, so a short overlap between TopMetal1 and TopMetal2 gets an array that
# fills it at the cut layer's pitch, made once for each size as a via of the block
proc via_array {via_name columns rows} {
    set block [ord::get_db_block]
    set name ${via_name}_${columns}x${rows}
    set array [$block findVia $name]
    if {$array ne "NULL"} {
        return $array
    }
    set tech [ord::get_db_tech]
    set via [$tech findVia $via_name]
    set params [odb::dbViaParams]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            set cut $box
            $params setCutLayer [$box getTechLayer]
        }
    }
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set x [expr {([$box dx] - [$cut dx]) / 2}]
        set y [expr {([$box dy] - [$cut dy]) / 2}]
        if {$layer eq [$via getBottomLayer]} {
            $params setBottomLayer $layer
            $params setXBottomEnclosure $x
            $params setYBottomEnclosure $y
        } elseif {$layer eq [$via getTopLayer]} {
            $params setTopLayer $layer
            $params setXTopEnclosure $x
            $params setYTopEnclosure $y
        }
    }
    set spacing [[$params getCutLayer] getSpacing]
    $params setXCutSize [$cut dx]
    $params setYCutSize [$cut dy]
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set array [odb::dbVia_create $block $name]
    $array setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $array setViaParams $params
    return $array
}

proc array_stitch {net_name a b} {
    set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
    set y1 [expr {max([lindex $a 1], [lindex $b 1])}]
    set x2 [expr {min([lindex $a 2], [lindex $b 2])}]
    set y2 [expr {min([lindex $a 3], [lindex $b 3])}]
    set via [[ord::get_db_tech] findVia TopVia2EWNS]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            set pitch [expr {[$box dx] + [[$box getTechLayer] getSpacing]}]
        }
    }
    set size [$via getBBox]
    set columns [expr {max(1, ($x2 - $x1 - [$size dx]) / $pitch + 1)}]
    set rows [expr {max(1, ($y2 - $y1 - [$size dy]) / $pitch + 1)}]
    set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [via_array TopVia2EWNS $columns $rows] \
        [expr {($x1 + $x2) / 2 / 5 * 5}] [expr {($y1 + $y2) / 2 / 5 * 5}] STRIPE
    return [expr {$columns * $rows}]
}

# vias at the via pitch along the overlap of two boxes, or one at its middle where it is short
proc stitch {net_name via_name a b} {
    set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
    set y1 [expr {max([lindex $a 1], [lindex $b 1])}]
    set x2 [expr {min([lindex $a 2], [lindex $b 2])}]
    set y2 [expr {min([lindex $a 3], [lindex $b 3])}]
    if {$x2 <= $x1 || $y2 <= $y1} {
        return 0
    }
    if {$via_name eq "TopVia2EWNS" && $x2 - $x1 <= [dbu 40] && $y2 - $y1 <= [dbu 40]
            && $x2 - $x1 >= [dbu 2] && $y2 - $y1 >= [dbu 2]} {
        return [array_stitch $net_name $a $b]
    }
    set along [expr {$x2 - $x1 >= $y2 - $y1 ? "x" : "y"}]
    set length [expr {$along eq "x" ? $x2 - $x1 : $y2 - $y1}]
    if {$via_name in {TopVia1EWNS Via4_XX}} {
        # A pair that does not fit the overlap's length is turned across it.
        set via [via_pair $via_name $along]
        if {2 * [[$via getBBox] [expr {$along eq "x" ? "xMax" : "yMax"}]] > $length} {
            set via [via_pair $via_name [expr {$along eq "x" ? "y" : "x"}]]
        }
    } else {
        set via [[ord::get_db_tech] findVia $via_name]
    }
    set reach [[$via getBBox] [expr {$along eq "x" ? "xMax" : "yMax"}]]
    set edge [expr {max([dbu 1.0], $reach)}]
    set start [expr {$along eq "x" ? $x1 : $y1}]
    if {$length >= 2 * $edge} {
        set places {}
        for {set at [expr {$start + $edge}]} {$at <= $start + $length - $edge} {incr at [dbu $::env(TOP_VIA_PITCH)]} {
            lappend places $at
        }
    } else {
        set places [list [expr {$start + $length / 2}]]
    }
    set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
    foreach at $places {
        if {$along eq "x"} {
            odb::dbSBox_create $swire $via [expr {$at / 5 * 5}] [expr {($y1 + $y2) / 2 / 5 * 5}] STRIPE
        } else {
            odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2 / 5 * 5}] [expr {$at / 5 * 5}] STRIPE
        }
    }
    return [llength $places]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bsp_beamformer" ? $inst : [continue]}}]]
set array_y1 [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set array_y2 [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set clearance [dbu 10.0]

# east-west TopMetal1 buses over the Metal5 straps of the strips, short of the region
set bus_half [expr {[dbu $::env(TOP_BUS_WIDTH)] / 2}]
set half_strap [expr {[dbu $::env(TOP_STRAP_WIDTH)] / 2}]
set half_top [expr {[dbu $::env(TOP_TM2_WIDTH)] / 2}]
set buses {}
foreach net {VDD VSS} {
    foreach shape [supply_shapes $net Metal5] {
        lassign $shape x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        set south [expr {$y + $bus_half + $clearance < $array_y1}]
        set north [expr {$y - $bus_half - $clearance > $array_y2}]
        if {!$south && !$north} {
            continue
        }
        if {$y + $bus_half + $clearance > [$region_box yMin]} {
            set x2 [expr {min($x2, [$region_box xMin] - $clearance)}]
        }
        if {$x2 - $x1 < [dbu 100]} {
            continue
        }
        set bus [list $x1 [expr {$y - $bus_half}] $x2 [expr {$y + $bus_half}]]
        draw $net TopMetal1 $bus
        stitch $net TopVia1EWNS [list $x1 $y1 $x2 $y2] $bus
        lappend buses [list $net $bus]
    }
}

# east-west TopMetal1 buses in the east strip beside the array, where the tracking unit and the report
# arbiter sit, short of the region
set array_x2 [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]
set east_x1 [expr {$array_x2 + $clearance}]
foreach net {VDD VSS} {
    foreach shape [supply_shapes $net Metal5] {
        lassign $shape x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        if {$y - $bus_half - $clearance <= $array_y1 || $y + $bus_half + $clearance >= $array_y2 || $x2 <= $east_x1} {
            continue
        }
        if {$y + $bus_half + $clearance > [$region_box yMin]} {
            set x2 [expr {min($x2, [$region_box xMin] - $clearance)}]
        }
        set x1 [expr {max($x1, $east_x1)}]
        if {$x2 - $x1 < [dbu 100]} {
            continue
        }
        set bus [list $x1 [expr {$y - $bus_half}] $x2 [expr {$y + $bus_half}]]
        draw $net TopMetal1 $bus
        stitch $net TopVia1EWNS [list $x1 $y1 $x2 $y2] $bus
        lappend buses [list $net $bus]
    }
}

# west column beside the array: a TopMetal1 pad over each Metal5 strap, so that the column's TopMetal2
# straps reach its Metal5 straps without the long run down Metal4 to the strips
set array_x1 [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]

# The column holds one VDD Metal4 strap, and pdngen trims a Metal5 strap that crosses only one strap of
# its net down to nothing. So VDD Metal5 straps are drawn across the column at the grid's pitch, in line
# with the VDD strap in the channel between the partitions, and joined to that Metal4 strap.
set column_m4 {}
foreach net {VDD VSS} {
    foreach shape [supply_shapes $net Metal4] {
        if {[lindex $shape 2] < $array_x1} {
            lappend column_m4 [list $net $shape]
        }
    }
}
set m4_x1 [tcl::mathfunc::min {*}[lmap entry $column_m4 {lindex $entry 1 0}]]
set m4_x2 [tcl::mathfunc::max {*}[lmap entry $column_m4 {lindex $entry 1 2}]]
set vdd_y {}
foreach shape [supply_shapes VDD Metal5] {
    if {[lindex $shape 0] < $array_x1} {
        lappend vdd_y [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
    }
}
set bus_pitch_dbu [dbu $::env(TOP_BUS_PITCH)]
set first_y [expr {[lindex [lsort -integer $vdd_y] 0] % $bus_pitch_dbu}]
set column_vdd 0
for {set y $first_y} {$y < [$die yMax]} {incr y $bus_pitch_dbu} {
    if {$y - $bus_half - $clearance <= $array_y1 || $y + $bus_half + $clearance >= $array_y2 || $y in $vdd_y} {
        continue
    }
    set strap [list $m4_x1 [expr {$y - $half_strap}] $m4_x2 [expr {$y + $half_strap}]]
    draw VDD Metal5 $strap
    foreach entry $column_m4 {
        lassign $entry net shape
        if {$net eq "VDD"} {
            stitch VDD Via4_XX $shape $strap
        }
    }
    incr column_vdd
}
puts "pdn: $column_vdd VDD Metal5 straps across the west column"

set west_pads 0
foreach net {VDD VSS} {
    foreach shape [supply_shapes $net Metal5] {
        lassign $shape x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        if {$x2 > $array_x1 || $y - $bus_half - $clearance <= $array_y1 || $y + $bus_half + $clearance >= $array_y2} {
            continue
        }
        set pad [list $x1 [expr {$y - $bus_half}] $x2 [expr {$y + $bus_half}]]
        draw $net TopMetal1 $pad
        stitch $net TopVia1EWNS [list $x1 $y1 $x2 $y2] $pad
        lappend buses [list $net $pad]
        incr west_pads
    }
}
puts "pdn: $west_pads TopMetal1 pads over the west column's Metal5 straps"

# north-south TopMetal2 straps over the partitions' TopMetal1 straps, die edge to die edge, joined to
# the straps along their overlap and to the buses where they cross
proc pin_shapes {inst mterm_name layer_name} {
    set transform [$inst getTransform]
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm $mterm_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $shapes
}

set straps [dict create VDD {} VSS {}]
set partition_vias 0
set bus_vias 0
foreach net {VDD VSS} {
    set columns [dict create]
    foreach inst $partitions {
        foreach shape [pin_shapes $inst $net TopMetal1] {
            dict lappend columns [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}] $shape
        }
    }
    foreach x [lsort -integer [dict keys $columns]] {
        set strap [list [expr {$x - $half_top}] [$die yMin] [expr {$x + $half_top}] [$die yMax]]
        draw $net TopMetal2 $strap
        foreach shape [dict get $columns $x] {
            incr partition_vias [stitch $net TopVia2EWNS $shape $strap]
        }
        foreach entry $buses {
            lassign $entry bus_net bus
            if {$bus_net eq $net} {
                incr bus_vias [stitch $net TopVia2EWNS $bus $strap]
            }
        }
        dict lappend straps $net $strap
    }
}
# north-south TopMetal2 straps over the west column, die edge to die edge, joined to its pads and to the
# strips' buses
set column_x1 [$core xMin]
set column_straps [split $::env(TOP_WEST_STRAPS)]
set column_pitch [expr {($array_x1 - $column_x1) / [llength $column_straps]}]
set index 0
foreach net $column_straps {
    set x [expr {($column_x1 + int(($index + 0.5) * $column_pitch)) / 10 * 10}]
    set strap [list [expr {$x - $half_top}] [$die yMin] [expr {$x + $half_top}] [$die yMax]]
    draw $net TopMetal2 $strap
    foreach entry $buses {
        lassign $entry bus_net bus
        if {$bus_net eq $net} {
            incr bus_vias [stitch $net TopVia2EWNS $bus $strap]
        }
    }
    dict lappend straps $net $strap
    incr index
}
puts "pdn: [llength $column_straps] TopMetal2 straps over the west column ($column_straps)"

# north-south TopMetal2 straps over the east strip at the partitions' pitch, joined to its buses. Under
# the region they stand over the region's own TopMetal1 straps instead: VSS ones run through the region
# to the north edge and join its VSS straps, so that the region's ground is fed from its east side too,
# and VDD ones stop short of it.
set pitch [expr {[dbu 75.6] / 2}]
set east_straps 0
set net_index 0
set places {}
for {set x [expr {$east_x1 + $pitch / 2}]} {$x + $half_top + $clearance <= [$region_box xMin]} {incr x $pitch} {
    lappend places [list [lindex {VDD VSS} [expr {$net_index % 2}]] $x [$die yMax]]
    incr net_index
}
foreach {net region_net} {VSS VSS VDD VDD_ACQ} {
    foreach shape [supply_shapes $region_net TopMetal1] {
        lassign $shape x1 y1 x2 y2
        if {$x1 < [$region_box xMin] || $x2 > [$region_box xMax] || $y1 < [$region_box yMin]} {
            continue
        }
        set y2 [expr {$net eq "VSS" ? [$die yMax] : [$region_box yMin] - $clearance}]
        lappend places [list $net [expr {($x1 + $x2) / 2}] $y2]
    }
}
set region_ground_vias 0
foreach place [lsort -integer -index 1 -unique $places] {
    lassign $place net x y2
    set strap [list [expr {$x - $half_top}] [$die yMin] [expr {$x + $half_top}] $y2]
    set crossed 0
    foreach entry $buses {
        lassign $entry bus_net bus
        if {$bus_net eq $net && [lindex $bus 0] < [lindex $strap 2] && [lindex $bus 2] > [lindex $strap 0]
            && [lindex $bus 1] < [lindex $strap 3]} {
            incr crossed
        }
    }
    if {!$crossed} {
        continue
    }
    draw $net TopMetal2 $strap
    foreach entry $buses {
        lassign $entry bus_net bus
        if {$bus_net eq $net} {
            incr bus_vias [stitch $net TopVia2EWNS $bus $strap]
        }
    }
    if {$y2 == [$die yMax]} {
        foreach shape [supply_shapes VSS TopMetal1] {
            if {[lindex $shape 0] >= [$region_box xMin] && [lindex $shape 1] >= [$region_box yMin]} {
                incr region_ground_vias [stitch VSS TopVia2EWNS $shape $strap]
            }
        }
    }
    dict lappend straps $net $strap
    incr east_straps
}
puts "pdn: $east_straps TopMetal2 straps over the east strip, $region_ground_vias vias onto the region's VSS straps"
puts "pdn: [llength $buses] TopMetal1 buses, [llength [dict get $straps VDD]] VDD and\
    [llength [dict get $straps VSS]] VSS TopMetal2 straps, $partition_vias vias onto the partitions, $bus_vias onto the buses"

# pdngen stops the region's TopMetal1 straps at the banks, so they are drawn again over the whole region
set region_shapes {}
foreach net {VDD_ACQ VSS} {
    foreach shape [supply_shapes $net TopMetal1] {
        lassign $shape x1 y1 x2 y2
        if {$x1 >= [$region_box xMin] && $x2 <= [$region_box xMax] && $y1 >= [$region_box yMin]} {
            dict set region_shapes $net $x1 [list $x1 [$region_box yMin] $x2 [$region_box yMax]]
        }
    }
}
dict for {net columns} $region_shapes {
    dict for {x strap} $columns {
        draw $net TopMetal1 $strap
    }
}

# region's memories: Metal5 straps across their upright Metal4 supply pins, joined to the region's
# TopMetal1 straps. pdngen builds no macro grid inside the region's domain, so they are drawn here.
set bank_vias 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        continue
    }
    set pins [dict create VDD_ACQ {} VSS {}]
    foreach {mterm net} {VDD! VDD_ACQ VDDARRAY! VDD_ACQ VSS! VSS} {
        dict lappend pins $net {*}[pin_shapes $inst $mterm Metal4]
    }
    set box [$inst getBBox]
    set index 0
    for {set y [expr {[$box yMin] + [dbu 10.08]}]} {$y < [$box yMax] - [dbu 2]} {incr y [dbu 10.08]} {
        set net [lindex {VDD_ACQ VSS} [expr {$index % 2}]]
        set strap [list [$box xMin] [expr {$y - $half_strap}] [$box xMax] [expr {$y + $half_strap}]]
        draw $net Metal5 $strap
        foreach shape [dict get $pins $net] {
            incr bank_vias [stitch $net Via4_XX $shape $strap]
        }
        foreach shape [supply_shapes $net TopMetal1] {
            incr bank_vias [stitch $net TopVia1EWNS $shape $strap]
        }
        incr index
    }
}
puts "pdn: $bank_vias vias join the banks' supply pins to the region's straps"

# VDD_ACQ straps from the north edge over the region's own TopMetal1 straps
lassign [split [lsearch -inline $::env(TOP_TAPS) VDD_ACQ:*] :] -> acq_taps
set region_straps [lsort -integer -index 0 [supply_shapes VDD_ACQ TopMetal1]]
if {[llength $region_straps] < $acq_taps} {
    error "pdn: [llength $region_straps] VDD_ACQ straps in the region for $acq_taps taps"
}
set acq_straps {}
for {set tap 0} {$tap < $acq_taps} {incr tap} {
    set shape [lindex $region_straps [expr {int(($tap + 0.5) * [llength $region_straps] / $acq_taps)}]]
    set x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
    set strap [list [expr {$x - $half_top}] [lindex $shape 1] [expr {$x + $half_top}] [$die yMax]]
    draw VDD_ACQ TopMetal2 $strap
    stitch VDD_ACQ TopVia2EWNS $shape $strap
    lappend acq_straps $strap
}

# The region's VSS rails stop short of the core's, so each region row gets a Metal1 bridge west to the
# nearest core VSS rail end.
set bridges 0
set core_rails [supply_shapes VSS Metal1]
foreach rail [supply_shapes VSS Metal1] {
    lassign $rail x1 y1 x2 y2
    if {$x1 < [$region_box xMin] || $y1 < [$region_box yMin] || $y2 > [$region_box yMax]} {
        continue
    }
    set reach {}
    foreach other $core_rails {
        if {[lindex $other 1] == $y1 && [lindex $other 3] == $y2 && [lindex $other 2] <= $x1} {
            lappend reach [lindex $other 2]
        }
    }
    if {[llength $reach] && [tcl::mathfunc::max {*}$reach] < $x1} {
        draw VSS Metal1 [list [expr {[tcl::mathfunc::max {*}$reach] - [dbu 1]}] $y1 [expr {$x1 + [dbu 1]}] $y2]
        incr bridges
    }
}
puts "pdn: $bridges Metal1 bridges join the region's VSS rails to the core's"

# taps: pins on TopMetal2 at the north and south die edges
proc add_tap {net_name strap edge} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set die [$block getDieArea]
    set length [dbu $::env(TOP_TAP_LENGTH)]
    lassign $strap x1 - x2 -
    if {$edge eq "north"} {
        set box [list $x1 [expr {[$die yMax] - $length}] $x2 [$die yMax]]
    } else {
        set box [list $x1 [$die yMin] $x2 [expr {[$die yMin] + $length}]]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] {*}$box
    $bpin setPlacementStatus FIRM
    puts [format "pdn: tap %s on the %s edge at x = %.2f um" $net_name $edge [microns [expr {($x1 + $x2) / 2}]]]
}

# A tap's whole current enters through its own strap, so each tap gets a wide TopMetal2 feeder from the
# die edge into the strip, narrowed where a strap of another net comes near, and joined by TopVia2 arrays
# to every TopMetal1 shape of its net beneath it on both sides of the strap, whose own crossings already
# have their cuts.
proc add_feeder {net_name strap edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign $strap strap_x1 - strap_x2 -
    set x [expr {($strap_x1 + $strap_x2) / 2}]
    set half [expr {[dbu $::env(TOP_FEEDER_WIDTH)] / 2}]
    set depth [dbu $::env(TOP_FEEDER_DEPTH)]
    if {$edge eq "north"} {
        set y1 [expr {[$die yMax] - $depth}]
        set y2 [$die yMax]
    } else {
        set y1 [$die yMin]
        set y2 [expr {[$die yMin] + $depth}]
    }
    set gap [dbu 6]
    foreach other {VDD VSS VDD_ACQ} {
        if {$other eq $net_name} {
            continue
        }
        foreach shape [supply_shapes $other TopMetal2] {
            lassign $shape other_x1 other_y1 other_x2 other_y2
            if {$other_y2 <= $y1 || $other_y1 >= $y2} {
                continue
            }
            if {$other_x2 <= $x} {
                set half [expr {min($half, $x - $other_x2 - $gap)}]
            } elseif {$other_x1 >= $x} {
                set half [expr {min($half, $other_x1 - $x - $gap)}]
            }
        }
    }
    set feeder [list [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
    draw $net_name TopMetal2 $feeder
    set margin [dbu 1.5]
    set cuts 0
    foreach side [list [list [expr {$x - $half}] $y1 [expr {$strap_x1 - $margin}] $y2] \
            [list [expr {$strap_x2 + $margin}] $y1 [expr {$x + $half}] $y2]] {
        if {[lindex $side 2] - [lindex $side 0] < [dbu 2]} {
            continue
        }
        foreach shape [supply_shapes $net_name TopMetal1] {
            incr cuts [stitch $net_name TopVia2EWNS $shape $side]
        }
    }
    puts [format "pdn: feeder %s on the %s edge at x = %.2f um, %.2f um wide, %d TopVia2 cuts" \
        $net_name $edge [microns $x] [microns [expr {2 * $half}]] $cuts]
}

# Each edge takes its taps from the straps that reach it, spread evenly, so the south edge also feeds the
# straps under the region.
set feeders {}
foreach net {VDD VSS} {
    lassign [split [lsearch -inline $::env(TOP_TAPS) $net:*] :] -> taps
    foreach edge {north south} {
        set candidates {}
        foreach strap [lsort -integer -index 0 [dict get $straps $net]] {
            if {$edge eq "south" || [lindex $strap 3] == [$die yMax]} {
                lappend candidates $strap
            }
        }
        for {set tap 0} {$tap < $taps} {incr tap} {
            set strap [lindex $candidates [expr {int(($tap + 0.5) * [llength $candidates] / $taps)}]]
            add_tap $net $strap $edge
            lappend feeders [list $net $strap $edge]
        }
    }
}
foreach strap $acq_straps {
    add_tap VDD_ACQ $strap north
    lappend feeders [list VDD_ACQ $strap north]
}
foreach entry $feeders {
    add_feeder {*}$entry
}

# every cell of the region on VDD_ACQ, every other on VDD
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "POWER"} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        set domain [expr {[in_region $inst] ? "region" : "top"}]
        dict incr counts "$domain $net_name"
    }
}
dict for {key count} $counts {
    puts "pdn: $count supply pins of $key cells on [lindex $key 1]"
}
if {[dict exists $counts "region VDD"] || [dict exists $counts "top VDD_ACQ"] || [dict exists $counts "region none"] \
        || [dict exists $counts "top none"]} {
    error "pdn: supply pins on the wrong net or on none"
}

foreach net {VDD VSS VDD_ACQ} {
    check_power_grid -net $net
}

save_stage 3_pdn
