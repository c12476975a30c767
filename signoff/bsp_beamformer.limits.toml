kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the partition estimate

[limits]
ir_drop_pct = 0.5                  # partition share of the 1.6% drop allowed at workload power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
modes = ["func", "capture"]
period_ns = 6.667                  # the 150 MHz grade; the specification's base clock is 135 MHz (7.407 ns)
uncertainty_ns = [0.05, 0.22]

# outline: frozen at release 1.1, the recovered netlist at 52% starting utilization; die 1368.96 x 684.18 um
# (936,615 um2), frozen for chip integration
[[goal]]
figure = "die_area_um2"
min = 936000
max = 937300

# power on the workload: release 1.0 drew 29.82 mW, release 1.1 19.90 mW
[[goal]]
figure = "power_mw"
max = 25.0

# cell area: release 1.3 placed 308,178 um2 with its spares at 150 MHz; the slew bar's repairs may add about 0.6%
[[goal]]
figure = "cell_area_um2"
max = 310000
