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
