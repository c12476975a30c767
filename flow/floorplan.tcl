source flow/load.tcl
source flow/scan.tcl

read_libraries
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# area of the netlist with scan flops, before any buffering
set db [ord::get_db]
set std_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}

# frozen outline, which the netlist must fill to within a point of the target utilization
set site_master [$db findMaster sg13g2_inv_1]
set site_width [microns [[$site_master getSite] getWidth]]
set row_height [microns [[$site_master getSite] getHeight]]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
set core [[ord::get_db_block] getCoreArea]
if {abs([microns [$core dx]] - $core_width) > 0.01 || abs([microns [$core dy]] - $core_height) > 0.01} {
    error "floorplan: the core was snapped to [microns [$core dx]] x [microns [$core dy]] um"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set utilization [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $std_area $macro_area $core_width $core_height $die_width $die_height $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    error [format "floorplan: utilization %.2f%% at the frozen outline, more than a point from %s%%" $utilization $::env(CORE_UTILIZATION)]
}

# memories at the west end, pins facing the core
# The macros' pins lie on their south edge, so memory 0 keeps R0 at the north edge and memory 1 is
# mirrored (MX) at the south edge.
set macros [macro_insts]
if {[llength $macros] != 2} {
    error "floorplan: expected two memories, found [llength $macros]"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set north [lindex $macros 0]
set south [lindex $macros 1]
set macro_height [microns [[$north getMaster] getHeight]]
place_macro -macro_name [$north getName] -orientation R0 \
    -location [list $margin_x [expr {$margin_y + $core_height - $macro_height}]]
place_macro -macro_name [$south getName] -orientation MX -location [list $margin_x $margin_y]
foreach macro $macros {
    puts "floorplan: [$macro getName] at [lmap value [$macro getLocation] {microns $value}] [$macro getOrient]"
}

# rows end at the halos; the kit has no tap or end cells
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# signal pins along the north edge, east of memory 0
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ordered {}
foreach group $::env(NORTH_PIN_GROUPS) {
    set patterns [split [lindex [split $group :] 1] ,]
    foreach pattern $patterns {
        set matched [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
        foreach port $matched {
            if {$port ni $ordered} {
                lappend ordered $port
            }
        }
    }
}
set missing {}
foreach port $ports {
    if {$port ni $ordered} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    error "floorplan: ports in no pin group: $missing"
}

set macro_width [microns [[$north getMaster] getWidth]]
set first_x [expr {$margin_x + $macro_width + $halo_x}]
set last_x [expr {$margin_x + $core_width - $site_width}]
set pitch [expr {$site_width * floor(($last_x - $first_x) / [llength $ordered] / $site_width)}]
if {$pitch < 2 * $site_width} {
    error "floorplan: [llength $ordered] pins leave a pitch of $pitch um"
}
set x [expr {$site_width * ceil($first_x / $site_width)}]
foreach port $ordered {
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $x $die_height] \
        -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts "floorplan: [llength $ordered] pins from x = $first_x um at a pitch of $pitch um"

swap_scan_flops

report_design_area
save_stage 2_floorplan
