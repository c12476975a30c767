Integration notes
=================

Markdalen-BSP is delivered as the hardened top ``bsp_top``, which
contains four placed copies of the hardened partition ``bsp_beamformer``.
The chip integrates ``bsp_top`` as a macro on two supplies, VDD and
VDD_ACQ, with a common VSS. Ports, registers and messages are in the
interface manual. Figures below name the run that gave them: r015, the
recorded whole run of both levels, and r016, the release run of version
1.1 (commit 2100e60), both recorded in ``runs/``; r010 is release 1.0's.

Hand-off views
--------------

``make handoff`` collects the views of both levels under
``build/handoff/``, from the databases that the last sign-off run of
each level judged. It stops if the GDS or DEF of a level differs from
the file that its run judged (``scripts/handoff_check.py``), so the views
always belong to a signed layout. The partition's views are needed only to
look inside the top, because the top's GDS contains the partitions.

.. list-table::
   :header-rows: 1

   * - View
     - Path under ``build/handoff/NAME/``
     - Written by
     - Checked against
   * - Layout
     - ``NAME.gds``
     - finish stage, merged with the cells' and memories' GDS by
       ``scripts/stream_gds.py``
     - sign-off drc and lvs of its level; the partition's also by the
       top's lvs and levels checks
   * - Abstract
     - ``NAME.lef``
     - views stage (``flow/views.tcl``, ``flow/top_views.tcl``)
     - the final DEF and GDS of its level (``make handoff``); the
       partition's also by the top's macros check against its GDS
   * - Timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - views stage, one corner a session, from an SDC without
       ``set_driving_cell``
     - the netlist timed with the sign-off run's SPEF in every functional
       mode (the top's by ``make handoff``, the partition's by ``make
       handoff-lib-partition``); the partition's also by the top's corners
       check and by flat timing (``make flat-timing``)
   * - Netlist
     - ``NAME.v``
     - finish stage, without fill cells
     - sign-off equiv (against the RTL), gatesim and lvs
   * - Parasitics
     - ``spef/CORNER.spef``
     - the sign-off run's own extraction, one file a corner
     - the sign-off timing that used them
   * - Constraints, 150 MHz grade
     - ``sdc/NAME_MODE_CORNER.sdc``
     - ``scripts/handoff_sdc.py``: the mode's file and the level's common
       file from ``constraints/``, with the budgets' reference register
       of the sign-off run written in
     - sign-off sdc, constrained and exceptions checks in that mode; the
       sign-off run's slacks and constraints, timed again from the hand-off
       folder (``make handoff``)
   * - Constraints, 135 MHz grade
     - ``sdc_135mhz/NAME_MODE_CORNER.sdc``
     - the same files with ``sdc_period`` preset to 7.407 ns ahead of
       the mode's own; scan shift is the same file in both grades
     - sign-off sdc, constrained and exceptions checks in that mode; the
       sign-off run's slacks and constraints, timed again from the hand-off
       folder (``make handoff``)
   * - Power intent
     - ``NAME.upf``
     - ``upf/``, written by hand
     - not judged by sign-off; the power-off simulation checks the
       behaviour it describes
   * - Static drop
     - ``ir/NAME_ir.txt``, ``ir/NAME_drop.png``
     - ``scripts/drop_map.py`` from the sign-off run's voltage files
     - the sign-off ir check, whose limits the report repeats

The port budgets count from the mean clock arrival at the registers,
which the common constraint file asks of the sign-off command's helper
while it is read. Instead, the hand-off SDC names the register that the
helper chose in the sign-off run, the one whose clock arrives nearest the
mean, as the ``-reference_pin`` of every port delay. That register differs
by corner, so each mode has one file a corner, named after the sign-off
corner of its SPEF. From release 1.4 every file of both grades sets a
maximum transition of 1.0 ns on the design (specification, Transition
bar), which the block meets at every corner; a chip that times the block
at 135 MHz keeps the same bar, since the layout is one. The file ends with ``set_propagated_clock
[all_clocks]``, since the trees are built, and reads no other file and no
variable of the environment.

.. list-table::
   :header-rows: 1

   * - Corner
     - SDC, SPEF
     - Liberty views
     - Kit Liberty (cells, memories)
   * - slow, 1.08 V, 125 C
     - ``sdc/NAME_MODE_slow_1p08V_125C.sdc``, ``spef/slow_1p08V_125C.spef``
     - ``NAME_slow.lib``
     - ``*_slow_1p08V_125C.lib``
   * - typical, 1.20 V, 25 C
     - ``sdc/NAME_MODE_typ_1p20V_25C.sdc``, ``spef/typ_1p20V_25C.spef``
     - ``NAME_typ.lib``
     - ``*_typ_1p20V_25C.lib``
   * - fast, 1.32 V, -40 C
     - ``sdc/NAME_MODE_fast_1p32V_m40C.sdc``, ``spef/fast_1p32V_m40C.spef``
     - ``NAME_fast.lib``
     - cells ``*_fast_1p32V_m40C.lib``, memories ``*_fast_1p32V_m55C.lib``

