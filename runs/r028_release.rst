r028: release 1.4.1
===================

Release 1.4.1 is release 1.4's function, outline, ports, pins and pin
order, with the top placed again from the causes that records r025 and
r027 found. ``git diff 5e3e0ce -- rtl model tb tests/cases`` is empty at
the release commit. What changed is the top's flow:

- The timed global placement keeps none of its own buffers and sizes,
  as in the partition, and the long nets are buffered by the transition
  repair after it (specification, Floorplan).
- The read registers of the memories are found from the output pins
  through any buffer or inverter, and placement stops if it finds fewer
  than 128 at the top or 64 in the partition.
- ``scan_en`` gets a tree built at placement from where its loads stand,
  and every transition repair of the top, the ECO's included, reads the
  ports that the placement mode holds as switching (specification, Scan
  enable).
- The clamp that drives ``scan_out[7:6]`` gets a buffer beside it.
- Setup repair and timed placement give slack beyond the target for
  area, and area is recovered on global routes as well as after the
  tree (specification, Area recovery).

The locked ceiling of the top's cells is now 416,000 um2, derived from
record r025's measurement. Every other limit is release 1.4's.

Record and release runs
-----------------------

The record run (``make signoff SIGNOFF_ARGS=--record`` at commit
2f7e059, a clean clone into an empty build folder, eight threads) took
21 min 8 s and wrote ``runs/signoff.csv``. The release run at commit
665fdb6, again a clean clone beside the locked limits into an empty
build folder on eight threads, took 16 min 31 s:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt

``runs/signoff_bsp_beamformer.txt`` and ``runs/signoff_bsp_top.txt``
hold the release run's lines of each check and its figures.

Between the two commits only ``runs/signoff.csv``, documents, the
census and record scripts, a trial hook and the proofs of survivor 96
changed, none of which the layout reads. The release's DEFs equal the
record's byte for byte (top 900b1413, partition e0a83401, by MD5), and
the partition's DEF equals release 1.4's, since the partition's flow
changed only in how it finds its read registers, which found the same
64.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.4
     - Partition 1.4.1
     - Top 1.4
     - Top 1.4.1
   * - Setup at slow, hold at fast (sign-off, 6.667 ns)
     - +0.354 / +0.081 ns
     - +0.354 / +0.081 ns
     - +0.111 / +0.059 ns
     - +0.083 / +0.037 ns
   * - Flat, 6.667 ns and 7.407 ns, setup / hold
     -
     -
     - +0.111 / +0.059, +0.851 / +0.059 ns
     - +0.083 / +0.037, +0.823 / +0.037 ns
   * - Clock-gate enables (flat, 1,269 and 1,270 gates)
     -
     -
     - +0.821 setup (+1.561 at 7.407), +0.203 hold
     - +0.519 setup (+1.259 at 7.407), +0.256 hold
   * - Cells (sign-off, spares, diodes and tree included)
     - 309,317 um2
     - 309,317 um2 (ceiling 310,000)
     - 422,156 um2
     - 414,897 um2 (ceiling 416,000)
   * - Power on the workload
     - 22.98 mW
     - 22.98 mW
     - 107.02 mW
     - 107.38 mW
   * - Static drop
     - 0.075%, 0.073%
     - 0.075%, 0.073%
     - VDD 0.72%, VSS 0.56%, VDD_ACQ 0.096%
     - VDD 0.75%, VSS 0.55%, VDD_ACQ 0.096%
   * - Nets over 0.5 / 0.8 / 1.0 ns (slow corner, held ports switching)
     - 27 / 0 / 0
     - 27 / 0 / 0
     - 318 / 0 / 0
     - 625 / 38 / 0
   * - Worst memory read, 6.667 / 7.407 ns
     - +0.599 / +1.339 ns
     - +0.599 / +1.339 ns
     - +0.111 / +0.851 ns
     - +0.637 / +1.377 ns
   * - Read registers over 25 um from their pins
     - 5 of 64 (up to 29.8 um)
     - 5 of 64 (up to 29.8 um)
     - 7 of 128 (up to 473 um)
     - 0 of 128 (up to 21.9 um)
   * - Placed cells (logic, buffers, clock), spares, switched
     - 17,078; 356
     - 17,078; 356
     - 22,520; 517; 6,349
     - 22,550; 539; 6,115

