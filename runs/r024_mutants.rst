r024: mutants and coverage of release 1.4's RTL
=================================================

The partition's draw of release 1.3 left two survivors, which the
testbench cannot reach: an inverted bit of the input stage's sample
register and a stuck reset term in its beam load. Each is answered here
by a directed test or a proof (``make mutants``, ``flow/mutants.mk``).
The region's clock gate enable stuck at 1, which no drawn mutant reaches,
is planted in a netlist and caught by the power-off simulation. The
sign-off command's coverage and mutant figures of release 1.4's RTL
follow.

Beam load's reset term (survivor 104)
-------------------------------------

The draw gives ``rtl/bf_input_stage.sv:112: u_input_stage.reset_n_q stuck
at 1 in 'reset_n_q & mac_valid', in the logic of
u_input_stage.beam_load``. The extra load falls only at the edge at which
the partition's registered reset is low, and the output register clears
``beam_valid`` from the partition's pin one edge earlier. A reset of two
edges or more at the partitions therefore hides it, and in operation every
reset is at least three edges long there (two synchronizer stages and the
partition's reset register). In capture mode (``test_mode`` high,
``scan_en`` low) ``rst_n`` bypasses the synchronizer, so a pulse of
``rst_n`` between two edges reaches the partitions as a reset of exactly
one edge. That stimulus uses the top's ports alone.

``tests/mutants/reset_edge_tb.sv`` runs the top's RTL in capture mode. It
sends a vector and pulses ``rst_n`` low for a quarter period between
edges ``t0 + cut - 1`` and ``t0 + cut``, so that the partitions see their
reset at edge ``t0 + cut``, for every cut from 1 to ``SL + 4``. Up to
``SL + 4`` the reset reaches them before the last slot's beam is loaded
for their output register, and no tracked sample may follow. A whole
vector before and after the cuts must give its tracked sample at
``t0 + 9 + SL``. ``tests/mutants/mutate.py`` writes the mutant's copy of
the file.

.. list-table::
   :header-rows: 1

   * - RTL
     - MAC_UNITS
     - Result
   * - design
     - 2
     - pass, cuts 1 to 12
   * - survivor 104
     - 2
     - fails at cut 12: a tracked sample after edge ``t0 + 17``
   * - design
     - 4 (package changed by hand)
     - pass, cuts 1 to 8
   * - survivor 104
     - 4 (package changed by hand)
     - fails at cut 8

At cut ``SL + 4`` the mutant loads slot ``SL - 1`` of channel 31 while
the registered reset is low, the partitions raise ``beam_valid`` with it
two edges after the edge at which they see their reset, and the top's
tracking, cleared by the same pulse, takes it as the last slot of a
vector.

Past ``SL + 4`` the design itself gives a tracked sample after a one-edge
reset: at cut 13 the last beam was already loaded and leaves the edge
after the reset, and at cut 15 it left the partitions after the pulse had
cleared the top's repeaters. From cut 18 on the sample had left before the
pulse. The interface manual says that a vector cut by ``rst_n`` gives no
tracked sample, which holds in operation but not for these two cuts in
capture mode, so the test stops at ``SL + 4``. The manual says nothing of
resets in capture mode.

Sample register's inverted bit (survivor 16)
--------------------------------------------

