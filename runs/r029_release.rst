r029: release 1.4.2
===================

Release 1.4.2 is release 1.4.1's function, outline, ports, pins and pin
order, with the top's reset, region feed, repairs and timing ECO built
again from their causes. ``git diff 5e3e0ce -- rtl model tb tests/cases``
is empty at the release commit, so the RTL, model, testbench and cases
are release 1.4's. What changed is the top's flow:

- The reset after the test-mode multiplexer gets a tree built at
  placement from where its 2,658 loads stand, with the synchronizer and
  the multiplexer beside ``rst_n`` before it is built, and buffers that a
  group's middle would put on a partition stand just outside it
  (specification, Reset distribution).
- The feed's 142 region input registers stand at the fence's west edge,
  its 132 repeater registers halfway from the partitions' power pins, and
  each leg has an ``sg13g2_buf_2`` every 800 um (specification, Region
  feed).
- From the tree on, wires are estimated from the kit's extraction rules.
  No repair or recovery resizes the trees' cells, the reset's multiplexer
  or the feed's repeaters, timing repair leaves the trees' nets alone, and
  the transition repair after each recovery and in the timing ECO keeps
  a tenth of the bar in hand (specification, Area recovery).
- The timing ECO holds 0.1 ns of hold, mends only the ends under that
  margin, and repairs setup and hold after its own transition repair
  (specification, Changes after routing).
- Spare clusters are topped up on global routes as well, and a top-up
  cluster may stand along its row past the clamps at the fence
  (specification, Spare cells).

Every locked limit is release 1.4.1's.

Record and release runs
-----------------------

The record run (``make signoff SIGNOFF_ARGS=--record`` at commit
c65b1f0, a clean clone into an empty build folder, eight threads) took
19 min 3 s, gave SIGNOFF PASS at both levels and wrote
``runs/signoff.csv``, and its own ``make checks`` passed. The release run
at commit ba3b3f7, again a clean clone beside the locked limits into an
empty build folder on eight threads, took 14 min 14 s:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt

