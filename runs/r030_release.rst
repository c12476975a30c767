r030: release 1.5
=================

Release 1.5 mends two faults of function that release 1.4.2 had from
legal input at the ports, at both legal MAC_UNITS. Its layout is a new
run of release 1.4.2's flow on the changed RTL, with every locked limit
unchanged. The top keeps release 1.3's outline, ports, pins and pin
order, and the partition's RTL, and so its layout, did not change.

The loop filter after a command
-------------------------------

A track command issued while a track page was in flight (written, for
example, 20 edges after a loop filter update) let both the update's page
and the command's page advance the filter. Each update was subtracted
from the slope issued last, while its error had been measured on the page
before, so from then on two track pages were always in flight and the
loop ran with two updates of delay (``x(k+2) = x(k+1) - a x(k) - i(k)``).
With the recommended gains the azimuth steering oscillated with growing
amplitude and lost the target. A ``CTRL`` of 0 while an update's page was
being built, followed later by a ``CTRL`` of 2, did the same.

The steering control now sets a flag in each page's tag when it issues
the page, and a command or a handover clears it in every page issued
before it, whether in use, being built or held. Only a track page with
the flag set arms the filter on its first complete vector. An error
measured on a page issued before the last command or handover therefore
neither advances the filter nor is applied, one track page is in flight,
and each update starts from the slope of the page that formed its vector
(interface manual, Loop filter). No update can now wait behind another
page, so steady tracking is also the worst case of the weight-update
bound: new weights are in use by the second vector after the error at
U = 2 and by the third at U = 4 (specification, Page protocol and the
weight-update bound).

A frame during the previous frame's search
------------------------------------------

A frame that completed while the previous frame's search ran (an
eight-step frame followed by a one-step frame at the least dwell, whose
last power enters 256 edges later while the search takes 267) restarted
the search. The eight-step frame was never reported, counted or handed
over. The search now lets a running search finish. A frame that completes
meanwhile, or before that search's result has been taken by the peak
report, waits, and its search starts at the edge at which the result is
taken, at most 20 edges late (interface manual, Acquisition region). The
banks still swap at every completion. Since frames complete at least 256
edges apart, the running search has issued its last read by the swap's
edge, and its read data is now selected by the bank that the read went
to, two edges back, instead of by the current bank.

The reference model follows both rules, and checks that each update is
subtracted from the slope of the page that formed its vector. It now also
takes a ``TAPER`` or spacing write stored at a rebuild's start edge into
the page, as the weight generator does, since the new page order put such
a write into the config run. Of the existing runs only the config run's
expected files changed: it held a ``CTRL`` of 0 and then 2 with a track
page in flight, whose stale update (errors 0x28bc and 0xfedb) is no
longer applied.

Runs of the testbench
---------------------

Four runs were added, chained in one of the bench's entries:
``track_in_flight`` (a command 16 to 24 edges after an update while its
page is built, and a command at ``t0`` of a vector on a track page),
``track_after_idle`` (the ``CTRL`` 0 then 2 sequence with 2,000 edges
without a vector), ``search_overlap`` (the eight-step frame and the
one-step frames) and ``search_held`` (described below). The loop runs
check the steering in every status message against the plane wave's
slopes (at most 256 units, 1/32 of the beam spacing) and every tracked
sample's discriminator error (at most 2,448) over a window of 48 updates
after each command, and require at least 40 updates in the window. The
search runs check report by report and that the frames the integrator
completed equal ``ACQ_STATUS``'s frames searched and the peak reports
delivered plus dropped. ``make
unit-runs`` runs the four at MAC_UNITS 2 and 4 on the RTL, and ``make
unit-runs-release`` on release 1.4.2's RTL, where each must fail:

.. list-table::
   :header-rows: 1

   * - RTL
     - U
     - ``track_in_flight``, worst steering offset
     - ``track_after_idle``
     - ``search_overlap``, frames completed / searched / delivered
   * - release 1.4.2
     - 2
     - 6,625 and 22,258 units
     - 6,699 units
     - 11 / 10 / 10
   * - release 1.4.2
     - 4
     - 6,731 and 6,654 units
     - 6,738 units
     - 11 / 10 / 10
   * - release 1.5
     - 2
     - 99 and 92 units, 47 updates a window
     - 100 units
     - 11 / 11 / 11
   * - release 1.5
     - 4
     - 79 and 84 units, 47 updates a window
     - 100 units
     - 11 / 11 / 11

