Whole sign-off runs of both levels
==================================

Partition
---------

The partition was signed off from a fresh clone of commit e06dedc laid
over the build, in which ``make bf-back top-back`` redid no stage:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=16816 die_area_um2=9.6783e+05 cell_area_um2=3.1334e+05 power_mw=29.818
            setup_slack_ns=0.80014 hold_slack_ns=0.06807

A run of the same configuration one commit earlier had failed the design
check alone (``bench/runs: 17 runs (at most 12)``), which led to the five
new reset and exact-edge scenarios being folded into existing runs. Its
mutants check passed its bars (27 of 30 and 18 of 20 caught) but named
five survivors, listed in the README with what was done about them.

Top, first whole run
--------------------

With the partition signed off on the same GDS, the first whole run of
the top (commit 168c59c, ``--record``) passed every check but one:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 648 s
           fail drop/VDD: 1.919 % (at most 1.1), 23 mV at u_pwr_on_sync.meta$_DFF_PP0_ (38.452, 1085.35)
           fail drop/VSS: 1.9644 % (at most 1.1), 23.6 mV at u_beamformer_0 (782.44, 1409.94)
   PASS  drc          3 of 3 items passed, 892 s
   PASS  lvs          11 of 11 items passed, 915 s
   PASS  levels       1 of 1 items passed, 0 s

The ir runs of r007 had held the top's own current alone, because the
sign-off command counts a partition's current only once the partition
has passed on the same GDS. Here the partitions' 119 mW entered the top's
grid as well (141 mW on VDD, 146 mW on VSS in all). The voltage file
showed the whole grid, even the cells beside the taps, 14 mV or more
below the taps: each tap's 20 mA entered through its own 2.2 um strap and
one or two TopVia2 cuts of 2.2 ohm at each bus that the strap crossed.

Change
------

Commit 5a21758 gives each tap a TopMetal2 feeder 30 um wide and 300 um
deep, joined by TopVia2 arrays to the buses beneath it (200 to 250 cuts a
tap beside the strap's own), fills every short crossing of a TopMetal1
shape and a TopMetal2 strap with a TopVia2 array at the cut pitch, and
widens the top's TopMetal2 straps from 2.2 to 6 um. The specification's
section Strap pitch gives the derivation. The ir check alone, in a copy
of the build that held the partition's passing run:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 225 s

.. image:: r009_drop.png
   :width: 414
   :alt: drop maps with the partitions' current, VDD above and VSS below

.. list-table::
   :header-rows: 1

   * - Supply
     - 168c59c
     - 5a21758
     - Limit
   * - VDD
     - 1.919% at 38, 1085 um
     - 0.799% at 44, 1085 um
     - 1.1%
   * - VSS
     - 1.964% at 782, 1410 um
     - 0.620% at 86, 1088 um
     - 1.1%
   * - VDD_ACQ
     - within the limit
     - 0.129%
     - 1.1%

The worst VDD point stays in the west column at mid-height, the farthest
point from a tap along the strips' buses.

Top, recorded run
-----------------

The whole run on commit 5a21758 with ``--record`` passed:

.. code-block:: text

   PASS  slack        87 of 87 items passed, 211 s
   PASS  ir           3 of 3 items passed, 557 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  lvs          11 of 11 items passed, 920 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: die_area_um2=8.707e+06 cell_area_um2=4.0988e+05 power_mw=146.12
            setup_slack_ns=0.42705 hold_slack_ns=0.058035

DRC ran to completion on this layout with no marker, so the NW.b markers
of r006 at the region's row split are gone with the gap of six sites.

Hold is positive at the fast corner in every mode: +0.058 ns after the
0.05 ns uncertainty, on the region's paths from a bank's read register
into the other bank's write data pins (``A_DIN``). The flow repairs hold
to a margin of 0.1 ns (``HOLD_SLACK_MARGIN``) against its own extraction,
and read +0.128 ns there; sign-off's extraction takes about 0.07 ns of
that margin. The partition holds +0.068 ns the same way.
