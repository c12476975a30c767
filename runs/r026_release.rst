r026: release 1.4
=================

Release 1.4 changes the function on every layer and is a drop-in
replacement for release 1.3 at both grades, in that release's outline,
ports, pins and pin order. A peak report that the next search replaces
while it waits now counts as dropped, the loop filter takes both gains
at one edge, and every data net meets a 1.0 ns transition bar (record
r025). Record r024 gives the bench's new cases and the mutants; this
record gives the record and release runs.

Record and release runs
-----------------------

The record run (``make signoff SIGNOFF_ARGS=--record`` at commit
1b5dd6b, a clean clone into an empty build folder, eight threads) wrote
``runs/signoff.csv`` in 59 min 49 s, the project's checks and the top's
views included. The release run at commit 5e3e0ce, again from a clean
clone beside the locked limits into an empty build folder on eight
threads, took 50 min 37 s:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL bsp_top (not signed off): 32 passed; failed: goals; not applicable: rebuilt

The top's one failing item is its cell area, 422,156 um2 of its own
cells against the ceiling of 408,000 um2. The record run gave it as
SIGNOFF OPEN, since the pending list holds it (record r025); the release
bars accept nothing open, so the release run gives SIGNOFF FAIL on that
goal alone. Every other check passed at both levels in both runs, the frozen outline, ports,
pins and pin order against release 1.3 included, as did the project's
checks (scan shift, four-state reset, power-off with the region's still
clock, flat timing at both grades, level figures, spares, grade budget)
and all 15 faults planted in them.

Between the two runs only ``runs/signoff.csv``, the pending row's text
and the top's stage settings changed. The settings had held the path of
the top's equivalence folder, which reads empty until the top's build
folder exists, so a clean build built the top a second time after its
sign-off run, to the same files (release 1.3's release build shows it
too). The release's DEFs equal the record's byte for byte (top
3c21f24b, partition e0a83401, by MD5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - Setup at slow, hold at fast (sign-off, 6.667 ns)
     - +0.367 / +0.078 ns
     - +0.354 / +0.081 ns
     - +0.134 / +0.048 ns
     - +0.111 / +0.059 ns
   * - Flat, 6.667 ns and 7.407 ns
     -
     -
     - +0.135 / +0.048, +0.771 / +0.048 ns
     - +0.111 / +0.059, +0.851 / +0.059 ns
   * - Clock-gate enables (flat, 1,269 gates)
     -
     -
     - +0.905 setup (+1.645 at 7.407), +0.267 hold
     - +0.821 setup (+1.561 at 7.407), +0.203 hold
   * - Cells (sign-off, spares, diodes and tree included)
     - 308,178 um2
     - 309,317 um2 (ceiling 310,000)
     - 403,274 um2
     - 422,156 um2 (ceiling 408,000, open)
   * - Power on the workload
     - 22.70 mW
     - 22.98 mW
     - 106.16 mW
     - 107.02 mW
   * - Static drop
     - 0.077%, 0.072%
     - 0.075%, 0.073%
     - VDD 0.72%, VSS 0.53%, VDD_ACQ 0.099%
     - VDD 0.72%, VSS 0.56%, VDD_ACQ 0.096%
   * - Nets over 0.5 / 0.8 / 1.0 ns (slow corner)
     - 152 / 11 / 2
     - 27 / 0 / 0
     - 1,612 / 720 / 331
     - 309 / 0 / 0
   * - Worst memory read, 6.667 / 7.407 ns
     - +0.367 / +1.107 ns
     - +0.599 / +1.339 ns
     - +0.143 / +0.883 ns
     - +0.111 / +0.851 ns
   * - Read registers over 50 um from their pins
     - 32 of 64 (up to 413 um)
     - 0 of 64 (up to 30 um)
     - 68 of 128 (up to 315 um)
     - 7 of 128 (up to 473 um)
   * - Mutants, all / control; lines, branches
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20; 100%, 100%
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20; 100%, 99.8%
   * - Placed cells (logic, buffers, clock), spares, switched
     - 16,815; 316
     - 17,078; 356
     - 21,420; 532; 6,231
     - 22,520; 517; 6,349

The transition counts, the memory reads and the read registers' reach
come from ``make layout-census`` and a query of the final databases; the
others from the sign-off runs and ``make checks``.

Transitions and the repeater path
---------------------------------

No net of either level is over 0.8 ns at the slow corner, against 11
and 720 in release 1.3. The top's worst path of release 1.3, from
``u_tracking.part_unit[0]`` into ``u_tracking.rep_rows[8]``, is read on
the record build's sign-off parasitics by the router's timer in func at
the slow corner: the select now reaches the multiplexer within the
repeaters' guide, and the beam pin drives the way to it through two
``sg13g2_inv_2``.

.. code-block:: text

   release 1.3   part_unit[0] -> rep_rows[8]   +0.134 ns
        max_length9265/X (sg13g2_buf_2)   284.6 fF  0.908 ns  0.805
        _17128_/Y        (sg13g2_a22oi_1)  92.3 fF  1.214 ns  1.053
        _17129_/Y        (sg13g2_inv_1)   195.0 fF  1.168 ns  1.517
   release 1.4   part_unit[0] -> rep_rows[8]   +3.932 ns
        fanout9229/X     (sg13g2_buf_1)    31.8 fF  0.210 ns  0.316
        _17283_/Y        (sg13g2_a22oi_1)   5.6 fF  0.191 ns  0.193
        _17284_/Y        (sg13g2_inv_1)    16.5 fF  0.129 ns  0.178
   release 1.4   worst into rep_rows[8], from u_beamformer_0/beam_data[8]   +3.059 ns
        rebuffer11738/Y  (sg13g2_inv_2)   127.5 fF  0.361 ns  0.412
        rebuffer11739/Y  (sg13g2_inv_2)   163.8 fF  0.543 ns  0.614

The top's worst setup path is now a bank memory's read
(``u_acq.g_bank[1].u_sram.rdata[40]``, +0.111 ns): its register is one
of the seven that the flow did not hold at its pin, and the read crosses
three ``sg13g2_buf_1`` (0.53 ns) to it. The flow moves each read
register that it finds on a memory's output net to the pin, and at the
top the timing-driven placer had by then left a buffer of its own
between the pin and seven registers (``rebuffer9899`` on
``A_DOUT[40]``), so the query found 121 of the 128 and the seven stayed
where the placer had put them, up to 473 um away (record r027). A flow
whose placer keeps none of its buffers places all 128 within 23 um, but
it was not released (record r027). The partition's 64 read registers
stand within 30 um of their pins, and its weight read has +0.599 ns
(+0.367 in release 1.3).

Repair cells and power
----------------------

Repair cells at the top (``scripts/repair_census.py``): 6,421, 1,145 of
them in the region, against 5,386 and 1,097 in release 1.3. The repair
after the tree made 1,705 for setup (975 in release 1.3), 125 of them for
transitions, and the transition repair at placement 155.

Power by group (``scripts/power_groups.py``, typical corner, the
workload run), release 1.3 against release 1.4, both at 150 MHz:

.. code-block:: text

   bsp_beamformer                 1.3 mW   1.4 mW   change
   registers                       9.49     9.45    -0.5%
   clock tree                      4.58     4.74    +3.7%
   combinational                   5.41     5.57    +2.9%
   memories                        3.23     3.22    -0.2%
   total                          22.70    22.98    +1.2%

   bsp_top
   partitions (4 x bsp_beamformer) 90.82   91.91    +1.2%
   registers                       7.47     7.46    -0.1%
   clock tree                      7.20     6.97    -3.2%
   combinational                   0.64     0.66    +2.3%
   total                          106.16  107.02    +0.8%

Paths
-----

``runs/r026_paths.txt`` gives the worst setup and hold paths of each level
in each functional mode from the release run's reports
(``scripts/path_excerpts.py``).

Hand-off, extra rules and equivalence
-------------------------------------

The build machine was replaced after the release run, and its build
folder went with it. The release run was made again on the new machine,
from a clean clone of 5e3e0ce into an empty build folder on eight
threads, in 15 min 47 s. It gave the same two status lines and the same
figures, and its DEFs again equal the record's byte for byte (top
3c21f24b, partition e0a83401). The hand-off and the checks below ran on
that build.

