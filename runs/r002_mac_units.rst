Choice of MAC_UNITS
===================

The statement of work accepts 2 to 4 MAC units per partition and plans
4. Both values were synthesized from the same partition RTL (commit
50c106b) with the slow Liberty, the technology LEF and a 7.407 ns clock.

.. list-table::
   :header-rows: 1

   * - MAC_UNITS
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack (ns)
   * - 4
     - 19,622
     - 2,588
     - 478,990
     - +0.18
   * - 2
     - 16,763
     - 2,467
     - 445,426
     - +0.12

The plan estimates 17,000 cells per partition, 15,000 of the top's own and
about 83,000 placed cells in all. The top's own logic came to 18,826 cells
at its first synthesis. At U = 4 the design would hold about 97,300 cells
(17% over); at U = 2 about 85,900 (3% over), and the partition is within
1.4% of its estimate. MAC_UNITS is therefore set to 2. The vector then
takes 256 cycles, samples arrive every 8 cycles, and the tracked sample
leaves 17 cycles after the last channel against the 19 allowed.