The draw gives ``rtl/bf_input_stage.sv:64: u_input_stage.sample_data_q[0]
inverted (Yosys's $dff, pin Q, bit 0 of 16)``. The enable is a multiplexer
ahead of that register, so the held value passes the inversion too and
the bit flips at every edge without a word. The operand register loads
exactly two edges after a word, after one held edge, when the bit is
right again. Only sample words on consecutive edges at the partition's
pins could show the mutant.

The interface manual excludes them: words reach a partition at least
``SL`` cycles apart, as the top's receiver passes them. The receiver
drops a word that comes early and counts it in ``RX_ERRORS.early``. Its
input and row registers are cleared by the reset, so after a reset, in
operation or in capture mode, the first word reaches the partitions at
least three edges after the last one that they took.

The equivalence checker pairs each register with one of the other design,
possibly inverted, and this mutant's register matches the design's only
through the count of held edges since the last word. The partition was
put behind a filter that drops a word on the edge after another, and the
mutant's synthesized netlist compared with the design's RTL, registers
free and synthesis's record of its steps as guidance. The checker named
the mutated register as the one that differs, found no relation between
the registers and ended undecided after 67 s of its 600 s budget
(excerpt in ``tools/r024_sample_mutant_equivalence.txt``).

The same comparison with the design's own netlist in place of the
mutant's passed in 8 s. An open model checker stands in for this one proof:
SymbiYosys with ABC's property-directed reachability
(``tests/mutants/input_stage_pair.sby``,
``tests/mutants/input_stage_pair.sv``). The design's and the mutant's
input stages run side by side on the same inputs, every register starts
at 0 as in the draw's own proofs, ``read_page_next`` is left free, and
every output is compared at every edge, under the one assumption that
``smp_valid`` is never high at two consecutive edges, which is weaker
than the manual's rule. Both proofs below also give the same verdicts
with ``MAC_UNITS`` set to 4 in a copy of the package.

.. list-table::
   :header-rows: 1

   * - Task
     - Assumption
     - Mutant
     - Expected
     - Result
   * - ``spaced``
     - no words on consecutive edges
     - survivor 16
     - pass
     - pass, proved in 0.3 s
   * - ``unspaced``
     - none
     - survivor 16
     - fail
     - fail: words at the first two edges, the operand differs
   * - ``beam_load``
     - no words on consecutive edges
     - survivor 104
     - fail
     - fail: ``beam_load`` differs

The assumed rule is proved in turn for the top's receiver with its reset
synchronizer (``tests/mutants/receiver_spacing.sby``,
``tests/mutants/receiver_spacing.sv``). Every input is free, ``test_mode``
included, and ``clk`` and ``rst_n`` move freely between the solver's
steps, so a pulse of ``rst_n`` between two edges is covered. From a start
of zeros, no row gives the partitions sample words at two consecutive
edges (task ``design``, proved in under a second). A copy of the receiver
without its check of early words fails (task ``early_words_passed``). The
two proofs together show that no input at the top's ports, with
``scan_en`` low, makes survivor 16 differ from the design.

``make mutants-sample-proof`` runs both and fails unless each task gives
its expected verdict, so an undecided proof fails it.

No assertion of the testbench enforces the assumed rule. The bench sees
the top's ports alone and cannot watch a partition's pins. Its
``malformed`` case sends sample words on consecutive edges to the top
(a word with ``smp_first`` and ``smp_last`` followed at once by a vector),
and it checks that the receiver drops them through ``RX_ERRORS`` and the
tracked stream. An assertion in the receiver's RTL on the spacing of
``row_smp_valid`` would check the rule in every run of the bench as well.

Region clock gate enable stuck at 1
-----------------------------------

With ``acq_clock_enable`` stuck at 1 the region is clocked while its
clamps are engaged and its supply may be off, which no port shows. The
sign-off draw has not drawn it, and its proof would set it aside as a
power-saving enable whose extra loads nothing uses.
``tests/mutants/clock_enable_stuck.py`` ties the ``GATE`` pin of
``u_acq_clock_gate.u_cell`` to 1 in a copy of the top's netlist.

The power-off simulation (``scripts/power_off.py``,
``tests/netlist/power_off_tb.sv``) now counts every rise of that gate's
``GCLK``. From the edge at which the clamps' enable falls while
``acq_pwr_on`` is low, until ``acq_pwr_on`` rises again, none may come.
The gate must lie outside the region, whose nets are forced unknown while
it is off, and its clock must reach the region through buffers alone.
A run in which the clamps never engage on an off request fails.

The runs were made on netlists built from the RTL of commit 15ea318
(``make bf-back top-finish``, 4 threads), the top's placed one before the
change and both after it:

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Enable
     - Script
     - Edges watched
     - Edges with a rise
     - Result
   * - placed
     - as built
     - before
     - none
     - none
     - pass
   * - placed
     - stuck at 1
     - before
     - none
     - none
     - fail, only on the region's state at three short power cycles
   * - placed
     - as built
     - after
     - 2,091
     - 0
     - pass
   * - placed
     - stuck at 1
     - after
     - 2,091
     - 2,091
     - fail, first at edge 2105, the edge after the clamps engaged
   * - final
     - as built
     - after
     - 2,091
     - 0
     - pass in 67 s
   * - final
     - stuck at 1
     - after
     - 2,091
     - 2,091
     - fail, first at edge 2105

Both levels built again from commit f324424 gave the same figures on the
final netlists: the design passes (2,091 edges, none with a rise, 70 s)
and the stuck enable fails at all 2,091.

Before, the bench itself passed the stuck enable. The script failed only
because an edge of the running clock loaded 276 of the region's 919
register and memory outputs before they were counted at the power-up of
the three short power cycles, while the long one passed. The new check names the cause at every edge of
all four cycles. ``make mutants-clock-enable`` passes only when the
simulation fails on this check.

Coverage and mutants of release 1.4
-----------------------------------

``signoff run signoff/bsp_top.toml --only coverage,mutants`` and the same
run of ``signoff/bsp_beamformer.toml``, on commit f324424 (this work
merged with main at 11:00), 4 cores, with the draw's own seed. The top's
run took 5 min 53 s and the partition's 2 min 2 s. An earlier run of the
top on commit da0b071 is given beside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Lines
     - Branches
     - All mutants
     - Control mutants
   * - bsp_top
     - f324424
     - 100% (1,103 of 1,103)
     - 99.817% (545 of 546)
     - 30 of 30
     - 19 of 20 (1 more proved equivalent)
   * - bsp_top
     - da0b071
     - 100% (1,096 of 1,096)
     - 99.816% (542 of 543)
     - 30 of 30
     - 20 of 20 (2 more proved equivalent)
   * - bsp_beamformer
     - f324424
     - 100% (285 of 285)
     - 100% (186 of 186)
     - 29 of 30
     - 19 of 20

Both levels pass their bars (26 of 30, 14 of 20, 90% of lines and
branches). The top's one branch not taken is the test-mode arm of the
reset synchronizer (``rtl/bsp_reset_sync.sv:19``), since the bench runs in
operation alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Analysis
   * - bsp_beamformer
     - 16 (all): ``u_input_stage.sample_data_q[0]`` inverted
     - equal to the design for every input at the top's ports (proofs
       above); no test can catch it
   * - bsp_beamformer
     - 104 (control): ``reset_n_q`` stuck at 1 in the beam load
     - caught by ``tests/mutants/reset_edge_tb.sv`` in capture mode; the
       bench has no capture-mode run yet
   * - bsp_top
     - 96 (control): ``rtl/bf_detector.sv:52``, the value after
       ``run <= 1'b0;`` stuck at 1 in ``u_beamformer_3.u_detector.run``
     - the draw's proof did not finish in its 20 s of CPU, where on
       da0b071 it proved the same mutant equal; partition 3's detector
       then keeps selecting powers after the last beam, but the top reads
       ``pwr_valid`` of partition 0 alone, and the extra values of
       ``pwr_data[3]`` reach the region's input register only at edges
       without ``pw_valid``, so no port can show it

The only RTL change between the two top runs is in
``rtl/top_track_loop.sv`` (the gains taken at one edge), which the mutant
does not reach, so survivor 96 is taken as a proof that ran out of time.

Not checked
-----------

The directed test and the proofs run on RTL. The proofs start every
register at 0, as the draw's own proofs do, and the proof of the input
stage covers that stage alone, with the rest of the partition identical
in both designs. The capture-mode test checks the tracked stream alone.
``make mutants`` took 56 s on 4 threads.