The release 1.4 column of the transition counts was read again on release
1.4's sign-off parasitics the same way (record r026 gave 309 / 0 / 0 with
``scan_en`` and ``test_mode`` held, which the census now lets go, as
sign-off's electrical check reads them). The transition counts, the
memory reads and the widest nets come from ``make layout-census``; the
area by stage from ``scripts/stage_area.py``; the read registers' reach
from a query of the final databases through the flow's own search; the
others from the sign-off runs and ``make checks``.

The top's area by stage
-----------------------

Counted on each stage's DEF of the record build as sign-off counts its
cell area, against release 1.4's (record r027's table):

.. code-block:: text

   stage                          1.4 um2    cells    1.4.1 um2    cells
   after scan stitching           336,662   15,287      336,662   15,287
   after placement and repair     407,478   22,273      404,882   21,483
   after the tree and repair      406,614   22,812      411,711   22,755
   after routing                  422,156   23,926      414,707   23,976
   after the timing ECO           422,156   23,926      414,897   23,978

Placement now ends 2,600 um2 lower, with the scan enable's tree included.
The tree stage adds 6,800 um2 where release 1.4's gave 860 um2 back, and
the routing stage adds 3,000 um2 against release 1.4's 15,500, with the
889 diodes at the partitions' pins (4,839 um2) in both. The recovery on
global routes resized 2,541 cells, 2,351 of them down, for 0.2% of the
area that the repair counts, and the stage ended at +0.004 ns on the
global routes. On the extracted wires the reset's recovery paths from
``u_reset_sync.stage[1]`` then read -1.004 ns, through strings of
``sg13g2_buf_1`` that the recoveries had sized down, and the timing ECO
closed them to +0.041 ns by changing 75 cells.

Repair cells at the top (``scripts/repair_census.py``): 6,417 (1.4:
6,421), 910 of them in the region (1.4: 1,145). The timed placement made
none (1.4: 3,658 for setup), the transition repair at placement 2,441
(1.4: 262) and setup repair at placement 898 (1.4: 259). The scan enable's
tree holds 554 of the cells built for it.

Scan enable
-----------

The tree was built at placement in four levels from 3,764 loads: 518
``sg13g2_buf_1`` leaves, 76 ``sg13g2_buf_2``, 10 ``sg13g2_buf_4`` and 2
``sg13g2_buf_8``, which the port drives. The stages' logs follow it:

.. code-block:: text

   place: scan_en tree of 637 buffers, 18 deep, 3764 loads, worst transition 0.333 ns
   cts: scan_en tree of 671 buffers, 20 deep, 3764 loads, worst transition 0.333 ns
   route: scan_en tree of 768 buffers, 24 deep, 3768 loads, worst transition 0.866 ns
   eco: scan_en tree of 768 buffers, 24 deep, 3768 loads, worst transition 0.865 ns

The buffers beyond the 606 of the tree itself were added by the
transition repairs on its long upper levels, and the four further loads
are the diodes beside the partitions' ``scan_en`` pins. On sign-off's
slow parasitics the tree's worst transition is 0.867 ns, and sign-off's
electrical check found no pin over the bar at any corner in any mode. In
release 1.4 the placer's buffers held it to 0.587 ns, and in trial S of
record r027, where repair had left it to fanout alone, it reached
1.708 ns.

The ten widest nets of each level that are not clocks, with the trees
of buffers and inverters behind them, on sign-off's slow parasitics:

.. code-block:: text

   bsp_top                                   loads  buffers  worst ns
   scan_en (port)                             3768      768     0.867
   _05050_ (_16574_/X, test-mode reset mux)   2658      798     0.465
   u_acq.u_integrator.bank                     299       76     0.520
   u_config.pwr_shift[0]                       260       53     0.312
   u_config.pwr_shift[1]                       226       41     0.379
   u_config.pwr_shift[2]                       185       31     0.360
   u_acq.u_integrator.phase[4]                 135       36     0.276
   u_config.pwr_shift[4]                       132       31     0.300
   u_config.pwr_shift[3]                       107       21     0.285
   _05012_ (_16536_/X)                          88       22     0.504

   bsp_beamformer
   scan_en (port)                             2787      511     0.435
   _01239_ (_12834_/Y)                         266       56     0.320
   u_input_stage.reset_n_q                      89       22     0.330
   _00373_ (_11968_/X)                          84       21     0.339
   _00376_ (_11971_/X)                          84       20     0.297
   _00388_ (_11983_/X)                          84       22     0.361
   _00391_ (_11986_/X)                          84       21     0.252
   u_weight_gen.build_count[5]                  79       14     0.239
   u_weight_gen.build_count[6]                  77       13     0.232
   _00368_ (_11963_/X)                          76       17     0.297

