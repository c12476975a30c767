# Worst slack of the top's saved stages in a session of their own, at both corners, by path group, on the
# stage's own wires: estimates until global routing, the flow's extraction after it.
source flow/load.tcl
source flow/top_back.tcl

foreach name {STAGE_DB STAGE_LABEL STAGE_WIRES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "stage: error: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(STAGE_DB)]} {
    puts "stage: error: missing $::env(STAGE_DB)"
    exit 1
}
set label $::env(STAGE_LABEL)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built [expr {$::env(STAGE_WIRES) ne "placement"}]
read_top_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
switch $::env(STAGE_WIRES) {
    placement {
        estimate_parasitics -placement
    }
    extracted {
        source flow/extract.tcl
    }
    default {
        puts "stage: error: wires $::env(STAGE_WIRES) unknown"
        exit 1
    }
}

# data paths of the clock, then recovery and removal, at each corner
foreach corner {slow fast} {
    set figures {}
    foreach {kind delay group} {setup max clk hold min clk recovery max asynchronous removal min asynchronous} {
        set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1 -corner $corner]
        if {![llength $paths]} {
            puts "stage: error: $label $corner has no $kind path"
            exit 1
        }
        set path [lindex $paths 0]
        lappend figures [format "%s %.3f ns" $kind [get_property $path slack]]
    }
    puts "stage: $label $corner [join $figures {, }]"
}
