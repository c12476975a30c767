kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the top's own estimate

[limits]
ir_drop_pct = 1.1                  # top share of the 1.6% drop allowed at workload power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_slew_ns = 1.0                  # data transition at every corner, 15% of the 150 MHz period; each mode's SDC sets it

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func", "acq_off", "capture"]
period_ns = 6.667                  # the 150 MHz grade; the specification's base clock is 135 MHz (7.407 ns)
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "smp_*"
modes = ["func", "acq_off", "capture"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "trk_*"
modes = ["func", "acq_off", "capture"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func", "acq_off", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "vector_cycles_times_units"
value = "bench_vector_cycles * bench_mac_units"
max = 512

[[goal]]
figure = "track_latency_over_slots"
value = "bench_track_latency_cycles - 16 / bench_mac_units"
max = 11

[[goal]]
figure = "bench_weight_update_vectors"
max = 6

# outline: frozen at release 1.1, the recovered netlist at 53% starting utilization; die 4067.52 x 2063.88 um
# (8,394,873 um2), frozen for chip integration
[[goal]]
figure = "die_area_um2"
min = 8390000
max = 8400000

# power on the workload, partitions included: release 1.0 drew 146.12 mW, release 1.1 92.53 mW
[[goal]]
figure = "power_mw"
max = 124.0

# cell area: release 1.3's flow and RTL with the 1.0 ns transition bar alone placed 412,038 um2 of the top's own cells,
# spares included (8,764 um2 of repairs over release 1.3); release 1.4's loop-filter gain registers add about
# 2,100 um2; 0.5% over that for the placement's spread
[[goal]]
figure = "cell_area_um2"
max = 416000
