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

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# outline: the recovered netlist at 52% starting utilization, below release 1.0's 1391.52 x 695.52 um die
# (967,830 um2); the frozen outline's bounds are set once the recovered netlist is frozen
[[goal]]
figure = "die_area_um2"
max = 955000

# power and area recovery: release 1.0 drew 29.82 mW on the workload and placed 313,343 um2 of cells
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "cell_area_um2"
max = 300000
