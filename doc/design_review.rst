Design review
=============

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it: ordinary operation;
limits, errors and mode changes; and the budgets. A second review of the
plan added the cases R1 to R4. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run
(``+test=NAME``) or flow run that covers it. Times are clock edges at
U = 4, the plan's value, counted from the edge that captures the last
channel of vector ``n``; the design is built at U = 2, where the same
rules hold with their own margins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With one steering update per vector, a held update was started on
       the shadow page while a finished page still waited for its swap, so
       the swapped-in page held words of two updates.
     - serious
     - ``wgt_ready`` stays high until the swap takes effect, and only the
       newest held update starts then (specification, Page protocol).
     - ``swap_offsets`` checks every vector's beams against a single page;
       ``workload`` reports ``weight_update_vectors``.
   * - DR2
     - A 4-step frame searched all 256 bank words, read never-written
       contents after power-up and stale sums after a change from 8 steps
       to 2, and a 1-step frame at dwell 1 was shorter than the search.
     - serious
     - The search reads only the ``32 * S`` words of the frame's steps;
       step masks are cleared by the region's reset and every bank swap;
       the first vector of a step writes its bins; integration starts at
       the next frame start after the region's reset.
     - ``scan_edges`` (S = 1 at the smallest dwell, S from 8 to 2),
       ``acq_power``.
   * - DR3
     - A power-off in the middle of a peak message left two words without
       ``rpt_last`` in the FIFO and the grant held, so the report port
       stopped for good.
     - serious
     - Messages are committed only at their last word, a source checks for
       room first, and clamp engagement discards the peak source's
       uncommitted words and releases its grant.
     - ``acq_power`` powers off at each word position of a peak message.
   * - DR4
     - A global reset during a search left the region running into an
       empty FIFO, and at chip start with ``acq_pwr_on`` high the region
       never received a reset.
     - serious
     - The power controller resets into its off state and treats
       ``acq_pwr_on`` found high as a power-up request, so the region's
       own reset always precedes clamp release.
     - ``reset`` (mid search, mid frame, start with ``acq_pwr_on`` high);
       the four-state reset simulation of the netlist.
   * - DR5
     - At 8 steps and dwell 1 half the steps were never formed, and powers
       were filed under the step of another page.
     - serious
     - Step ``k + 1`` is issued when step ``k``'s page is swapped in, the
       step travels with the page, powers are filed under the page that
       formed them, and the dwell has a minimum of 2 at U = 4.
     - ``scan_edges`` checks every bin through the peak reports;
       ``workload``.
   * - DR6
     - A full-scale beam saturated a 32-bit sum within two vectors, so at
       long dwell neighbouring beams tied.
     - minor
     - A configured right shift of each power before it is added.
     - ``scan_edges`` (long dwell, one strong target).
   * - DR7
     - The latency table had no weight read, and no fixed-cadence prefetch
       is correct with configuration words on the port.
     - minor
     - The read starts from the registered sample, with a MAC operand
       register; 13 cycles against 15 at U = 4.
     - Every run measures the latency of each tracked sample;
       ``track_latency_cycles`` is a locked goal.
   * - DR8
     - The loop filter advanced on every vector although a new page is in
       use four to five vectors after its error, which is unstable above an
       integral gain of about 0.4.
     - serious
     - The filter advances once per applied page, from that page's first
       vector; the stable range of the gains is stated.
     - ``track_step``, ``track_rate``.
   * - DR9
     - A swap arriving while a vector's first word was in the
       distribution register left open which page that vector used.
     - serious
     - ``wgt_swap`` travels with ``smp_first`` of the vector that uses the
       new page.
     - ``swap_offsets`` raises the request at every offset around a
       vector boundary.
   * - DR10
     - With ``rpt_ready`` held low, read responses and status messages had
       nowhere to go once the FIFO filled.
     - minor
     - Fixed source priority, a room check for the whole message, and a
       drop counter per source.
     - ``backpressure``.
   * - DR11
     - The sum of four 16-bit beams needs 18 bits, so four beams at 16384
       wrapped to 0.
     - minor
     - Sum and differences are scaled by one quarter with rounding, and
       the discriminator gives zero for a zero sum.
     - ``scan_edges`` (full-scale beams at the cluster centre).
   * - R1
     - At handover with a scan page of the next step ready but not due,
       a stopped sequencer never swaps it in, or the filter starts from
       that page's error.
     - serious
     - In track a ready page is swapped in at the first vector, pages are
       tagged by origin, and the filter advances only on track pages.
     - ``handover_waiting`` (eight steps at dwell 16, handover while the
       next step's page waits).
   * - R2
     - With the phase ramp counted from channel 0, the four beams of a
       cluster cancel at lock (22 dB loss of the sum).
     - serious
     - Channel positions are measured from the array centre in doubled
       units, and every weight's phase follows from them.
     - Model self-check of the sum at lock; ``track_step``.
   * - R3
     - Clamp engagement truncated a status or read response being written,
       because the grant was released whoever held it.
     - serious
     - Only the peak source's uncommitted words are discarded, and only
       its grant is released.
     - ``acq_power`` powers off during status and read responses.
   * - R4
     - With the region's clock stopped before the clamps engage, a frozen
       last word or handover pulse was taken again at each edge.
     - serious
     - The clock stops and the clamps engage at the same edge.
     - ``acq_power`` powers off at each word position.

Points settled in the specification without a failing case: the map from
beam index to unit, slot and grid position; each channel's position for
the two phase slopes; read-back of the partitions' registers through a
mirror in the top; and ``MAC_UNITS`` in a package that both levels read.

Checked in the same passes and found sound: the outline areas and macro
fits, pin counts against the partition and top edges, the weight read
slack of about 1.2 ns, the cross-die register hops, the port budgets, the
IR split, the bank's port occupancy, the page and bank sizes, and the
cell-count sums.

Clock gating and the slot-written accumulator
---------------------------------------------

The change that clocks registers through gates inserted by synthesis and
writes each slot's accumulator only in its own slot was reviewed against
the specification in the same way, on the synthesized netlists of both
levels and on the final layouts built from them. Edges are counted at
U = 2 as built. Setup slack is taken at the slow corner and hold slack at
the fast corner, from the layouts' own parasitics. Each proposed text is
for the section named in its row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG1
     - Every beam was compared at its edge (``7 + s``) with sums formed
       from fixed weights: vectors at one sample every 8 edges back to
       back, with gaps, with full-scale samples, left without their last
       channel and followed by a channel 0, and with 78 resets of one to
       three edges at offsets from the first word to past the last beam
       load. The RTL at U = 2 and U = 4, release 1.0's ring at both, and
       the synthesized and final partition netlists from an unknown start
       all give the expected 881 beam loads at U = 2.
     - none found
     - None.
     - ``review-slots`` and ``review-slots-netlist``, which catch the
       beam read from the slot being written, ``beam_load_slot`` one slot
       early, no clear on channel 0, every slot written, and a netlist with
       two slots' gate enables swapped; every bench run; ``gatesim`` at
       both levels.
   * - CG2
     - One enable net serves slot ``s`` in both MAC units, and synthesis
       splits that slot's 88 accumulator registers over eleven gates of at
       most eight, some holding I and Q bits together (88 of the
       partition's 230 gates). Clock gating says that each MAC unit's slot
       has a gate of its own.
     - minor
     - Clock gating now says that the enable of slot ``s`` is shared by
       the MAC units and its registers are split over gates of at most
       eight.
     - The synthesized netlist. No check depends on the grouping.
   * - CG3
     - Shift through a gate whose test pin is not ``scan_en``. Every
       gate's test pin reaches ``scan_en`` through buffers alone (230 in
       the partition, 297 at the top), and shift returns every chain at
       both levels. A final partition netlist with one gate's test pin
       tied low returns 716 unknown bits on chain 0.
     - none found
     - None.
     - ``scan-shift-bf``, ``scan-shift-top``, ``review-gates``.
   * - CG4
     - In capture ``scan_en`` is low, so each gate follows its functional
       enable and the gated registers take the functional next state of
       the state shifted in. ``test_mode`` reaches no gate. The partition's
       sign-off configuration still explains its unread ``test_mode`` by
       the partition having no clock gate.
     - minor
     - None in the specification. The partition's sign-off configuration
       now says that its clock gates open on ``scan_en``, so that test mode
       changes nothing inside it.
     - ``equiv`` with ``scan_en`` held at 0; ``slack`` in the capture
       mode, gating items included.
   * - CG5
     - A gate is clocked ahead of its registers by the tree behind it
       (about 0.3 ns in the partition), and its enable is launched at
       the registers' arrival. Synthesis groups registers by enable alone:
       ``clockgate$_74`` clocks the partition-unit registers of three
       repeaters in the north and south strips and two steering tags,
       placed up to 1,928 um (Manhattan) from the gate. After clock-tree
       synthesis it was 0.85 ns ahead of them, and its enable, from the
       receiver in the west column, had 1.44 ns of setup slack (2.19 ns
       when routed). An enable that
       enters the partition by a port (``smp_valid``, ``steer_valid``)
       loses the same 0.3 ns from the port's budget, which counts to the
       registers' mean arrival. The worst gating slack of the final
       layouts is 2.535 ns setup and 0.191 ns hold in the partition, and
       1.815 ns and 0.241 ns at the top. Clock gating says that a gate is
       placed with its registers.
     - minor
     - The layout deals an enable's registers out again by place where a
       gate would clock registers more than 400 um apart, and adds a gate
       where a part stays wider (``flow/clock_gates.tcl``; 9 gates added
       at the top, every synthesized gate within 320 um of its registers,
       r013). Clock gating says so, with the enable's earlier deadline
       and the port budget's share.
     - ``slack`` in every mode at both corners; ``flat-timing`` holds
       every gate's enable (+1.050 ns setup, +0.233 ns hold, r016).
   * - CG6
     - Reset from an unknown start, with gated registers on the
       partition's synchronous reset and on the top's asynchronous clear:
       every control output is known after reset at both levels, with
       ``acq_pwr_on`` high and low. At the top ``rst_n`` reaches the 2,616
       clear pins through the test-mode multiplexer alone, as in release
       1.0's netlist, and no gate's enable reads ``rst_n``, the
       synchronized reset or ``test_mode``, so a gated register is cleared
       without its clock. The half-period input delay that synthesis alone
       reads changed nothing on the reset path.
     - none found
     - None.
     - ``xcheck-bf``, ``xcheck-top``; ``gatesim`` from three random
       starts and from all ones at both levels; ``crossings``.
   * - CG7
     - ``power-off-sim`` fails on the gated top at all four power cycles:
       875 of 930 region register and memory outputs are unknown at
       power-up. The region's 55 clock gates are counted as registers, and
       each gate's output is the stopped region clock ANDed with its
       scrambled latch, so it is low. Counted apart and still scrambled,
       they let the check pass: 875 of 875 outputs unknown, every
       always-on register and output bit known while the region is off,
       46 tracked samples and 127 report words as the model gives them,
       and a handover after every power-up. Until then ``make checks``,
       and with it ``make signoff``, fails.
     - serious
     - The power-off simulation scrambles the region's clock gates but no
       longer counts them among the outputs that must be unknown, and
       Clock gating describes a region gate's power-up.
     - ``power-off-sim`` (pass, r015 and r016); ``review-gates``.
   * - CG8
     - Supply of each gate and of its enable logic. Each of the 55 gates
       on the region's clock lies in the region's fence on VDD_ACQ and
       clocks region registers alone, and the other 241 gates clock none.
       80 always-on gates take region outputs, all through clamps. The
       region's gates take their enables from always-on registers (the
       power words, the report port's grant and drop, the region's reset),
       which as inputs of the region need no isolation. In the final top no cell on VDD but a
       clamp reads a net of the region.
     - none found
     - None.
     - ``review-gates``, which reports a gate taken out of the region and
       an enable taken from inside it; ``power-off-sim``.
   * - CG9
     - Memories says that every clock gate sits behind a wrapper module,
       but the 526 gates that synthesis inserts are plain cells. Only the
       region's gate has its wrapper, and the top's layout scripts find the
       boundary gate by it.
     - minor
     - Memories now says it: "Every memory and synchronizer, and the
       region's clock gate, sits behind a wrapper module. The clock gates
       that synthesis inserts are plain cells."
     - ``review-gates`` (the region's gate is told by its wrapper).
   * - CG10
     - The settings name Clock gating for the derivation of
       ``CLOCK_GATE_MIN_BITS``, and Clock gating only says that it follows
       from the typical Liberty. By that Liberty an idle scan flop's clock
       pin takes about 0.025 pJ a cycle (0.021 pJ inside, 2.9 fF) and a
       closed gate 0.022 pJ (0.015 pJ inside, 5.0 fF). A gate pays for its
       power from two registers while it opens at most one cycle in eight,
       and from three at one in two, and for its area (30.8 um2 against
       18.1 um2 for a multiplexer a bit) from two. Eight does not follow,
       and the layout puts a clock buffer behind every gate in any case.
       Enables of fewer than eight bits kept their multiplexers (9 bits in
       the partition, 73 at the top).
     - minor
     - Least gated group now derives 3 registers at a held share of one
       half from the typical Liberty (``scripts/gate_breakeven.py``) and
       gives the reason for eight: at 3 synthesis spreads the same gated
       registers over 378 gates in place of 230.
     - The synthesis report of gates and ungated bits.
   * - CG11
     - The floorplans now hold the cores to 1338.24 x 669.06 um
       (partition) and 4007.04 x 2003.40 um (top), derived again from the
       netlists with gates, while Frozen outline still gives 1360.80 x
       680.40 um and 4082.40 x 2041.20 um and says that the floorplan
       checks hold the placed dies to them.
     - minor
     - Frozen outline now gives the new cores and dies (1368.96 x
       684.18 um, 936,615 um2, and 4067.52 x 2063.88 um, 8,394,873 um2),
       the netlists that they follow and the script that derives them.
     - ``bf-check`` and ``top-check``, against the floorplan settings.

Not examined: a launch on the last shift edge, for which ``scan_en`` would
have to reach the gates' test pins at speed (the capture mode holds it at
0), and the gates' latches under supply ramps.

