r021: budget and first layouts of the 150 MHz grade
===================================================

Release 1.2.1's layouts (commit 37fe020, run r020) were timed at 6.667 ns
on their sign-off parasitics with ``flow/budget.tcl`` and the failing
paths grouped by ``scripts/grade_budget.py`` (``runs/r021_budget.txt``,
generated). The same script at 7.407 ns gives the sign-off run's own
worst slacks (+0.576 ns partition, +0.513 ns top), so the timer and its
loading agree with sign-off.

At 6.667 ns 16 partition endpoints and 106 top endpoints failed, 170 in
flat timing (106 + 4 x 16). Every group was set by logic depth, with
under 0.1 ns of wire on any path, since release 1.2's timing ECO had
buffered the long nets:

.. code-block:: text

   logic depth    92 worst -0.227  u_acq.u_integrator.bank -> u_acq.u_search.entry[]: 41 stages, data 6.29 ns
   logic depth     5 worst -0.187  u_track_loop.phase[] -> u_track_loop.product[]: 37 stages, data 6.22 ns
   logic depth     3 worst -0.129  u_steering.active[] -> u_receiver.row_steer_el[]: 33 stages, data 5.98 ns
   logic depth     2 worst -0.040  u_acq.u_integrator.shift[] -> u_acq.g_bank[].u_sram.u_macro: 34 stages
   logic depth     5 worst -0.164  u_weight_gen.stage_index[][] -> u_weight_gen.write_data_1[]: 34 stages (partition)
   logic depth     1 worst -0.112  u_input_stage.operand[] -> g_unit[].u_mac_unit.product_q[]: 28 stages (partition)

The output ports kept +0.392 ns and the inputs +0.637 ns, and the top's
memory read +0.022 ns. The specification's section Path budgets of the
two grades gives each class with its budget and fix.

First cut
---------

Commit b267929 changed the RTL at the five causes above (a table register
in the weight generator, a candidate register ahead of the peak ranking,
registered operand selects in the loop filter, scan step slopes kept in
registers beside the scan registers, powers shifted as they are taken).
The locked bench passed with a latency of 17 cycles and new weights in
use by the second vector. Sign-off of its layouts (not a recorded run):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, fast
     - Flow's setup at finish
   * - bsp_beamformer
     - +0.361 ns
     - +0.064 ns
     - +0.387 ns
   * - bsp_top
     - +0.005 ns (``u_receiver.in_data`` to ``row_data``)
     - +0.048 ns
     - +0.291 ns

The top's worst paths now ran from the receiver's input and the steering
to the row registers 2,000 to 3,000 um west, with 0.37 to 0.49 ns of
wire, and the flow had read them 0.29 ns lighter than sign-off. Record
r022 finds the cause in the flow's extraction (via resistance a tenth of
sign-off's, capacitance nominal at every corner). With ``flow/extract.tcl``
and the top's ECO margin lowered from 0.35 to 0.05 ns, the second layout
(commit 2dbf949) read +0.087 ns in the flow and +0.137 ns at sign-off,
hold +0.091 ns, so the flow now errs on the safe side there.

The partition failed sign-off's antenna check on one address net of a
weight memory (ratio 238.6 against 200 on Metal4), which the router's
own check read as met in both layouts, and a repair margin of 40% did not
change. Sign-off counts the memory pin's own metal. The route stage now
puts a diode beside each memory input that logic drives (104 of them);
a trial build passed sign-off's antenna and routing checks with it.

Not run here: the whole sign-off of the first cut (stopped after slack,
at drc and lvs, once the correlation was found).
