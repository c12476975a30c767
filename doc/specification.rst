Markdalen-BSP specification
===========================

Markdalen-BSP is the beam-space acquisition and tracking processor of the
flat-panel satcom terminal ASIC. It receives 32 subarray channels of 8-bit
complex samples from the channelizer, forms a grid of 8 x 8 beams,
integrates beam powers while the grid is stepped through an acquisition
scan, reports the strongest beams, and then tracks the target with a
monopulse loop that steers the grid. It is built in IHP SG13G2 at
135 MHz in two levels: the partition ``bsp_beamformer``, hardened once and
placed four times, and the top ``bsp_top``, which holds the partitions,
its own logic on VDD and the acquisition region on the switched supply
VDD_ACQ. The ports, registers and messages are given in the interface
manual (Markdalen-BSP interface).


Data flow
---------

A vector is the 32 channel samples of one snapshot. Samples arrive
channel-serial on the west edge, at most one every ``SL = 16/U`` cycles,
where ``U`` is ``MAC_UNITS`` in the package ``bsp_pkg``. Configuration
words share the port. A vector takes ``32 * SL = 512/U`` cycles at full
rate, 256 as built.

The top registers each word at its west pins, checks the vector's
framing, takes configuration words into its register file, and sends
sample words to the four partitions through one distribution register for
each partition row. Partition ``p`` forms the 16 beams of quadrant ``p``
of the grid (0 north-west, 1 north-east, 2 south-west, 3 south-east). In
a partition each sample is held for ``SL`` cycles. In slot ``s`` of that
time MAC unit ``u`` multiplies it by the weight of beam ``u * SL + s`` and
accumulates. After channel 31 the partition sends ``U`` beams per cycle,
one slot per cycle, and copies them into a holding register, from which
the detector squares one beam every ``32/U`` cycles, so that the 16
powers leave evenly spread over the next vector.

Beams travel east along the strips to the tracking unit, which captures
the four beams of the 2 x 2 cluster at ``ORIGIN`` and forms the sum and
the two differences. They leave on the east edge as the tracked stream.
Powers go to the acquisition region, which integrates them per scan
step in one of two ping-pong banks and searches each finished frame for
the four strongest beams.

Each search's report waits in the region for the report FIFO's grant. A
report that the FIFO drops for want of room, and a report that the next
search replaces before its grant, are both counted in the region's count
of dropped peak reports. While the region stays on, the frames searched
therefore equal the reports delivered plus the reports dropped, until the
count saturates.

Steering
~~~~~~~~

Each partition holds its weights in two pages, one active and one
shadow, split over two two-port memories. A steering update makes the
weight generator rebuild the shadow page from the grid's centre slopes,
the spacing between beams, the partition's quadrant and the channel
taper. The top swaps the new page in with the first word of a vector, in
all four partitions at once, so that every vector is formed with exactly
one page and the top knows which.

In scan, the steering control issues the steps of a frame, one page per
step, and tags each page with its step. In track, the loop filter
advances once on the first vector formed with each new track page and
issues the next steering. The region's search hands the cluster origin
and the steering of the strongest beam over to track when its power
exceeds the threshold.


Pipeline and latency
--------------------

Every partition port is registered on both sides, so that each level
closes timing alone. Edges are counted from ``t0``, the edge at which the
top's input register captures a vector's last channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - Sample input register at the west pins
     - top
   * - 1
     - Row distribution register
     - top
   * - 2
     - Partition input register, and the weight address of slot 0
     - partition
   * - 3
     - Port B of the weight memories clocked with the slot 0 address
     - partition
   * - 4 + s
     - Weight capture of slot ``s``; at ``s = 0`` the sample enters the MAC operand register
     - partition
   * - 5 + s
     - Product of slot ``s`` (``s`` = 0 to ``SL - 1``)
     - partition
   * - 6 + s
     - Accumulator of slot ``s``
     - partition
   * - 7 + s
     - Beam output register of slot ``s``
     - partition
   * - 8 + s
     - Beam repeater register of slot ``s``
     - top
   * - 9 + s
     - Cluster capture of a beam in slot ``s``
     - top
   * - 9 + SL
     - Tracked-sample output register at the east pins
     - top

The last beam output register is loaded at ``6 + SL`` and the tracked
sample leaves at ``9 + SL``: 17 cycles at U = 2 against the 19 allowed
(``11 + 16/U``), and 13 against 15 at U = 4. The sum and differences are
formed between the last cluster capture and the output register. The two
spare cycles are kept for a second multiplier stage or a further
repeater, should placement need one, and the testbench measures the
latency of every vector.

The weight read starts from the registered sample word, because
configuration words make the arrival of the next sample unpredictable,
so no fixed-cadence prefetch would be correct. The MAC operand register
holds a sample for its ``SL`` slots while the next one already waits in
the input register.

Weight read margin
~~~~~~~~~~~~~~~~~~

The read data of port B is captured in a register at the memory's pins
with no logic before it. At the slow corner the memory's clock-to-output
is 5.25 to 5.55 ns by its Liberty view. Of the 7.407 ns period,
0.22 ns of uncertainty, a 5% derate on the read (0.28 ns) and a setup of
about 0.1 ns leave about 1.2 ns for the capture register's clock skew
and the wire. The memories' clock pins must therefore not arrive later
than the capture registers' clock at the slow corner, where the read's
setup is signed off.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Level
     - Size (um)
     - Use
   * - 2 per partition, 8 in all
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - partition
     - 702.83 x 136.97
     - Weight pages
   * - 2
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - top, VDD_ACQ
     - 784.48 x 118.78
     - Integration banks

A page holds 16 beams x 32 channels = 512 weights of 16 bits. The active
and shadow pages together fill both weight memories (2 x 256 words of 32
bits). The address bit 7 is the page. Port B reads the active page, one
word every two cycles at U = 2 (one per cycle at U = 4), and port A
writes the shadow page, two words per cycle across the two memories, so
that a rebuild writes 512 weights in 128 cycles. The two ports always
differ in the page bit and never meet on one address. ``A_DLY`` and
``B_DLY`` are tied to 1 and the BIST inputs are tied inactive. The memory
maps are given in the interface manual, section Weights.

A bank of the acquisition region holds 8 steps x 2 partition pairs x 16
beams = 256 words of two 32-bit sums. Four powers arrive together every
``32/U`` cycles and cost two read-modify-writes, so the single port is
busy at most half the time. The peak search reads at most ``32 * S``
words in ``32 * S`` cycles and ends ``32 * S + 11`` edges after it starts.
Frames complete at least 256 edges apart (one vector at U = 2 and two at
U = 4 at the least dwell), so a one-step frame can complete during an
eight-step frame's search. The banks swap at every completion, which
comes after the running search's last read, and the new frame's search
waits until the running one has ended and its result has been taken. The
search's read data is selected by the bank that the read went to, two
edges earlier, since the swap can fall between a read and its data.

Every memory and synchronizer, and the region's clock gate, sits behind a
wrapper module. The clock gates that synthesis inserts are plain cells.


Page protocol and the weight-update bound
-----------------------------------------

The page protocol has three rules. A rebuild writes only the shadow page,
and ``wgt_ready`` stays high from the rebuild's end until its swap takes
effect. A steering update that arrives during a rebuild, or while a
finished page waits for its swap, is held, and only the newest held
update starts, at the edge at which the swap takes effect. The swap
travels with ``smp_first`` of the vector that is to use the new page, so
the top and all four partitions switch on the same word.

