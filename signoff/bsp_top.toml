include = "signoff/bsp_top.limits.toml"
design = "designs/bsp_top.json"
patience = 3

[files]
synth = "build/bsp_top/synth/bsp_top.v"
def = "build/bsp_top/final/bsp_top.def"
gds = "build/bsp_top/final/bsp_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bsp_beamformer"
lef = "build/bsp_beamformer/views/bsp_beamformer.lef"
gds = "build/bsp_beamformer/final/bsp_beamformer.gds"
lib = { slow = "build/bsp_beamformer/views/bsp_beamformer_slow.lib", typical = "build/bsp_beamformer/views/bsp_beamformer_typ.lib", fast = "build/bsp_beamformer/views/bsp_beamformer_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bsp_top_func.sdc"]

[[mode]]
name = "acq_off"
sdc = ["constraints/bsp_top_acq_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsp_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bsp_top_capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "acq_off"]
reason = "an outside pin, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acq_pwr_on"]
reason = "the board's power request, an outside pin with no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and the top's own flops are stitched by location after global placement"