The sign-off command's bench runs the four at U = 2 with every earlier
run, and its mutants check found no survivor at the top. The model's
self-checks test the new cancel window and that no update waits, a
command behind a track page, and a search after a search, at both U.

The run ``search_held`` covers the case in which the
eight-step frame's search ends while the peak report source writes the
previous frame's report (its grant six edges before that end at both U)
and a one-step frame waits. Status traffic holds the previous report back,
since a peak report granted without room is dropped, not delayed. The
report whose result is taken late is then always dropped for want of room,
so that run sees the waiting search's late start through the frames
counted in ``ACQ_STATUS`` reads around its end, not through a report.
The model has the report granted at edge 4912, the eight-step search
ending at 4918, the one-step frame waiting from 4907 and its search
running from 4922 to 4965 at U = 2 (4796, 4802, 4791 and 4806 to 4849 at
U = 4). The run gives 7 frames completed, 7 searched and 6 reports
delivered with 1 dropped at U = 2 (6, 6, 5 and 1 at U = 4), and 6 (5)
searched on release 1.4.2's RTL. ``make unit-runs-copies`` runs the four
runs on four altered copies of the RTL, each of which must be caught at
MAC_UNITS 2 and 4:

.. code-block:: text

   copy                  alteration                                          caught by
   bank_now              search data from the current bank                   search_overlap
   restart_on_start      a start launches at once during a search            search_overlap, search_held
   result_taken_early    the waiting search not held for the report          search_held (ACQ_STATUS reads)
   stale_page_arms       loop_arm without the page's flag                    track_in_flight, track_after_idle

On release 1.4.2's RTL the loop runs see 94 filter updates in a window of
96 vectors at U = 2 (71 in 144 at U = 4), since a page is in use for one
vector only, against 47 on release 1.5's RTL.

Record and release runs
-----------------------

The record run (``make signoff SIGNOFF_ARGS=--record`` at commit 0865834,
a clean clone into an empty build folder, eight threads) took 22 min
54 s, gave SIGNOFF PASS at both levels and wrote ``runs/signoff.csv``,
and its own ``make checks`` passed. A release run at commit be5a3d3 took
17 min 50 s and gave SIGNOFF PASS at both levels. The run ``search_held``
and the copies target were added after it, so the release run was
repeated at commit 13d4631:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt

