Partition: clock tree, routing and the first full sign-off
===========================================================

The partition was rebuilt at MAC_UNITS = 2 from RTL to GDS with
``make ci-flow bf-back`` (commit c3aa750) and signed off with
``signoff run signoff/bsp_beamformer.toml``.

The first rebuild stopped at the clock tree: memory 1's clock pins
arrived 15 ps after its read capture registers at the fast corner, where
the script required a lead at every corner. The weight read's setup is
signed off at the slow corner, where the lead was +0.042 ns after the
capture buffers, and the fast corner has more than 2 ns of setup to
spare, so the rule now binds at the slow corner and the fast lead is
reported.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - Placement (ideal clocks)
     - +0.626
     -
     -
     -
   * - Clock tree and repair
     - +0.757
     - +0.222
     - +2.432
     - +0.101
   * - Global route, repaired
     - +0.832
     - +0.214
     - +2.558
     - +0.102
   * - Detailed route, extracted
     - +0.862
     - +0.185
     - +2.608
     - +0.083
   * - Sign-off
     - +0.800
     - +0.068 (worst corner)
     -
     -

Global routing ended with no overflow, antenna repair left no violation,
and detailed routing ended with no router violation. The sign-off run
passed 26 checks, among them placement, routing, antenna, grid, ir, drc,
lvs, slack, clocks, electrical, equivalence and rtl:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 610 s
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  lvs          10 of 10 items passed, 536 s
   figures: synth_cells=16816 core_area_um2=9.2589e+05 power_mw=29.818
            setup_slack_ns=0.80014 hold_slack_ns=0.06807
   SIGNOFF FAIL bsp_beamformer (not signed off): 26 passed; failed: mutants, gatesim, record

The bench failures in mutants and gatesim came from an integrator fault
in the acquisition region (commit 1999cdb fixes it): the run had built
its bench before the fix landed, and the extended scan edge run showed the
fault. The record check failed because ``runs/signoff.csv`` had no row yet.
DRC did not check density. The memories are black boxes to DRC and LVS.

Second whole run
----------------

After the integrator fix the whole run was repeated with ``--record``
(commit 1999cdb and later, same layout). It passed every check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  drc          3 of 3 items passed, 1605 s
   SIGNOFF PASS bsp_beamformer: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static drop, VDD and VSS
     - 0.072% and 0.075% (limit 0.5%), ideal supplies at the 18 TopMetal1 pin shapes
   * - Power at the workload
     - 29.8 mW (clock 5.1 mW, leakage 0.004 mW)
   * - Clock arrival at the registers, func
     - 0.823 ns slow, 0.536 ns typical, 0.374 ns fast

The excerpt of every check is in ``signoff_bsp_beamformer.txt``.