Saturating counts and the metal-only change
-------------------------------------------

The change that makes the region's count of dropped peak reports saturate,
and the metal-only change that puts it into the previous release's routed
layout through two of the region's spare cells, were reviewed against the
interface manual and the specification in the same way. The RTL was
simulated with reads whose headers enter at the edges of the 254th to
257th events of each count. The top was laid out with the RTL before the
change (the base) and after it, and the change script was run on the
base's final layout. Slack is from the flow's own extraction, setup at
the slow corner and hold at the fast corner. Edges are counted at U = 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - Each of the five counts driven to 257 events. Every count steps by
       one at its event, holds at 255 through the 256th and 257th, and
       clears only at its own reset. Reads taken at the edges of the 254th
       to 257th status, read and peak drops return the count held before
       the edge. ``RX_ERRORS`` cannot be read at the edge of its own event,
       since the read header and the counted word pass the one input
       register, and reads beside the 253rd to 257th early and malformed
       words return the counts before and after them.
     - none found
     - None.
     - ``review-counts``, which catches each count's guard removed.
   * - SC2
     - Reads every second edge hold the region's report back for two
       frames, since a read response goes first. The next search then ends
       while the report still waits for its grant, and the region puts the
       new report in its place. The lost report is neither offered nor
       counted: the frames searched count steps by two, one report is
       delivered and ``ACQ_STATUS`` counts no drop (``010b``, where the
       reference model gives ``020b``). The testbench's own account, frames
       searched equal to reports delivered plus dropped, then fails, and
       the interface manual names no such loss.
     - serious
     - Release 1.4 counts a report that the next search replaces while it
       waits as dropped, so that frames searched equal reports delivered
       plus dropped. The interface manual's table of meeting requests gives
       a replacement at a read of ``ACQ_STATUS``, at the 255th count, at
       the clamps and at the region's reset, and the model was brought to
       the region where it kept the old report and lost the new one.
     - ``review-counts-starved``: the RTL passes against the model and a
       copy without the replacement term (release 1.3) fails. The
       backpressure case replaces three reports over six frames and checks
       the account from ``ACQ_STATUS``.
   * - SC3
     - With 14 words in the FIFO and ``rpt_ready`` low, a status request
       drops at edge E, its 254th drop, and a read of ``RPT_DROPS`` whose
       header enters at E is taken. The design returns ``00fd``, the count
       before the edge, as Configuration registers gives. The reference
       model returns ``00fe``, and at the 255th drop ``00ff`` for
       ``00fe``. At the edge of a read response's drop the design returns
       ``fdff`` and the model ``feff``. The backpressure case keeps every
       read header off a drop's edge, so the testbench never checks these
       reads.
     - minor
     - The model now answers a read of ``RPT_DROPS`` from both counts as
       they stood before the edge's grant or drop. The backpressure case
       reads ``RPT_DROPS`` with the header entering at the edge of each of
       the 254th to 257th drops of both kinds, as well as before and after
       it.
     - ``backpressure``: the reads at the drops' own edges return ``00fd``,
       ``00fe``, ``00ff`` and ``00ff`` at the status drops and ``fdff``,
       ``feff``, ``ffff`` and ``ffff`` at the read drops. ``review-counts``,
       where every read must now be answered as the model answers it; the
       model's self-test.
   * - SC4
     - A one-step scan at dwell 1 with 12 words in the FIFO. The design
       ends a search at edge D, counts the frame from D, requests its
       report there, decides the drop at D + 1 and counts it at D + 2. The
       model counts the frame at D + 2 and decides the drop at D + 3, where
       a waiting read response goes first. At the 254th drop, reads at
       D + 1 and D + 2 return ``fdfe`` from the design and ``fdfd`` from
       the model. At the 255th a read at D + 2 delays the model's drop, and
       a read at D + 4 returns ``ffff`` against ``feff``. The scan_edges
       case keeps reads off D + 1 and D + 2, and its generator said that
       the documents do not give the edge at which a frame counts.
     - minor
     - The model now ends a search at D, two edges before the handover,
       where the frame counts and its report is requested. The report can
       be granted from D + 1, ahead of a read whose header enters there,
       and writes word 0 two edges after its grant, as the region does. A
       dropped report counts one edge after the drop, so with the drop at
       D + 1 a read from D + 3 returns it. The handover keeps its edge.
       The generator's comment takes the edge from ``ACQ_STATUS``. The
       interface manual now says that the peak report writes word 0 two
       edges after its grant. With the model's fix, the expected report
       files of ``workload``, ``handover_waiting`` and ``acq_power`` change
       in order alone: the handover's status message now follows the same
       search's peak report, with the same words. The testbench matches
       each source's messages in order and does not see the order between
       sources.
     - ``scan_edges``: ``ACQ_STATUS`` read at D + 2 and D + 3 of the
       search of the 254th drop (``fd8d``, ``fe8d``), at D and D + 1 of
       the 255th (``fe8d``, ``fe8e``), at D + 1 and D + 3 of the 256th and
       at D and D + 2 of the 257th. ``review-counts`` (reads at D + 1,
       D + 2 and D + 4 of the 254th to 257th drops); the model's self-test.
   * - SC5
     - With 15 words in the FIFO, a waiting read response is decided at an
       edge at which a word leaves the port. The design counts the free
       words before the edge, drops the response and counts it in
       ``RPT_DROPS``. The reference model counts the leaving word as room
       and writes the response. The interface manual said only that a
       message drops if the FIFO has fewer free words than it needs at the
       grant, and the backpressure case was built around the difference.
     - minor
     - Sources, room and back-pressure now says that the free words are
       those before the grant's edge, so a word that leaves at that edge
       makes no room. The model's grant now counts the free words before
       the word leaves.
     - ``backpressure``: at each of the 254th to 257th read drops 15 words
       stand at the grant and a word leaves at its edge. The response of
       ``SCAN_DAZ`` must drop there, and the read of ``RPT_DROPS`` taken at
       that edge is answered. ``review-counts`` at the same drops; the
       model's self-test.
   * - SC6
     - Reads every second edge hold the region's report back, since a read
       response goes first, until eight edges before the next search ends
       at D. The report is then granted and its nine words span D. The
       design counts the new frame at D but requests its report at the
       previous report's last word, D + 6, so a read of ``ACQ_STATUS`` at
       D + 2 counts a frame whose report is not yet requested.
       ``ACQ_STATUS`` said that a frame counts from the edge at which its
       report is requested.
     - minor
     - ``ACQ_STATUS`` now says that a frame counts from the edge at which
       its search ends, and that its report is requested then or at the
       last word of a previous report still being written.
     - ``review-counts``, which catches a copy that counts the frame at its
       request.
   * - SC7
     - ``rst_n`` with messages in the FIFO and every count of the top at
       255. A read at the first edge after ``rst_n`` rises is ignored, and
       reads from the third edge return 0 for ``RX_ERRORS`` and
       ``RPT_DROPS`` and 0 for ``ACQ_STATUS`` under the clamps. With the
       region's count at 255, ``ACQ_STATUS`` reads 0 under the clamps and
       at the release edge, and both region counts start again from 0. On
       the layout with spares, 875 of 875 region register and memory
       outputs are unknown at each power-up.
     - none found
     - None.
     - ``review-counts``; ``power-off-sim``.
   * - SC8
     - Supply and fence of the spares. In both top layouts every spare is
       on its domain's supply, the region's 21 clusters on VDD_ACQ inside
       the fence and no always-on cluster in it, and the check's self-test
       catches a spare on the other supply, one moved 3 mm and a region
       spare outside the fence. The change takes only spares of the
       region's basic set. Its nand3 reads ``pk_drop`` from VDD as an input
       of the region, and no cell on VDD reads the region but its clamps.
     - none found
     - None.
     - ``spare-check`` and ``spare-check-selftest`` on both layouts;
       ``review-gates`` on the changed netlist.
   * - SC9
     - ``review-gates`` failed on every layout since the spares came in.
       The spare clock gates, 8 in the partition and 15 at the top, have
       their test pin tied low and clock nothing (16 and 30 problems). Its
       copy with a gate's enable taken from inside the region took a spare
       flop, whose output is open, and was not caught. CG3, CG8 and CG9
       rest on this check.
     - minor
     - The gate review leaves spare gates to the spare check and takes no
       spare flop for its copies.
     - ``review-gates``: 230 gates in the partition and 303 at the top,
       every copy caught.
   * - SC10
     - The change takes ``spare_acq_b_0_1_2_nand2_1`` and
       ``spare_acq_b_0_1_4_nand3_1``. On the changed layout the spare
       check, and with it ``make checks``, fails with seven problems: both
       spares drive a pin and their five inputs are off their tie. Spare
       cells still says that every spare output is open and that the check
       holds every spare to its tie.
     - serious
     - The change script lists the spares that it takes in its reports
       (``eco_spares_used.txt``), and the spare check takes that list
       (``--used``) and holds those spares to their supply and fence alone.
     - ``review-eco-spares``: the base passes, the changed layout passes
       with the list and fails without it.
   * - SC11
     - The change script on the base's final layout finds the count's gate
       (``clockgate$_250``), the enable's o21ai, the drop term's nand2 and
       the carry into the top bit, which is the AND of bits 6 to 0 in true
       polarity, and wires the two spares in. The count's enable and next
       state, evaluated for all 4,096 values of their 12 inputs, follow the
       interface rule, and the base's wrap to 0 after 255. The old nand2 is
       left with its output open, and the cluster's tie keeps three loads
       but loses its do-not-touch mark. No cell is added, moved or resized.
     - none found
     - None.
     - ``review-eco``.
   * - SC12
     - The new enable path runs from the count's registers through the
       carry chain, the two spares and the o21ai to the gate's enable pin.
       The spares stand 80.3 um from the o21ai with 4.8 um and 86.5 um of
       new wire, and the carry and top-bit nets grow to 144 um and 222 um.
       The gate is clocked 0.2 ns ahead of its registers. The enable has
       4.39 ns of setup slack and 0.41 ns of hold slack, and the design's
       worst slack stays at 0.405 ns setup and 0.089 ns hold, as in the
       base.
     - none found
     - None.
     - ``review-eco``.
   * - SC13
     - Changes after routing said that each level's sign-off configuration
       freezes what a metal-only change must keep, but neither
       configuration has a frozen section. The partition, which the change
       copies from its base unchanged, cannot be frozen against it: the
       frozen check of its nine items against the base's final DEF stops
       with "frozen.start is the final layout itself". The top's seven
       items against the base's final DEF pass on the changed layout, with
       no cell added, removed, resized or moved and 8 nets routed again.
     - minor
     - Release 1.2.1's configurations hold frozen sections. The top's
       starts from the base's final DEF and keeps the seven items and the
       supply layers. The partition's starts from the base's final
       netlist and keeps its ports, netlist, clock tree and logic, and
       ``make frozen-partition`` holds its DEF, GDS and netlist to the
       base's byte for byte. Changes after routing says so.
     - ``review-eco-frozen``, which fails a copy with one spare moved by a
       site; the sign-off runs of release 1.2.1; ``frozen-partition``,
       which failed on a GDS streamed again.
   * - SC14
     - The change script cites a section Saturating counters, and the make
       file of the metal-only mode a section Metal-only changes. The
       specification has neither. The timing ECO's script says that its
       margins stand below the route stage's, so that a met design keeps
       every wire, but the top's setup margin of 0.35 ns stands above the
       route stage's 0.1 ns.
     - minor
     - Both cite The acquisition region's reset alone and Changes after
       routing, and the timing ECO's comment gives the top's wider margin
       and its reason.
     - The specification's sections and the settings.

