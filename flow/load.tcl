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
