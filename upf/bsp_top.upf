upf_version 2.1

set_scope .

# supplies: VDD always on, VDD_ACQ switched on the board
create_supply_port VDD -direction in
create_supply_port VDD_ACQ -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_ACQ
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_ACQ -ports VDD_ACQ
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_ACQ -function {power VDD_ACQ} -function {ground VSS}

# domains: the partitions stay in PD_TOP and bring their own UPF
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_ACQ -elements {u_acq} -supply {primary SS_ACQ}

load_upf upf/bsp_beamformer.upf -scope u_beamformer_0
load_upf upf/bsp_beamformer.upf -scope u_beamformer_1
load_upf upf/bsp_beamformer.upf -scope u_beamformer_2
load_upf upf/bsp_beamformer.upf -scope u_beamformer_3
connect_supply_net VDD -ports {u_beamformer_0/VDD u_beamformer_1/VDD u_beamformer_2/VDD u_beamformer_3/VDD}
connect_supply_net VSS -ports {u_beamformer_0/VSS u_beamformer_1/VSS u_beamformer_2/VSS u_beamformer_3/VSS}

# power states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_ACQ -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst PST_BSP -supplies {VDD VDD_ACQ VSS}
add_pst_state RUN -pst PST_BSP -state {ON ON GND}
add_pst_state ACQ_OFF -pst PST_BSP -state {ON OFF GND}

# isolation of the region's outputs, clamped to 0 while clamp_release is low
# The clamp cells (bsp_clamp, sg13g2_and2_1) are instantiated in the RTL at the top, on VDD, and they
# are this strategy's cells. Implementation must recognise them and insert none of its own. No
# UPF 2.1 command names an existing cell cleanly, so this is left to the flow, which fixes them
# outside the region.
set_isolation ISO_ACQ -domain PD_ACQ -applies_to outputs -clamp_value 0 \
    -isolation_signal clamp_release -isolation_sense low -location parent \
    -isolation_supply_set SS_TOP

# Both supplies are 1.2 V, so no level shifters are needed, and nothing is retained.
set_level_shifter LS_NONE -domain PD_ACQ -applies_to both -no_shift
