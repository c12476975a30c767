r017: spare cells, the timing ECO stage and release 1.2's record
================================================================

Release 1.2 adds spare cells at both levels (specification, Spare cells)
and makes the repair after routing a stage of its own (specification,
Changes after routing). The RTL is release 1.1's. The lock now holds the
die to release 1.1's outline and lets the cell area grow by 2% for
spares: 303,000 um2 in the partition and 395,500 um2 of the top's own
cells.

First record run
----------------

The first ``make signoff SIGNOFF_ARGS=--record`` (commit 1015bf7 with the
flow of 825b806) failed at both levels:

.. code-block:: text

   fail cell_area_um2: 3.0329e+05 (at most 3.03e+05)                      partition
   error scan_stitch_cut: the command fails without the fault             partition
   error memory_turned: the command fails without the fault               partition
   fail cell_area_um2: 3.9875e+05 (at most 3.955e+05)                     top
   error partition_clock_cut, partition_spef_unit: fails without the fault top

The partition's spares took 4,638 um2 on top of 298,652 um2 of logic. The
multiplexer and the AND gate went from the 100 um set to the wide set,
which stands at 300 um, and the spares now take 3,217 um2. The scan
checks (floorplan check and scan shift) counted the spare flops as
flops in no chain. They now leave spares out of the chains' count and
fail on a spare in a chain. Flat timing and the level figures failed on
the spare flops' tied clocks and now count them apart.

The top's cells grew by 5,600 um2 besides the spares. The census of its
repair cells (``scripts/repair_census.py``) gave the cause.

Repair cells at the top
-----------------------

Release 1.1's top (r016) placed 5,916 repair cells, 28% of its 21,119
placed cells, 1,432 of them in the region. By what they repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew, fanout, capacitance, wire length
     - Ports
     - Total
   * - timing-driven global placement
     - 3,862
     -
     -
     -
     - 3,862
   * - placement repair
     - 380
     - 2
     - 204
     -
     - 586
   * - tree: port buffers
     -
     -
     -
     - 163
     - 163
   * - tree: repair
     - 1,058
     - 64
     - 59
     -
     - 1,181
   * - hold repair on global routes
     -
     - 124
     -
     -
     - 124

By area they stood in the east strip (2,493), the region (1,432), the
north strip (1,075), the south strip (633) and the west column (283);
the channels between the partitions are placement blockages. By what
the nets join, 60% sit on trees that span more than 1,000 um:
``scan_en`` to 3,669 scan enables (723 cells), the reset to 2,614 reset
pins (487), and one tie-high net to 747 reset pins of the region's
registers without reset (304). The last is a fault of the placement
settings: timing-driven placement buffered the tie net like any wide
net, before repair had given each tied pin a tie cell.

Each tied pin of the top now gets a tie cell of its own before
timing-driven placement, and ties within 100 um share one again. The
synchronizer lookup of the scan scripts then met a tie cell named after
a synchronizer stage and takes flops alone.

Turning off the buffers that timing-driven placement keeps, as the
partition does, was measured over five placements: 5,094 repair cells on
average against 5,581, 384,853 um2 against 386,832, but one of the five
missed setup at sign-off by 0.159 ns on the east-west path from steering
to the receiver, and it needed a buffer beside each port clamp and a
second repair after the tree. It was not taken. The rest of the repair
cells follow from the floorplan: the always-on units sit in the east
strip and drive the receiver and the partitions' pins 2,000 to 3,000 um
to the west, and ``scan_en`` and the reset reach every register under the
Liberty's fanout limit of 8.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.1 (r016)
     - Release 1.2 (this record)
   * - repair cells
     - 5,916
     - 5,700
   * - of them in the region
     - 1,432
     - 1,123
   * - on the tie to the region's reset pins
     - 304
     - 0
   * - cell area without spares (um2)
     - 387,670
     - about 387,900

Timing ECO
----------

On release 1.2's first layouts the top's route stage ended at -0.218 ns
of setup by the flow's extraction, and the sign-off run read -0.230 ns
on the path from ``u_steering.active[12]`` to
``u_receiver.row_steer_az[12]``, which crosses the die and ends on an
``inv_1`` driving 167 fF. The timing ECO at a margin of 0.05 ns left
+0.055 ns by the flow's extraction, which the sign-off's maximum-RC
corner read as -0.23 ns. At a margin of 0.35 ns the stage changed 4 to 15
cells and the sign-off run read +0.136 to +0.159 ns.

Record run
----------

Commit 609f27e, ``make signoff SIGNOFF_ARGS=--record``:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL bsp_top (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, record
   error partition_clock_cut: the command fails without the fault: ... level-figures
   error partition_spef_unit: the command fails without the fault: ... flat-timing

Flat timing and the level figures failed on the spare flops, whose clock
is tied, and were mended (commit 157b881). The figures, which those
checks do not move, were written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cell area (um2)
     - 300,682 (303,000)
     - 393,329 (395,500)
   * - power (mW)
     - 20.06 (25.0)
     - 93.77 (124.0)
   * - setup / hold slack (ns)
     - +0.577 / +0.077
     - +0.514 / +0.061
   * - wire length (um)
     - 830,062
     - 2,659,270

Spares (``make spare-check``): partition 27 gate clusters and 6 wide
clusters, 306 cells, 3,217 um2, the farthest logic cell 95.8 um and
220.1 um from its clusters; top 47 basic and 10 wide always-on clusters
and 15 and 6 in the region, 495 cells, 5,414 um2. Placed cells: 4 x
16,498 + 20,941 = 86,933 without spares and 88,652 with them (level
figures).
