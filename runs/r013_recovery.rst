r013: power and area recovery, from RTL to trial sign-off
=========================================================

Release 1.0's sign-off power reports (r010, typical corner, bench
workload) put 16.96 of the partition's 29.82 mW and 18.0 of the top's own
26.85 mW in registers. Of the partition's 2,477 registers, 1,807 held their
value through a gate fed from their own output, and each MAC unit's ring
moved all eight slots on every accumulate edge, so 704 registers a
partition were written each cycle to add one product to one slot. The
locked goals ask for at most 25.0 mW and 300,000 um2 of cells at the
partition, 124.0 mW and 390,000 um2 at the top, and a smaller die at both
levels.

RTL change
----------

One RTL change came from these reports (commit cedd30f): each MAC unit
writes the accumulator of slot ``s`` only in slot ``s``, from the slot
pipeline's ``mac_slot``, and the beam output register reads the slot that
it loads. The bench passed unchanged (15 of 15 items), with coverage (3 of 3 items)
and mutants (2 of 2) on the new RTL. No other RTL changed.

Clock gating in synthesis
-------------------------

Synthesis now gates each group of registers that share an enable, with
``sg13g2_slgcp_1`` and a least group of 8 (specification, Least gated
group). The layout ties every gate's test enable to ``scan_en``. At the
top, synthesis first gated nothing: every register whose asynchronous
clear lies under the exception on ``rst_n`` kept its multiplexer, so
synthesis alone reads the asynchronous inputs' half-period bound as an
input delay.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area with macros (um2)
     - Gates
     - Gated registers
   * - partition, release 1.0
     - 16,818
     - 447,461
     - 0
     - 0 of 2,477
   * - partition, gated, slot-written accumulator
     - 13,972
     - 429,421
     - 230
     - 1,787 of 2,477
   * - partition, gated, least group 3
     - 14,320
     - 435,065
     - 378
     - 1,787 of 2,477
   * - partition at ``MAC_UNITS = 4``, gated (not laid out)
     - 16,806
     - 461,264
     - 234
     - 1,850 of 2,598
   * - top, release 1.0
     - 18,591
     - 487,957
     - 1
     - 0 of 3,363
   * - top, gated
     - 14,434
     - 460,767
     - 296 and the region's own
     - 2,195 of 3,363

The outline was derived again from the gated netlists by
``scripts/derive_outline.py``, which gives release 1.0's outline exactly
from its netlists: a partition die of 1368.96 x 684.18 um (936,615 um2)
and a top die of 4067.52 x 2063.88 um (8,394,873 um2), against the goals
of below 955,000 and 8,600,000 um2.

Trial layouts and sign-off runs
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run (level, change)
     - Power (mW)
     - Cells (um2)
     - Setup / hold (ns)
     - Verdict
   * - partition, gated (commit 97559a1)
     - 19.84
     - 300,990
     - +0.508 / +0.077
     - goals: cells over by 990 um2
   * - partition, placer keeps no buffers, ties shared at placement (commit e500c5d)
     - 19.90
     - 300,330
     - +0.690 / +0.085
     - goals: cells over by 330 um2
   * - top, gated, over the first gated partition (layout at 7b24d7e)
     - 92.71
     - 389,570
     - +0.396 / +0.066
     - every goal met; levels failed on the partition's run

The partition's cells were read by class from the final DEF. With clock
gating the logic fell from 125,763 to 103,838 um2 and the clock tree rose
from 377 to 653 cells, since the tree puts a buffer behind every gate.
Timing-driven placement had left 1,771 buffers (12,937 um2) on a partition
that met setup by 0.5 ns and needed no setup repair after the tree, so the
placer now keeps none of its own buffers. Repair gave each of 821 tied
pins, mostly the reset pins of registers without a reset, a tie cell of
its own, and the tree builder and every later repair split shared tie
cells again (the router's message RSZ-9912 after the tree and after each
repair). Tie cells within 100 um are shared again after each of these
steps, which left 380 tie cells and 294,584 um2 of cells by the router's
count in a trial layout, with setup +0.765 ns and hold +0.086 ns at
routing. The sign-off figures of that layout are those of r015.

Gates and their registers
-------------------------

The partition's gates all lay within 252 um of their registers. At the top
one gate clocked registers of three repeaters in the north and south
strips, up to 1,928 um away. After the first placement, an enable with a
gate wider than 400 um (half perimeter) has its registers dealt out again
by place, with a gate added where a part stays wider. In a trial this
regrouped 3 enables, moved 188 registers and added 9 gates, and left every
synthesized gate within 320 um of its registers. The region's own gate
sits at the region's boundary by design.

What the first gated runs showed
--------------------------------

- The power-off simulation counted the region's 55 clock gates among the
  outputs that must be unknown at the power-up, and failed at every power
  cycle. A gate's output is the stopped clock through its latch. The
  gates are still scrambled and no longer counted (875 outputs, pass in
  44 s on the gated top).
- The timing views of both levels were extracted but timed without the
  wires (r011). Each corner's view now reads the sign-off run's parasitics
  of that corner, which raised the partition's clock tree path at slow
  from 0.72 to 0.95 ns in a trial.
- The level figures counted the always-on placement guides as switched:
  release 1.0 had 6,757 switched cells and the two banks, not 7,865.

Not run here: the whole-run sign-off of the final layouts, which is r015,
and the kit's extra rules, which are in the release record.
