include = "signoff/bsp_beamformer.limits.toml"
design = "designs/bsp_beamformer.json"

[files]
synth = "build/bsp_beamformer/synth/bsp_beamformer.v"
def = "build/bsp_beamformer/final/bsp_beamformer.def"
gds = "build/bsp_beamformer/final/bsp_beamformer.gds"


[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the bench runs the whole top, whose acquisition banks use this memory
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets are synchronous and its clock gates open on scan_en, so test mode changes nothing inside it; the port stays for the top's scan interface"

[[mode]]
name = "func"
sdc = ["constraints/bsp_beamformer_func.sdc", "constraints/bsp_beamformer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsp_beamformer_shift.sdc", "constraints/bsp_beamformer.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bsp_beamformer_capture.sdc", "constraints/bsp_beamformer.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and stitched by location after global placement"

# Every partition port is registered on both sides, so each side keeps half of the period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[fault]]
name = "scan_stitch_cut"
build = "python3 tests/faults/break_stitch.py build/bsp_beamformer/final/bsp_beamformer.v"
command = "make scan-shift-bf"
says = "ends at net 1'b0"

[[fault]]
name = "wgt_ready_reset_cut"
build = "python3 tests/faults/cut_reset.py build/bsp_beamformer/final/bsp_beamformer.v u_page_ctrl.wgt_ready rst_n"
command = "make xcheck-bf"
says = "wgt_ready unknown"

[[fault]]
name = "memory_turned"
build = "python3 tests/faults/turn_memory.py build/bsp_beamformer/placed.def u_weight_mem_1.u_sram"
command = "make bf-floorplan-check"
says = "not facing the core"
needs = ["build/bsp_beamformer/2_floorplan.def", "build/bsp_beamformer/placed.def"]

[[fault]]
name = "spacing_reset_table"
build = "python3 tests/faults/change_reset_table.py doc/specification.rst u_weight_gen.spacing_az 0x2001"
command = "make xcheck-bf"
says = "u_weight_gen.spacing_az: reset to 16'h2000 in the RTL"
