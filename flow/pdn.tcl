source flow/load.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name memory -voltage_domains CORE -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 20.16 -offset 10.08
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
save_stage 3_pdn
