upf_version 2.1

create_supply_port VDD -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_BF -function {power VDD} -function {ground VSS}
create_power_domain PD_BF -include_scope -supply {primary SS_BF}

add_port_state VDD -state {ON 1.2}
add_port_state VSS -state {GND 0}