``runs/signoff_bsp_beamformer.txt`` and ``runs/signoff_bsp_top.txt``
hold the release run's lines of each check and its figures. The three
runs' DEFs are equal byte for byte (top 36ebf508 by MD5). The partition's
DEF equals release 1.4.2's (e0a83401), and release 1.4.2's own top came
out of the same machine as its record (b130518a) before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.4.2
     - Top 1.5
   * - Setup at slow, hold at fast (sign-off, 6.667 ns)
     - +0.114 / +0.098 ns
     - +0.123 / +0.098 ns
   * - Flat, 6.667 ns and 7.407 ns, setup / hold
     - +0.114 / +0.058, +0.854 / +0.058 ns
     - +0.122 / +0.060, +0.862 / +0.060 ns
   * - Clock-gate enables (flat, 1,269 gates)
     - +0.199 setup (+0.939 at 7.407), +0.178 hold
     - +0.346 setup (+1.086 at 7.407), +0.255 hold
   * - Routed, before the timing ECO (flow, fresh session)
     - -0.094 ns
     - +0.001 ns
   * - Cells changed by the timing ECO
     - 31
     - 60
   * - Cells (sign-off, spares, diodes and trees included)
     - 409,390 um2
     - 410,370 um2 (5,630 um2 under the ceiling)
   * - Power on the workload
     - 106.92 mW
     - 106.71 mW
   * - Static drop, VDD, VSS, VDD_ACQ
     - 0.74%, 0.58%, 0.095%
     - 0.82%, 0.61%, 0.095%
   * - Data nets over 0.5 / 0.8 / 0.9 / 1.0 ns (slow corner, held ports switching)
     - 635 / 4 / 0 / 0 (worst 0.827 ns, ``scan_en``)
     - 581 / 6 / 0 / 0 (worst 0.858 ns, ``scan_en``)
   * - Worst memory read, 6.667 / 7.407 ns
     - +0.616 / +1.356 ns
     - +0.616 / +1.356 ns
   * - Reset tree (sign-off's slow parasitics)
     - 601 buffers, 33 deep, worst 0.209 ns, recovery +0.168 ns
     - 617 buffers, 30 deep, worst 0.204 ns, recovery +0.684 ns

The partition's figures are release 1.4.2's: +0.354 / +0.081 ns, 309,317
um2, 22.98 mW, 27 / 0 / 0 / 0 nets over the four marks. The figures come
from the sign-off runs, ``make checks``, ``make layout-census``, ``make
path-census`` and ``make stage-slack``, on the record run's build, whose
layout is the release's.

Slack by stage
--------------

Worst slack of the top's saved stages, each in a session of its own
(``make stage-slack``):

.. code-block:: text

                          1.4.2 slow                      1.5 slow
   stage           setup   hold   recov  remov     setup   hold   recov  remov
   placement      -0.024 -0.125 -0.106 +1.544     -1.256 -0.110 -6.739 +4.529
   tree           +0.290 +0.264 +0.530 +1.362     +0.360 +0.262 +1.088 +1.507
   routed         -0.094 +0.244 +0.103 +1.396     +0.001 +0.168 +0.639 +1.511
   timing ECO     +0.059 +0.328 +0.101 +1.396     +0.055 +0.168 +0.639 +1.511

                          1.4.2 fast                      1.5 fast
   placement      +1.314 -0.053 +2.599 +0.619     +0.880 -0.055 -1.789 +1.368
   tree           +1.787 +0.102 +3.159 +0.541     +1.722 +0.097 +3.161 +0.595
   routed         +1.776 +0.057 +2.091 +0.510     +1.992 +0.019 +2.110 +0.592
   timing ECO     +1.776 +0.101 +2.092 +0.510     +1.992 +0.098 +2.110 +0.592

Placement reads worse than in release 1.4.2. The reset tree's root net,
from the test-mode multiplexer (an ``sg13g2_mux2_1``, which no repair
resizes) in the west column to the seven ``sg13g2_buf_8`` of its top
level, spread up to 3.2 mm east, is not split until the tree stage's
transition repair, and reads a transition of 13.3 ns at placement (2.7 ns
in release 1.4.2), which gives the recovery of -6.74 ns. The setup of
-1.256 ns at placement, under ideal clocks, is the ``acq_clamp`` output,
from the power controller in the east strip to its pin in the west
column through ten buffers, with the row registers (-1.24 ns) and the
report's read register (-1.19 ns) next. The tree stage, with the clock
propagated, meets them all (+0.360 ns). The ECO changed 60 cells: the fast
corner's hold of +0.019 ns at routing, under the margin of 0.1 ns, took
hold buffers and sizes, and two pins over the transition bar were mended.

Reset tree and long paths
-------------------------

On sign-off's parasitics (``make path-census``), the reset tree holds 617
buffers, 30 deep, for 2,661 loads, with a worst transition of 0.204 ns
and recovery of +0.684 ns at 6.667 ns into
``u_acq_feed.rep_data[115]`` (release 1.4.2: +0.168 ns); removal at the
fast corner is +0.589 ns. Register paths whose ends stand over 1,500 um
apart number 796 in 19 groups (1.4.2: 782 in 18). The worst is
``u_config.ctrl_write`` into the row registers (+0.122 ns, 3,108 um), and
the steering's ``state`` into them comes next (+0.128 ns). The new page
flag feeds the tags and the filter's arm, and lies on neither path.
Every feed leg keeps over 2.8 ns of slack.

Area and repair cells
---------------------

Counted on each stage's DEF as sign-off counts its cell area:

.. code-block:: text

   stage                        1.4.2 um2    cells     1.5 um2    cells
   after scan stitching           336,662   15,287     336,783   15,240
   after placement and repair     403,178   21,447     402,918   21,876
   after the tree and repair      403,539   22,500     405,382   22,837
   after routing                  409,263   23,543     410,098   23,619
   after the timing ECO           409,392   23,554     410,374   23,642

Repair cells at the top (``scripts/repair_census.py``): 5,961, 963 of
them in the region (1.4.2: 5,853 and 873), with 580 scan enable buffers,
435 reset tree buffers and 305 feed repeaters placed by design. Spare
cells at the top come to 545 (5,616 um2, 162 in the region), against 582
in release 1.4.2, and the spare check passes.

Power
-----

Power by group (``scripts/power_groups.py``, typical corner, the workload
run) at 150 MHz:

.. code-block:: text

   bsp_top                          1.4.2 mW    1.5 mW   change
   partitions (4 x bsp_beamformer)     91.91     91.91     0.0%
   registers                            7.48      7.49    +0.1%
   clock tree                           6.82      6.61    -3.1%
   combinational                        0.69      0.68    -1.4%
   memories                             0.02      0.02     0.0%
   total                              106.92    106.71    -0.2%

Checks on the release build
---------------------------

Each of these ran on the build of the release run at commit 13d4631, on
eight threads, with its DEFs unchanged afterwards:

- ``make handoff`` passed (1 min 42 s): the hand-off's SDC of each mode
  and corner gives sign-off's slack, and its LEF and Liberty views agree
  with the layout and its timing.
- ``make drc-extra`` found no marker of the kit's extra rules
  (partition 429 s, top 2,338 s), and the kit's antenna deck none at
  either level.
- ``make antenna-strict`` found no marker at either level.
- ``make equivalence`` and ``make equivalence-top`` gave EQUIVALENT.
- The sign-off command's faults check passed at ``-j 4`` (4 of 4 and 11
  of 11) as it had in the release run at ``-j 8``.