``runs/signoff_bsp_beamformer.txt`` and ``runs/signoff_bsp_top.txt``
hold the release run's lines of each check and its figures. Between the
two commits only ``runs/signoff.csv`` changed, and the release's DEFs
equal the record's byte for byte (top b130518a, partition e0a83401, by
MD5). The partition's DEF equals release 1.4.1's: its flow changed only
in code that the top alone calls.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.4.1
     - Top 1.4.2
   * - Setup at slow, hold at fast (sign-off, 6.667 ns)
     - +0.083 / +0.037 ns
     - +0.114 / +0.098 ns
   * - Flat, 6.667 ns and 7.407 ns, setup / hold
     - +0.083 / +0.037, +0.823 / +0.037 ns
     - +0.114 / +0.058, +0.854 / +0.058 ns
   * - Clock-gate enables (flat, 1,269 gates)
     - +0.519 setup (+1.259 at 7.407), +0.256 hold
     - +0.199 setup (+0.939 at 7.407), +0.178 hold
   * - Routed, before the timing ECO (flow, fresh session)
     - -1.004 ns
     - -0.094 ns
   * - Cells changed by the timing ECO
     - 75
     - 31
   * - Cells (sign-off, spares, diodes and trees included)
     - 414,897 um2 (ceiling 416,000)
     - 409,390 um2 (6,610 um2 under the ceiling)
   * - Power on the workload
     - 107.38 mW
     - 106.92 mW
   * - Static drop, VDD, VSS, VDD_ACQ
     - 0.75%, 0.55%, 0.096%
     - 0.74%, 0.58%, 0.095%
   * - Data nets over 0.5 / 0.8 / 0.9 / 1.0 ns (slow corner, held ports switching)
     - 625 / 38 / 5 / 0
     - 635 / 4 / 0 / 0 (worst 0.827 ns, ``scan_en``)
   * - Worst memory read, 6.667 / 7.407 ns
     - +0.637 / +1.377 ns
     - +0.616 / +1.356 ns
   * - Reset tree (sign-off's slow parasitics)
     - 798 repair buffers, 39 deep, worst 0.465 ns, recovery +0.349 ns
     - 601 buffers, 33 deep, worst 0.209 ns, recovery +0.168 ns

The partition's figures are release 1.4.1's: +0.354 / +0.081 ns, 309,317
um2, 22.98 mW, 27 / 0 / 0 / 0 nets over the four marks, no net over
0.9 ns. The transition counts, memory reads and widest nets come from
``make layout-census``, the long paths, feed and reset trees from ``make
path-census``, the slack by stage from ``make stage-slack``, the area by
stage from ``scripts/stage_area.py`` and the rest from the sign-off runs
and ``make checks``.

What release 1.4.1's -1.004 ns was
----------------------------------

Release 1.4.1's record put its routed layout's -1.004 ns on the reset's
recovery paths. ``make stage-slack`` on its routed database, in a session
of its own, reads recovery at +0.320 ns there; the -1.004 ns was setup in
the clock's group, from ``u_receiver.early_count[6]`` into
``u_report.read_data_held[14]``, through ten ``sg13g2_buf_1`` repeaters
driving 70 to 120 fF each (slews of 0.45 to 0.74 ns), and the steering's
paths into the row registers came next at -0.72 ns. Both are long wires
whose repeaters the recoveries had sized down on estimates that read
Metal5 at half its load. The global-route stage read +0.004 ns for the
same layout.

Slack by stage
--------------

Worst slack of the top's saved stages, each in a session of its own on
its own wires (estimates to the tree, the flow's extraction after
routing; ``make stage-slack``). Global routes are not saved, so that row
is the stage's own log after its repairs.

.. code-block:: text

                          1.4.1 slow                      1.4.2 slow
   stage           setup   hold   recov  remov     setup   hold   recov  remov
   placement      +0.152 -0.199 +0.441 +1.215     -0.024 -0.125 -0.106 +1.544
   tree           +0.244 +0.233 +0.552 +2.008     +0.290 +0.264 +0.530 +1.362
   global route   +0.004 +0.258     -      -      -0.006 +0.341 -0.006     -
   routed         -1.004 +0.201 +0.320 +1.528     -0.094 +0.244 +0.103 +1.396
   timing ECO     +0.041 +0.201 +0.307 +1.529     +0.059 +0.328 +0.101 +1.396

                          1.4.1 fast                      1.4.2 fast
   placement      +2.144 -0.085 +2.269 +0.493     +1.314 -0.053 +2.599 +0.619
   tree           +1.882 +0.101 +3.145 +0.912     +1.787 +0.102 +3.159 +0.541
   global route   +1.913 +0.102     -      -      +1.664 +0.102     -  +0.521
   routed         +1.888 +0.035 +2.162 +0.632     +1.776 +0.057 +2.091 +0.510
   timing ECO     +1.888 +0.035 +2.161 +0.633     +1.776 +0.101 +2.092 +0.510

Placement times the reset with ideal clocks and with the root's long wire
from the west column not yet split, so its recovery reads -0.106 ns until
the tree stage's repair. No stage reads below -0.10 ns in any group
before the ECO. The ECO changed 31 cells: a buffer and a size for one
transition over 0.9 ns, five sizes for setup, and 10 hold buffers and
16 sizes at the bank memories' data inputs, which the flow read at
+0.057 ns against its margin of 0.1 ns.

Reset tree
----------

The tree was built at placement in three levels from 2,658 loads: 356
``sg13g2_buf_2`` leaves, 61 ``sg13g2_buf_4`` and 8 ``sg13g2_buf_8``,
which the multiplexer drives. The transition repair then split the long
wires, chiefly the root's from the west column. The stages' logs follow
it, on their own wires:

.. code-block:: text

   place: reset tree of 555 buffers, 32 deep, 2658 loads, worst transition 2.673 ns
   cts: reset tree of 585 buffers, 32 deep, 2658 loads, worst transition 0.217 ns
   grt_repaired: reset tree of 601 buffers, 33 deep, 2658 loads, worst transition 0.220 ns
   route: reset tree of 601 buffers, 33 deep, 2658 loads, worst transition 0.213 ns
   eco: reset tree of 601 buffers, 33 deep, 2658 loads, worst transition 0.213 ns
   eco: reset tree cells 16 sg13g2_buf_1, 426 sg13g2_buf_2, 89 sg13g2_buf_4, 62 sg13g2_buf_8, 8 sg13g2_buf_16

No cell that the tree was built with changed size or was removed after
placement. On sign-off's parasitics (``make path-census``):

.. code-block:: text

                       buffers  depth  worst transition  recovery 6.667 / 7.407       removal
   slow, reset tree        601     33        0.209 ns       +0.168 / +0.908 ns
   fast, reset tree        601     33        0.100 ns                               +0.504 ns

The worst recovery ends at ``u_acq_feed.rep_data[109]``, a repeater
register in the east strip, and the worst removal at
``u_receiver.header_addr[5]`` in the west column.

Release 1.4.1's reset reached the same loads through 798 repair buffers
(444 ``sg13g2_buf_1``), 39 deep, with recovery +0.349 ns. The region's
reset (67 loads, 15 buffers) and the partition's (7 and 89 loads, 2 and
22 buffers) are synchronous, meet setup by over 0.9 ns and hold by
0.1 ns, and keep their transitions at 0.51 ns or under, so they keep
their repair trees (specification, Reset distribution).