The steering events are timed as follows (top edges).

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Loop filter update of vector ``n`` leaves the distribution register
     - ``t0(n) + 60 + 16/U`` (``t0(n) + 68`` as built)
   * - Partition input register captures it
     - ``+ 1``
   * - Rebuild starts
     - ``+ 2``
   * - ``wgt_ready`` rises at the partition
     - ``+ 133``
   * - The top sees ``wgt_ready``
     - ``+ 134``
   * - Swap with the next forwarded ``smp_first``
     - first vector whose channel 0 leaves the distribution register after that
   * - A scan step's successor is issued
     - one edge after its swap leaves the distribution register
   * - A command written to ``CTRL`` is issued
     - one edge after the data word leaves the distribution register
   * - A handover's track page is issued
     - ``t0 + 32 + 15 * 32/U + 32 * S`` of the frame's last vector
       (``t0 + 272 + 32 * S`` as built), or two edges after the end of a
       search that waited for the one before it
   * - The region receives the powers of beam ``k``
     - ``t0 + 14 + k * 32/U`` (``t0 + 14 + 16k`` as built)

The loop filter update is issued 51 edges after the vector's tracked
sample. A command, or a handover that is not ignored, at any edge after
the vector's track page was issued, up to ``t0 + 60 + 16/U``, the
update's own edge, cancels the loop filter update of that vector, and a
scan step advances the scan only if it is the step issued last. Each page
carries a flag that its issue sets and a later command or handover
clears, and only a page with the flag set arms the filter.

At U = 2 and full rate, vector ``n + 1`` starts at ``t0 + 8`` and each
further vector 256 cycles later. In steady tracking the update of vector
``n`` starts its rebuild at ``t0 + 70``, is seen ready at ``t0 + 202``
and is swapped in with vector ``n + 2``, whose channel 0 leaves the
distribution register at ``t0 + 265``.

At U = 4 vectors are 128 cycles apart and the update is issued at
``t0 + 64``. Steady tracking sees it ready at ``t0 + 198`` and swaps it
in with vector ``n + 3`` (channel 0 at ``t0 + 261``).

Steady tracking is also the worst case. Only a command or a handover can
issue a page between vector ``n``'s page and its update, and either one
cancels the update, so when an update is issued no other page is being
rebuilt or waits for its swap. Vectors slower than full rate only lower
the count. New weights are therefore in use by the second vector after
the one that produced the error at U = 2 and by the third at U = 4,
within the six that are required.

Loop filter gains
~~~~~~~~~~~~~~~~~

The filter advances once per applied page, so the loop sees one update
of delay whatever the number of vectors between pages. Near lock the
azimuth error of the discriminator is ``e = g * x``, where ``x`` is the
azimuth offset of the target from the cluster's centre in slope units and
``g`` is the discriminator slope. With ``a = KP * g / 2**15`` and
``b = KI * g / 2**15`` the loop is

.. code-block:: text

   x(m+1) = x(m) - a * x(m) - i(m+1),   i(m+1) = i(m) + b * x(m)

whose characteristic polynomial ``z**2 - (2 - a - b) * z + (1 - a)`` has
both roots inside the unit circle when ``0 < b``, ``0 < a < 2`` and
``2a + b < 4``.

The slope ``g`` was measured with the reference model's own arithmetic,
for a plane-wave target near the cluster centre, the reset spacings
(0x2000 and 0x4000), a uniform taper and ``ORIGIN`` (3, 3), by a straight
line fitted over offsets of +/-1024 slope units. It agrees with the
unquantized array response within 0.5%.

.. list-table::
   :header-rows: 1

   * - Axis
     - ``g`` (Q15 error per slope unit)
   * - Azimuth
     - 7.9
   * - Elevation
     - 3.8

Both axes share ``KP`` and ``KI``, so the azimuth slope bounds the gains:
the loop is stable for ``0 < KP < 8270`` and ``0 < KI < 16540 - 2 * KP``.
The recommended gains are ``KP = 4096`` and ``KI = 1024``. In azimuth
(``a = 0.99``, ``b = 0.25``) the roots are 0.75 and 0.02, with no
overshoot. In elevation (``a = 0.48``, ``b = 0.12``) they are a complex
pair of magnitude 0.73 with a damping ratio of about 0.8. The loop stays
stable until the slope grows to about 1.8 times its measured value, which
leaves room for a tapered array or a wider beam spacing, both of which
steepen the discriminator. At lock the sum's magnitude is about 0.42 of a
single beam at its own direction, since each beam is half a spacing off
the target, and the four beams add in phase.

With ``I = t0 + 60 + SL`` the issue edge of an update, the filter forms
its four gain products at edges ``I - 8`` to ``I - 5`` from copies of
``KP`` and ``KI`` that it takes together at edge ``I - 9`` (``t0 + 59`` as
built). A gain write that takes effect at ``I - 10`` or earlier is used by
the update issued at ``I``, and a write that takes effect from ``I - 9``
on is first used by the next update. An update therefore never mixes an
old and a new gain, whether between ``KP`` and ``KI`` or between the two
axes.


Clocking
--------

There is one clock, ``clk``. The block is built for two speed grades:
150 MHz (6.667 ns), at which it is signed off, and the base grade of
135 MHz (7.407 ns), which the same layout meets with the period's
difference to spare. Scan shift runs at 40 ns (25 MHz) in both. The
acquisition region's clock is
``clk`` through an always-on clock gate (``sg13g2_slgcp_1``) placed at
the region's boundary, whose enable comes from the power controller and
whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - VDD_ACQ
     - Period
   * - func
     - 0
     - 0
     - on
     - 6.667 ns
   * - acq_off
     - 0
     - 0
     - off, outputs clamped
     - 6.667 ns
   * - shift
     - 1
     - 1
     - on
     - 40 ns
   * - capture
     - 0
     - 1
     - on
     - 6.667 ns

func times every path of both supplies in operation. acq_off holds the
clamps' enables and the region's clock gate closed by case analysis, so
it times the always-on logic alone with the region stopped, and the
paths through the clamps at their held value. shift times the scan
chains at 40 ns, and capture the functional paths with ``test_mode``
set, where the resets come from the pin.

The partition has the modes func, shift and capture. Setup uncertainty is
0.22 ns and hold uncertainty 50 ps in every mode. Setup is signed off at
slow_1p08V_125C, hold at slow_1p08V_125C and fast_1p32V_m40C, all with a
5% derate on cells and nets. Port budgets count from the mean clock
arrival at the registers. Each top port is driven by ``sg13g2_buf_2`` and
loaded with 20 fF, which is the integration assumption.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``smp_*``
     - input delay 3.3 ns
   * - ``trk_*``
     - output delay 3.7 ns
   * - ``rpt_*``
     - input and output delay 3.0 ns

``acq_pwr_on`` and ``rst_n`` are asynchronous and reach only their
synchronizers. ``part_id`` is tied at the top and is static.

Path budgets of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path at the slow corner has the period less
0.22 ns of uncertainty and about 0.35 ns of setup for its data, from
the launching clock pin: 6.84 ns at 135 MHz and 6.10 ns at 150 MHz. A
gate takes 0.15 to 0.25 ns there, so about 30 stages fit at 150 MHz
against 34 at 135 MHz. Launch and capture clocks differ by 0.05 to
0.3 ns, which the reconvergence credit partly returns.

