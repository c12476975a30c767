r023: release 1.3, the 150 MHz grade
=====================================

Release 1.3 is the same function at 150 MHz (6.667 ns) in release
1.2.1's outline, ports, pins and pin order, built on every layer. Record
r021 gives the budget that set the RTL changes and r022 the correction of
the flow's extraction. This record gives the area work that the grade
needed, the record and release runs, and what was left open.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Path class at 6.667 ns (release 1.2.1)
     - Change
   * - Weight generator, table index to write data, -0.164 ns
     - a register after the trig table; a rebuild takes one more edge
       (``wgt_ready`` at g + 131)
   * - Peak search, bank select to entries, -0.227 ns
     - the bank's read word registered once more ahead of the ranking;
       the candidate's address taken from the count three edges back
   * - Loop filter, phase to product, -0.187 ns
     - operand selects decoded from the next phase and registered
   * - Steering to the row registers, -0.129 ns
     - the index of the step after the active page's kept beside it
   * - Integrator sum into the bank, -0.040 ns
     - powers shifted as they are taken
   * - Flow's extraction 0.29 ns lighter than sign-off at the top
     - ``flow/extract.tcl`` (record r022), the top's ECO margin 0.35 to
       0.05 ns
   * - Partition antenna at a memory address pin, ratio 238.6
     - a diode beside each memory input that logic drives
   * - acq_off timed the stopped region
     - the region's clock gate held closed by case analysis

Area of the top
---------------

The ceiling on the top's own cells is 405,000 um2. The first layout with
the corrected extraction (commit 2dbf949) had 414,610 um2 at sign-off:
149 more registers than release 1.2.1 (9,400 um2 of scan flops) and the
repairs at 6.667 ns, which took 92 flops to the double drive strength and
buffers from one size to the next. Trials of the top alone, each from the
same partition, by the flow's count (placed cells with taps, without fill)
and at sign-off where it was run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells, flow's count (um2)
     - At sign-off (um2)
     - Setup, flow / sign-off (ns)
   * - first layout, repairs aim 0.1 ns (2dbf949)
     - 411,742
     - 414,610
     - +0.087 / +0.137
   * - area given back after the tree above 0.1 ns
     - 405,816
     -
     - +0.086 /
   * - the same, the repairs aiming 0.05 ns
     - 404,424
     -
     - +0.068 /
   * - and given back after routing down to 0.05 ns
     - 401,839
     - 404,950
     - +0.035 /
   * - and given back at placement
     - 405,562
     -
     - +0.043 /
   * - synthesis at its high effort
     - 422,029
     -
     - +0.036 /
   * - the integrator shifting at the write again
     - 406,874
     -
     - -0.141 /
   * - address from the count; given back above 0.15 ns after the tree
       and after routing
     - 400,908
     - 404,010
     - +0.116 /
   * - the same on the partition's sign-off views
     - 403,114
     -
     - -0.119 / -0.063, and a driver at 309.7 fF against 300
   * - step slopes of the configuration replaced by the next step's index;
       given back after the tree alone (release)
     - 400,416
     - 403,270
     - +0.088 / +0.134

Synthesis of each changed block alone at 6.667 ns put the step slope
registers at 7,100 um2 (the configuration unit from 32,874 to 39,968 um2
with the steering 1,940 um2 smaller), the pre-shift at 2,950, the
candidate registers at 2,100 and the registered selects at 1,300. The
slope registers were replaced. Giving area back after routing resized
1,370 cells, rerouted 2,611 nets and left the top short of its margin, so
the release gives it back after the tree alone, on the paths with more
than 0.15 ns to spare.
