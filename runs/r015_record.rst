r015: whole run of the gated design, recorded
=============================================

One ``make signoff SIGNOFF_ARGS=--record`` at commit 21ffc38 (the pending
list empty) built both levels from RTL, ran the sign-off command at each
level, made the timing views again from each run's parasitics, and ran
the project's own checks. It wrote ``runs/signoff.csv``, committed as
6a09ff4.

.. code-block:: text

   SIGNOFF FAIL bsp_beamformer (not signed off): 29 passed; failed: faults
   SIGNOFF FAIL bsp_top (not signed off): 29 passed; failed: levels, faults
   scan shift bsp_beamformer: pass in 1 s
   scan shift bsp_top: pass in 6 s
   reset check bsp_beamformer: pass in 0 s
   reset check bsp_top: pass in 2 s
   power-off simulation: pass in 53 s
   flat: slow func pass  (and every other mode at slow and fast)

Every other check passed at both levels, the goals among them. Two faults
of the project's own checks did not plant or were not caught, both for
reasons in the faults, not in the checks:

- The reset-cut fault looked for the register by its name and found two
  cells, since repair names a tie cell after the register that it serves.
  It now takes only a cell with a data pin, and all three partition faults
  are caught (11 s, ``--only faults``).
- The top's floorplan fault ran ``make top-check``, which in sign-off's
  copy of the build redid the top's placement (the partition's views there
  did not match their stamps, since the sign-off folder is not copied) and
  so checked a fresh DEF. The check now has a target without
  prerequisites, ``make top-floorplan-check``, and all four top faults are
  caught (124 s).

The top's levels check failed only because the partition's run had
failed. Both faults were mended before the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Power on the workload (mW)
     - 19.90
     - 92.53
   * - Cell area (um2)
     - 297,050
     - 387,670
   * - Die area (um2)
     - 936,620
     - 8,394,900
   * - Setup, slow corner (ns)
     - +0.731
     - +0.327
   * - Hold, worst corner (ns)
     - +0.080 (fast)
     - +0.068 (fast)
   * - Static drop
     - VDD 0.064%, VSS 0.069%
     - VDD 0.60%, VSS 0.45%, VDD_ACQ 0.074%
   * - Clock insertion and skew (slow)
     - 0.974 ns, 0.103 ns
     - 2.395 ns, 0.484 ns (port registers within 0.290 ns)

Power by group (``scripts/power_groups.py``, typical corner, bench
workload, mode func), against release 1.0 rebuilt from commit 5d1dc97,
whose figures equal r010's:

.. list-table::
   :header-rows: 1

   * - Level, group
     - Release 1.0 (mW)
     - r015 (mW)
     - Change
   * - partition, registers
     - 16.96
     - 7.85
     - -53.8%
   * - partition, clock tree
     - 5.14
     - 4.15
     - -19.2%
   * - partition, combinational
     - 4.81
     - 4.99
     - +3.9%
   * - partition, memories
     - 2.91
     - 2.91
     - 0
   * - partition, total
     - 29.82
     - 19.90
     - -33.3%
   * - top, 4 partitions
     - 119.27
     - 79.59
     - -33.3%
   * - top, own registers
     - 18.00
     - 6.37
     - -64.6%
   * - top, clock tree
     - 8.22
     - 5.93
     - -27.9%
   * - top, combinational
     - 0.61
     - 0.62
     - +1.2%
   * - top, memories
     - 0.02
     - 0.02
     - 0
   * - top, total
     - 146.12
     - 92.53
     - -36.7%

Placed cells by class (``scripts/cell_classes.py``; fill, tap, antenna
and decap cells left out):

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Logic
     - Repair buffers
     - Clock tree and gates
     - Placed
   * - partition (4 copies)
     - 2,477
     - 11,359
     - 1,627
     - 883
     - 16,346
   * - top
     - 3,363
     - 10,528
     - 5,916
     - 1,312
     - 21,119
   * - all levels
     - 13,271
     - 55,964
     - 12,424
     - 4,844
     - 86,503 (about 83,000 planned, +4.2%)
   * - switched region
     - 747
     - 3,474
     - 1,432
     - 225
     - 5,878 (about 4,500 planned, +30.6%)

Release 1.0 placed 102,479 cells and switched 6,757 (the level figures
then counted the guides as switched, 7,865). Registers and logic alone are
69,235 and 4,221. The region holds most of the top's repair buffers in
proportion to its logic, since its banks' data and the search's
comparisons cross the fence to the clamps.

Clock gates at the enables: ``make flat-timing`` at commit a561c0a on these
layouts gives +1.050 ns of setup at the slow corner and +0.233 ns of hold
at the fast corner over all 1,226 gates (4 x 230 in the partitions and
306 at the top). The flat clock arrival at the slow corner spreads over
0.775 ns across all 13,289 registers (1.857 to 2.632 ns).

The mutant draws had the survivors of release 1.0 again at the
partition: the sample register's bit 0 inverted and the beam load's reset
term stuck, both shown unobservable at the top's ports in r010. No drawn
mutant touches a clock gate's enable alone, since the gates come from
synthesis.

Strap pitch from these figures (``scripts/strap_pitch.py``):

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Current (mA)
     - Largest pitch (um)
     - Drop at 75.6 um (mV)
   * - partition array
     - 2762.88
     - 66.3
     - 241
     - 1.1
   * - east strip
     - 1163.52
     - 4.1
     - 1630
     - 0.2
   * - region (VSS)
     - 804.96
     - 2.3
     - 2062
     - 0.1
   * - west column
     - 80.64
     - 0.5
     - 993
     - 0.3