Release 1.2.1's layouts were timed at both clocks on their sign-off
parasitics (record r021, scripts/grade_budget.py). Every failing path
at 6.667 ns was set by logic depth. Wires add under 0.1 ns to any of
them, since the timing ECO had already buffered the long nets.

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst path in release 1.2.1
     - Data path
     - Slack at 7.407 ns
     - Slack at 6.667 ns
     - Release 1.3
   * - Logic depth, top
     - integrator bank select into the peak search's entries, 41 stages
     - 6.29 ns
     - +0.513 ns
     - -0.227 ns
     - candidate register after the bank select
   * - Logic depth, top
     - loop filter phase into the shared multiplier's product, 37 stages
     - 6.22 ns
     - +0.553 ns
     - -0.187 ns
     - operand selects registered from the next phase
   * - Logic depth and wire, top
     - steering's active page into the row registers 2,000 to 3,000 um
       west, 33 stages
     - 5.98 ns
     - +0.611 ns
     - -0.129 ns
     - the next step's index kept beside the active page, no compare
       or increment on the way
   * - Logic depth, top
     - integrator shift and sum into the bank's write data, 34 stages
     - 7.30 ns to the memory's pin
     - +0.700 ns
     - -0.040 ns
     - powers shifted as they are taken
   * - Logic depth, partition
     - weight generator's table index through table, taper and rounding,
       34 stages
     - 6.26 ns
     - +0.576 ns
     - -0.164 ns
     - table register, one more rebuild edge
   * - Logic depth, partition
     - MAC operand into the complex product, 28 stages
     - 6.12 ns
     - +0.628 ns
     - -0.112 ns
     - synthesis and repair at 6.667 ns
   * - Memory read, top
     - bank memory to its read register, 6 stages
     - 6.08 ns
     - +0.762 ns
     - +0.022 ns
     - memory clocked no later than its read register
   * - Memory read, partition
     - weight memory to its read register, 2 stages
     - 5.91 ns
     - +1.03 ns
     - +0.290 ns
     - unchanged
   * - Output ports
     - ``trk_data`` from its register, 7 stages
     - 2.06 ns
     - +1.132 ns
     - +0.392 ns
     - unchanged
   * - Input ports
     - ``acq_pwr_on`` into its synchronizer (half a period)
     - 0.12 ns
     - +1.007 ns
     - +0.637 ns
     - unchanged

Release 1.3's layouts keep +0.367 ns (partition) and +0.134 ns (top) of
setup at 6.667 ns at sign-off, and +1.107 and +0.754 ns at 7.407 ns by
the router's timer on the same parasitics (``make grade-budget``, record
r023). The top's worst paths are then the tracking unit's partition
select into its repeater rows (9 stages driving long wires, +0.134 ns),
the bank memories' reads (+0.143 ns) and the loop filter's multiplier
(+0.177 ns).

From release 1.4 each memory's read registers are placed at its output
pins once the logic has its first places, and fixed there once legal
(``flow/guides.tcl``), so that the read's wire and buffer take about
0.05 ns. The partition's weight read went from +0.367 to +0.599 ns at
6.667 ns (+1.107 to +1.339 ns at 7.407 ns), with every read register
within 30 um of its pin (record r026). From release 1.4.1 the top's 128
stand within 22 um of theirs as well, and the bank read went from +0.111
to +0.637 ns at 6.667 ns (+0.851 to +1.377 ns at 7.407 ns, record
r028).

The memory read leaves the least room. The memory's clock-to-output of
5.25 to 5.55 ns with its 5% derate, the setup and the uncertainty leave
about 0.5 ns of the 6.667 ns period for wire and for the memory's clock
arriving after its read register's (1.2 ns at 7.407 ns). The output
ports have 6.667 - 3.7 - 0.22 = 2.75 ns from the mean clock arrival for
the launching register's offset, its clock-to-output, the wire to the
east edge and the port's buffer, against 3.49 ns at 135 MHz. Hold does
not depend on the period and keeps the margins of the hold repair
(30 ps in the flow).

Long paths
~~~~~~~~~~

About 800 of the top's register-to-register paths join registers that
stand over 1,500 um apart (``make path-census`` lists them by the units
of their start and end). Each group is long by the floorplan, since one
end sits beside the pins or partitions that it serves and the other
beside its own.

.. list-table::
   :header-rows: 1

   * - Start and end
     - Where they stand
     - Why
   * - steering into the receiver's row registers
     - steering in the east strip beside the register file and the loop
       filter; row registers at the west ends of the north and south
       strips
     - the rows must sit over the west partitions' steering pins, and the
       steering reads the register file, the loop filter and the
       region's handover, all in the east
   * - receiver into the register file, the clock gates, the report
       arbiter and the loop filter
     - the receiver's input and header registers in the west column; the
       others in the east strip
     - the receiver takes the sample pins on the west edge, and its
       configuration words and header fields go to units that serve the
       east pins and the region
   * - the loop filter and the register file into the row registers
     - east strip; west ends of the strips
     - as for the steering
   * - the receiver's input register into its row registers
     - west column; west ends of the strips
     - the rows stand over the partitions' pins, up to 700 um north or
       south of the sample pins
   * - the row registers into the east partitions' pins
     - west ends of the strips; the pins of partitions 1 and 3
     - one row register serves both partitions of its strip
   * - the partitions' beam and weight-ready outputs into the tracking
       unit and the steering
     - partition pins on the strips; east strip
     - each beam and weight-ready bit goes from its partition to the
       east strip once, through a repeater register where the budget
       asks for one (see Floorplan)
   * - the feed's legs
     - see Region feed
     - the partitions' power pins lie up to 3.3 mm from the fence
   * - the steering's own registers, and the register file into the
       tracking unit's partition select
     - along the east strip, 1.5 to 1.7 mm apart
     - the steering's cells spread between the units that it reads, and
       the partition select stands with the beam repeaters on the strips
   * - the power-on synchronizer into the power controller, and the
       partition reset register into partition 2
     - west column beside ``acq_pwr_on`` and ``rst_n``; the controller
       beside the fence, the register beside the other partitions
     - the synchronizers stand at their pins for their input bound
       (see Clocking)

Every group meets both grades at sign-off. The receiver's paths into the
register file and the report arbiter and the steering's into the row
registers leave the least, 0.11 to 0.13 ns at 6.667 ns (record r029).
The steering's path is about 30 logic stages from the steering's state
through the issue select and the slope adders (4.1 ns at the slow
corner) and then 2 to 3.5 mm of wire to the row register. In release
1.4.1 the wire took 3.5 ns through six ``sg13g2_buf_1`` that the
recoveries had sized down on estimates that read Metal5 at half its
load. With the estimates from the extraction rules the repeaters keep
their size, and the wire takes 1.3 ns through a buffer and two
``sg13g2_inv_4``. The logic depth is release 1.4's RTL, and moving the
steering west would put the same wire on its paths from the register
file and the loop filter instead.

Transition bar
~~~~~~~~~~~~~~

Every data net is held to a transition of 1.0 ns at every corner, in
every mode, at both levels (``set_max_transition`` in each level's
common constraint file, which every mode reads, and in the hand-off's
files of both grades). The bar is 15% of the 150 MHz period. The
kit's cells allow 2.5 ns, the end of their delay tables, and the
memories 1.0 ns on most pins. A gate that drives its net that slowly
spends most of a stage's budget on one edge: in release 1.3 an
``sg13g2_inv_1`` driving 195 fF switched at 1.17 ns and took 1.52 ns,
a quarter of the period, where a buffered net of the same length takes
under 0.4 ns. Slow edges also make the receiving cell's delay depend
on the edge's shape, which the tables model least well at their end,
and leave the receiver longer in its switching region for crosstalk.

