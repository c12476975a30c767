r016: release 1.1
=================

A release run is one ``make signoff SIGNOFF_ARGS=--release`` from a
fresh clone into an empty build folder, then ``make handoff`` and ``make
drc-extra``. The figures must lie within 2% of ``runs/signoff.csv``,
which the recorded run r015 wrote.

First release run
-----------------

Commit 6a09ff4, 33 min 45 s for ``make signoff`` on eight threads:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 32 passed; not applicable: frozen, rebuilt
   scan shift bsp_beamformer: pass in 2 s
   scan shift bsp_top: pass in 9 s
   reset check bsp_beamformer: pass in 0 s
   reset check bsp_top: pass in 2 s
   power-off simulation: pass in 54 s
   flat: slow func pass  (and every other mode at slow and fast)

``make handoff`` then stopped in the script that writes the hand-off SDC,
twice: the top's sign-off configuration now includes a list of files (the
locked limits and the deck settings), and the top's common constraints
hold a branch that only synthesis takes, which names the environment.
The script now reads the list and writes such a branch as sign-off reads
it. With that script, ``make handoff`` over the same build passed every
check, and both self-tests failed as they must. Since the hand-off must
come from the released commit, the release run was made again.

Release run
-----------

Commit 2100e60, from a fresh clone into an empty build folder, 29 min 55 s
for ``make signoff`` and 1 min 27 s for ``make handoff`` on eight
threads:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 32 passed; not applicable: frozen, rebuilt
   scan shift bsp_beamformer: pass in 2 s
   scan shift bsp_top: pass in 7 s
   reset check bsp_beamformer: pass in 0 s
   reset check bsp_top: pass in 1 s
   power-off simulation: pass in 48 s
   flat: slow func pass  (and every other mode at slow and fast)
   handoff exit 0

Both runs passed their record checks against r015 (18 and 21 items), the
goals (3 and 6 items) and the faults (3 of 3 in 7 s, 4 of 4 in 132 s).
Every figure equals r015's, which the layouts of the same flow repeat:
partition 19.90 mW, 297,050 um2 of cells, setup +0.731 ns and hold
+0.080 ns; top 92.53 mW, 387,670 um2, +0.327 and +0.068 ns. Flat timing
of the whole hierarchy gives +0.459 ns of setup at the slow corner and
+0.067 ns of hold at the fast corner in every functional mode, and the
1,226 clock gates' enables +1.050 and +0.233 ns. The level figures give
86,503 placed cells (5,878 switched) and a clock spread of 0.775 ns over
all 13,289 registers.

``make handoff`` wrote both levels' views and passed its checks. The 21
hand-off SDC files (modes by corners) time the hand-off netlist with the
hand-off SPEF to sign-off's worst setup and hold and its constraints; the
LEF of each level matches its DEF and GDS in die, pins and obstructions;
and the top's Liberty, timed with the sign-off parasitics, lies within 1%
or 5 ps of the netlist in all 1,334 compared values at each corner in
func and acq_off. ``make handoff-sdc-selftest`` and ``make
handoff-views-selftest`` failed as they must on a dropped reference pin,
a raised output budget, a moved pin and a lengthened arc (on the first
release run's build, whose layout is the same).

.. image:: r016_drop.png
   :width: 640
   :alt: static drop of the top, VDD, VSS and VDD_ACQ stacked from the top

The drop map of the top (VDD 0.60%, VSS 0.45%, VDD_ACQ 0.074% against
1.1%) has its worst points at the west column's clock root, as in release
1.0.

The kit's extra rules
---------------------

``make drc-extra`` then ran the kit's design rules with its extra rules
on the release build, each level in a run of its own with the release
bars off (the partition's plain run holds the extra rules; the top's
takes ``-D decks=extra``):

.. code-block:: text

   bsp_beamformer: PASS  drc  3 of 3 items passed, 789 s
   bsp_top:        PASS  drc  3 of 3 items passed, 5319 s

No marker was found at either level, so nothing needed mending. The top's
run judges the partitions as black boxes by the partition's release run,
and the partition's own extra-rules run covers their inside. The density
rules were not run, since the block carries no fill (integration notes,
Fill and density). An earlier run of the top's extra rules on the
recorded layout of r015, whose geometry the release repeats, also found
no marker (5,474 s on four threads). The whole release run, ``make
signoff``, ``make handoff`` and ``make drc-extra``, took 134 min.

Release 1.0 stays buildable
---------------------------

A fresh clone of commit 5d1dc97 (release 1.0's commit 32483af with
later documents and CI targets only) built into an empty folder gave
release 1.0's sign-off figures again: partition 29.82 mW, 313,343 um2 of
cells, setup +0.800 ns and hold +0.068 ns; top 146.12 mW, 409,878 um2,
+0.427 and +0.058 ns. Its runs fail the lock check alone, since the locked
limits now hold the recovery goals, and the top's levels check with it.
