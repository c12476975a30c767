Release runs
============

Each release run is one ``make signoff SIGNOFF_ARGS=--release`` from a
fresh clone into an empty build folder, followed by ``make handoff``. The
sign-off command's release bars leave nothing open, and the figures
must lie within 2% of ``runs/signoff.csv``, which the recorded runs of
r009 wrote.

First release run
-----------------

Commit b672b44, 30 minutes for ``make signoff`` and 24 s for
``make handoff``:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bsp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   scan shift bsp_beamformer: pass in 2 s
   scan shift bsp_top: pass in 7 s
   reset check bsp_top: pass in 1 s
   power-off simulation: pass in 49 s
   flat: slow func pass  (and every other mode at slow and fast)
   handoff status 0

The clone lay outside the folder that holds the locked limits, so the
lock check had nothing to compare there; it passed in every run made in
the project's own folder. The partition's mutants check passed its bars
with five survivors (27 of 30 and 18 of 20 caught). A better test was
written for each:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Answer
   * - 17: bit 4 of channel 2's taper stuck at 1 in its hold path
     - every rebuild ran with channel 2's taper at 255
     - the config run rebuilds with tapers of 0x0F and 0xF0 and reads
       ``TAPER`` 2 back; the mutant fails it at three tracked samples
   * - 25: bit 4 of partition 0's elevation row base stuck at 0
     - -7 times every spacing that the bench used has bit 4 at 0
     - the config run steers with ``SPACING_EL`` = 0x4010 onto a cluster
       inside partition 0; the mutant fails it at seven tracked samples
   * - 96: the weight generator's write enable stuck at 1
     - the shadow page was always being rebuilt with the same data
     - the reset run resets over an inactive page that differs from the
       active one, which the memories keep through the reset; the mutant
       fails it at three tracked samples
   * - 16: bit 0 of the input stage's sample register inverted
     - in the netlist the inverted bit feeds the register's hold path, so
       it flips at each held edge, and the operand register loads
       exactly two edges after a sample, after one held edge
     - not observable: it would need sample words on two consecutive
       edges, which the receiver never passes (words are at least SL
       cycles apart). A traced copy of the RTL with this mutant passed
       all twelve runs, with 35,615 operand loads, none differing from
       its sample word
   * - 105: the input stage's reset term stuck at 1 in its beam load
     - the extra load falls only in the first cycle of a partition reset,
       while the partition's reset pin holds ``beam_valid`` low
     - not observable at the top's ports: ``beam_data`` is defined only
       with ``beam_valid``. A traced copy passed all twelve runs, and the
       reset run does reach the window once. In test mode, with the reset
       synchronizer bypassed, a one-edge reset could show it; test mode
       is not simulated by the bench

Each kill was shown by making the one change in a copy of the RTL
outside the repository and running the bench on it: the new stimulus
fails on the mutant and passes on the RTL. With those tests (commit
32483af) the partition's draw leaves 16 and 105, and the top's draw
catches all 30 and all 20.

Second release run
------------------

Commit 32483af, from a fresh clone beside the locked limits:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan shift bsp_beamformer: pass in 2 s
   scan shift bsp_top: pass in 6 s
   reset check bsp_beamformer: pass in 0 s
   reset check bsp_top: pass in 1 s
   power-off simulation: pass in 60 s
   flat: slow func pass  (and every other mode at slow and fast)
   signoff status 0
   handoff status 0

Figures
-------

``make signoff`` took 28 minutes 34 seconds and ``make handoff``
18 seconds on eight threads. Both levels' sign-off figures equal those of
the first release run and of the recorded runs of r009 to the last digit,
so the layout repeats from the committed files. Short excerpts of both
reports are in ``signoff_bsp_beamformer.txt`` and ``signoff_bsp_top.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, slow corner, every mode
     - +0.800 ns
     - +0.427 ns
   * - Hold slack, fast corner, every mode
     - +0.068 ns
     - +0.058 ns
   * - Power at the workload
     - 29.8 mW
     - 146.1 mW (with the partitions)
   * - Worst static drop
     - 0.075% (VSS)
     - 0.80% (VDD), 0.62% (VSS), 0.13% (VDD_ACQ)
   * - Die
     - 1391.52 x 695.52 um
     - 4142.88 x 2101.68 um
   * - Placed cells (logic, buffers and clock cells)
     - 19,410
     - 24,839, of which 7,865 in the acquisition region
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 99.8%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20

Flat timing across the hierarchy passed in every mode at both corners
(worst setup +0.585 ns at slow, worst hold +0.074 ns at fast), and the
clock reaches all 13,289 registers of both levels within 0.619 ns (1.819
to 2.438 ns, slow, functional mode). ``make handoff`` wrote every view of
both levels, each level's GDS and DEF being the files that its run judged.

Power-off simulation
--------------------

``make power-off-sim`` in the release run simulated the final top
netlist with the partitions' final netlists, four-state, for 12,213
edges. While VDD_ACQ is off every output net of a cell in the region
(6,885 nets of 6,759 cells, by the layout's fence and region attribute)
is held unknown, and the region's 747 registers and two memories are
scrambled at power-off and again at power-up. The script fails if any
of the 12,524 always-on registers or 140 output bits is unknown at any
edge from the first power-off on, if a tracked sample or report message
differs from the model's, or if no handover follows a power-up.

.. code-block:: text

   cycle           off engage     on release down clamped tracked handover  region at the engage edge
   board          2102   2104   4190    4210 2084    2105       9     5305  searching, 70 edges before the search ends
   integration    6249   6251   6254    6274    1      22       1     7113  integrating, 68 of 128 bins of the frame
   search         8337   8339   8342    8362    1      22       1     9457  searching, 41 edges before the search ends
   report        10727  10729  10732   10752    1      22       1    11847  reporting, 4 of 9 peak report words written
   46 tracked samples (45 values compared), latency [17]; 127 report words compared
   power-off simulation: pass in 60 s

After the first, board-style cycle, each power-off powers up again at
the first edge that the sequence allows (the board sees ``acq_clamp``
high at the next edge, and VDD_ACQ is down across that one edge). The
check was seen to fail on bad inputs: a force list built from the
region's instance names alone left 1,513 nets known while off, and a
flipped bit in one expected tracked sample was reported at its edge.

Not covered: ``acq_pwr_on`` rising one edge earlier (in a simulation
without delays that leaves no time with the supply off), a power-off
requested during the region's reset sequence or ``rst_n`` during it
(both are bench runs on RTL and on the netlist through gatesim, without
the region forced unknown), supply ramps and timing (the simulation
runs without delays), the order of report messages across sources (the
interface leaves it free), and ``scan_out[7:6]`` after the first
power-up.