The 135 MHz grade could allow 1.11 ns by the same share, but it is the
same layout, so its hand-off files keep 1.0 ns. Clock nets are held far
tighter by the tree (150 ps at the typical corner, the sign-off
command's clock check).

The flow repairs transitions against the bar at placement, by buffering
the net or sizing its driver. At the top the repair after each area
recovery and in the timing ECO keeps a tenth of the bar in hand, so that
no data net ends over 0.9 ns (see Area recovery). Timing repair, area
recovery and hold repair hold the bar, so none of them takes a net over
it. In the partition the repairs after the tree, on global routes and
in the ECO (3% in hand) hold the bar itself, and no net there reads over
0.8 ns at sign-off.

The bar costs area where release 1.3 drove long wires from small gates.
Release 1.3's flow and RTL with the bar alone placed 412,038 um2 at the
top and 310,950 um2 in the partition, against 403,274 and 308,178
without it (record r025).

Clock gating
~~~~~~~~~~~~

Registers that hold their value on a shared enable are clocked through an
integrated clock gate (``sg13g2_slgcp_1``) in place of a hold multiplexer.
Synthesis inserts the gates, one for each group of at least
``CLOCK_GATE_MIN_BITS`` registers that share an enable, at most eight
registers behind a gate (the kit's fanout limit). The layout ties every
gate's test enable to ``scan_en``, so that shift clocks every register
and capture uses the functional enables. Synthesis groups registers by
their enable alone, so after the first placement the layout deals an
enable's registers out again by place wherever one of its gates would
clock registers more than 400 um apart (``CLOCK_GATE_SPAN``, half
perimeter), and adds a gate where a part still spans more. Each gate then
starts at the middle of its registers, and the clock tree is built
through the gates. The tree behind a gate clocks the gate ahead of its
registers by that tree's delay, so the gate's enable must arrive before
the gate's own edge, which the gating check at the gate covers. An
enable that comes by a partition port has that much less than the port's
budget. A gate whose
registers all lie in the acquisition region is a cell of the region, on
VDD_ACQ, behind the region's own always-on gate. Such a gate keeps
nothing: while VDD_ACQ is off and until the region's clock starts, its
clock input is low, so its latch follows its enable and its output stays
low, and the region's reset opens the gates of every register that it
resets.

Each MAC unit writes the accumulator of slot ``s`` only in slot ``s``, so
that one slot's 44 registers a unit are clocked in each cycle of a vector
in place of the whole ring. The enable of slot ``s`` is shared by the MAC
units, and the slot's registers are split over gates of at most eight.
The beam output register reads the accumulator of the slot that it
loads.

The top's registers are reset asynchronously from the synchronized
reset. Synthesis gives no gate to a register whose clear is under a
timing exception, so the constraints give synthesis the asynchronous
inputs' half-period bound as an input delay in place of the exception.
A gated register with an asynchronous reset is cleared whether its clock
runs or not.

Least gated group
^^^^^^^^^^^^^^^^^

The least group that a gate pays for follows from the typical Liberty
(``scripts/gate_breakeven.py``). In every clock the gate costs the
internal energy of its clock pin, the
charge of that pin and its wire, and its leakage, and in every clock that
it passes it adds the internal energy of its output. In every clock in
which the group is held, each register saves the internal energy of its
clock pin and the charge of its pin and wire, and in every clock it saves
the leakage of the hold multiplexer that the gate removes. With ``h`` the
share of clocks in which the group is held and ``T`` the period, a group
of ``N`` registers saves power when

.. code-block:: text

   N (h E_reg + P_hold T) > E_gate + (1 - h) E_out + P_gate T

The figures are those of the typical Liberty (1.2 V, 25 C) at 135 MHz,
with a clock slew of 0.08 ns at every clock pin and 12 um of clock wire
per sink (1.74 fF at the platform's clock wire capacitance), as in the
leaf nets of the released partition. Every register is a scan flop
(``sg13g2_sdfrbp_1``), held with ``D`` equal to ``Q`` and ``SCE`` low.
The result is given for a group held half of the time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Per clock
   * - Gate clock pin, internal energy (``E_gate``)
     - 14.67 fJ
   * - Gate clock pin and wire, 4.98 + 1.74 fF at 1.2 V (``E_gate``)
     - 9.67 fJ
   * - Gate leakage, 415.6 pW (``P_gate T``)
     - 3.08 fJ
   * - Gate output, internal energy at 3 to 32 sinks (``E_out``)
     - 14.6 fJ
   * - Register clock pin, internal energy while held (``E_reg``)
     - 21.15 fJ
   * - Register clock pin and wire, 2.94 + 1.74 fF at 1.2 V (``E_reg``)
     - 6.73 fJ
   * - Hold cell leakage, ``sg13g2_a22oi_1`` or ``sg13g2_mux2_1`` (``P_hold T``)
     - 1.03 or 1.83 fJ
   * - Break-even at ``h`` = 0.5
     - 2.32 or 2.20 registers
   * - Least group at ``h`` = 0.5
     - 3 registers

The least group grows as the held share falls: 2 registers at ``h``
from 0.6 to 0.9, 3 at 0.4 and 0.5, 5 (4 with ``sg13g2_mux2_1``) at
0.3, 6 at 0.2 and 11 (9) at 0.1. The gate's 30.8 um2 equals the
``sg13g2_a22oi_1`` hold cells of 3 registers or the ``sg13g2_mux2_1``
cells of 2, so a group of 3 also takes no more area. One gate drives at
most 300 fF, which is 64 registers at 4.68 fF each. The layout maps
most registers to ``sg13g2_sdfrbpq_1``, whose clock pin has the same
capacitance and 0.5% more internal energy, and the result is the same.
The estimate leaves out the enable net, which drives one gate pin in
place of ``N`` select pins, and the smaller clock tree above the gate.
Both favour the gate, so 3 registers is an upper bound of the least
group at ``h`` = 0.5.

Every group in the netlists holds 6 to 8 registers, above the least
group at any held share from 0.2 up. ``CLOCK_GATE_MIN_BITS`` is 8 and
not 3 because synthesis also splits an enable's set into groups of at
least that size: at 3 the partition's 1,787 gated registers came on 378
gates, at 8 on 230, for 5,600 um2 less area and 148 fewer gate clock
pins, with the same 9 registers in sets of one or two bits left with
their multiplexers (73 at the top).


Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer at the top. It resets every register on VDD: the
receiver, the register file (to the values in the interface manual), the
steering control (state idle, no page valid), the tracking unit and loop
filter, the report FIFO and its sources, and the power controller, which
enters its off state with the region's clock stopped and the clamps
engaged. The partitions receive the synchronized reset through one
register and take it through their input register as a synchronous
reset, so each partition leaves reset two edges after the top. A
partition in reset keeps page 0 active, holds no update and drives no
valid output. The memories keep their contents, and no page is valid
until the first swap after a steering update.

``rst_n`` does not reset the region directly. The controller comes out of
reset in its off state, and if ``acq_pwr_on`` is then high it runs the
power-up sequence, which gives the region its own reset before the
clamps release. A global reset therefore always resets the region when
its supply is on.

Reset values
~~~~~~~~~~~~

The registers below hold these values when the internal reset is released,
those of a partition two edges later in each of the four partitions.
Each is named by its RTL path within its level. The register file holds
the values of the interface manual (Configuration registers), with
``THRESH_HI`` and ``THRESH_LO`` as one 32-bit register and ``ORIGIN`` as
``origin_y`` and ``origin_x``. The read-only registers on VDD are cleared,
and the power controller is in its off state with the region's clock
stopped and the clamps engaged. A width of ``32 x 8`` is an array of 32
elements of 8 bits, each of which takes the value given.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Bits
     - Reset
   * - ``u_config.taper``
     - top
     - 32 x 8
     - 0xFF
   * - ``u_config.spacing_az``
     - top
     - 16
     - 0x2000
   * - ``u_config.spacing_el``
     - top
     - 16
     - 0x4000
   * - ``u_config.ctrl``
     - top
     - 2
     - 0
   * - ``u_config.scan_steps``
     - top
     - 3
     - 0
   * - ``u_config.dwell``
     - top
     - 8
     - 2
   * - ``u_config.pwr_shift``
     - top
     - 5
     - 0
   * - ``u_config.threshold``
     - top
     - 32
     - 0xFFFF0000
   * - ``u_config.kp``
     - top
     - 16
     - 0
   * - ``u_config.ki``
     - top
     - 16
     - 0
   * - ``u_config.scan_az``
     - top
     - 16
     - 0
   * - ``u_config.scan_el``
     - top
     - 16
     - 0
   * - ``u_config.scan_daz``
     - top
     - 16
     - 0x0800
   * - ``u_config.scan_del``
     - top
     - 16
     - 0x2000
   * - ``u_config.track_az``
     - top
     - 16
     - 0
   * - ``u_config.track_el``
     - top
     - 16
     - 0
   * - ``u_config.origin_x``
     - top
     - 3
     - 3
   * - ``u_config.origin_y``
     - top
     - 3
     - 3
   * - ``u_steering.state``
     - top
     - 2
     - 0
   * - ``u_steering.scan_step``
     - top
     - 3
     - 0
   * - ``u_steering.steer_az``
     - top
     - 16
     - 0
   * - ``u_steering.steer_el``
     - top
     - 16
     - 0
   * - ``u_track_loop.err_az``
     - top
     - 16
     - 0
   * - ``u_track_loop.err_el``
     - top
     - 16
     - 0
   * - ``u_receiver.early_count``
     - top
     - 8
     - 0
   * - ``u_receiver.malformed_count``
     - top
     - 8
     - 0
   * - ``u_report.read_drops``
     - top
     - 8
     - 0
   * - ``u_report.status_drops``
     - top
     - 8
     - 0
   * - ``u_acq_power.acq_on``
     - top
     - 1
     - 0
   * - ``u_acq_power.clock_enable``
     - top
     - 1
     - 0
   * - ``u_acq_power.acq_clamp``
     - top
     - 1
     - 1
   * - ``u_weight_gen.taper``
     - partition
     - 32 x 8
     - 0xFF
   * - ``u_weight_gen.spacing_az``
     - partition
     - 16
     - 0x2000
   * - ``u_weight_gen.spacing_el``
     - partition
     - 16
     - 0x4000
   * - ``u_weight_gen.build_busy``
     - partition
     - 1
     - 0

The acquisition region's reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The region has one synchronous reset, from the power controller, held
for 16 region clock edges at each power-up. It clears the integration
state, both banks' step masks, the search and the region's counters. The
count of dropped peak reports saturates at 255 and holds until this reset,
as the receiver's error counters and the report FIFO's drop counters hold
until ``rst_n``. The count of frames searched wraps modulo 256.
Nothing on VDD is reset by it: the steering control keeps scanning, the
FIFO keeps its committed messages and the tracked stream runs on. After
the region's reset, integration starts at the next frame start.

No port takes a transfer while the logic behind it is in reset: the
sample port ignores words, ``rpt_valid`` is low, and the region takes no
power while its reset is held or its clamps are engaged.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized reset leaves the test-mode multiplexer behind
``u_reset_sync`` and reaches 2,658 asynchronous reset pins of the top
(every always-on register but the reset synchronizer's own). The
synchronizer and the multiplexer stand beside ``rst_n`` in the west
column from placement on. The reset's tree is built at placement from
where its loads stand, in the same way as the scan enable's, with larger
cells, since every register of the top takes a recovery check from the
one register that drives it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads a buffer
     - Span of a group (half perimeter)
   * - 1 (leaves)
     - ``sg13g2_buf_2``
     - 8
     - 250 um
   * - 2
     - ``sg13g2_buf_4``
     - 8
     - 800 um
   * - 3 and above
     - ``sg13g2_buf_8``, then ``sg13g2_buf_16``
     - 8
     - no limit

A buffer that a group's middle would put on a partition or a memory is
moved just outside its nearer edge, so that legalization leaves it beside
its loads. The transition repair then splits the long wires between the
west column and the upper levels like any other net. No timing repair,
area recovery or transition repair resizes or removes the tree's cells
or the multiplexer after that, and timing repair adds no buffer on the
tree's nets, since it reads each recovery check as a setup path (see
Area recovery).

The recovery path starts at the synchronizer's second stage, 0.3 ns
after its clock, and must reach the farthest load 0.5 ns before the next
edge there (recovery time, uncertainty), so the tree has about 5.6 ns at
150 MHz. Removal needs the release to arrive after the edge, which a
tree of this depth gives at every load with about 0.5 ns to spare. Each
stage's log gives the tree's buffers, depth, cells by size, worst
transition and the worst recovery and removal slack.

The region's reset (``u_acq_power.region_rst_n``) and the partition's
(the ``rst_n`` pin and ``u_input_stage.reset_n_q``) are synchronous,
reach 67 and 89 loads and have only setup and hold checks, which they
meet with over 0.9 ns and 0.1 ns to spare. Their repair trees of 15 and
22 cells keep transitions at 0.51 ns or under, so neither needs a
designed tree (``make path-census``).


Power domains
-------------

The integrator, the peak search and their two memories form the region
``u_acq`` on VDD_ACQ, which the board turns off after lock. Everything
else is on VDD. Both supplies are 1.2 V, so no level shifters are needed.
Every output of ``u_acq`` passes through an AND clamp (``sg13g2_and2_1``)
on the always-on side, placed outside the region at its boundary and
driven by the power controller. A clamped output is 0. Inputs of the
region need no isolation.

Power-down: the board lowers ``acq_pwr_on``. After the synchronizer the
controller stops the region's clock and engages the clamps at one edge,
so that no output that was frozen by the stopped clock can be taken twice,
and raises ``acq_clamp`` at the next edge. The board may then remove
VDD_ACQ. Power-up: after VDD_ACQ is back the board raises ``acq_pwr_on``.
The controller runs the region's clock with the region's reset held for
16 edges, releases the clamps, and lowers ``acq_clamp``. Nothing is
retained. Tracking runs on VDD throughout. The power intent of both
levels is written in UPF for hand-off: the two domains, the switched
supply and the clamp strategy.

When the clamps engage while the peak report holds the report FIFO, the
FIFO discards the message's uncommitted words and releases the grant, so
that a power-off neither blocks the port nor leaves a truncated message.
A status or read response being written at that edge is unaffected.

Scan test runs with VDD_ACQ on. In shift and capture the clamps are
released, so that chains 6 and 7 are seen at the pins, and
``acq_pwr_on`` reaches nothing but its synchronizer in any mode.


Scan
----

The design is full scan, with ``sg13g2_sdfrbp`` flip-flops substituted by
the flow. Each partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). At the top, chain ``i`` (0 to 3) runs through the four
chains of partition ``i`` and then through top flops on VDD, chains 4 and
5 run through top flops on VDD only, and chains 6 and 7 lie wholly inside
the region. No chain leaves its supply domain or ends on a synchronizer's
first stage. The clock gates take ``scan_en`` on their test enable. In
test mode the reset synchronizer is bypassed, so that ``rst_n`` controls
the resets directly.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches 3,764 loads at the top (the test enables of 3,451
scan flops and 309 clock gates, and the four partitions' pins). Its tree
is built at placement from where these loads stand, once the timed
placement has given them places. The loads are split along the longer
side of their box until each group is small enough, a buffer is placed
at the middle of each group, and the buffers' inputs become the loads of
the next level. The region's loads are grouped apart from the rest, so
that each buffer below the last shared levels serves one supply domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads a buffer
     - Span of a group (half perimeter)
   * - 1 (leaves)
     - ``sg13g2_buf_1``
     - 8
     - 300 um
   * - 2
     - ``sg13g2_buf_2``
     - 8
     - 1,000 um
   * - 3 and above
     - ``sg13g2_buf_4``, then ``sg13g2_buf_8``
     - 8
     - no limit

Eight loads a buffer is the kit's fanout limit. The transition repair
then splits the long wires of the upper levels like any other net. Every
mode but shift holds ``scan_en`` at 0 by case analysis, and a held net
reads no transition in the flow's timer, while sign-off reads the wires
of every net as switching. Every transition repair of the top therefore
lets the held ports go while it runs, on estimated wires and on the
extracted wires of the timing ECO alike. Without that, a tree that repair
had left to fanout alone reached 1.708 ns at a clock gate's test enable
on sign-off's parasitics (record r027). Each stage's log gives the
tree's buffers, depth and worst transition.


Floorplan
---------

Utilization is the area of standard cells and macros over the core area,
measured on the netlist placed at the floorplan, after scan flops are
substituted and before any buffering. At the top a partition counts at
its outline. The outline follows from the first synthesis; the figures
below are the plan's estimate of 17 um2 per cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Content
     - Utilization
     - Core (W x H)
   * - partition
     - 17,000 cells (0.289 mm2) + 2 macros (0.193 mm2)
     - 52%
     - about 1361 x 680 um
   * - top
     - 4 partitions (3.70 mm2) + 15,000 cells (0.255 mm2) + 2 macros (0.186 mm2)
     - 53%
     - about 3950 x 1975 um

Both outlines are 2:1 with the long side east-west.

Frozen outline
~~~~~~~~~~~~~~

The outline is derived from the frozen synthesis at ``MAC_UNITS = 2``
by ``scripts/derive_outline.py``. Each core is the area of standard cells
(with scan flops) and macros over the target utilization, made 2:1 and
rounded to whole rows (3.78 um) and sites (0.48 um). At the top a
partition counts at its die. The die adds a margin of 15.36 x 7.56 um at
the partition and 30.24 um at the top. The core's width and height are
fixed settings of each floorplan, and the floorplan stops if the netlist
fills that core to more than one point away from the target utilization
(52% at the partition, 53% at the top). The floorplan checks hold each
placed die and core to the dimensions below.

The outline was derived again when clock gating and the slot-written
accumulator were frozen. The first freeze is kept in the table for
reference. The script gives it again from that netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Freeze
     - Cells and macros (um2)
     - Core (um)
     - Die (um)
     - Utilization
   * - partition
     - clock gating
     - 272,924 + 192,533
     - 1338.24 x 669.06
     - 1368.96 x 684.18 (936,615 um2)
     - 51.99%
   * - top
     - clock gating
     - 323,299 + 186,361 + 4 x 936,615
     - 4007.04 x 2003.40
     - 4067.52 x 2063.88 (8.395 mm2)
     - 53.02%
   * - partition
     - first
     - 290,992 + 192,533
     - 1360.80 x 680.40
     - 1391.52 x 695.52 (967,830 um2)
     - 52.22%
   * - top
     - first
     - 351,217 + 186,361 + 4 x 967,830
     - 4082.40 x 2041.20
     - 4142.88 x 2101.68 (8.707 mm2)
     - 52.91%

The 150 MHz grade kept release 1.2.1's outline, ports, pins and pin
order, and release 1.4 is a drop-in replacement for release 1.3 with the
same. The top's sign-off configuration freezes them against
``signoff/frozen/bsp_top_release_1_3.def``, which
``scripts/frozen_extract.py`` wrote from release 1.3's routed top (die,
rows, pins and hard macros alone). The partition may change inside its
outline and keeps its die and pins by the same floorplan settings.

The floorplan scripts place the macros, the pins, the array and the
region's fence from these settings. At the top the four partitions form
an array of 2762.88 x 1391.04 um with channels of 24.96 um east-west and
22.68 um north-south. The west column is 80.64 um wide, the east strip
1163.52 um, and the north and south strips 306.18 um each. The region's
fence is 804.96 x 453.60 um in the north-east corner of the core, from
(3232.32, 1580.04) to (4037.28, 2033.64) um, sized for its 80,323 um2 of
logic at 50% between its two banks. The partition's 198 pins stand on its
north edge at a pitch of 2.88 um from x = 738.19 um.

Partition
~~~~~~~~~

Memory 0 sits at the north edge and memory 1 at the south edge, both at
the west end, with their pin edges facing the core. MAC units 0 and 1 lie
below memory 0 and units 2 and 3 above memory 1, with the weight
generator between them. The detector, holding register and output
registers lie east of the MAC units. Every signal pin is on the north
edge, east of memory 0, in the order samples, configuration and
steering, beams, powers, test. Signals route on Metal1 to Metal5. The grid
is Metal1 rails joined to TopMetal1 straps, which are the partition's
supply pins, and Metal5 straps over the memories, which cross their
Metal4 supply pins. Metal5 runs in the same direction as Metal1, so it
would add no crossing over the logic.

Top
~~~

The four partitions form a 2 x 2 array with plain channels of at most
30 um. The north row is placed R0 and the south row MX, so that every
partition's pins face a strip of top logic: a north strip above the
array and a south strip below it. The west edge carries the sample,
clock, control and test pins at mid-height, and the input register sits
in a narrow west column beside the array, from which the sample bus
reaches the row distribution registers at the west ends of the strips.
The beam and power buses run east along the strips into an east strip,
where the tracking unit sits at mid-height next to the east pins, the
acquisition region in the north-east corner under its four VDD_ACQ taps,
and the report arbiter between them. The tracking path does not cross
the region. Signals route up to TopMetal1, and TopMetal2 carries power
only.

The timed global placement keeps none of the buffers and sizes that it
tries, as in the partition, and the long nets are buffered by the
transition repair after it, against the bar. Release 1.4's placer kept
52,195 um2 of its own buffers, chosen while it read the worst slack at
-2.3 to -2.9 ns, and one of them stood between a memory's output pin and
seven read registers when those were moved to their pins. Without them
the placement's repair put back nearly the same area (407,059 um2 after
placement against 407,478), and every read register reached its pin
(record r027).

The read registers of each bank memory (64 bits each at the top, 32 bits
at each partition memory) are found by query from the memory's output
pins, through any buffer or inverter on the way, and moved to the pins
before legalization. The placement stops with an error if it finds
fewer than 128 at the top or 64 in the partition.

A clamp that drives a top port (the region's scan outputs
``scan_out[6]`` and ``scan_out[7]``) gets an ``sg13g2_buf_4`` beside it
at placement, since repair leaves a clamp's own net alone and the port
lies across the die.

Region feed
~~~~~~~~~~~

The region's feed carries the four partitions' powers to the integrator
in two register stages (``u_acq_feed``): a repeater register for each
bit of ``pwr_data``, ``pwr_valid`` and ``pwr_beam``, and the region's
input register, which also takes the steering's tags. Both are placed by
query from the data flow after the first global placement, ahead of the
scan chains, and fixed once legal. They are let go only while spare
clusters are added after the tree and on global routes, so that a
cluster beside the fence can take their place.

.. list-table::
   :header-rows: 1

   * - Register
     - Placed at
   * - Region input register (``pw_*``)
     - just outside the fence's west edge, at the mean height of its loads
       in the integrator, since the two banks fill the fence's south and
       north rows and the integrator is reached between them
   * - Repeater register (``rep_*``)
     - halfway along the way from its partition's power pin to its input
       register: east along the partition's strip to the east strip,
       north or south to the input register's height, then east

Each leg is a register-to-register path with a whole period and no
logic, and leg 1 also carries the partition's clock-to-output and its
internal wire to the pin. Halving the way leaves the longest legs
(2,100 to 2,200 um for partition 0's first leg, 1,700 to 1,800 um each
for partition 2's) 2.9 to 3.6 ns of slack at sign-off. Along both legs an
``sg13g2_buf_2`` repeater stands every 800 um of the way, built from the
register back to the pin; none is resized or removed later. Leg 3, from
the input register into the integrator, stays within about 250 um, so
the integrator's logic depth has the whole period.

Area recovery
~~~~~~~~~~~~~

Timing repair at the top aims 0.05 ns above zero, the ECO's margin, and
may give up slack beyond that for area in placement and setup repair.
Area is given back after the tree and again on global routes, on the
paths with more than 0.15 ns of setup slack, three times the ECO's
margin. The designed nets keep their cells and sizes through every
repair and recovery: the clock tree, the scan enable's and the reset's
trees with the reset's multiplexer, and the feed's repeaters. After each
recovery, and in the timing ECO, the transition repair keeps a tenth of
the 1.0 ns bar in hand, so that a recovery never leaves a data net over
0.9 ns at the slow corner. The timing ECO on the extracted wires then
closes what the routes take away.

From the tree on, the top's wires are estimated from the kit's
extraction rules, the same that the flow's extraction and sign-off use.
The platform's own layer values read Metal5 at under half of what
extraction finds (record r028), so that in release 1.4.1 the repairs on
global routes read +0.004 ns where the routed layout read -1.004 ns,
on long nets whose repeaters the recoveries had sized down to
``sg13g2_buf_1``. Placement keeps the platform's values: timed against
the rules' estimates, its setup repair added 5,030 cells against 1,347,
and the routed top came to 424,929 um2, 8,929 um2 over its ceiling,
while the tree's repair closes the same paths on propagated clocks for
far less (record r029).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The north and south edges carry six taps each of VDD and VSS (three on
each edge) and four of VDD_ACQ over the region. TopMetal2 is horizontal in
the technology LEF, and the partitions own TopMetal1 over their area, so
the top's grid is a set of north-south TopMetal2 straps drawn by script
over the partitions' TopMetal1 straps, joined to them by TopVia2 along
their overlap, and fed from east-west TopMetal1 buses in the strips. The
region has its own VDD_ACQ rails and straps, and its VSS is joined to the
main VSS grid in metal.

The requirement is a static drop within 2% at 1.25 times the heaviest
workload, an acquisition scan with weight regeneration. The drop is
linear in current, so at the workload's own power the limit is
2% / 1.25 = 1.6%. Because the drops of the two levels add, it is shared
as 0.5% inside a partition and 1.1% at the top. VDD_ACQ lies wholly at
the top and is held to the top's 1.1%.

Strap pitch
~~~~~~~~~~~

The pitch of the TopMetal2 straps in each strip follows from the strip's
current and the layer's sheet resistance. A strap of width ``w`` and
length ``L``, fed at both ends and loaded evenly, drops ``I R / 8`` at its
middle, with ``R = rho L / w``. In a strip ``W`` wide that draws ``I_s``,
a strap of each net at pitch ``p`` carries ``I_s p / W``, so a drop of at
most ``dV`` in the straps needs

.. code-block:: text

   p <= 8 dV w W / (rho L I_s)

With TopMetal2 at 0.0145 ohm per square, ``w`` = 6 um, ``L`` = 2063.88 um
(die edge to die edge) and 0.3% of 1.2 V (3.6 mV) given to the straps, the
rest of the 1.1% being left to the buses, the vias, the Metal4 and Metal5
straps and the rails, ``scripts/strap_pitch.py`` gives the table below from
the recorded run of the gated design (r015). A partition draws the power
of its own run (19.9 mW), and the top's cells load the strip in which
they are placed, or the region's fence.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Current (mA)
     - Largest pitch (um)
     - Pitch used (um)
     - Drop in the straps (mV)
   * - partition array
     - 2762.88
     - 66.3
     - 241
     - 75.6
     - 1.1
   * - east strip
     - 1163.52
     - 4.1
     - 1630
     - 75.6
     - 0.2
   * - region (VSS)
     - 804.96
     - 2.3
     - 2062
     - 75.6
     - 0.1
   * - west column
     - 80.64
     - 0.5
     - 993
     - one strap each
     - 0.3

The first outline's figures (release 1.0, 29.8 mW a partition) gave a
largest pitch of 160 um over the array, which the script gives again from
that run. Over the array the straps lie on the partitions' own TopMetal1
straps at their pitch of 75.6 um for each net, which the bound allows with
room to spare. The east strip and the region use the same pitch, so that
every strap of the top lines up with the array's. The north and south
strips need no straps of their own: their TopMetal1 buses (10 um, 0.021
ohm per square) reach a strap of their net every 75.6 um.

Three paths that the bound does not cover set the earlier drops. The
west column had one VDD Metal4 strap and no Metal5 strap of VDD, since
pdngen removes a Metal5 strap that crosses only one strap of its net, so
the column drew its current along up to 700 um of Metal4 (0.056 ohm per
um). The script draws VDD Metal5 straps across the column at the grid's
pitch, a TopMetal1 pad over every Metal5 strap there, and one TopMetal2
strap of each net over the column. The region's VSS reached the main
grid only by Metal1 bridges on its west side. Its VSS TopMetal2 straps
now stand over the region's own VSS straps, from the north edge to the
south edge, join them along their length and join the east strip's
buses below. One of the three VSS taps on each edge falls on them.

The third path is the taps themselves. The top's grid also carries the
partitions' current, 4 x 29.8 mW, from their TopMetal1 pins to the taps,
so each of the six taps of a net takes about 20 mA (146 mW at 1.2 V over
six). A tap on a single strap took that current through the strap and
through one or two TopVia2 cuts (2.2 ohm each) at each bus that the strap
crosses, and the whole grid stood 14 mV below the taps. Keeping the cuts'
share under 0.5 mV needs at least 20 mA x 2.2 ohm / 0.5 mV = 88 cuts
between a tap and the buses. Each tap therefore has a TopMetal2 feeder,
30 um wide and 300 um deep from the die edge, joined to the buses beneath
it by TopVia2 arrays (200 to 250 cuts beside the strap's own crossings),
every short crossing of a TopMetal1 shape and a TopMetal2 strap is filled
with a TopVia2 array at the cut pitch of 1.96 um, and the top's TopMetal2
straps are 6 um wide.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VDD_ACQ
   * - first grid (r007), top's own current
     - 1.21% at 40, 971 um
     - 1.18% at 4096, 1784 um
     - 0.20%
   * - west column and region joined (r007), top's own current
     - 0.61% at 3316, 1312 um
     - 0.67% at 4033, 1853 um
     - 0.19%
   * - the same grid with the partitions' current (r009)
     - 1.92% at 38, 1085 um
     - 1.96% at 782, 1410 um
     - within the limit
   * - tap feeders and via arrays (r009), with the partitions' current
     - 0.80% at 44, 1085 um
     - 0.62% at 86, 1088 um
     - 0.13%

The limit is 1.1% for each supply. The sign-off command counts a
partition's current only once the partition has a passing run of its own
on the same GDS, so the first two rows, run before that, hold the top's
own 27 mW alone.


Spare cells
-----------

Both levels carry spare cells, so that a change after tape-out can be
made in the metal layers alone. A metal-only change most often adds a
term to an enable or a select, or decodes a count. NAND, NOR and
inverters build any function, a four-input NAND decodes half a byte in
one cell, AND and OR save a stage, XOR compares, a multiplexer adds a
select, and buffers of two strengths (an inverter pair and ``buf_4``)
drive a new long wire. A scan flop adds a state bit and a clock gate
gates a new register group. These two are needed least often and are
the largest cells, so they stand on a coarser grid.

.. list-table::
   :header-rows: 1

   * - Set
     - Cells in each cluster
     - Reach
     - Domain
   * - ``spare_g``
     - 2 ``inv_1``, ``nand2_1``, ``nand4_1``, ``nor2_1``, ``or2_1``,
       ``xor2_1``, ``buf_4``
     - 100 um
     - partition
   * - ``spare_q``
     - ``and2_1``, ``mux2_1``, ``sdfrbpq_1``, ``slgcp_1``
     - 300 um
     - partition
   * - ``spare_b``
     - ``inv_1``, ``nand2_1``, ``nor2_1``, ``nand3_1``
     - 150 um
     - top, always-on
   * - ``spare_w``
     - ``inv_1``, ``nand4_1``, ``and2_1``, ``or2_1``, ``xor2_1``,
       ``mux2_1``, ``buf_4``, ``sdfrbpq_1``, ``slgcp_1``
     - 600 um
     - top, always-on
   * - ``spare_acq_b``
     - as ``spare_b``, on VDD_ACQ inside the region's fence
     - 100 um
     - region
   * - ``spare_acq_w``
     - as ``spare_w``, on VDD_ACQ inside the region's fence
     - 200 um
     - region

Each set stands on a grid of tiles over the core, or over the fence for
the region's sets, with a pitch of at most twice the reach. Each tile
that holds logic of the domain after global placement gets one cluster
at its centre, so that every logic cell has a cluster of each set within
the reach in x and in y. A tile whose centre lies on a macro, a
partition or the fence takes the place of its logic cell nearest to the
centre, and a logic cell that is still out of reach gets a cluster of
its own. Logic here is every standard cell but fill, taps, ties, diodes
and spares. At the top the clusters are topped up after the tree and
again after the repairs on global routes, for every logic cell that
stands within 20 um of the reach, since the legalization after each
repair moves cells at the fence by up to 10 um. A cluster of a top-up
may stand up to 30 steps of ten sites along its row from the cell that
asked for it, so that it can pass the column of clamps beside the
fence's west edge. Without that, 14 cells between the clamps and the
fence ended 152 to 156 um from their nearest basic cluster (record
r029).

The reach at the top is wider than in the partition because the top's
own logic is thin: about 390,000 um2 of cells over 4.3 mm2 outside the
partitions and macros, in some 150 tiles of 200 um. At 100 um the basic
set alone would take about 5,400 um2 of the 7,830 um2 that the cell-area
ceiling leaves, and the region, where the known changes lie, keeps the
partition's reach.

Every spare input is tied low to an ``sg13g2_tielo`` of its own
cluster, with at most eight inputs on one tie cell (the Liberty fanout
limit), and every output is left open, so that no spare toggles. A spare
flop has its clock, data, scan and reset pins tied low, so that it is
held in reset. Spare gates, their ties and the tie nets are marked
do-not-touch, so that repair, tie sharing and the tree builder leave them
alone. The flops are left free, since the tree builder stops on a flop
that it may not touch, and with a tied clock they are no sink. Cells are
named ``spare_<set>_<column>_<row>_<index>_<cell>`` and ties
``spare_<set>_<column>_<row>_tie<k>``, so that a script finds them by
the prefix ``spare_``.

The spares stay out of the function:

* The chains are stitched before the spares are added, so no spare flop
  is on a chain, and the scan shift check, which traces the chains from
  the ports, never meets one.
* The sign-off command's structure check passes with no entry, since
  the spares drive no load, and equivalence never reaches them, since
  they are in no compared cone.
* Each tie net holds at most eight loads, which the electrical check
  reads against the fanout limit. The spares add leakage only to power.
* The flow's check of unclocked registers leaves out a spare flop's
  clock pin, and nothing else.
* The level figures and the cell classes count spares as a class of
  their own. Placed cells are given with and without them.
* ``scripts/spare_check.py`` holds every spare to its tie, open outputs,
  supply and fence, and every logic cell to the reach of each set. The
  spares that a metal-only change took, which it lists, are held to their
  supply and fence alone.


Changes after routing
---------------------

The route stage ends with the routed database saved. A timing ECO
follows as a stage of its own, with its own stamp, from that database.
It extracts the wires, and repairs only where the worst slack or
transition falls below its margins.

.. list-table::
   :header-rows: 1

   * - Margin
     - Partition
     - Top
   * - setup
     - 0.05 ns
     - 0.05 ns
   * - hold
     - 0.03 ns
     - 0.1 ns, the earlier repairs' own, for the bank memories' data inputs
   * - transition
     - 3% of the bar
     - 10% of the bar

After a transition repair, setup and hold are repaired as well, since a
new buffer can slow a path that met (in a trial it left -0.178 ns). At the
top, hold repair mends only the ends under its margin, not those that
meet it narrowly, and no repair resizes the designed trees' cells or
buffers their nets for timing. A repair locks every cell that it did not
add or resize, so that only new and resized cells find legal places,
removes the wires of every net whose pins changed or moved, and routes
those nets again with the router's incremental passes. A met design keeps
every wire. The figures that the stage's log gives after its repair are
read in the same session; ``make stage-slack`` times every saved stage
in a session of its own, which the run records use.

A metal-only change starts from a release's routed layouts. The base
release is named by its commit, unpacked and built by its own flow in a
folder of its own (``build/base``), so that it is rebuilt from committed
files alone. It is built as its release run built it, at eight threads:
the partition, the partition's parasitics from the sign-off command, the
partition's timing views from those, and the top on those views. Built
with the flow's own extraction in the views instead, the top came out
different from the released one. The partition is then its base unchanged. Every stage of the
top up to routing is copied from the base, and a change script applies
the change to the base's final layout, fill included: it finds the logic
and the nearest unused spares by query, takes the spares off their ties,
connects them, removes the wires of the nets whose pins changed, and
routes those nets again. No cell is added, moved or resized. Synthesis of
the changed RTL gives the netlist that the sign-off equivalence compares
the changed layout with. The top's sign-off configuration then freezes,
against the base's final layout, what a metal-only change must keep: its
ports, pins, pin order, outline, placement, base layers, clock tree and
TopMetal2 with its vias, which carries the supply alone. TopMetal1
carries signal wires at the top as well, so a change may route there. The
partition's configuration freezes its ports, netlist, clock tree and
logic against the base's final netlist. The sign-off command refuses a
start layout equal to the final one, so the partition's layout (DEF, GDS
and netlist) is held to the base's byte for byte by ``make
frozen-partition``, one of the project's checks in this mode.


Sizes
-----

The statement of work estimates 17,000 cells per partition, 15,000 of
the top's own (4,500 of them switched) and about 83,000 placed cells in
all. The locked limits plan twice each level's own estimate.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis of each level with the slow Liberty and the
technology LEF gave the counts below (partition at both legal values of
``MAC_UNITS``; the top's own logic with the partitions as black boxes).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - U = 4
     - U = 2
   * - partition
     - 17,000
     - 19,622
     - 16,763
   * - top, own logic
     - 15,000
     - 18,826
     - about 18,800
   * - all placed cells
     - 83,000
     - about 97,300
     - about 85,900

``MAC_UNITS`` is set to 2, which comes nearest the estimates: the
partition is within 1.4% of its estimate and the whole design 3% over.
Throughput and latency then stand at their accepted limits for U = 2: a
vector every 256 cycles, one sample every 8 cycles, and the tracked
sample 17 cycles after the last channel against the 19 allowed. The top's
own logic is 25% over its estimate, of which the acquisition region is
4,507 cells against 4,500 and the always-on part about 14,300 against
10,500, mostly in the tracking unit, the report FIFO and the loop filter.
The planned size of the top's own logic is therefore corrected to 19,000
cells, still well under the 30,000 of the locked limit.

With clock gating and the slot-written accumulator, one synthesis of the
gated partition at each value of ``MAC_UNITS`` (not laid out at U = 4)
gave the counts below, and the gated layouts of r015 placed the cells
that follow them.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - U = 4, synthesis
     - U = 2, synthesis
     - U = 2, placed (r015)
   * - partition
     - 17,000
     - 16,806
     - 13,972
     - 16,346
   * - top, own logic
     - 15,000
     - 
     - 14,434
     - 21,119
   * - all placed cells
     - 83,000
     - 
     - 
     - 86,503

At U = 4 the gated partition is 20% larger than at U = 2 (2,598 against
2,477 registers, 234 against 230 gates), so U = 2 stays the value nearest
the estimates. The acquisition region places 5,878 cells against 4,500,
of which 4,221 are registers and logic and the rest repair buffers and
clock cells.
