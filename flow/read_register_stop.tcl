source flow/load.tcl
source flow/guides.tcl

# the query on the stage as built, then with one register taken out of the netlist
read_db $::env(STOP_DB)
set expected $::env(STOP_READ_REGISTERS)
puts "stop: [place_read_registers 0 $expected] read registers found, $expected expected"

set inst [lindex [lindex [read_register_entries] 0] 0]
set name [$inst getName]
odb::dbInst_destroy $inst
unset ::read_register_entries
if {![catch {place_read_registers 0 $expected} message]} {
    error "stop: placement went on with $name taken out"
}
puts "stop: with $name taken out, placement stops: $message"
