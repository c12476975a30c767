# plain flop masters and their scan twins
proc scan_twin {master_name} {
    if {[regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master_name -> q drive]} {
        return sg13g2_sdfrbp${q}_$drive
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Flops are swapped by hand because scan_replace crashes on this kit once the grid is built. The new
# instance keeps the name, place and connections, and its enable joins scan_en.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set new [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$new findITerm $pin] connect $net
        }
        [$new findITerm SCE] connect $scan_en
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
        incr swapped
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master isSequential] && [$inst findITerm SCD] eq "NULL"
                && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
            puts "scan: [$inst getName] ([$master getName]) has no scan twin and stays out of the chains"
        }
    }
    puts "scan: $swapped flops swapped for scan flops"

    # Synthesis ties the test pin of its clock gates low. Shift must clock every register, so each
    # gate's test pin joins scan_en, and capture keeps the functional enables.
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
            continue
        }
        set test_pin [$inst findITerm SCE]
        if {[$test_pin getNet] ne $scan_en} {
            $test_pin disconnect
            $test_pin connect $scan_en
            incr gates
        }
    }
    puts "scan: $gates clock gates opened by scan_en"
    return $swapped
}

proc serpentine {entries stripe_height} {
    set bottom [lindex $entries 0 2]
    set stripes [dict create]
    foreach entry $entries {
        dict lappend stripes [expr {([lindex $entry 2] - $bottom) / $stripe_height}] $entry
    }
    set ordered {}
    foreach stripe [lsort -integer [dict keys $stripes]] {
        set row [lsort -integer -index 1 [dict get $stripes $stripe]]
        if {$stripe % 2} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
    }
    return $ordered
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chains are cut into bands of equal count from south to north. Each band is walked in stripes about
# 40 um high, west to east and back, so that chain wires stay short.
proc stitch_scan_chains {count} {
    set block [ord::get_db_block]
    set placed {}
    foreach flop [scan_flops] {
        set box [$flop getBBox]
        lappend placed [list $flop [$box xCenter] [$box yCenter]]
    }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    if {$total < $count} {
        error "scan: $total flops for $count chains"
    }

    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set band [serpentine [lrange $placed $start [expr {$end - 1}]] [dbu 40]]
        set start $end

        set previous [port_net "scan_in\[$chain\]"]
        foreach entry $band {
            set flop [lindex $entry 0]
            [$flop findITerm SCD] connect $previous
            set q [$flop findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
                $q connect $previous
            }
        }
        tie_off_free_port "scan_out\[$chain\]" $previous
        puts "scan: chain $chain holds [llength $band] flops"
    }
}

# The RTL drives scan_out low. The port moves to the last flop's output, and the port buffer and tie
# cell that then drive nothing go with their nets.
proc tie_off_free_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
        remove_dead_net $old
    }
}

proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            return
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}
