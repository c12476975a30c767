# Top trial L2 of record r028: as S, with the long point-to-point nets on Metal4 to TopMetal1 once the
# cells have places, priced at placement as extraction reads them there.
set_opt_config -spend_slack 1

# Nets of more than 8 loads are left out, because their trees end in short local nets that would take
# over the layers (L1 set scan_en, rst_n, test_mode, clk and the reset multiplexer).
proc pnr_long_nets {} {
    set block [ord::get_db_block]
    set reach [expr {1000 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 8} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] > $reach} {
            lappend long [$net getName]
        }
    }
    set file [open $::env(REPORTS_DIR)/4_place_long_nets.txt w]
    puts $file [join $long "\n"]
    close $file
    puts "long nets: [llength $long] of over 1000 um and at most 8 loads on Metal4 to TopMetal1"
    if {[llength $long]} {
        set_net_routing -layers Metal4-TopMetal1 [get_nets $long]
    }

    # upper layers at what extraction read on these nets
    # The platform's values give Metal5 0.086 fF/um, where extraction read 0.21 to 0.23 fF/um (nominal)
    # on the long nets of L1 and of the first L2 build, so L1's repairs buffered them for half their
    # load. Placement alone takes these values: its other nets go by set_wire_rc and its clock is
    # ideal, whereas in the later stages the values also priced the clock tree 0.5 ns late and every
    # other net on the two layers (first L2 build, 429,561 um2). Corners scale as in flow/extract.tcl.
    foreach corner [sta::corners] {
        set scale [expr {[$corner name] eq "fast" ? 0.88 : 1.12}]
        foreach {layer resistance capacitance} {Metal4 6.31424e-4 1.71e-4 Metal5 6.84051e-4 2.13e-4 \
                TopMetal1 1.28e-5 1.64e-4} {
            set_layer_rc -corner [$corner name] -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    }
}