``test_mode`` is not among them: at the top it reaches the four
partitions, the reset multiplexer and the region's clock gate.

Read registers and the worst path
---------------------------------

All 128 bank read registers stand within 21.9 um of their pins in the
final layout, and the partition's 64 within 29.8 um, as in release 1.4. ``make
read-register-stop`` runs the query on each level's grid stage and then
with one register taken out of the netlist, where placement must stop:

.. code-block:: text

   stop: 64 read registers found, 64 expected
   stop: with u_weight_mem_0.read_data\[16\]$_DFF_P_ taken out, placement stops: place: 63 read registers found at the memories' output pins, 64 expected
   stop: 128 read registers found, 128 expected
   stop: with u_acq.g_bank\[0\].u_sram.rdata\[32\]$_DFF_P_ taken out, placement stops: place: 127 read registers found at the memories' output pins, 128 expected

The bank read has +0.637 ns at 150 MHz and +1.377 ns at 135 MHz, into
``u_acq.g_bank[1].u_sram.rdata[62]``, against +0.111 and +0.851 ns in
release 1.4, where seven registers stood away from their pins. The top's
worst setup path is now the feed of the region, from
``u_acq_feed.pw_data[74]`` into ``u_acq.u_integrator.power[66]`` (+0.083
ns): the feed register drives the way to the region's fence through six
repair buffers (3.5 ns), sized down where the repairs gave slack to
area. ``runs/r028_paths.txt`` gives the worst setup and hold paths of
each level in each functional mode (``scripts/path_excerpts.py``) and
the worst clock-gate enables of the flat timing check.

Power
-----

Power by group (``scripts/power_groups.py``, typical corner, the
workload run), release 1.4 against release 1.4.1, both at 150 MHz. The
partition is release 1.4's.

.. code-block:: text

   bsp_top                          1.4 mW   1.4.1 mW   change
   partitions (4 x bsp_beamformer)   91.91     91.91     0.0%
   registers                          7.46      7.49    +0.3%
   clock tree                         6.97      7.30    +4.8%
   combinational                      0.66      0.66    -0.2%
   memories                           0.02      0.02    -0.1%
   total                            107.02    107.38    +0.3%

The clock tree takes 0.33 mW more, since the placement without the
placer's buffers spreads the top's registers differently.

Long nets on the upper layers (trial L2)
----------------------------------------

Trial L1 of record r027 gave each net of over 600 um the layers Metal4 to
TopMetal1 and came out at 442,057 um2 with 595 pins over the bar. Its
routes did in fact keep to those layers: 99.4% of the set nets' wire in
its final DEF is on Metal4 to TopMetal1. What failed was the estimate,
which prices the layers with the platform's values: Metal5, the only
horizontal layer in the range and 57 to 64% of these nets' wire, is
estimated at 0.086 fF/um where extraction read 0.21 (0.24 at the slow
corner), so repair buffered the nets for about half their routed load.
L1 also set the wide trees (``scan_en``, the reset, ``test_mode``), whose
buffers took the setting over.

Trial L2 (``tools/hooks/top_long_nets_upper.tcl``) set the layers on the
700 nets of over 1,000 um with at most eight loads, right after the
timed placement and before the transition repair, with the three layers
estimated at extraction's values at placement. It was built twice on
four threads on the release flow of commit 2f7e059 (L2a with those
values in every stage, L2b at placement alone) and compared with the
same flow without it, on the same nets:

.. code-block:: text

                                   baseline   L2a       L2b
   set nets' wire on Metal4-TopMetal1  46%     99.8%     99.8%
   repair buffers on them, final      2,094     2,062     2,174
   top cell area                     412,010   429,561   413,692 um2
   flow's setup after the ECO        -0.008    -0.241    -1.320 ns

The global router keeps such nets on the layers (94 to 95% of their wire
at global route, the rest pin access; 99.98% after detailed routing),
but that saves no repeaters: Metal2 to Metal5 are one thin metal in the
kit (0.103 ohm a square), extraction reads Metal5 heavier than Metal2 and
Metal3 on these runs (0.21 to 0.23 against 0.14 to 0.15 fF/um), and the
repeater spacing for the 1.0 ns bar follows that load. TopMetal1, the
one thick layer, carries under 2% of the wire, since the grid's 109
east-west buses cut its vertical tracks over the strips. In L2a the
upper layers' values also priced the clock tree 0.5 ns late, and in L2b
the later stages sized the nets' buffers down again on the platform's
values. The release does not use it. Neither trial was signed off.

