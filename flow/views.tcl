set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set design $::env(DESIGN_NAME)

# one corner a session: with several loaded, every view takes the slow clock-to-output
if {$view eq "abstract"} {
    set libs $::env(LIB_FILES)
} else {
    set libs $::env(VIEW_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# a tree is there once the clock port drives anything but registers and memories
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
        set ::clock_tree_built 1
    }
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# parasitics ahead of the constraints, which measure the tree
# A corner's view takes the sign-off run's parasitics of that corner once the run has judged this layout,
# since sign-off extracts with the kit's rules and scales them by corner. Until then the flow's own
# extraction stands in.
set wires estimated
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set wires "from $::env(VIEW_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set wires extracted
} else {
    estimate_parasitics -placement
}

# The top drives every port itself, so the driving cell of the partition's constraints would count twice
# in the timing views' arcs. Its commands are dropped from a copy of the constraints.
set sdc $::env(SDC_FILE)
if {$view ne "abstract"} {
    set constraints [open $sdc]
    set text [read $constraints]
    close $constraints
    set kept {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {![regexp {^\s*set_driving_cell\s} $command]} {
            append kept $command
        }
        set command ""
    }
    set sdc $views/${design}_$view.sdc
    set file [open $sdc w]
    puts -nonewline $file $kept
    close $file
}
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "views: source $::env(VIEW_SOURCE), tree [expr {$::clock_tree_built ? "built" : "ideal"}], wires $wires"

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    if {$routed} {
        write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v
        write_spef $views/$design.spef
        write_sdc $views/$design.sdc
    }
} else {
    report_clock_latency
    write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
    file delete $sdc
}
