r019: the saturating dropped-peak count as a metal-only change
==============================================================

The function of release 1.2.1: the error and drop counters stop at 255
and hold until reset. Four of the five did so already in the RTL and the
interface manual (both fields of ``RX_ERRORS`` and of ``RPT_DROPS``). The
fifth, the region's dropped peak reports in ``ACQ_STATUS``, wrapped
modulo 256, so software could not tell 256 drops from none. The one RTL
change (commit cd744d6) gives its increment the guard
``st_peak_drops != 8'hff``. The frames searched keep counting modulo
256.

In the netlist
--------------

Synthesis clocks the count's eight registers through one gate
(``clockgate$_250``). Its enable is an ``o21ai`` of the grant, the drop
term ``nand2(pk_drop, pk_req)`` and the region's reset, so the whole
change lands on that enable. Synthesis of the old and the new RTL gives
the same registers and gates, while 2,203 of 4,568 cones differ in
structure, so the new netlist cannot be taken over by a difference. A
register-by-register comparison of the two netlists found exactly one
differing point, the gate's enable at a count of 255 with a drop
pending.

The change script (``flow/eco_saturate.tcl``) takes two spares of the
region's basic set and builds the guard from the count's top bit and the
carry into it, which the incrementer already forms as the AND of the
seven bits below:

.. code-block:: text

   not_full = nand2(count[7], carry)
   drop     = nand3(pk_drop, pk_req, not_full)      in place of nand2(pk_drop, pk_req)

It finds the registers, the gate through the tree's buffers and inverter
pairs, the enable's driver, the drop term and the carry by query, and
stops if any of them is not as expected. On release 1.2's layout it
takes ``spare_acq_b_0_2_2_nand2_1`` and ``spare_acq_b_0_2_4_nand3_1``,
47.2 um from the enable's driver, and lists them for the spare check.
The old ``nand2`` keeps its inputs and drives nothing. Seven nets change
pins, five of them had wires, and the router's incremental passes route
them with the two new nets:

.. code-block:: text

   eco: count u_acq.u_report.st_peak_drops, gate clockgate$_250, enable _04288_ from _15049_ pin A2, drop term _04287_ from _15048_, carry _07715_
   eco: spares spare_acq_b_0_2_2_nand2_1 and spare_acq_b_0_2_4_nand3_1, 47.2 um from _15049_
   eco: 7 nets touched, 5 of them lost their wires, no cell changed
   eco: 0 routing violations, 0 antenna violations, 0 wiring faults, 2 rings of wire
   eco: slow setup 0.358 ns, hold 0.210 ns

Sign-off of the change
----------------------

Release 1.2.1's make files take the layout stages from release 1.2's
commit (``flow/base.mk``, ``flow/metal_eco.mk``): the commit is unpacked
under ``build/base``, built by its own flow at eight threads, the
partition copied unchanged and the top's stages up to routing copied,
and the change script writes the top's final layout. The base build
repeats release 1.2's partition DEF byte for byte.

The frozen check was tried on the changed top before the release run. A
first list of layers named the metal layers that a change may use; the
command reads that list as layers that must not change, and failed nine
of them on the rerouted nets. The list now names the supply layers above
Metal5 (TopVia1, TopMetal1, TopVia2, TopMetal2), which the change leaves
alone, and the top's eleven items passed: no cell added, removed,
resized or moved, 9 nets routed again (the 7 touched and two neighbours
that the router moved).

The partition's frozen check against the base's final DEF stops with
``frozen.start is the final layout itself``, since the partition is the
base's own file, and the base's database cannot be read by the
sign-off's tools. Its configuration therefore freezes the ports,
netlist, clock tree and logic against the base's final netlist (4 of 4
items), and ``make frozen-partition`` holds its DEF, GDS and netlist to
the base's byte for byte. That check failed once, on a GDS that the flow
had streamed again with a new date, before the partition's GDS stage was
made a layout stage that the mode copies.

Review
------

A review of the specification and the change (rows SC1 to SC14 of the
design review) found two serious faults. A peak report that waits for
its grant is replaced by the next search's report and counted nowhere,
which the interface manual did not say (SC2); the manual now says so,
and counting it is left to a release that changes every layer, since in
metal it needs a second term in the gate's enable. The spare check
failed on the changed layout, whose two spares drive pins (SC10); the
change script now lists the spares it takes, and the check holds those
to their supply and fence alone. The review also found three places
where the reference model disagreed with the RTL and the interface
manual around a drop's edge, the edge at which a frame counts and the
free room at a grant (SC3 to SC5); the model was corrected, and the
backpressure and scan_edges cases read at those edges. The expected
outputs of workload, handover_waiting and acq_power changed in order
alone (a status message now follows the same search's peak report), as
SC4 names.

The bench drives every counter past 255 and reads 255 at the 254th to
257th events and after them, and the frames searched past 255. On the
RTL without the guard, scan_edges fails on the dropped-peak count. All
twelve runs take about 2.1 s of simulation. Coverage is 100% of lines
and 99.8% of branches, and the mutants are caught 30 of 30 and 20 of 20.