Scan enable
-----------

The tree was built as in release 1.4.1, in four levels: 495
``sg13g2_buf_1`` leaves, 72 ``sg13g2_buf_2``, 10 ``sg13g2_buf_4`` and 2
``sg13g2_buf_8``. It grew to 733 buffers, 17 deep, with the transition
repair on its upper levels, and its worst transition on sign-off's slow
parasitics is 0.827 ns (release 1.4.1: 768 buffers, 0.867 ns).

Region feed
-----------

Each lane's legs on sign-off's slow parasitics (``make path-census``;
the longest bit's length over its repeaters, their count, and the worst
slack at 6.667 and 7.407 ns):

.. code-block:: text

   lane                        leg  longest um  repeaters  slack 6.667  slack 7.407
   u_beamformer_0 pwr_data       1        2118     4 to 4       +2.903       +3.643
   u_beamformer_0 pwr_data       2        1027     1 to 2       +3.948       +4.688
   u_beamformer_0 pwr_data       3         103     0 to 0       +3.780       +4.520
   u_beamformer_1 pwr_data       1         270     0 to 0       +4.765       +5.505
   u_beamformer_1 pwr_data       2         250     0 to 0       +5.286       +6.026
   u_beamformer_1 pwr_data       3          88     0 to 0       +3.680       +4.420
   u_beamformer_2 pwr_data       1        1824     2 to 3       +3.314       +4.054
   u_beamformer_2 pwr_data       2        1735     2 to 3       +3.601       +4.341
   u_beamformer_2 pwr_data       3          86     0 to 0       +3.976       +4.716
   u_beamformer_3 pwr_data       1        1002     1 to 2       +3.831       +4.571
   u_beamformer_3 pwr_data       2         950     1 to 1       +4.585       +5.325
   u_beamformer_3 pwr_data       3          99     0 to 0       +3.762       +4.502
   u_beamformer_0 pwr_beam       1        2226     4 to 4       +2.879       +3.619
   u_beamformer_0 pwr_beam       2        1242     1 to 3       +3.284       +4.024
   u_beamformer_0 pwr_beam       3         234     1 to 1       +3.119       +3.859
   u_beamformer_0 pwr_valid      1        1532     2 to 2       +4.033       +4.773
   u_beamformer_0 pwr_valid      2         376     1 to 1       +4.827       +5.567
   u_beamformer_0 pwr_valid      3          57     0 to 0       +3.550       +4.290

In release 1.4.1 the region input registers stood where placement left
them, up to 3.5 mm from the fence, and leg 3 of partition 2's lane was the
top's worst path (+0.083 ns through six repair buffers into
``u_acq.u_integrator.power[66]``). Every leg 3 now stays within 100 um.

Long paths
----------

