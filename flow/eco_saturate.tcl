# Metal-only change of release 1.2.1: the region's dropped-peak count stops at 255 (specification,
# The acquisition region's reset alone, and Changes after routing). The count's clock gate opens on the region's reset or on a dropped report;
# a dropped report now opens it only while the count is below 255. Two spare gates of the region take
# the count's top bit and the carry into it, which is the AND of the seven bits below, and replace the
# gate's drop term:
#   not_full = nand2(count[7], carry)
#   drop     = nand3(pk_drop, pk_req, not_full)
# No cell is added, moved or resized, and only the nets whose pins change are routed again.
source flow/load.tcl
source flow/eco.tcl
source flow/scan.tcl
source flow/top_scan.tcl
source flow/top_back.tcl

set ::clock_tree_built 1
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
read_top_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc fail {message} {
    error "eco: $message"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$net getName] has no driver"
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

# the count's registers, by bit
set count_name $::env(ECO_COUNT)
set pattern "^[string map {. \\.} $count_name]\\\[(\\d)\\\]"
set bits [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [string map {\\ {}} [$inst getName]] - bit]} {
        dict set bits $bit $inst
    }
}
if {[lsort -integer [dict keys $bits]] ne {0 1 2 3 4 5 6 7}} {
    fail "found bits [lsort -integer [dict keys $bits]] of $count_name, not 0 to 7"
}
set top_bit [[[dict get $bits 7] findITerm Q] getNet]

# the clock gate of all eight, up the clock through the tree's buffers and inverter pairs
set gates {}
dict for {bit inst} $bits {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        set master [master_of $driver]
        if {$master eq $::env(CLOCK_GATE_CELL)} {
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            fail "the clock of bit $bit meets $master before a gate"
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inverted} {
        fail "the clock of bit $bit is inverted after its gate"
    }
    lappend gates [[$driver getInst] getName]
}
set gates [lsort -unique $gates]
if {[llength $gates] != 1} {
    fail "the count's bits sit behind [llength $gates] gates: $gates"
}
set gate [$block findInst [lindex $gates 0]]
set enable [[$gate findITerm GATE] getNet]

# the enable: o21ai of the grant, the drop term and the region's reset
set enable_driver [driver_of $enable]
if {![string match sg13g2_o21ai_* [master_of $enable_driver]]} {
    fail "the gate's enable comes from [master_of $enable_driver], not an o21ai"
}
set enable_cell [$enable_driver getInst]
set drop_pin ""
foreach pin {A1 A2} {
    set net [[$enable_cell findITerm $pin] getNet]
    if {[string match sg13g2_nand2_* [master_of [driver_of $net]]]} {
        set drop_pin $pin
        set drop_net $net
    }
}
if {$drop_pin eq ""} {
    fail "no input of [$enable_cell getName] comes from a nand2"
}
set drop_cell [[driver_of $drop_net] getInst]
set drop_inputs [list [[$drop_cell findITerm A] getNet] [[$drop_cell findITerm B] getNet]]

# the carry into the top bit: the one net that meets the top bit at two or more cells of its next state
set partners [dict create]
foreach iterm [$top_bit getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
        continue
    }
    foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {[$other isInputSignal] && $net ne "NULL" && $net ne $top_bit} {
            dict lappend partners [$net getName] [[$iterm getInst] getName]
        }
    }
}
set carry ""
dict for {name cells} $partners {
    if {[llength [lsort -unique $cells]] >= 2} {
        if {$carry ne ""} {
            fail "more than one net meets the top bit twice: $carry, $name"
        }
        set carry $name
    }
}
if {$carry eq ""} {
    fail "no carry into the top bit found"
}
set carry [$block findNet $carry]
puts "eco: count $count_name, gate [$gate getName], enable [$enable getName] from [$enable_cell getName] pin $drop_pin, drop term [$drop_net getName] from [$drop_cell getName], carry [$carry getName]"

# the nearest cluster of the region's basic set whose nand2 and nand3 are both unused
set place [$enable_cell getBBox]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_acq_b_\d+_\d+)_\d+_nand2_1$} [$inst getName] - cluster]} {
        continue
    }
    set nand3 [lsearch -inline -glob [lmap other [$block getInsts] {expr {[string match "${cluster}_*_nand3_1" [$other getName]] ? $other : [continue]}}] *]
    if {$nand3 eq ""} {
        continue
    }
    set unused 1
    foreach spare [list $inst $nand3] {
        foreach iterm [$spare getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set unused 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${cluster}_tie*" [$net getName]])} {
                set unused 0
            }
        }
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$place xCenter]) + abs([$box yCenter] - [$place yCenter])}]
    if {$unused && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $inst $nand3]
    }
}
if {$best eq ""} {
    fail "no unused nand2 and nand3 in the region's spare clusters"
}
lassign $best distance nand2 nand3
puts "eco: spares [$nand2 getName] and [$nand3 getName], [format %.1f [microns $distance]] um from [$enable_cell getName]"

# the spares that the change takes, for the spare check
set used [open $::env(REPORTS_DIR)/eco_spares_used.txt w]
puts $used [join [list [$nand2 getName] [$nand3 getName]] "\n"]
close $used

# the edit
set snapshot [placement_snapshot]
set touched [list $top_bit $carry $drop_net {*}$drop_inputs]
foreach spare [list $nand2 $nand3] {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 0
            lappend touched $net
            $iterm disconnect
        }
    }
}
set not_full [odb::dbNet_create $block eco_peak_drops_not_full]
set drop [odb::dbNet_create $block eco_peak_drops_drop]
[$nand2 findITerm A] connect $top_bit
[$nand2 findITerm B] connect $carry
[$nand2 findITerm Y] connect $not_full
[$nand3 findITerm A] connect [lindex $drop_inputs 0]
[$nand3 findITerm B] connect [lindex $drop_inputs 1]
[$nand3 findITerm C] connect $not_full
[$nand3 findITerm Y] connect $drop
[$enable_cell findITerm $drop_pin] disconnect
[$enable_cell findITerm $drop_pin] connect $drop
lappend touched $not_full $drop

# a drop term that now feeds nothing leaves its cell's output open, as a spare's is
if {[llength [$drop_net getITerms]] == 1} {
    [$drop_cell findITerm Y] disconnect
    set touched [lsearch -all -inline -not -exact $touched $drop_net]
    odb::dbWire_destroy [$drop_net getWire]
    odb::dbNet_destroy $drop_net
    puts "eco: [$drop_cell getName] now drives nothing"
}

# The old drop term now drives nothing but another load, or nothing: its wire goes with the rest.
global_route -start_incremental
set rerouted [destroy_wires [lsort -unique $touched]]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_saturate_drc.rpt \
    -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
lassign [touched_nets $snapshot] changed -
if {$changed} {
    fail "$changed cells were added, moved or resized"
}
puts "eco: [llength [lsort -unique $touched]] nets touched, $rerouted of them lost their wires, no cell changed"
eco_checks eco $::env(REPORTS_DIR)/eco_saturate

# the changed layout, written before extraction drops the router's patches
set final $::env(RESULTS_DIR)/final
file mkdir $final
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_NAME).v

source flow/extract.tcl
write_spef $final/$::env(DESIGN_NAME).spef
eco_slack eco
report_checks -path_delay max -to [get_pins -of_objects [get_cells [list [$gate getName]]] -filter "name == GATE"] \
    -format full_clock_expanded > $::env(REPORTS_DIR)/eco_saturate_enable.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells [list [$gate getName]]] -filter "name == GATE"] \
    -format full_clock_expanded >> $::env(REPORTS_DIR)/eco_saturate_enable.rpt
