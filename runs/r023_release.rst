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

Record and release runs
-----------------------

The record run (``make signoff SIGNOFF_ARGS=--record`` at commit 57a7615,
a clean clone into an empty build folder, eight threads) passed at both
levels in 46 min 38 s and wrote ``runs/signoff.csv``. The release run at
commit a4e3fec, again from a clean clone beside the locked limits into an
empty build folder on eight threads, took 37 min 33 s:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt

Its top DEF equals the record run's byte for byte (md5 d83312eb...), and
every figure its record check compares. ``runs/signoff_bsp_beamformer.txt``
and ``runs/signoff_bsp_top.txt`` are its sign-off lines, and
``runs/r023_paths.txt`` its worst setup and hold paths per level and
functional mode and its worst clock-gate enables. The project's checks
passed in the same run: scan shift (4 and 8 chains), the four-state reset
(47 registers at the top, 4 in the partition, at their reset values),
the power-off simulation, flat timing at both grades in every mode and
both corners on the sign-off parasitics, the level figures, the spare
check and ``grade-budget``.

.. list-table::
   :header-rows: 1

   * - Figure
     - bsp_beamformer
     - bsp_top
   * - Setup, slow, 6.667 ns
     - +0.367 ns
     - +0.134 ns
   * - Hold, fast
     - +0.078 ns
     - +0.048 ns
   * - Setup at 7.407 ns (router's timer on the sign-off parasitics)
     - +1.107 ns
     - +0.754 ns
   * - Flat, 6.667 ns, setup / hold
     - +0.135 / +0.048 ns
     -
   * - Flat, 7.407 ns, setup / hold
     - +0.771 / +0.048 ns
     -
   * - Clock-gate enables, flat, setup at 6.667 ns / hold
     - +0.905 / +0.267 ns
     -
   * - Cell area (ceiling)
     - 308,178 um2 (309,000)
     - 403,274 um2 (405,000)
   * - Power on the workload at 150 MHz (ceiling)
     - 22.70 mW (25.0)
     - 106.16 mW (124.0)
   * - Static drop
     - VDD 0.077%, VSS 0.072%
     - VDD 0.72%, VSS 0.53%, VDD_ACQ 0.099%
   * - Frozen against release 1.2.1
     -
     - ports, pins, pin order, outline: 0 changes
   * - Mutants, all / control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20

Power by group (``scripts/power_groups.py``, typical corner, the workload
run), release 1.2.1 at 135 MHz against release 1.3 at 150 MHz:

.. code-block:: text

   bsp_beamformer                      1.2.1 mW  1.3 mW   change
   registers                             7.84     9.49    +21.0%
   clock tree                            4.27     4.58     +7.1%
   combinational                         5.04     5.41     +7.4%
   memories                              2.91     3.23    +11.0%
   total                                20.06    22.70    +13.2%

   bsp_top
   partitions (4 x bsp_beamformer)      80.24    90.82    +13.2%
   registers                             6.39     7.47    +17.0%
   clock tree                            6.53     7.20    +10.3%
   combinational                         0.59     0.64     +9.9%
   total                                93.77   106.16    +13.2%

The clock is 11.1% faster. The partition's registers grew by 80 (the
table stage) and the top's by 56 after the changes, which with the faster
clock gives the registers' share of the rise.

Repair cells at the top (``scripts/repair_census.py``): 5,386, 1,097 of
them in the region, against 5,700 and 1,123 in release 1.2.1. Timing-driven
placement made 3,476, the repair after the tree 975 for setup and 218 for
hold, and port buffering 163.

The flow's own extraction (``flow/extract.tcl``) read the released
layouts' worst setup 31 ps (partition, +0.336 against +0.367 ns) and 46 ps
(top, +0.088 against +0.134 ns) below sign-off, and the worst hold at the
fast corner within 1 ps of it at both levels.

Hand-off and equivalence
------------------------

``make handoff`` on the release build wrote both levels' views, with the
constraints of each mode and corner at 150 MHz in ``sdc/`` and at 135 MHz
in ``sdc_135mhz/``, and its checks passed: the SDC of 9 (partition) and 12
(top) modes and corners time as sign-off did, the LEFs match their
layouts, and the top's Liberty matches its netlist in func and acq_off at
every corner (1,334 values each, none outside 1% or 5 ps). ``make
equivalence`` proved the partition's placed netlist and ``make
equivalence-top`` the top's final netlist against the RTL (EQUIVALENT).

Extra rules and the antenna deck
--------------------------------

``make drc-extra`` ran the kit's extra rules and its antenna deck on both
levels of the release build, to the end, and found no marker. The same
runs on the record build, whose top DEF equals the release's byte for
byte, agree:

.. code-block:: text

   record build   PASS  drc          3 of 3 items passed, 5454 s
                  antenna: bsp_top pass, 0 markers
                  antenna: bsp_beamformer pass, 0 markers
   release build  bsp_top:        PASS  drc          3 of 3 items passed, 5408 s
                  bsp_beamformer: PASS  drc          3 of 3 items passed, 2352 s
                  antenna: bsp_top pass, 0 markers
                  antenna: bsp_beamformer pass, 0 markers

The partition's whole sign-off runs hold the extra rules already (0
markers in both the record and the release run).