Register paths whose start and end stand over 1,500 um apart, func mode
at the slow corner and 6.667 ns (``make path-census``): 782 of the 4,209
register-to-register ends in 18 groups, with the 158 port paths and the
3,447 scan data ends (13 of them over 1,500 um) left out. acq_off gives
the same groups, and at 7.407 ns every group gains 0.74 ns.

.. code-block:: text

   start -> end                        paths   worst ns   distance um
   u_receiver -> u_config                474     +0.114     3367
   u_receiver -> u_report                 25     +0.123     3385
   u_steering -> u_receiver               58     +0.127     2097
   u_receiver -> top                      73     +0.199     3385
   u_pwr_on_sync -> u_acq_power            3     +0.227     3749
   top -> u_beamformer_2                   1     +0.271     2792
   u_track_loop -> u_receiver             10     +0.468     3033
   u_receiver -> u_receiver               51     +0.557     1556
   u_receiver -> u_track_loop              1     +1.070     3228
   u_steering -> u_steering                6     +1.366     1524
   u_beamformer_0 -> u_tracking            5     +1.739     2374
   u_config -> u_tracking                  2     +2.964     1718
   u_beamformer_2 -> u_steering            1     +3.053     2202
   u_receiver -> u_beamformer_3            4     +3.205     1508
   u_beamformer_2 -> u_acq_feed           32     +3.314     1683
   u_acq_feed -> u_acq_feed               32     +3.601     1700
   u_receiver -> u_beamformer_1            3     +3.611     1500
   u_beamformer_0 -> u_acq_feed            1     +4.033     1517

Release 1.4.1 had 756 such paths in 18 groups, the worst the feed's leg
3 (+0.083 ns) and the steering into the row registers (+0.085 ns). The
specification (Long paths) says where each group's registers stand and
why. The steering's path was read for its cause: about 30 logic stages
from the steering's state through the issue select and the slope adders
take 4.1 ns, and in release 1.4.1 the 2 to 3.5 mm of wire after them took
3.5 ns through six ``sg13g2_buf_1``. Its repeaters are now sized on
estimates from the extraction rules, and the wire takes 1.3 ns through a
buffer and two ``sg13g2_inv_4`` driving 0.23 and 0.32 pF (sign-off,
acq_off, into ``u_receiver.row_steer_el[15]``, +0.127 ns). The logic is release 1.4's
RTL, and the steering stays in the east strip, since moving it west puts
the same wire on its paths from the register file and the loop filter.
A trial that delayed the row registers' clock by two buffers, to lend
the path the skew it loses (0.28 ns), routed at -0.176 ns and was not
kept (trial R10 below).

Area by stage
-------------

Counted on each stage's DEF as sign-off counts its cell area:

.. code-block:: text

   stage                        1.4.1 um2    cells    1.4.2 um2    cells
   after scan stitching           336,662   15,287      336,662   15,287
   after placement and repair     404,882   21,483      403,178   21,447
   after the tree and repair      411,711   22,755      403,539   22,500
   after routing                  414,707   23,976      409,263   23,543
   after the timing ECO           414,897   23,978      409,392   23,554

The designed cells take 425 reset buffers (4,304 um2), 579 scan enable
buffers (4,438 um2) and 310 feed repeaters (2,812 um2), and none of them
changed size or was removed after placement. Repair cells at the top
(``scripts/repair_census.py``): 5,853, 873 of them in the region (1.4.1:
6,417 and 910), of which placement's transition repair made 2,391 and its
setup repair 831, the tree's repairs 994 and those on global routes and
in the ECO 158.

Power
-----

Power by group (``scripts/power_groups.py``, typical corner, the
workload run) at 150 MHz:

.. code-block:: text

   bsp_top                          1.4.1 mW   1.4.2 mW   change
   partitions (4 x bsp_beamformer)     91.91      91.91     0.0%
   registers                            7.49       7.48    -0.1%
   clock tree                           7.30       6.82    -6.6%
   combinational                        0.66       0.69    +5.5%
   memories                             0.02       0.02     0.0%
   total                              107.38     106.92    -0.4%

The partition is release 1.4.1's (22.98 mW). The clock tree takes 0.48 mW
less, as the top's registers stand where the new placement puts them.

