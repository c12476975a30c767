include = ["signoff/bsp_top.limits.toml", "signoff/bsp_top_decks_$decks.toml"]
design = "designs/bsp_top.json"
patience = 3

# decks = "extra" runs the kit's extra rules, once a release (make drc-extra)
[vars]
decks = "main"

[files]
synth = "build/bsp_top/synth/bsp_top.v"
def = "build/bsp_top/final/bsp_top.def"
gds = "build/bsp_top/final/bsp_top.gds"


# Release 1.4 is a drop-in replacement for release 1.3: that release's die, rows and pins
# (scripts/frozen_extract.py from its routed top) hold its outline, ports, pins and pin order
[frozen]
start = "signoff/frozen/bsp_top_release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
sdc = ["constraints/bsp_top_func.sdc", "constraints/bsp_top.sdc"]

[[mode]]
name = "acq_off"
sdc = ["constraints/bsp_top_acq_off.sdc", "constraints/bsp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsp_top_shift.sdc", "constraints/bsp_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bsp_top_capture.sdc", "constraints/bsp_top.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "acq_off"]
reason = "an outside pin, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acq_pwr_on"]
reason = "the board's power request, an outside pin with no clock"

# scan_in has a setup false path outside shift, which makes it asynchronous to the crossing search there
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "acq_off", "capture"]
reason = "scan data moves only in shift; in the other modes scan_in reaches only scan inputs of flops whose scan enable is held at 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and the top's own flops are stitched by location after global placement"

# Ports that the locked limits leave out. Test and power-control pins take the sample port's budgets; in
# scan shift the functional ports keep their functional budgets against the 40 ns period.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "trk_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "acq_clamp"
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

# Asynchronous inputs: their bound is a set_max_delay to the synchronizer, and the input delay is 0.
[[timing.port]]
name = "acq_pwr_on"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"
load_ff = 20

# The supplies are fed at the taps on the TopMetal2 straps at the north and south die edges, and VDD_ACQ
# at the four taps on the north edge over the region.
[power]
# the taps that the grid draws, as scripts/power_sources.py prints them from its log
sources.VDD = [["TopMetal2", 631.24, 2058.88], ["TopMetal2", 1722.76, 2058.88], ["TopMetal2", 2781.16, 2058.88], ["TopMetal2", 706.84, 5.00], ["TopMetal2", 2100.76, 5.00], ["TopMetal2", 3359.32, 5.00]]
sources.VSS = [["TopMetal2", 669.04, 2058.88], ["TopMetal2", 2062.96, 2058.88], ["TopMetal2", 3397.12, 2058.88], ["TopMetal2", 669.04, 5.00], ["TopMetal2", 2062.96, 5.00], ["TopMetal2", 3397.12, 5.00]]
sources.VDD_ACQ = [["TopMetal2", 3359.32, 2058.88], ["TopMetal2", 3510.52, 2058.88], ["TopMetal2", 3737.32, 2058.88], ["TopMetal2", 3888.52, 2058.88]]

[[fault]]
name = "frame_clamp_cut"
build = "python3 tests/faults/cut_clamp.py build/bsp_top/final/bsp_top.v u_clamp_frames 0"
command = "make power-off-sim"
says = "while the clamps are engaged"

[[fault]]
name = "partition_spef_unit"
build = "python3 tests/faults/spef_unit.py build/bsp_beamformer/views/bsp_beamformer.spef"
command = "make flat-timing"
says = "FAIL on setup"

[[fault]]
name = "partition_clock_cut"
build = "python3 tests/faults/cut_partition_clock.py build/bsp_top/final/bsp_top.v u_beamformer_1"
command = "make level-figures"
says = "registers without a clock arrival"

[[fault]]
name = "clamp_in_region"
build = "python3 tests/faults/clamp_into_region.py build/bsp_top/placed.def 'u_clamp_frames.g_bit[0].u_and' u_acq"
command = "make top-floorplan-check"
says = "always-on cell u_clamp_frames.g_bit[0].u_and lies in the region"
needs = ["build/bsp_top/placed.def"]

[[fault]]
name = "rpt_valid_reset_cut"
build = "python3 tests/faults/cut_reset.py build/bsp_top/final/bsp_top.v u_report.rpt_valid"
command = "make xcheck-top"
says = "rpt_valid unknown"

# a configuration register that only a write loads keeps an unknown value when its reset is cut
[[fault]]
name = "ctrl_reset_cut"
build = "python3 tests/faults/cut_reset.py build/bsp_top/final/bsp_top.v u_config.ctrl"
command = "make xcheck-top"
says = "u_config.ctrl not at its reset value"

[[fault]]
name = "dwell_reset_cut"
build = "python3 tests/faults/cut_reset.py build/bsp_top/final/bsp_top.v u_config.dwell"
command = "make xcheck-top"
says = "u_config.dwell not at its reset value"

# the stitching picks a partition's exit by a fixed chain number
[[fault]]
name = "partition_chain_skipped"
build = "python3 tests/faults/break_stitch.py build/bsp_top/final/bsp_top.v u_beamformer_0"
command = "make scan-shift-top"
says = "in no top chain: u_beamformer_0 chain 3"

# the logic sees u_config.dwell[0] through a pair of inverters around its flop, so it leaves reset at 1; the flop's
# own Q still clears
[[fault]]
name = "dwell_reset_inverted"
build = "python3 tests/faults/invert_reset.py build/bsp_top/final/bsp_top.v 'u_config.dwell[0]'"
command = "make xcheck-top"
says = "u_config.dwell not at its reset value after reset: 00000011"

[[fault]]
name = "clamp_reset_table"
build = "python3 tests/faults/change_reset_table.py doc/specification.rst u_acq_power.acq_clamp 0"
command = "make xcheck-top"
says = "u_acq_power.acq_clamp: reset to 1'b1 in the RTL"

# the region's clock gate enabled while its clamps are engaged, which no port shows
[[fault]]
name = "region_clock_enable_stuck"
build = "python3 tests/mutants/clock_enable_stuck.py build/bsp_top/final/bsp_top.v"
command = "make power-off-sim"
says = "gated clock u_acq_clock_gate.u_cell rose at"
