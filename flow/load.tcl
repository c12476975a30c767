proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$name.odb
    read_sdc $::env(SDC_FILE)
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

# gates for the flow's results: constraints that match nothing, unconstrained endpoints, open supplies
proc check_constraints {sdc} {
    with_output_to_variable text {read_sdc $sdc}
    if {[regexp {not found|does nothing} $text]} {
        error "constraints: $sdc names objects that are not in the design:\n$text"
    }
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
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
