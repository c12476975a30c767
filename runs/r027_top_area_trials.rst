r027: the top's cell area, further trials
=========================================

Release 1.4's top has 422,156 um2 of its own cells against the ceiling
of 408,000 um2 (record r026), and record r025 gives the trials of
margins, repair order, area recovery and density that did not bring it
under 412,000 um2. This record gives a further family of trials, made
after the release on release 1.4's flow and RTL (commit cf6ffd9), and
what they show about where the area goes. None of them changed the
release.

Where the area comes from
-------------------------

Counted on the release build's DEFs of each stage (the sum of the
standard cells' LEF areas, which gives sign-off's 422,156 um2 on the
final DEF exactly):

.. code-block:: text

   stage                            um2      cells
   after scan stitching         336,662     15,287
   after placement and repair   407,478     22,273
   after the tree and repair    406,614     22,812
   after repair on global routes 422,156    23,926   (889 diodes, 4,839 um2)

Placement adds 70,000 um2. The timing-driven placer of the top kept
52,195 um2 of buffers and sizes of its own (+26% of the placed area, as
its log gives it), chosen at an overflow of 0.15 to 0.2 while it read
the worst slack at -2.3 to -2.9 ns; the transition repair after it
inserted 613 buffers on 401 nets. The repair on global routes sized 765
cells up in one step to close 56 ends that missed by up to 0.147 ns (the
worst a reset pin of the report FIFO); resizing added 8,145 um2 between
the tree and global routes, most of it ``sg13g2_buf_1`` and
``sg13g2_buf_2`` made ``sg13g2_buf_16`` or ``sg13g2_buf_8``.

The placer's kept buffers also explain the seven bank read registers
that stand away from their pins in release 1.4: a kept buffer already
stood between ``u_acq.g_bank[1].u_sram.u_macro/A_DOUT[40]`` and its
register (``rebuffer9899``) when the flow moved the registers to their
pins, so the query of the pins' nets found 121 of the 128, and the log
says so (``121 read registers moved``).

Trials
------

Each trial built the top alone with four threads on the same partition
(signed off in the same build) and the same synthesis and floorplan. The
area is that of the final DEF, counted as above; the slack is the flow's
own after the timing ECO, on its extraction, except where a sign-off run
is named. Trials that differ only in a setting that should change
nothing (W1, W2 against S) came out up to 5,700 um2 apart, so a
difference of a few thousand um2 is within the spread of the placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.4's flow
     - Top um2
     - Setup at slow
   * - k0
     - the timing-driven placer keeps none of its buffers and sizes, as in
       the partition; read registers held as they were moved
     - 415,460 (sign-off)
     - +0.060 ns (sign-off); electrical failed: the two clamps that
       drive ``scan_out[6]`` and ``scan_out[7]`` across the die had lost
       the placer's buffers, and repair leaves a clamp's own net alone
   * - K
     - k0 with a buffer beside each clamp that drives a port
     - 416,454 (sign-off 416,450)
     - +0.068 ns (sign-off +0.017 ns)
   * - S
     - K with the router's setup repair and timed placement giving slack
       beyond the target for area
     - 412,313 (sign-off 412,310)
     - +0.030 ns (sign-off +0.087 ns)
   * - X
     - K with estimates made from the extraction rules
     - 422,759
     - +0.058 ns
   * - S2
     - S with the price of a near miss held low
     - 417,374
     - -0.011 ns
   * - S3
     - S with area recovered above 0.05 ns after the tree (0.15 before)
     - 413,507
     - +0.059 ns
   * - L1
     - S with each net over 600 um of half-perimeter given Metal4 to
       TopMetal1
     - 442,057
     - -0.329 ns, 595 pins over the bar: the routes did not follow
   * - T1
     - S without setup repair at placement, leaving setup to the repair
       after the tree, which reads propagated clocks
     - 413,357
     - -0.207 ns: placement ended at -8.78 ns, and the repairs after the
       tree did not close it
   * - W1, W2
     - S with the placement's transition repair given a longest wire of
       2,000 or 1,200 um
     - 412,126; 417,865
     - +0.037; +0.158 ns

Each trial is set in ``flow/bsp_top.mk`` (settings given on make's
command line do not reach the top's scripts), on a build made with
``THREADS=4``: k0 ``TOP_GPL_KEEP_RESIZE = 0``; K also
``TOP_CLAMP_PORT_BUFFERS = 1``; S also ``TOP_PNR_HOOK =
tools/hooks/top_spend_slack.tcl``; X is K with
``tools/hooks/top_rules_estimates.tcl``; S2 is K with
``tools/hooks/top_spend_slack_low_price.tcl``; S3 is S with
``TOP_RECOVER_MARGIN = 0.05``; L1 is K with
``tools/hooks/top_long_nets.tcl``; W1 and W2 are S with
``TOP_PLACE_MAX_WIRE = 2000`` or ``1200``; T1 is S with
``TOP_PLACE_SETUP_REPAIR = 0``, built with ``THREADS=8`` on an
eight-thread partition, where S built the same way gave S's 412,313 um2
again. The release flow leaves these settings as released (empty, 0, or
1 for the setup repair), and with them so the flow of commit 65dce75
rebuilt release 1.4's DEFs byte for byte (top 3c21f24b, partition
e0a83401, eight threads); the setup-repair setting came later and, at 1,
runs the same command as before.

Without the placer's buffers (k0, K and later) the placement's own
transition repair put back nearly the same area: 407,059 um2 after
placement in k0 against 407,478 in the release, with 4,626 buffers for
transitions in place of the placer's. Every trial in this family put all
128 bank read registers within 23 um of their pins. The best came to
412,126 um2, 4,126 um2 over the ceiling, and no trial met the ceiling.

Two of them were signed off in the same builds, without the release
bars. S: 412,310 um2, setup +0.087 ns at slow, hold +0.057 ns at fast,
and the electrical check failed on ten pins at the slow corner, the
worst a branch of the scan enable's buffer tree into ``clockgate$_10``
at 1.708 ns. K: 416,450 um2, +0.017 / +0.050 ns, the same kind of
failure (``clockgate$_11``, 1.832 ns). Without the placer's buffers the
scan enable's tree is left to the transition repair, which held it to
the bar on estimated wires but not on sign-off's parasitics. A release
on either would need that tree repaired first; since neither meets the
ceiling, release 1.4 stays as built and the changes of this family are
not in the flow.

What limits it
--------------

The top's long nets (partition outputs to the tracking unit, the
receiver's rows to the partitions, the report and feed paths to the
region) cross up to 4 mm. In k0 the transition repair at placement
inserted 4,626 buffers on 1,559 nets, 46,481 um2, against the 1.0 ns bar
on estimated wires, and later steps took few of them out, wherever the
first buffers had come from. Record r025 found the bar alone worth 8,764 um2 on release 1.3's flow,
and release 1.4 adds the loop filter's gain registers, the multiplexers
beside the repeaters and the read registers at their pins. The ceiling
left 4,726 um2 over release 1.3.