Trials
------

Each trial was built on eight threads from release 1.4.1's partition, and
from R6 on with the partition's views from its sign-off parasitics, as
the release run builds them. Figures are the flow's, read in a session of
their own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Routed, before the ECO
     - After the ECO
     - Top um2
   * - R1
     - estimates from the rules at every stage, the reset tree with
       repair splitting its wires, the synchronizers moved at the tree
       stage, feed repeaters every 500 um
     - -0.055 ns
     - -0.019 ns on ``u_pwr_on_sync.meta``'s recovery (14 cells), whose
       leaf buffer stayed where the synchronizer had been
     - 423,632
   * - R2
     - R1 with the synchronizers moved at placement and a trunk of
       ``sg13g2_buf_16`` every 600 um to the tree's middle
     - -1.185 ns
     - recovery -0.946 ns: the trunk's buffers stood among repair's
     - 423,528
   * - R3
     - one top buffer, the trunk, ``sg13g2_buf_4`` repeaters every
       400 um on the upper branches, cells and nets fixed from placement
     - not routed
     - recovery -2.42 ns at placement: the branches' repeaters lay over
       partitions and legalization took them far from their way
     - 
   * - R4
     - R1 with the synchronizers at placement, tree buffers kept off the
       partitions, feed repeaters every 800 um
     - -0.103 ns
     - +0.019 ns (40 cells); placement's setup repair made 5,030 cells
     - 424,929
   * - R5
     - R4 with the platform's estimates at placement
     - -0.025 ns
     - flow +0.043 ns in the ECO's own session; sign-off failed recovery
       at -0.062 ns, where the ECO had resized tree cells and buffered a
       branch
     - 407,899
   * - R6
     - R5 with the tree's cells held in transition repair too
     - -0.055 ns
     - +0.038 ns (15 cells)
     - 408,690
   * - release A (c29e048)
     - R6, as a release run
     - -0.023 ns
     - sign-off passed but for the record check (wire length 2.98 mm
       against the 2.88 mm recorded for 1.4.1); the ECO made 91 hold
       buffers at ends that met narrowly (141 cells)
     - 413,370
   * - R7 (record at 09c2604)
     - the trees' nets kept from timing repair, setup and hold repaired
       after the ECO's transition repair, hold repair of the ends under
       the margin alone
     - +0.055 ns
     - +0.055 ns (8 cells), SIGNOFF PASS; the spare check found 14
       cells 152 to 156 um from a basic cluster
     - 408,447
   * - R8, R8b
     - top-up on global routes, feed registers left free once legal
       (R8b also a 0.10 ns repair target)
     - -0.298, -0.084 ns
     - -0.083, -0.075 ns
     - 
   * - R9
     - R7 with top-up on global routes, the feed's registers let go
       only while spares go in
     - -0.045 ns
     - +0.052 ns (8 cells); spares still failed, since a top-up cluster
       could not pass the clamp column and ended south of the fence
     - 409,035
   * - R10
     - R9 with top-up clusters free along their row, and the row
       registers' clock behind two ``sg13g2_buf_2``
     - -0.176 ns
     - -0.033 ns; spares passed
     - 
   * - R11 (record at 7b674cd)
     - R10 without the clock delay
     - -0.094 ns
     - +0.059 ns (5 cells); the top failed sign-off on its faults check
       alone, whose clean run of flat timing failed hold at -0.023 ns
       into a bank's ``A_DIN[31]``, which the flow read at +0.057 ns
     - 409,278
   * - R12 (record at c65b1f0, released)
     - R11 with the ECO's hold margin at 0.1 ns
     - -0.094 ns
     - +0.059 ns (31 cells), every check passing
     - 409,392

The trials show how much a few long paths decide: the receiver's register
read into the report and the steering's paths into the row registers end
between -0.3 and +0.06 ns before the ECO as placement and routing move by
a few microns, and a change anywhere in the flow moves them. R8, R8b and
R10 missed on the steering's paths.

Hand-off, extra rules and equivalence
-------------------------------------

