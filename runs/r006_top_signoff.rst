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
