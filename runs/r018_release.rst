r018: release 1.2
=================

Release 1.2 is commit 157b881: release 1.1's RTL with spare cells at both
levels, the timing ECO as a stage of its own, and the tie fix of the
top's placement (r017). One ``make signoff SIGNOFF_ARGS=--release`` ran
from a fresh clone into an empty build folder, 38 min 18 s on eight
threads, then ``make handoff`` (about 4 min) and ``make drc-extra``:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 32 passed; not applicable: frozen, rebuilt
   scan shift bsp_beamformer: pass in 3 s      (6 spare flops in no chain)
   scan shift bsp_top: pass in 9 s             (15 spare flops in no chain)
   reset check bsp_beamformer: pass in 1 s
   reset check bsp_top: pass in 3 s
   power-off simulation: pass in 58 s
   flat: slow func pass  (and every other mode at slow and fast)
   spares: pass  (both levels)
   handoff exit 0

Both runs passed their record checks against r017 (18 and 21 items), the
goals (4 and 7 items), the lock (2 of 2) and the faults (3 of 3, and 6 of
6 with the top's new scan-stitch and reset faults). A first release run
of the same commit from a clone outside the project's folder had no
locked limits beside it, so its lock check read not applicable. It was
stopped and made again from a clone beside them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - power on the workload (mW)
     - 20.06 (at most 25.0)
     - 93.77 (at most 124.0)
   * - cell area (um2), spares included
     - 300,682 (at most 303,000)
     - 393,329 (at most 395,500)
   * - spare cells (um2)
     - 3,217 (1.08%)
     - 5,253 (1.36%)
   * - die (um2)
     - 936,615
     - 8,394,873
   * - setup at slow, hold at fast (ns)
     - +0.577 / +0.077
     - +0.514 / +0.061
   * - static drop
     - VDD 0.062%, VSS 0.069%
     - VDD 0.62%, VSS 0.47%, VDD_ACQ 0.080%
   * - port skew at slow (ns)
     - 0.123
     - 0.123

Flat timing of the whole hierarchy on the sign-off run's parasitics:
+0.599 ns of setup at slow and +0.073 ns of hold at fast in every
functional mode, and the 1,265 clock gates' enables +1.881 ns of setup
at slow and +0.243 ns of hold at fast. The level figures give 4 x 16,498
+ 20,941 = 86,933 placed cells without spares and 88,652 with them, of
which 5,656 and 5,803 are switched. The top places 5,700 repair cells, 26.6% of its
own, 1,123 of them in the region.

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the
fast corner of each level and functional mode, from the sign-off runs'
own reports, are in ``runs/r018_paths.txt``. In brief:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at slow
     - Hold at fast
   * - partition, func
     - +0.577 ns, ``u_weight_gen.stage_index[3][3]`` to
       ``u_weight_gen.write_data_1[23]``
     - +0.077 ns, port ``smp_data[5]`` to
       ``u_input_stage.sample_data_q[5]``
   * - top, func and acq_off (the same paths)
     - +0.514 ns, ``u_acq.u_integrator.bank`` to
       ``u_acq.u_search.entry[142]``
     - +0.061 ns, ``u_acq.u_integrator.beam[1]`` into bank 1's memory

The sign-off command's reports list the worst paths of each group and
none ends at a clock gate, so the gates' worst enables come from flat
timing on the same run's parasitics: ``u_report.rpt_valid`` to
``clockgate$_219`` (+1.881 ns setup at slow) and
``u_beamformer_1/u_detector.square_valid`` to
``u_beamformer_1/clockgate$_37`` (+0.243 ns hold at fast).

Extra rules
-----------

``make drc-extra`` on release 1.2's layouts, on four threads while other
runs shared the machine: no marker at either level, the partition in
1,035 s and the top in 6,205 s.