The base layout is built by ``review-eco-base`` from the RTL with the
count's guard taken out. Not examined: a gate-level simulation of the
changed layout beyond the count's cones, equivalence of the whole changed
netlist, and timing at the sign-off corners.

150 MHz grade
-------------

The first cut of the 150 MHz grade adds a table register in the weight
generator, a candidate register ahead of the peak ranking, registered
operand selects in the loop filter, scan step slopes kept in the
configuration registers, and powers shifted as the integrator takes them.
It was reviewed against the specification, the interface manual and the
reference model. Cases at the top are planned on the model and run on the
locked testbench. Each changed block was also run beside release 1.2's on
the same random stimulus, the weight generator's writes compared one edge
later. Edges are counted at U = 2. Rows that need layout figures name
the run that must judge them and are not yet judged.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - Id
     - Finding and case
     - Outcome
     - Test or run
   * - G1
     - The tracked-sample latency is 17 cycles in every locked case,
       against the bound of 11 + 16/U = 19.
     - no fault found
     - The sign-off bench run, figure ``track_latency_cycles``.
   * - G2
     - The weight generator raises ``wgt_ready`` at ``g + 131``. The
       interface manual (section Weights, its timing table and its table
       of partition responses), the specification's steering event table
       (``+ 132`` and ``+ 133``) and the reference model (a rebuild of 130
       edges) gave the edge of release 1.2. They now give ``g + 131``,
       ``+ 133`` and ``+ 134``, and the model rebuilds in 131 edges. With
       the vector after a loop update sent at the last edge at which the
       model misses the new page, and at the two edges before it, the RTL
       forms the same vectors as the model. Copies that raise
       ``wgt_ready`` at ``g + 130`` (release 1.2's edge) and ``g + 129``
       are caught at the last missing edge.
     - documents and model corrected, no RTL fault
     - ``review-swaps`` (cases ``swap_edge_0`` to ``swap_edge_2`` and
       ``held_update``, copies ``ready_at_130`` and ``ready_at_129``)
       passes.
   * - G3
     - The same vector sent one to three edges after the last missing
       edge, which the model formed with the new page, was formed with
       the old page by the RTL. The RTL issues the loop filter update of
       vector ``n`` 51 edges after its tracked sample, at
       ``t0 + 60 + 16/U`` (``t0 + 68`` as built), where the
       specification's steering event table, the interface manual and the
       model gave ``t0 + 64``, so its page was ready four edges later than
       the model's. In ``swap_edge_5`` vector 0 ends at edge 410, the
       model issued the update at 474 and the RTL at 478, the RTL's
       ``wgt_ready`` rises at 612, and channel 0 of vector 1 enters at 609
       and starts the vector at 610, before it. The testbench reported
       tracked sample 1 at edge 875 as ``07dbfff9f821fff402dc0000`` where
       the model gave ``0a41fff3026a00210189ffee``. Release 1.2's RTL
       issues the update at the same edge and failed the same cases, so
       the disagreement predates the grade, which adds one edge to it. In
       steady tracking the next vector starts more than 60 edges after the
       page is ready, so no locked case sees it. The RTL is kept. The
       model, the interface manual and the specification now issue the
       update at ``t0 + 60 + 16/U``. A command or handover cancels it from
       ``t0 + 1`` to that edge, where the command wins. The timelines
       are recomputed. At U = 2 the update is seen ready at ``t0 + 202``
       and swapped in with ``n + 2``, or with ``n + 3`` behind a command
       issued at ``t0``. At U = 4 it is swapped in with ``n + 3``, or
       with ``n + 5`` (seen ready at ``t0 + 395``) behind a command
       issued at ``t0`` or one edge before. The bound of the sixth vector
       holds.
     - model and documents brought to the RTL, no RTL change
     - ``review-swaps-taken`` (cases ``swap_edge_3`` to ``swap_edge_5``)
       passes on the RTL and catches a copy that issues the update an
       edge late at ``swap_edge_3``. The model checks cover both ends of
       the cancel window.
   * - G4
     - The locked case ``swap_offsets`` does not reach the swap edge at
       U = 2. The steering is found issued only after the vector that
       caused it has ended, later than every offset, so the model swaps
       the same vectors for any rebuild from 129 to 160 edges.
     - gap in the cases, closed in release 1.4
     - Model runs of the case with the rebuild length changed. The
       track_step case now sends channel 0 at the last edge that misses
       the new page at U = 2 and at the two edges after it, with a
       ``TAPER`` write at the first edge that takes the page and on each
       side of it. Copies that raise ``wgt_ready`` an edge early or late
       fail it, while ``swap_offsets`` passes both.
   * - G5
     - A loop update held behind a CTRL track command, whose data word
       enters two edges before channel 31 (the latest edge that keeps the
       update), is in use two vectors after the vector with the error,
       within the bound of six. The specification's worst case, a rebuild
       started by a command at ``t0`` and a held update swapped in with
       vector ``n + 3``, was not built as a case on the RTL; the model's
       checks hold it.
     - no fault found, worst case not yet judged
     - ``review-swaps`` (case ``held_update``) on the RTL up to release
       1.4.2. From release 1.5 a command cancels every update in flight,
       so none is held behind its page (record r030).
   * - G6
     - The peak search ranks the last word three edges after its read
       and gives its result at ``32 * S + 10``, so seven edges remain. The
       valid bits are cleared by reset and by a start. The candidate
       registers are not reset, and are read only under ``valid[2]``.
       Beside release 1.2's search on the same bank, with starts before
       the last search is done, resets in searches and a start in the
       first cycle after them, every read and every result agrees.
     - no fault found
     - ``review-pairs``, which catches the ranking taken from
       ``valid[1]`` and a result given at ``32 * S + 2``.
   * - G7
     - The loop filter's one-hot select is decoded from the next phase
       and reset and restarted with it. Beside release 1.2's filter, with
       asynchronous resets and restarts in the middle of a sequence, the
       updates, deltas and errors agree at every edge.
     - no fault found
     - ``review-pairs``, which catches the select decoded from
       ``phase``.
   * - G8
     - The step slope registers of the first cut cost 7,100 um2 in
       synthesis and brought the top past its area ceiling, so they were
       replaced: the steering keeps the index of the step after the
       active page's beside it, loaded at the swap from the page that
       becomes active, and the slopes are added again from the scan
       registers. Beside release 1.2's configuration registers and
       steering, with writes to ``SCAN_AZ``, ``SCAN_EL``, ``SCAN_DAZ``
       and ``SCAN_DEL`` at the edge before CTRL scan commands and step
       issues, every steering output agrees.
     - no fault found
     - ``review-pairs``, which catches the next index taken from the old
       active page.
   * - G9
     - The integrator shifts each lane by the ``PWR_SHIFT`` in force when
       the group is taken, as before, and drops its 5-bit shift register.
       Beside release 1.2's integrator, with the shift changed at random
       edges (about 37,000 writes made with a shift other than the one
       the group came with), every bank access and written word agrees.
     - no fault found
     - ``review-pairs``, which catches the shift made at the write.
   * - G10
     - Clock gates of new and moved registers. The weight generator's
       table stage (80 bits) and the search's candidate registers (64
       bits) have no enable and run at every edge; the step slopes were
       replaced by a three-bit index loaded at the swap. In release 1.3
       the registers' power rose by 21% in the partition and 17% at the
       top against release 1.2.1, at an 11.1% faster clock (record
       r023). On the release's final netlists every gate that synthesis
       inserted has its test pin on ``scan_en`` and its enable and
       registers on its own supply (230 gates in the partition, 305 at the
       top, 54 of them in the region), and the wrong copies are caught.
     - no fault found; power within the ceilings
     - ``review-gates`` on the release build, and the release run's power
       check.
   * - G11
     - Resets of the new stages alone and in traffic, with an access in
       the first cycle after them. In the paired runs the search, the
       loop filter, the integrator and the weight generator are each reset
       alone, in the middle of their work, and agree with release 1.2
       afterwards. The weight generator loses one more write at a reset
       in a rebuild, which is abandoned in any case. The region's clamps
       and power-off were run only in the locked ``reset`` and
       ``acq_power`` cases, which pass.
     - no fault found, clamps and power-off not yet judged
     - ``review-pairs``, which catches the taper taken a stage early, and
       the locked cases.
   * - G12
     - Hold at the fast corner with the shorter clock tree, the weight
       read margin and the port timing of both grades. Release 1.3 holds
       +0.048 ns at the top and +0.078 ns in the partition at the fast
       corner, and +0.048 ns flat. The weight memories' reads keep
       +0.367 ns at 6.667 ns with each memory clocked 0.07 ns before its
       read register; the top's bank memories keep +0.143 ns, though
       clocked 0.27 ns after their read registers. The output ports keep
       +0.908 ns at 150 MHz and +1.648 ns at 135 MHz, and the
       asynchronous inputs' half-period bound +0.384 ns by the router's
       timer.
     - no fault found
     - Release run r023: sign-off slack, corners and clocks at both
       levels, ``make flat-timing`` at both grades and ``make
       grade-budget`` on its parasitics.
   * - G13
     - The loop filter multiplies by ``KI`` and ``KP`` at its phases 42 to
       45, a few edges before it issues the update, while the model reads
       the gains at the issue edge. A gain written in those edges may give
       an update that differs from the model's. No case writes a gain
       there.
     - moderate, changed in release 1.4
     - The loop filter now takes both gains together at its phase 41,
       nine edges before the update's issue, into registers of their own
       (specification, Loop filter gains), and the model takes them at the
       same edge. A write that takes effect at issue minus ten is used by
       this update, and one from minus nine on by the next. The track_step
       case writes ``KP`` or ``KI`` to take effect at each edge from two
       before the take edge to five after it; copies that take the gains
       an edge early or late fail it, and the model checks fail on the
       model of release 1.3.

