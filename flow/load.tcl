proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# scan_en changes only in shift mode, at 40 ns (six periods), and every other mode holds it by case
# analysis, so the partition's flow times it against the shift period and keeps it free for hold repair;
# sign-off times it in each mode as the constraints say
proc relax_scan_enable {} {
    set_multicycle_path -setup 6 -from [get_ports scan_en]
    set_multicycle_path -hold 5 -from [get_ports scan_en]
}

proc load_stage {name} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$name.odb
    read_sdc $::env(SDC_FILE)
    relax_scan_enable
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
        lappend sorted [[ord::get_db_block] findInst $name]
    }
    return $sorted
}

# Spare flops have their clock pin tied low, so the unclocked list leaves them out, and a heading whose
# list is then empty goes too.
proc without_spare_clocks {text} {
    set kept {}
    set heading ""
    set items {}
    foreach line [concat [split $text "\n"] [list ""]] {
        if {[regexp {^\s+\S} $line]} {
            if {![regexp {unclocked register} $heading] || ![regexp {^\s+spare_\S+/CLK$} $line]} {
                lappend items $line
            }
            continue
        }
        if {$heading ne "" && ([llength $items] || ![regexp {unclocked register} $heading])} {
            lappend kept $heading {*}$items
        }
        set heading [expr {[string trim $line] eq "" ? "" : $line}]
        set items {}
    }
    join $kept "\n"
}

# gates for the flow's results: constraints that match nothing, unconstrained endpoints, open supplies
proc check_constraints {sdc} {
    with_output_to_variable text {read_sdc $sdc}
    if {[regexp {not found|does nothing} $text]} {
        error "constraints: $sdc names objects that are not in the design:\n$text"
    }
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set text [without_spare_clocks $text]
    if {[string trim $text] ne ""} {
        error "constraints: check_setup is not clean:\n$text"
    }
}

proc check_supplies {nets} {
    foreach net $nets {
        check_power_grid -net $net
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins of instances are on no net"
    }
}
