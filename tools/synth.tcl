set top    $env(SYNTH_TOP)
set out    $env(SYNTH_OUT)
set report [file rootname $out]

set_thread_count $env(THREADS)

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# keep every register of the RTL, so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists env(SYNTH_DONT_USE)] && $env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $env(SYNTH_DONT_USE)
}

# cells that the library bars but the RTL instantiates, such as the clock gate
if {[info exists env(SYNTH_USE)] && $env(SYNTH_USE) ne ""} {
    unset_dont_use $env(SYNTH_USE)
}

if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach box $env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $box
    }
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# clock gates on registers that hold on a shared enable; the layout ties each gate's test pin to scan_en
if {[info exists env(SYNTH_CLOCK_GATE)] && $env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_CLOCK_GATE_MIN_BITS)
}

synthesize -stages $env(SYNTH_STAGES)

report_results > $report.results.rpt
report_cell_usage -flat > $report.cells.rpt
report_design_area > $report.area.rpt
write_netlist -flat $out

# cells with and without buffers
set cells 0
set buffers 0
set usage [open $report.cells.rpt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} {
        incr cells $count
        if {[string match *_buf_* $cell]} {
            incr buffers $count
        }
    }
}
close $usage
set counts [open $report.count.txt w]
puts $counts "cells $cells"
puts $counts "buffers $buffers"
puts $counts "cells_without_buffers [expr {$cells - $buffers}]"
close $counts