Replaced peak reports
---------------------

Release 1.4 counts a peak report that the next search replaces while it
waits for its grant in ``ACQ_STATUS[15:8]``, beside the reports that the
FIFO drops, so that the frames searched equal the reports delivered and
dropped (``rtl/acq_peak_report.sv``, the term ``replaced``). It was
reviewed against the interface manual's rules and the reference model at
the top's RTL. The bench follows the manual's account edge by edge: at an
edge the FIFO decides on the report that waited before it, and a search
ends and its report waits. A drop at edge ``g`` shows in the count from
``g + 2``, a replacement at edge ``e`` from ``e + 1``, and every
delivered report must be the one the FIFO granted. A search at the edge
of the FIFO's grant or drop follows the manual's rows for that edge. The read response is
checked against that account and must be exactly 0 under the clamps.
While ``acq_clamp`` is high and ``acq_pwr_on`` low the bench forces every
output of the region and its count registers to unknown, as a removed
VDD_ACQ leaves them. Edges are counted at U = 2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - Id
     - Finding and case
     - Severity and action
     - Test or run
   * - R1
     - The count through losses 247 to 258: replacements, drops at the
       grant after a wait behind read responses and deliveries after a
       wait, mixed so that losses 254 to 257 are a replacement, a
       replacement, a drop and a replacement. ``ACQ_STATUS`` is read with
       its header at the edge before each loss shows and at the edge at
       which it shows, and at 255 it holds. The count follows the account
       at every edge.
     - no fault found
     - ``review-replaced``, which catches the copies without the
       replacement term and without the saturation.
   * - R2
     - A replacement in the cycle of a read: with the search at edge
       ``D``, the read whose header enters at ``D`` takes the count before
       the replacement and the read at ``D + 1`` the count after it.
     - no fault found
     - ``review-replaced``, every replacement from loss 248 on.
   * - R3
     - A replacement at the edge at which the clamps engage. The region
       takes that edge, so its own count rises, and the waiting report is
       discarded uncounted. The read at that edge takes the count before
       the replacement and the read at the next edge 0.
     - no fault found
     - ``review-replaced``, the first power cycle.
   * - R4
     - The region's supply removed twice, at 255 and in mid-count with a
       report waiting, then the region's reset alone. Under the clamps
       ``ACQ_STATUS`` reads exactly 0 with the region's outputs unknown.
       The read whose header enters at the release edge ``R`` takes 0 and
       the read at ``R + 1`` takes 0 drops and 0 frames, and the count
       follows the account from there.
     - no fault found
     - ``review-replaced``, which catches a copy whose clamp of the field
       is always released.
   * - R5
     - A search that ends at the edge at which the FIFO grants the waiting
       report. The region sees the grant one edge later, so the grant
       writes the newer report and the granted one counts as replaced. In
       the case of ``review-replaced-edges`` the grant and the search fall
       at edge 1112. The design reads ``ACQ_STATUS`` as 0x0102 at edge 1113
       and delivers frame 2. The interface manual of release 1.3 does not
       say which report owns that edge, and the model of release 1.3
       delivers frames 1 and 2 and counts nothing (0x0002).
     - medium. The manual's table of requests must give the rule, and the
       model must follow the region. Both changes are made beside this
       release and take the region's behaviour.
     - ``review-replaced-edges``, which passes on the RTL with the rule
       above and catches the copy without the replacement term. It lists
       six differences from the model of release 1.3 and none from the
       model with the changes made beside this release.
   * - R6
     - A search that ends at the edge at which the FIFO drops the waiting
       report for want of room. The FIFO's drop reaches the region one
       edge later and clears the newer report's request, which the FIFO
       never decided on, and both reports count. In the case the drop and
       the search fall at edge 1626, a word leaves at that edge and the
       FIFO has room for the newer report at 1627. The design counts 2 at
       1627 and 3 at 1628 and never offers frame 4, while the model of
       release 1.3 grants frame 4 at 1627 and counts 1. A report is lost
       for which the FIFO had room at its own first grant, but the count
       stays equal to the frames searched less the reports delivered.
     - low. The manual's new row, that the drop takes the new report too,
       makes this the rule. The model must follow it.
     - ``review-replaced-edges``, as R5.
   * - R7
     - A plain replacement: the model keeps the older waiting report and
       counts the newer one as dropped, while the RTL and the manual's
       table of requests keep the newer one. The count is the same, but
       the frame number and peaks of the delivered report differ, so a
       case with a replaced report cannot be locked from the model. In
       ``review-replaced`` every ``ACQ_STATUS`` read agrees with the
       model, but the report delivered at edge 64337 after two
       replacements is frame 9 in the design and frame 7 in the model.
     - medium. The model must replace the waiting report, as the manual
       says. The change is made beside this release.
     - ``review-replaced`` lists the model's differences beside the rule
       check: two with the model of release 1.3, none with the changed
       model.
   * - R8
     - The interface manual of release 1.3 says that the replaced report is
       not counted in ``ACQ_STATUS``.
     - low. The row and the register table must say that a replaced
       report counts in the dropped-peak count. The change is made beside
       this release.
     - Reading.
   * - R9
     - The count bench's copies no longer apply to the changed RTL. The
       copy ``replaced_counted`` looks for the old guard and is not made,
       so ``review-counts`` and ``review-counts-starved`` stop before
       any simulation. The copy ``peak_drops_wrap``, which
       ``review-eco-base`` takes as the RTL of the release before, now
       holds the replacement term.
     - medium. The copies must follow the new line, and the base RTL must
       be taken from release 1.3's own source.
     - ``make -f flow/review.mk review-counts-starved``, which stops at
       its copy step.
   * - R10
     - No register is added. The eight count registers are scan flops
       (``sg13g2_sdfrbpq``) in the region, on a region chain, clocked by
       one gate in the region whose test pin is on ``scan_en``. The
       enable's cone holds region registers and the FIFO's ``pk_grant``
       and ``pk_drop``, which are inputs of the region and need no
       isolation. Nothing on VDD reads the field but its clamps.
     - no fault found
     - The top synthesized and placed with scan from the changed RTL, on
       release 1.3's partition views (the partition is unchanged).
       ``gate_domains.py`` on its placed netlist passes, with the region's
       gates on their own supply, and catches its wrong copies. Routing
       and sign-off of the changed top were not run.
   * - R11
     - The power-off simulation checks ``ACQ_STATUS`` as 0 only in its
       off phase, and its count is 0 at every power-off because the port
       is always ready and no report is dropped or replaced. It therefore
       does not show that a count held at the power-off is cleared by the
       region's reset, nor read ``ACQ_STATUS`` at ``R`` and ``R + 1``. A
       replaced report in its stimulus would also differ from the model
       (R7).
     - low. One power cycle should start with reports dropped and read
       ``ACQ_STATUS`` at ``R`` and ``R + 1``.
     - Reading of ``tests/netlist/power_off_tb.sv`` and
       ``scripts/power_off.py``. The power-off simulation on the changed
       top's placed netlist (R10) passes, with four ``ACQ_STATUS`` reads
       of 0 while the region's 6,071 nets are unknown and every always-on
       register known. R4 covers a held count at the RTL.
