Faults for the project's own checks
===================================

Beside the sign-off command, the project runs checks of its own on the
final netlists and layouts: scan shift, the four-state reset check, the
power-off simulation, flat timing, the level figures and the floorplan
checks of both levels. Until now the sign-off command's faults check had
nothing listed, so it showed as not applicable at both levels, and no
run planted a bad input in these checks.

Each level's configuration now lists a fault for each of its own checks.
A fault is a script in ``tests/faults/`` that damages one built file,
given by its path in the project, in the copy that the sign-off command
makes of the project and its build. Its ``command`` is the check's make
target and ``says`` a line that the check prints only on that failure.
The sign-off command runs each command once in a clean copy, where it
must pass, and once over the damage, where it must fail and print the
line. No fault needs a new layout.

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Level, check
     - Damage
     - Line that the check prints
   * - ``scan_stitch_cut``
     - partition, ``make scan-shift-bf``
     - final netlist: the scan input of the first flop that takes its
       scan data straight from another flop
       (``g_unit[0].u_mac_unit.acc_i[0][0]``) tied low
     - ``FAIL: bsp_beamformer: chain of scan_out[0] ends at net 1'b0,
       not scan_in[0]``
   * - ``wgt_ready_reset_cut``
     - partition, ``make xcheck-bf``
     - final netlist: the reset term of the ``wgt_ready`` register (pin
       B1 of the a21oi in front of it, the inverted ``rst_n``) tied low
     - ``XCHECK wgt_ready unknown 0 cycles after the reset's release``
   * - ``memory_turned``
     - partition, ``make bf-check``
     - placed DEF: ``u_weight_mem_1`` flipped from FS to N
     - ``FAIL: u_weight_mem_1.u_sram (N) has its pins on its south edge,
       not facing the core``
   * - ``frame_clamp_cut``
     - top, ``make power-off-sim``
     - final netlist: the enable of bit 0 of the frame-count clamp
       (``u_clamp_frames``) tied high
     - ``POWER ACQ_STATUS reads 0000000X while the clamps are engaged``
       at each of the four reads while the region is off, and seven
       always-on registers unknown from edge 2108 on, the first
       ``u_report.read_data_held[0]``
   * - ``partition_spef_unit``
     - top, ``make flat-timing``
     - the partition's SPEF: ``*C_UNIT 1 PF`` becomes ``*C_UNIT 10 PF``
     - ``flat: slow func FAIL on setup hold`` (worst setup -14.447 ns)
   * - ``partition_clock_cut``
     - top, ``make level-figures``
     - final netlist: the clock pin of ``u_beamformer_1`` tied low
     - ``FAIL: build/checks/figures/clock.log: registers without a clock
       arrival: [('u_beamformer_1', '2481')]``
   * - ``clamp_in_region``
     - top, ``make top-check``
     - placed DEF: ``u_clamp_frames.g_bit[0].u_and`` moved from the
       region's west edge to the middle of the fence
     - ``FAIL: always-on cell u_clamp_frames.g_bit[0].u_and lies in the
       region``

The partition's SPEF is read only by flat timing. The top's sign-off
times the partition by its Liberty views, so parasitics inside the
partition that disagree with its views show in no other check. The
floorplan checks had been seen to fail on a die and core off the frozen
outline (record "Top: frozen outline and power grid"), and these faults
add a memory and a clamp out of place.

Run
---

Commit 63244c5, in a clone whose build was a copy of a complete build
of both levels from commit 5d1dc97 (the level figures, flat timing and
the power-off table equal those of the release runs). Each run had one
core (``-j 1``), so the faults ran one after another:

.. code-block:: text

   $ signoff run signoff/bsp_beamformer.toml --only faults --out build/h2/faults_bf -j 1 -v
   PASS  faults       3 of 3 items passed, 15 s
           pass scan_stitch_cut: the command exited with 2 and printed "ends at net 1'b0"
           pass wgt_ready_reset_cut: the command exited with 2 and printed 'wgt_ready unknown'
           pass memory_turned: the command exited with 2 and printed 'not facing the core'

   $ signoff run signoff/bsp_top.toml --only faults --out build/h2/faults_top -j 1 -v
   PASS  faults       4 of 4 items passed, 264 s
           pass partition_spef_unit: the command exited with 2 and printed 'FAIL on setup'
           pass frame_clamp_cut: the command exited with 2 and printed 'while the clamps are engaged'
           pass partition_clock_cut: the command exited with 2 and printed 'registers without a clock arrival'
           pass clamp_in_region: the command exited with 2 and printed 'always-on cell u_clamp_frames.g_bit[0].u_and lies in the region'

The project with its build is 2.6 GB, under the 3 GB up to which the
sign-off command copies every file. Above that it copies only the built files that a run reads or the
configuration names. The two floorplan faults therefore list the stage
databases that their make targets depend on (``needs``), since without
them make would redo the layout stages in the copy. The other checks read
no stage database, and a missing netlist or SPEF stops them, so the clean
run fails and the sign-off command reports that it cannot judge the
fault.

The times of each make target, run by hand in a copy of the same build,
clean and over the damage:

.. list-table::
   :header-rows: 1

   * - Fault
     - Clean (s)
     - Damaged (s)
   * - ``scan_stitch_cut``
     - 2.8
     - 1.6
   * - ``wgt_ready_reset_cut``
     - 1.0
     - 1.1
   * - ``memory_turned``
     - 3.2
     - 3.0
   * - ``frame_clamp_cut``
     - 83.3
     - 98.3
   * - ``partition_spef_unit``
     - 18.7
     - 21.0
   * - ``partition_clock_cut``
     - 5.7
     - 5.6
   * - ``clamp_in_region``
     - 6.8
     - 7.6

The power-off simulation takes two thirds of the time. In a whole run
``make signoff`` gives the sign-off command eight cores, the faults run
side by side, and the top's faults take about as long as two power-off
simulations and their copies, some 3 to 4 minutes.

Flat timing and level figures: a partition without a clock
-----------------------------------------------------------

With the clock pin of ``u_beamformer_1`` tied low in the top's netlist,
flat timing passed in every mode at both corners. Its 2,481 registers
have no clock, so no path starts or ends at them, and the worst slacks
were those of the clean run. The level figures took the partition's
arrival line (``arrival inf to -inf ns``), which their pattern does not
read, and left the level out of the table without a word:

.. code-block:: text

   flat: slow func setup worst 0.585 ns, 0 of the 4002 worst endpoints failing, 0 held endpoints left out
   flat: slow func pass
   ...
   u_beamformer_0        2481    1.855    2.323      0.468
   u_beamformer_2        2481    1.959    2.438      0.479
   u_beamformer_3        2481    1.938    2.416      0.478
   all levels           10808    1.819    2.438      0.619

From commit 813fa8b ``flow/flat_timing.tcl`` counts the registers whose
clock pin carries no clock, and fails the session if there is one. In
the clock arrivals such a register counts as unclocked, which the level
figures already refuse. Every mode at both corners of the clean build
has all 13,289 registers clocked.

.. code-block:: text

   flat: slow func registers without a clock 2481, first u_beamformer_1/g_unit[0].u_mac_unit.acc_i[0][0]$_DFFE_PP_/CLK
   flat: slow func FAIL on clocks
   FAIL: build/checks/figures/clock.log: registers without a clock arrival: [('u_beamformer_1', '2481')]

.. list-table::
   :header-rows: 1

   * - Partition clock tied low
     - Before
     - After
   * - ``make flat-timing``
     - pass at every mode and corner
     - fails at every mode and corner
   * - ``make level-figures``
     - pass, 10,808 registers and no row for ``u_beamformer_1``
     - fails, 2,481 registers without a clock arrival

The other five faults were caught by the checks as they stood.

The region's scan outputs in the power-off simulation
-----------------------------------------------------

Chains 6 and 7 lie wholly in the acquisition region and leave it
through ``u_clamp_scan_out`` to ``scan_out[7:6]``. Their last registers
(``u_acq.u_report.held_power[31]`` and
``u_acq.g_bank[0].u_sram.rdata[52]``) have no reset and are scrambled at
each power-up, so these outputs are unknown after the clamps release
until the region loads them. The bench therefore drops them from its
check of known outputs from the first power-up on, and in the three
later power cycles they were only required to be known at the edge of
each power-off.

From commit ea0410a ``scripts/power_off.py`` traces each region chain
from its port back through buffers to the clamp, and checks both outputs
at every edge of the simulation. While the clamps are engaged the output
must be at the clamped level (0), and while they are released it must
equal the chain's last register, unknown only where that register is.
The engaged edges are taken from ``acq_clamp``, which is registered from
the clamps' enable, so a cut or inverted scan clamp can't vouch for
itself. Each output must also be known again before the next power-off
and at the end. The clean run:

.. code-block:: text

   cycle        release    scan_out[6] known    scan_out[7] known
   board           4210     1074 edges after     1001 edges after
   integration     6274      818 edges after      745 edges after
   search          8362     1074 edges after     1001 edges after
   report         10752     1074 edges after     1001 edges after
   scan_out[6] and scan_out[7] at each of 12212 edges, counted by output: 4396 clamped, 20026 released and equal to the chain's last register, 0 differing
   power-off simulation: pass in 88 s

With the enable of the scan clamp's bit 0 tied high, the bench alone
found one unknown output bit, at edge 2106 in the first power cycle. The
new check found the output wrong in every clamped window, the three
later power cycles among them:

.. code-block:: text

   FAIL: the region's scan outputs differ from their clamps at 2191 edges, in 5 runs of edges, which start with
   ['scan_out[6] x at edge 0 with acq_clamp 1 at the next, 0 expected',
    'scan_out[6] x at edge 2105 with acq_clamp 1 at the next, 0 expected',
    'scan_out[6] x at edge 6253 with acq_clamp 1 at the next, 0 expected',
    'scan_out[6] x at edge 8341 with acq_clamp 1 at the next, 0 expected',
    'scan_out[6] x at edge 10731 with acq_clamp 1 at the next, 0 expected']

Not checked
-----------

- The stitch fault is caught by the chain trace before the scan
  simulation starts, so it does not reach the simulation. The top's scan
  shift and reset check have no fault of their own.
- The fault scripts find their instances by name (``u_clamp_frames``,
  ``u_page_ctrl.wgt_ready``, ``u_weight_mem_1``, ``u_beamformer_1``).
  After a rename a script stops without planting anything, and the
  sign-off command reports the fault as one it cannot judge, not as
  caught.
- The level figures still skip a clock line that they cannot read; flat
  timing no longer writes one for a register without a clock.
- The commands run the tools on the project's thread count (eight), and
  ``-j`` limits only how many faults run at once.