The release run's own ``make checks`` passed: scan shift at both levels
(the top's chains 3,000 to 3,001 flops through the partitions, 443 and
395 to 396 elsewhere), the four-state reset, the power-off simulation,
flat timing in every mode at both grades, the level figures, the spare
check at both levels (the top's farthest cell 124.7 um from a basic
cluster, against 150 um) and the grade budget (no failing endpoint at
6.667 or 7.407 ns). On the release build, each in its own output folder:

- ``make handoff THREADS=8``: every check passed in 1 min 5 s, both
  grades' SDCs included.
- ``make drc-extra``: the kit's extra rules with the main ones, 0
  markers at both levels (partition 348 s, top 1,902 s), and the kit's
  antenna deck 0 markers at both levels.
- ``make antenna-strict``: 0 markers at both levels (13 min 11 s for
  both, two at a time).
- ``make equivalence`` and ``make equivalence-top``: EQUIVALENT at both
  levels (exit 0), with the scan enable held at 0, and at the top test
  mode too. They were called with ``THREADS=4``, and since the stages'
  stamps hold the thread count, the build redid every layout stage of
  both levels at four threads on the way. Each came out as at eight: the
  final DEFs and the top's netlist are byte for byte the release run's
  (by MD5), so the layout that sign-off judged stands.
- The faults of both levels, run by the sign-off command's fault check
  alone with ``THREADS=4`` and ``-j 4`` and again with eight: all 4 of the
  partition and all 11 of the top caught at both thread counts, and the
  build's DEFs and netlists unchanged after them.
- ``make -k checks THREADS=4`` passed again with the same lines (1 min
  16 s).
- ``make mutants`` passed in 5 min 40 s, of which 5 min 8 s for
  ``top_any_start``.
- The test command of the README (``.ci/run`` on a clean clone with an
  empty home folder) passed in 2 min 25 s at commit a402b93, whose flow
  is the release's.

Survivor 96
-----------

``make mutants-detector-run`` now also proves the lock-step of
partitions 0 and 3 from any start state with ``rst_n`` low for the
first four edges (task ``top_any_start``, its own limit of 960 s, 208 to
319 s here), with a task without the reset that must fail
(``top_no_reset``, fails at step 13, where the two detectors start
apart). The whole target passed in 3 min 29 s.

Weaknesses and what was not run
-------------------------------

- The routed top's -0.094 ns, on the receiver's path into the report's
  read register (``u_receiver.in_data[7]`` into
  ``u_report.read_data_held[8]``), is 6 ps inside the -0.10 ns target,
  and the trials put the worst routed path anywhere from -0.3 to
  +0.06 ns, there or on the steering's paths into the row registers, for
  small changes elsewhere. The release is one deterministic build at
  eight threads; another thread count or flow change needs the ECO.
- The reset tree's recovery is +0.101 ns in the flow after the ECO, less
  than release 1.4.1's repair-built reset (+0.307 ns in the flow), since
  the tree's root runs from the west column through 33 levels. The
  designed trunk and branches of trials R2 and R3 were slower still.
- Flat timing reads hold into the bank memories' data inputs some
  0.04 to 0.08 ns below the flow and sign-off; the ECO's margin of
  0.1 ns covers it (flat +0.058 ns), but the cause was not found.
- The ECO stage's own log reads its repaired layout in the same session,
  which in trial R5 read +0.043 ns where a fresh session read -0.10 ns.
  The records use ``make stage-slack``.
- The top's cells keep 6,610 um2 under the ceiling (release 1.4.1:
  1,103 um2), but the trials of this record spread by 17,000 um2 between
  settings (R1 to R12), most of it from the estimates at placement.
- The 135 MHz grade is judged by flat timing and its hand-off files, not
  by a sign-off run at 7.407 ns.
- Survivor 96's proofs rest on three structural facts read from the RTL,
  as in record r028, and the free-start proof takes 3.5 to 5.5 min of a
  960 s limit.
- The reset tree's recovery at sign-off (+0.168 ns at 6.667 ns) is the
  top's tightest asynchronous check, and no repair may mend it, since
  the tree is kept from them; a change that slows it needs the tree's
  levels changed.
