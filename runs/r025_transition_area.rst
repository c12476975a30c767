r025: the transition bar and the cell area
==========================================

Release 1.4 holds every data net to a transition of 1.0 ns at every
corner (specification, Transition bar), with cell-area ceilings of
310,000 um2 in the partition and 408,000 um2 for the top's own cells.
This record gives what the bar finds in the earlier releases, the
trials that set the flow's repairs, and why the top stays over its
ceiling.

Earlier releases against the bar
--------------------------------

``make layout-census`` (``flow/layout_census.tcl``) reads each net's
worst pin transition at the slow corner on the sign-off run's
parasitics. Run on the release builds of each earlier release, with
that release's own constraint files, every one fails the new bar at
both levels:

.. list-table::
   :header-rows: 1

   * - Release (run)
     - Level
     - Nets over 0.5 / 0.8 / 1.0 ns
     - Worst net
   * - 1.1 (r016)
     - partition
     - 191 / 21 / 7
     - 1.228 ns into a clock gate's enable
   * - 1.1 (r016)
     - top
     - 1,682 / 733 / 353
     - 1.582 ns into a repeater row register
   * - 1.2 and 1.2.1 (r018, r020)
     - partition
     - 190 / 18 / 7
     - 1.209 ns
   * - 1.2 and 1.2.1 (r018, r020)
     - top
     - 1,617 / 716 / 281 (1.2.1: 1,618 / 716 / 281)
     - 1.583 ns into a steering row register
   * - 1.3 (r023)
     - partition
     - 152 / 11 / 2
     - 1.103 ns
   * - 1.3 (r023)
     - top
     - 1,612 / 720 / 331
     - 1.553 ns into a repeater row register

Each would fail sign-off's electrical check under the new limits: the
kit's cells allow 2.5 ns, the limit that those releases were repaired
to, and their long top-level wires were driven by single small gates.
Release 1.0 was not measured.

The repeater path
-----------------

Release 1.3's worst top path ran from ``u_tracking.part_unit[0]``
through the row multiplexer of partition 0 into
``u_tracking.rep_rows[8]`` (+0.134 ns, runs/r023_paths.txt). The
placement guide held the repeater registers and their row selects half
way from the beam pins to the tracking unit, but not the multiplexers,
which the placer left at the beam pins, 1,190 um west of their
registers. The select crossed that distance to the multiplexer and the
multiplexer's ``sg13g2_a22oi_1`` drove the way back (92 fF at 1.21 ns,
then an ``sg13g2_inv_1`` at 195 fF and 1.17 ns, 2.57 ns for the two).
``flow/top_place.tcl`` now puts the logic in front of each partition's
repeater registers into their guide (``logic_in_front`` in
``flow/guides.tcl``): the multiplexer stands beside its register and
the beam pin's own output drives the way. On the first layout with the
change (commit 2dd0677) the worst repeater path had +2.572 ns, and the
top's worst path was the steering's row registers (+0.097 ns).

Flow trials for area
--------------------

Every trial below built both levels with eight threads from the same
synthesis and floorplan, and gives the cells that sign-off counts
(spares, diodes and the tree included) with the flow's own slow-corner
setup slack after the timing ECO. A change of a few thousand um2
between trials that differ in one setting is partly the placement's
answer to a different start: the same setting moved the top by up to
4,000 um2 between trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Top um2
     - Partition um2
   * - release 1.3
     - as released, limit 2.5 ns
     - 403,274
     - 308,178
   * - E5
     - release 1.3's flow and RTL, the 1.0 ns bar alone
     - 412,038
     - 310,950
   * - M1
     - first cut: read registers, multiplexers in the guide, gain
       registers; a tenth of the bar in hand at placement and after the
       tree, a twentieth on global routes
     - 420,242
     - 312,276
   * - E1, E2
     - no margin at placement and the tree; E2 also without repair
       after the tree
     - 419,518; 422,024
     - 311,903; 310,946
   * - E3, E4
     - timing repair after the tree under the cells' own limit, then
       the bar repaired (E4: setup repaired again after it)
     - 413,406; 413,772
     - 310,168; 310,429
   * - F1, F2, F3
     - no margin but 3% on extracted wires; F2 with release 1.3's gain
       reads; F3 with the partition's scan enable timed at the shift
       period
     - 417,132; 417,183; 414,687
     - 311,006; 311,006; 310,761
   * - G1, G2, G3
     - F3 with area recovery in the partition above 0.25 ns and no top
       setup margin; hold margin 0.07 ns and no top placement repair;
       synthesis buffers removed before the top's placement
     - 417,024; 416,251; 416,760
     - 309,245; 310,246; 309,245
   * - R1, R2, R3
     - E4 with F3 and partition recovery; R2 with release 1.3's gain
       reads; R3 with top setup margin 0.03 ns and hold 0.07 ns
     - 417,704; 412,792; 416,662
     - 308,740; 308,740; 308,276
   * - X1, X2, X3
     - R1 or R2 with top placement density 0.72 or 0.80 (0.62 before)
     - 416,174; 414,641; 417,192
     - 
   * - M3
     - F3 with transitions repaired before the timing repair after the
       tree, and partition recovery
     - 420,846
     - 310,952
   * - VA, VB
     - G1 with no repair after the tree (VA), or transitions repaired
       after the tree's timing, area and hold repairs (VB)
     - 418,649; 417,898
     - 309,244; 309,317

The partition meets its ceiling once area goes back on the paths with
more than 0.25 ns of setup after the tree (G1 and later). It kept
+0.44 ns in the flow before that, so the recovery costs no grade. The
release flow is VB: it repairs transitions at placement, after the tree
and on global routes against the bar itself, with 3% in hand in the
timing ECO.

The top does not meet its ceiling in any trial. Release 1.3's own flow
with the bar alone (E5) came to 412,038 um2, 8,764 um2 over release
1.3, of which 8,753 um2 is the timing repair's own buffers: held to
1.0 ns, the repair after the tree takes out about 640 fewer of the
placement's buffers than in release 1.3 (2,166 against 2,807 removed,
1,262 against 1,080 inserted) and uses ``sg13g2_buf_2`` where it used
``sg13g2_buf_1``. Three kinds of change were tried against it: margins
on estimated wires (M1, E1), timing repair under the cells' own limit
with the bar restored after it (E3, E4, R1), and less repair overall
(setup and hold margins, area recovery, placement density, synthesis
buffers; G1 to X3). None came under 412,000 um2. The ceiling of
408,000 um2 allowed 4,726 um2 over release 1.3.

The top's area stays on the pending list with the release's figure.
What the release adds at the top beyond E5 is the gain registers of the
loop filter (32 flops, about 2,100 um2, specification, Loop filter
gains), the multiplexers beside the repeaters, and the read registers
at their pins.