- ``make -k checks`` passed within the release run, and ``make mutants``
  passed (3 min 16 s, the free-start proof of survivor 96 included).

On the RTL of commit 13d4631, ``make unit-runs`` passed, and ``make
unit-runs-release`` and ``make unit-runs-copies`` caught every run and
copy as listed above. ``make -f flow/review.mk`` targets
``review-swaps``, ``review-swaps-taken``, ``review-counts``,
``review-counts-starved``, ``review-replaced`` and
``review-replaced-edges`` passed. CI (``.ci/run`` on a clean clone with
an empty HOME) passed at commit 13d4631 in 2 min 46 s.

Weaknesses and what was not run
-------------------------------

- The loop runs bound the steering's offset and the discriminator's error
  and count the updates that the status messages show. They do not
  measure the loop's delay itself, although the count of updates in a
  window (47 against 94) follows it.
- The search runs meet the least spacing of frame completions (256 edges)
  exactly, and the blocked case at one grant position (six edges before
  the search's end). The grants one and nine edges before it were not
  run. Both runs keep the threshold at 0xFFFFFFFF, so a handover from a
  search that waited, which comes up to 20 edges late, is not exercised.
- That frames complete at least 256 edges apart, so that at most one
  frame waits and the running search has read its last word by the swap,
  follows from the receiver's word spacing and the least dwell. No
  assertion in the RTL or the testbench checks it; a frame that completed
  while another waited would replace it.
- The repaired steering control keeps the loop filter's update on the
  slope issued last, which equals the page's slope only because a command
  or a handover cancels every update in flight. The model checks that
  equality on every update; the RTL has no such check.
- Placement reads a recovery of -6.74 ns on the reset tree's unsplit root
  net, which the tree stage's repair mends; the flow was not changed for
  it in this release.
- ``review-pairs`` and the case ``held_update`` of ``review-swaps`` hold
  for the RTL up to release 1.4.2 and were not run on release 1.5's RTL,
  where they fail by design. The metal-only change targets
  (``review-eco-*``) were not run.
- The 135 MHz grade is judged by flat timing, not by a sign-off run.
