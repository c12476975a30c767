# cut resistance of the kit's technology LEF, per cut
# The platform's setRC.tcl writes a tenth of these into the database for its estimates, and extraction
# takes every via's resistance from there, so they are set back first.
set_layer_rc -via Via1 -resistance 0.020
set_layer_rc -via Via2 -resistance 0.020
set_layer_rc -via Via3 -resistance 0.020
set_layer_rc -via Via4 -resistance 0.020
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# capacitance by corner, as sign-off scales the kit's nominal rules: 1.12 at the slow corner, 0.88 at the fast
# Short nets still read some 0.05 fF a cut heavier than sign-off's, which no factor removes without
# reading long wires light. A corner other than fast is taken for slow.
set extract_channel [file tempfile extract_spef .spef]
close $extract_channel
write_spef $extract_spef
set extract_channel [open $extract_spef]
set extract_text [read $extract_channel]
close $extract_channel
if {[string first "\n*C_UNIT 1 PF\n" $extract_text] < 0} {
    file delete $extract_spef
    error "extract: the written parasitics have no *C_UNIT 1 PF to scale"
}
foreach extract_corner [sta::corners] {
    set extract_unit [expr {[$extract_corner name] eq "fast" ? 0.88 : 1.12}]
    set extract_channel [open $extract_spef w]
    puts -nonewline $extract_channel [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $extract_unit PF\n"] $extract_text]
    close $extract_channel
    read_spef -corner [$extract_corner name] $extract_spef
}
file delete $extract_spef
unset extract_text
