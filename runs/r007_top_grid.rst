Top: frozen outline and power grid
==================================

Baseline
--------

The design was rebuilt on a new machine from commit 493e05e, with every
stage of both levels run from the committed files. The sign-off
command's ir check alone (``--only ir``) on that top gave the drops of the
fifth run of r006 to the last digit:

.. code-block:: text

   OPEN  ir           1 of 3 items passed, 458 s
           fail drop/VDD: 1.2121 % (at most 1.1), 14.5 mV at clkbuf_leaf_346_clk (40.391, 971.182)
           fail drop/VSS: 1.1823 % (at most 1.1), 14.2 mV at u_acq.u_report.held_power[70]$_DFFE_PP_ (4096.26, 1784.46)

The same layout's die was 4135.20 x 2097.90 um (8.675 mm2), the figure
of the last top run in ``runs/signoff.csv``, against the specification's
4142.88 x 2101.68 um. The floorplan still derived the core from the
netlist's area, and the top's netlist had shrunk by 671 um2 since the
outline was frozen (351,217 to 350,546 um2, when the reset bypass moved
beside its synchronizer), which took one row and 16 sites off the core.
From commit caa1b04 both floorplans take the frozen core as fixed
settings and stop if the utilization there is more than a point from
the target. The top now has the frozen die at 52.90%.

The floorplan checks, which CI runs at both levels, hold the placed die
and core to the frozen dimensions. Given settings with the core one site
wider or narrower, each check failed on the placed layout:

.. code-block:: text

   FAIL: die is 1391.52 x 695.52 um, not the frozen 1392.00 x 695.52 um
   FAIL: core is 4082.40 x 2041.20 um, not the frozen 4074.72 x 2041.20 um

Where the drop built up
-----------------------

The voltage files of that run (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), drawn by ``scripts/drop_map.py``, show two
places over the limit, VDD in the west column and VSS over the whole
logic band of the acquisition region (VDD above, VSS below, scaled to
1.1% and white above it):

.. image:: r007_drop_before.png
   :width: 414
   :alt: drop maps before the change, VDD above and VSS below

- The west column beside the array has a single VDD Metal4 strap and no
  VDD Metal5 strap, because pdngen removes a Metal5 strap that crosses
  only one strap of its net. The column's 0.6 mA ran along up to 700 um of
  Metal4 to the strips.
- The region's VSS rails reached the main grid only through 28 Metal1
  bridges at its west edge, so the whole region's ground current
  (4.7 mA) crossed them.

Change
------

Commit 2642616 draws VDD Metal5 straps across the west column at the
grid's pitch, a TopMetal1 pad over each Metal5 strap there, and a
TopMetal2 strap of each net over the column from edge to edge. In the
east strip the straps under the region now stand over the region's own
TopMetal1 straps: VSS ones run from the south edge through the region to
the north edge and join the region's VSS straps along their length (473
TopVia2 cuts), VDD ones stop short of the region. The taps are spread over
the straps sorted by x, which puts one VSS tap of each edge on the
region's straps. The specification's section Strap pitch derives the
pitch of each strip from its current.

.. image:: r007_drop_after.png
   :width: 414
   :alt: drop maps after the change, VDD above and VSS below

.. list-table::
   :header-rows: 1

   * - Supply
     - Before (493e05e)
     - After (2642616)
     - Limit
   * - VDD
     - 1.212% at 40, 971 um
     - 0.613% at 3316, 1312 um
     - 1.1%
   * - VSS
     - 1.182% at 4096, 1784 um
     - 0.667% at 4033, 1853 um
     - 1.1%
   * - VDD_ACQ
     - 0.200%
     - 0.188%
     - 1.1%

Both figures are from the sign-off command's ir check alone, each with its
own output folder. The workload's power on the top's grid was 21.5 and
21.2 mW on VDD and 5.85 and 5.60 mW on VDD_ACQ. The worst VDD point is now
at the west edge of the east strip, the densest logic of the top, and
the worst VSS point in the region's logic band. Timing after routing
moved from +0.410 to +0.745 ns setup (slow) and from +0.112 to +0.123 ns
hold (fast), from the flow's own timing, with the larger outline and a
new placement.

What these figures leave out
----------------------------

Both ir runs were made before the partition had a passing run on this
machine, and the sign-off command counts a partition's current at the
top only once the partition has passed on the same GDS. They therefore
hold the top's own 27 mW alone. The first whole run with the partition
signed off (r009) found 1.92% on VDD and 1.96% on VSS with the
partitions' 119 mW added, and r009 records the change that answered it.
