Review of clock gating and the slot-written accumulator
=======================================================

The review rows CG1 to CG11 of the design review were worked on the build
of commit 0dd9b13: both levels synthesized with clock gates, and laid out
to their final databases. Every simulation ran four-state from an unknown
start, with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - ``review-slots``
     - RTL at U = 2 and U = 4
     - pass (881 and 296 beam loads), four altered copies caught
   * - ``review-slots-netlist``
     - partition, synthesized and final
     - pass (881 beam loads each), swapped enables caught at edge 774
   * - ``review-gates``
     - partition and top, final
     - pass (230 and 297 gates, 55 in the region), three wrong copies reported
   * - ``scan-shift-bf``, ``scan-shift-top``
     - partition placed and final, top placed
     - pass (4 and 8 chains)
   * - ``xcheck-bf``, ``xcheck-top``
     - partition placed and final, top synthesized and placed
     - pass
   * - ``flat-timing``
     - top and partitions, final
     - pass in every mode (slow setup +0.447 ns, fast hold +0.079 ns)
   * - ``power-off-sim``
     - top placed and final, partitions final
     - FAIL (CG7)
   * - sign-off ``design``, ``bench``
     - RTL
     - pass, 15 of 15
   * - sign-off ``gatesim``
     - both levels, synthesized and final
     - pass, 24 of 24 at each level

The power-off simulation fails at every power cycle:

.. code-block:: text

   region u_acq: 6134 cells (1357 buf, 793 inv, 747 sdfrbpq, 719 a22oi, 390 o21ai, 316 nand2, ...), 7767 without
   outputs; 6260 output nets forced, 802 registers and 2 memories scrambled; 12524 always-on registers
   POWER PASS
   FAIL: board: 875 of 930 region register and memory outputs unknown at the power-up

The 802 registers are the 747 flip-flops and the region's 55 clock gates,
whose models hold a notifier as the flip-flops' do. A gate's output is its
clock ANDed with its latch, and the region's clock is stopped low, so the
55 outputs stay known whatever the scramble does to the latches. A copy
of the script that scrambles the gates but leaves them out of the count
passes on the placed top, with the same power cycles, tracked samples and
report words:

.. list-table::
   :header-rows: 1

   * - Region state counted
     - Unknown at power-up
     - Verdict
   * - flip-flops, clock gates and memories
     - 875 of 930
     - FAIL
   * - flip-flops and memories
     - 875 of 875
     - pass

Gating slack was measured with the router's timer on the final layouts
and their parasitics. In the partition the gates are clocked at 0.634 to
0.704 ns and the flip-flops at 0.944 to 1.042 ns (slow corner). The worst
gating setup slack is +2.535 ns, from ``smp_valid`` to the gate of the
sample register, and the worst hold +0.191 ns (fast). At the top they are
+1.815 ns and +0.241 ns, and +1.940 ns and +0.297 ns for the region's gates.
At clock-tree synthesis ``clockgate$_74`` was clocked at 1.509 ns and its
registers at 2.295 to 2.391 ns, with +1.444 ns of setup slack at its
enable.

The bench of ``review-slots`` was also run on release 1.0's accumulator
ring at both legal values of ``MAC_UNITS`` and passed. A final partition
netlist with one gate's test pin tied low failed the scan-shift check with
716 unknown bits on chain 0.

Not run: the sign-off ``slack``, ``equiv`` and ``crossings`` checks, which
the rows name as covering, and ``power-off-sim`` with the gates counted
apart in the project's own script.