Survivor 96 at the top
----------------------

Survivor 96 (``rtl/bf_detector.sv:52``, ``run`` held at 1 after the last
select in partition 3's detector) was taken as equivalent in record r024
when its proof ran out of time. The record run's own draw proved it
equivalent this time. ``make mutants-detector-run`` decides it with three
proofs of its own (``tests/mutants/detector_run.sby``, 120 s limit a
task, 6 s in all), each with a task that must fail:

.. code-block:: text

   detector_gated     PASS  the mutant's beam outputs equal the design's, and its pwr_beam and pwr_data
                            wherever the design's pwr_valid is high
   detector_ungated   FAIL  pwr_beam at every edge: differs 262 edges after a beam of slot 0
   top_lockstep       PASS  the whole top, every input free: pwr_valid[0] equals pwr_valid[3]
   top_row_cut        FAIL  partition 3's smp_valid cut from its row
   feed_design        PASS  the feed and integrator, lane 3 differing only while pwr_valid[0] is low
   feed_unassumed     FAIL  lane 3 differing freely

Partition 3's ``pwr_valid`` and ``pwr_beam`` are read nowhere, and the
feed takes all four lanes of ``pw_data`` with ``pwr_valid[0]``, so by
induction over the edges both tops agree at every port. The target fails
on an observable mutant (``run <= 1'b0`` at the slot-0 beam) and when the
time limit is cut to 1 s. The proofs start every register at 0, as the
draw's own do. A proof of the lock-step from any start state with
``rst_n`` low for four edges was run once by hand (241 s) and is not in
the target. Three facts are read from the RTL and not proved: partition
3's valid and beam are unread, ``pw_data`` goes only into the integrator,
and the banks are written from the integrator's port alone. On the
scanned netlist the mutant's state would show through the scan chains.

Hand-off, extra rules and equivalence
-------------------------------------

The release run's own ``make checks`` passed: scan shift at both levels
(the top's chains 3,000 to 3,001 flops through the partitions, 443 and
395 to 396 elsewhere), the four-state reset, the power-off simulation,
flat timing in every mode at both grades, the level figures, the spare
check at both levels and the grade budget (no failing endpoint at 6.667
or 7.407 ns). Run again on the release build with ``THREADS=4``
(``make -k checks``, 1 min 31 s), they passed with the same lines. On
the release build, each in its own output folder:

- ``make handoff THREADS=8``: every check passed in 1 min 11 s, both
  grades' SDCs included, and each mode's timing through the hand-off's
  files equals sign-off's.
- ``make drc-extra``: the kit's extra rules (862 rules with the main
  ones) found 0 markers in the partition (413 s) and at the top
  (2,188 s), and the kit's antenna deck, run to the end, 0 markers at
  both levels. The whole target took 36 min 29 s with four jobs.
- ``make antenna-strict`` at the release commit failed at both levels
  before judging anything: the deck saved its report under a relative
  path, which it took from the layout's folder, so the report was never
  written and the target stopped on the missing report, as it must.
  Commit 21feb97 gives both paths whole, and its script, run on the
  release build, found 0 markers at both levels (232 s and 869 s).
- ``make equivalence`` and ``make equivalence-top``: EQUIVALENT at both
  levels (exit 0), with the scan enable held at 0, and at the top test
  mode too.
- The faults of both levels, run by the sign-off command's fault check
  alone with ``THREADS=4`` and ``-j 4`` and again with eight: all 4 of the
  partition and all 11 of the top caught at both thread counts, and the
  build's DEFs and netlists unchanged after them.
- ``make mutants`` (38 s) and ``make read-register-stop`` passed, and
  the test command of the README (``.ci/run`` on a clean clone with an
  empty home folder) passed in 2 min 57 s at commit 21feb97.

Open and not run
----------------

- The 135 MHz grade is judged by flat timing and its hand-off files, not
  by a sign-off run at 7.407 ns.
- The top now has 38 nets over 0.8 ns at the slow corner (none in
  release 1.4), up to 0.976 ns, mostly the feed of the region and the
  tracking unit's rows, where the repairs sized buffers down for area.
- The platform's estimate of Metal5 is under half of what extraction
  reads (trial L2); it is not changed, since the clock tree's arrival
  depends on it.
- The top leans on its timing ECO: the routed layout read -1.004 ns
  before it, on the reset's recovery paths.
- The top's cell area keeps 1,103 um2 below its ceiling. Record r027 saw
  up to 5,700 um2 between builds whose settings should not differ, so a
  change to the top's RTL or flow can take it over.
