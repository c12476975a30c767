Top: whole sign-off runs
========================

First whole run
---------------

The first whole run of ``signoff run signoff/bsp_top.toml`` on the routed
top (commit a83405c) passed lock, design, size, structure, equivalence,
crossings, placement, antenna, bench, grid, power, routing, rtl and
coverage, and stopped on LVS:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1098 s
           error inside/bsp_beamformer: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first

The partition's passing run had been made on its GDS of 06:27, but a
top make target, whose rules depend on the partition's views, had rebuilt
the partition's back end at 08:26 after a placement gate was added to the
partition flow, so the top referenced a GDS that no sign-off run had
judged. The layout was the same (the rerun gave the same figures to the
last digit), but sign-off compares the file. The partition was signed off
again on the current GDS (SIGNOFF PASS, 28 checks, same figures as in
r004), the first top run was stopped, and the top was run again.

Second whole run
----------------

The second run, on the same layout with the partition signed off again,
passed every check it reached before gate-level simulation, among them
slack (87 items), electrical, clocks, routing, macros and corners:

.. code-block:: text

   PASS  slack        87 of 87 items passed, 363 s
   PASS  macros       11 of 11 items passed, 416 s
   FAIL  gatesim      0 of 24 items passed, 521 s
           fail synth/test=workload: fails from seed2: %Error: bsp_beamformer.sv:166:
           Assertion failed in bsp_top_tb.dut.u_u_beamformer_3

At the top the partitions are simulated as their RTL, from random starts.
From seed 2 the partition's registered reset and both memory enables
start at 1, and the page assertion fired at the first edge, before any
reset had acted. The assertion now also waits for the partition's reset
pin (commit after a83405c, logic unchanged), the partition was signed off
once more on that RTL, and the top was run a third time.

Third whole run
---------------

With the partition signed off on its final RTL and GDS, the third run
passed 28 checks, among them levels, goals, lvs, slack (+0.450 ns setup,
+0.072 ns hold), gatesim, mutants and the bench, and failed two:

.. code-block:: text

   FAIL  ir           0 of 3 items passed, 633 s
           fail drop/VDD: 3.3558 % (at most 1.1), 40.3 mV at clkbuf_leaf_283_clk (3260.14, 1251.67)
           error drop/VDD_ACQ: power.sources: ['TopMetal2', 3434.68, 2096.68] lies on no wire of VDD_ACQ
           fail drop/VSS: 3.2505 % (at most 1.1), 39 mV at u_report.word[0]$_DFFE_PP0P_ (3358.02, 1322.7)
   FAIL  drc          3 of 4 items passed, 1018 s
           fail rule/NW.b: 60 markers at x = 3299.52 um, y = 1847.8 um and up
   SIGNOFF FAIL bsp_top (not signed off): 28 passed; failed: ir, drc
   figures: synth_cells=18585 power_mw=145.47 setup_slack_ns=0.44992 hold_slack_ns=0.07201
            vector_cycles_times_units=512 track_latency_over_slots=9

Diagnosis. The worst VDD and VSS drops lie in the east strip, where the
tracking unit and the report arbiter sit. The first grid draws its
north-south TopMetal2 straps only over the partitions, and all three VDD
and VSS taps on each edge lie over the array, so the east strip is fed
sideways through the Metal4 and Metal5 mesh. The VDD_ACQ feed points in
the configuration were taken from the first floorplan and no longer lie
on the region's taps, which moved when the partitions shrank. The NWell
markers lie on the region's west edge, where the rows are split at the
fence and the wells of the cells on either side come closer than 0.62 um.

The fix that follows from it: TopMetal2 straps over the east strip joined
to its TopMetal1 buses, one VDD and one VSS tap on each edge moved over
the east strip, feed points taken from the taps as drawn, and a gap of at
least one well spacing between the region's rows and the rows outside
it. The items stand in ``signoff/pending`` until a run passes them.

Fourth and fifth whole runs
---------------------------

The east strip got TopMetal1 buses and TopMetal2 straps, the taps were
spread over the straps that reach each edge, the region's rows were
parted by six sites, and the feed points were taken from the taps as
drawn. The fourth run then failed setup on one path, rst_n to the reset
bypass multiplexer (-0.164 ns), which had stayed where placement put it;
the cells that rst_n feeds now follow its synchronizer to the west column.

The fifth run passed slack (87 items), electrical, clocks, gatesim,
mutants, rtl and the rest it reached, and left these open:

.. code-block:: text

   FAIL  ir           1 of 4 items passed, 644 s
           fail drop/VDD: 1.2121 % (at most 1.1), 14.5 mV at clkbuf_leaf_346_clk (40.391, 971.182)
           fail drop/VSS: 1.1823 % (at most 1.1), 14.2 mV at u_acq.u_report.held_power[70] (4096.26, 1784.46)
   ERROR lvs          11 of 12 items passed, 1015 s
           error inside/bsp_beamformer: nothing shows that this macro is clean

The VDD_ACQ drop now passes. The east strip's drop fell from 3.36% to
below the limit, and the worst VDD drop moved to the west column, which
no TopMetal2 strap reaches; the worst VSS drop lies at the region's east
edge, whose VSS joins the main grid only along its west side. The next
grid adds TopMetal2 straps over the west column and joins the region's
VSS on its east side as well.

The LVS error has the same cause as in the first run, from a different
trigger: the partition's one-line assertion change made its stages older
than their RTL by date, and ``make top-back`` rebuilt the partition's
layout, unchanged, into a new GDS file that no passing run names. The
partition's stages must follow content rather than dates, and the
partition must then be signed off once more on its GDS. DRC on this layout
had not finished when the session ended, so whether the row split cleared
the 60 NW.b markers is not known.