A session that times a level alone reads the corner's kit Liberty (and,
for the top, the partition's views at that corner), the netlist, the SDC
and then the SPEF, and times with on-chip variation and with recovery and
removal checks on, as sign-off does.

The drop report gives, for each supply, the workload's power on that
supply, the worst static drop in percent and in millivolts, its place and
instance, and the limit, headed by the sign-off run and the digests of the
files that it judged. The map stacks one panel per supply (VDD, VSS,
then VDD_ACQ at the top), 10 um a pixel, coloured from dark blue at no
drop to red at the limit and white above it.

Checked views
-------------

After it writes the folder, ``make handoff`` reads it back as the
chip's tools would, and fails if any of these checks fails. Each check
has a self-test that feeds it a wrong input, which it must fail (``make
handoff-sdc-selftest``, ``make handoff-views-selftest``).

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Tolerance
   * - Constraints, both levels (``make handoff-sdc``)
     - Each mode and corner in a plain OpenSTA session with the hand-off
       netlist, Liberty and SPEF: worst setup and hold slack against the
       sign-off report's ``setup_slack_MODE_CORNER_ns`` and
       ``hold_slack_MODE_CORNER_ns``, the worst slack of each kind of check
       against the report's slack items, and the constraints as the timer
       holds them (``write_sdc``) against those of sign-off's timer
       (``timing/MODE/CORNER/effective.sdc``)
     - 1 ps, plus half the last printed digit of an item; numbers in the
       constraints to a millionth
   * - Abstract, both levels (``make handoff-lef``)
     - The die against the DEF's die area and the GDS's boundary; every
       pin's name, direction, use, layer and shapes against the DEF's pins
       and the pin shapes and labels at the GDS's top; every shape of the
       GDS on each routing layer under that layer's obstructions or pins,
       and on each cut layer under both metals that it joins; no
       obstruction on a layer that the GDS leaves empty, none missing on a
       layer that the DEF routes
     - exact, to the database unit
   * - Liberty views, the top (``make handoff-lib``)
     - Input setup and hold, clock to output and the clock pin's
       ``min_clock_tree_path`` and ``max_clock_tree_path`` against the
       netlist timed with the sign-off run's SPEF, at every corner in
       func and acq_off
     - 1% or 5 ps, whichever is larger

The constraint check uses the timer, netlist, Liberty, SPEF and
constraints that sign-off used, so its figures can differ only by their
printing. The worst difference seen is 0.001 ps, and 1 ps is 0.014% of
the functional period. A wrong reference pin or budget need not move a worst
path, and shows in the comparison of the constraints.

The Liberty check compares each arc at two points of its table: the
least clock slew, data slew and load, and the values nearest 0.1 ns and
20 fF. The netlist is timed at the same slews and loads, with the mode's
SDC less its port delays, drivers and loads, and with every input
delayed 0 from the clock's edge at its port. A setup arc must hold the
data's arrival less the capturing clock's latency plus the register's
setup time, worst over the paths from the port, and a hold arc the
reverse, both with the SDC's derates, because a timer does not derate
check arcs. Clock-to-output arcs and the clock tree paths must hold the
arrival at the output and the clock's latency at the registers (with the
partitions' internal latency) without the derates, because a chip's timer
applies its own to delay arcs. Of an output's arcs the least is taken as
early and the greatest as late. An arc whose port case analysis holds in
one functional mode must be timed in another. Pulse width, minimum period
and pin capacitance are not compared.

Release 1.0's Liberty views failed this check at every corner (r011):
the views stage extracted the wires but did not pass them to timing, so
the views held the gates alone, up to 1.05 ns early on the clock and up
to 6.67 ns early on ``scan_out``. From release 1.1 each corner's view is
timed with the sign-off run's parasitics of that corner, once that run
has judged the final layout (``scripts/view_parasitics.py``), and the
flow's own extraction stands in only before it, as in CI. ``make
signoff`` makes each level's views again after its run, so the top's
sign-off and layout read partition views with their wires.

Clocking
--------

``clk`` enters on the west edge and is the only clock. The block is
signed off at 150 MHz (6.667 ns) in every functional mode and meets the
135 MHz grade (7.407 ns) with the same layout; scan shift runs at 40 ns
in both. A chip that runs the block at 135 MHz times it with the files in
``sdc_135mhz/``, and one at 150 MHz with those in ``sdc/``; every other
view belongs to both grades. The top's tree drives the
partitions' ``clk`` pins and the top's own registers, and is balanced so
that the partitions' internal registers and the top's registers see one
arrival. The partition's clock pin has its internal insertion delay in
its Liberty as ``min_clock_tree_path`` and ``max_clock_tree_path``
(r016, at the smallest input slew, with the wires):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion inside the partition (ns)
   * - slow (1.08 V, 125 C)
     - 0.733 to 0.941
   * - typical (1.20 V, 25 C)
     - 0.471 to 0.599
   * - fast (1.32 V, -40 C)
     - 0.327 to 0.409