- ``make handoff THREADS=8``: passed in 1 min 15 s. The constraints of
  every mode and corner at both grades (``sdc`` and ``sdc_135mhz``)
  carry ``set_max_transition 1.0``, and each timed with the hand-off's
  netlist, Liberty and SPEF gives sign-off's worst setup and hold (9
  modes and corners in the partition, 12 at the top). The LEFs match the
  DEFs and GDS (die, 200 and 177 pins, obstructions on every layer), and
  the top's Liberty views lie within 1% or 5 ps of the netlist on
  sign-off's parasitics (1,334 values a mode and corner).
- ``make drc-extra``: the kit's extra rules found no marker in the
  partition (564 s) or at the top (2,684 s, 862 rules), and the kit's
  antenna deck, run to the end, found none at either level.
- The stricter copy of the antenna deck (``make antenna-strict``, added
  after the release at commit cf6ffd9 and run with that commit's script
  on the release build) found no marker at either level (213 s and
  1,046 s). It counts each layer's metal only where no diode joins the
  net by that layer.
- ``make equivalence`` and ``make equivalence-top`` on the release's
  netlists: EQUIVALENT at both levels (exit 0), with the scan enable held
  at 0, and at the top test mode too.

Faults by thread count
----------------------

The faults of the partition were run at two thread counts on a build made
with eight threads (commit b671f32): with ``THREADS=4`` and ``-j 4`` the
memory-turned fault was missed before the change and caught after it, and
all four partition faults and all ten top faults of that commit were caught
at four and at eight threads. The memory-turned fault now runs the
floorplan check on the placed DEF as it stands (``make
bf-floorplan-check``), so no rebuild overwrites the turned memory.

Open and not run
----------------

- The top's cell area, 14,156 um2 over its ceiling (record r025).
- Seven of the top's 128 bank read registers are not at their pins (above).
- The 135 MHz grade is judged by flat timing and its hand-off files, not
  by a sign-off run at 7.407 ns.