In release 1.4 (r026) flat timing on the sign-off parasitics puts the
clock at all 13,697 registers 1.762 to 2.423 ns after the ``clk`` pin, a
spread of 0.661 ns, and sign-off holds every top port register within
0.136 ns of the mean arrival (0.040 ns in the partition). The clock gates'
enables keep +0.821 ns of setup at 150 MHz (+1.561 ns at 135 MHz) and
+0.203 ns of hold at the fast corner. Release 1.3 (r023) had 1.803 to
2.516 ns over 13,665 registers, and release 1.1's figures follow.

Flat timing of the whole hierarchy (``make level-figures``, slow corner,
functional mode, r015) puts the clock at the top's 3,365 registers 1.956
to 2.632 ns after the ``clk`` pin, and at the partitions' 4 x 2,481
registers 1.857 to 2.504 ns, a spread of 0.775 ns over all 13,289. The
top's registers include 1,226 clock gates' registers, which the tree
reaches through the gates. The sign-off run of the top gives 2.40 ns of
insertion delay and 0.48 ns of skew over the top's own registers (r015).
The clock gates' enables have +1.050 ns of setup at the slow corner and
+0.233 ns of hold at the fast corner in the functional modes (``make
flat-timing``, r015's layouts). A chip-level tree sees one sink
at the ``clk`` pin, whose arrival shifts every port budget below by the
same amount.

``rst_n`` and ``acq_pwr_on`` are asynchronous and pass two-stage
synchronizers; they need no timing at the chip level beyond a clean,
glitch-free source. The chip must hold ``scan_en`` and ``test_mode`` low
in operation.

Port timing
-----------

The budgets are counted from the mean clock arrival at the top's port
registers, with a driver of ``sg13g2_buf_2`` strength and a load of
20 fF at each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - func, acq_off, capture (6.667 ns, or 7.407 ns at 135 MHz)
     - shift (40 ns)
   * - ``smp_*``
     - west
     - input at most 3.3 ns after the clock
     - the same
   * - ``trk_*``
     - east
     - output sampled at most 3.7 ns before the next clock
     - the same
   * - ``rpt_*``
     - east
     - 3.0 ns each way
     - the same
   * - ``scan_*``, ``test_mode``
     - west
     - as the sample port (3.3 ns in, 3.7 ns out)
     - the same
   * - ``acq_clamp``
     - west
     - output, 3.7 ns
     - the same
   * - ``rst_n``, ``acq_pwr_on``
     - west
     - asynchronous, bound by a maximum delay to the synchronizer
     - the same

Sign-off holds every port register within 2% of the period, or 300 ps,
of the mean arrival (r015: port skew 0.290 ns at the top, against 0.5 ns
with macros).

Supplies and taps
-----------------

VDD and VDD_ACQ are both 1.2 V. The taps are TopMetal2 pins 10 um long
at the die edge (x is the strap's centre line, y the die edge; the die is
4067.52 x 2063.88 um):

.. list-table::
   :header-rows: 1

   * - Supply
     - North edge (y = 2063.88 um)
     - South edge (y = 0)
   * - VDD
     - x = 631.24, 1722.76, 2781.16 um
     - x = 706.84, 2100.76, 3359.32 um
   * - VSS
     - x = 669.04, 2062.96, 3397.12 um
     - x = 669.04, 2062.96, 3397.12 um
   * - VDD_ACQ
     - x = 3359.32, 3510.52, 3737.32, 3888.52 um
     - none

The requirement is a static drop within 2% at 1.25 times the workload's
power, that is 1.6% at the workload's own power, shared as 0.5% inside
each partition and 1.1% in the top. The sign-off runs take the taps as
ideal sources, so any drop in the chip's grid ahead of the taps adds to
these figures.

.. list-table::
   :header-rows: 1

   * - Level and supply
     - Power (mW)
     - Worst drop
     - Limit
     - Run
   * - partition, VDD and VSS
     - 19.9
     - 0.064%, 0.069%
     - 0.5%
     - r016
   * - top, VDD
     - 89.8 (with the partitions)
     - 0.60%
     - 1.1%
     - r016
   * - top, VSS
     - 92.5 (with the partitions)
     - 0.45%
     - 1.1%
     - r016
   * - top, VDD_ACQ
     - 2.7
     - 0.074%
     - 1.1%
     - r016

The top's figures count the partitions' current, which enters the top's
grid at their TopMetal1 pins, so a partition's worst point and the top's
worst point add to at most 0.069% + 0.60% = 0.67% against 1.6%. Each tap
takes about 13 mA of its net; the chip's connection to a tap must carry
that current with its own drop inside the chip's budget.

Power-off and power-up
----------------------

The acquisition region in the north-east corner is the only switched
domain. Its outputs pass AND clamps (``bsp_clamp``, on VDD at the
region's west boundary), which hold every region output at 0 while
engaged. Scan test must run with VDD_ACQ on, because test mode releases
the clamps.

1. The board lowers ``acq_pwr_on``.
2. At one edge the region's clock stops and the clamps engage together.
   ``acq_clamp`` rises at the next edge, at most three edges after the
   synchronizer's output falls (five cycles after ``acq_pwr_on`` falls).
3. The board may remove VDD_ACQ only while ``acq_clamp`` is high.
4. To power up, the board restores VDD_ACQ and then raises
   ``acq_pwr_on``.
5. The region's clock runs with its synchronous reset held for 16 edges,
   the clamps release, and ``acq_clamp`` falls. Nothing in the region is
   retained; it integrates from the next frame start.

Each clamp stands at the region's west boundary and drives top logic on
VDD, except the clamp of the region's scan outputs, which drives two
ports on the west edge across the die. That clamp gets an
``sg13g2_buf_4`` beside it, and the transition repair buffers the rest of
the way.

.. list-table::
   :header-rows: 1

   * - Clamped outputs
     - Driven into
   * - ``pk_req``, ``pk_valid``, ``pk_data[31:0]``, ``pk_last``
     - the report arbiter (``u_report``)
   * - ``ho_valid``, ``ho_step[2:0]``, ``ho_beam[5:0]``
     - the steering unit (``u_steering``)
   * - ``peak_drops[7:0]``, ``frames[7:0]``
     - the status word of the configuration unit (``u_config``)
   * - ``scan_out[7:6]``
     - the ports, through a buffer beside the clamp

Tracking runs on VDD throughout. The power-off simulation
(``make power-off-sim``) runs the final top netlist with every output of
the region's cells unknown while VDD_ACQ is off, at four points of the
region's work (mid-integration, mid-search and mid-report, each with the
earliest power-up, after one long board-style cycle), and finds all
12,524 always-on registers and 140 output bits known at every edge, all
46 tracked samples at 17 cycles of latency and equal to the model's, and
a handover after each power-up (r015). It forces 6,260 output nets of the
region's cells to unknown while the supply is off, scrambles its
registers, memories and 55 clock gates, and follows the region's scan
outputs at every edge: at 0 while the clamps are engaged, and equal to
their chains' last registers once released.

Test
----

The design is full scan. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted at 25 MHz with ``scan_en`` and ``test_mode``
high; capture runs with ``scan_en`` low and ``test_mode`` high at the
functional period. In test mode ``rst_n`` drives the resets directly.
Chain lengths from ``make scan-shift-top`` on the final netlist (r015):

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Flops
   * - 0 to 3
     - the four chains of partition ``i`` (619, 619, 619 and 620 flops), then
       top registers on VDD
     - 2913, 2914, 2913, 2913
   * - 4, 5
     - top registers on VDD
     - 435, 436
   * - 6, 7
     - registers of the acquisition region
     - 373, 374

A full load takes 2914 shift cycles, 116.6 us at 25 MHz.

Fill and density
----------------

Neither level carries metal or Activ fill, and the GDS holds no fill
shapes. Metal and Activ density are met by the chip's fill, which the
chip team runs over the whole die with the kit's fill script, after the
block is placed; the block reserves no fill keep-out. The block's own
sign-off runs the kit's main design rules at every run and its extra
rules once a release (``make drc-extra``), both without the density
rules, which only mean something after fill.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for changes after tape-out
(specification, Spare cells). They are named ``spare_*``, so that a
netlist or a database query finds them, and sit in clusters whose inputs
are tied low to tie cells of their own cluster and whose outputs are
open. The region's spares stand inside its fence on VDD_ACQ. Spare flops
are on no scan chain and are held in reset. The chip's netlist checks
see them as cells that drive nothing. A change uses them by the
procedure of the specification's Changes after routing: the block is
rebuilt from its release commit, a change script rewires spares on that
database, and only the layers above the cells change. The hand-off views
of a metal-only release keep the pins, outline and abstract of its base.

What is open
------------

In release 1.4 (run r026) the top's own cells are over their ceiling of
408,000 um2 (422,156 um2), which the pending list holds; nothing else is
open in the sign-off of either level. Nothing was open in releases 1.2,
1.2.1 and 1.3 (runs r018, r020 and r023). The checks that sign-off does not make, and that
were not run, are listed in the README.
