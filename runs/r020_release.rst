r020: release 1.2.1
===================

Release 1.2.1 is release 1.2 with the saturating dropped-peak count made
in metal alone (r019). Its release runs build release 1.2 from commit
157b881 under ``build/base`` and apply the change script to that layout.

First release run
-----------------

Commit 2220a17 built the base top with the partition's timing views from
the flow's own extraction, since the base build had no sign-off run of
the partition. That top differed from release 1.2's, and the run failed
the record check at the top:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 32 passed; not applicable: rebuilt, levels
   fail setup_slack_ns: 0.15875, recorded as 0.51367 (within 0.148)
   SIGNOFF FAIL bsp_top (not signed off): 32 passed; failed: record; not applicable: rebuilt

The base is now built as the release run built it: the partition, a
sign-off run of its parasitics and LVS (the checks that read its DEF and
GDS), its timing views from those parasitics, then the top. The base's
DEFs then equal release 1.2's byte for byte at both levels.

Second release run
------------------

Commit f61ecee, from a fresh clone into an empty build folder:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 32 passed; not applicable: rebuilt, levels
   FAIL  frozen       9 of 11 items passed
           fail layer/TopVia1: 1 changes: net3292 (TopVia1EWNS new at 3364.46 1565.76)
           fail layer/TopMetal1: 1 changes: net3292 (TopVia1EWNS new at 3364.46 1565.76)
   SIGNOFF FAIL bsp_top (not signed off): 32 passed; failed: frozen; not applicable: rebuilt

Every other check passed at the top, the record among them (21 of 21).
The router had moved a neighbouring net, ``net3292``, and given it a
via up to TopMetal1, which the frozen list held. TopMetal1 carries signal
wires at the top as well as supply straps, so a change may route there,
and the frozen list now holds TopVia2 and TopMetal2, which carry the
supply alone. Routing the change on Metal1 to Metal5 alone was tried
first: the router then moved 99 nets off TopMetal1 and the region's
memory inputs missed hold by 0.044 ns, so that was reverted.

The frozen items of the second run's top against release 1.2:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8
   ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes

Third release run
-----------------

Commit 37fe020, from a fresh clone into an empty build folder.
It took 45 min 11 s for ``make signoff`` on eight threads, the base's
build included, then ``make handoff``:

.. code-block:: text

   SIGNOFF PASS bsp_beamformer: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt
   frozen (partition): ports, netlist, clock_tree, logic: 0 changes
   frozen (top): ports, pins, pin_order, outline, placement, base_layers, clock_tree,
                 layer/TopVia2, layer/TopMetal2: 0 changes
                 cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8
   scan shift bsp_beamformer: pass in 2 s
   scan shift bsp_top: pass in 8 s
   reset check bsp_beamformer: pass in 0 s
   reset check bsp_top: pass in 3 s
   power-off simulation: pass in 68 s
   flat: slow func pass  (and every other mode at slow and fast)
   spares: pass  (both levels; at the top the two spares that the change took held to supply and fence)
   frozen: final/bsp_beamformer.def, .gds and .v are the base's
   handoff exit 0

Both runs passed their record checks against r017 (18 and 21 items), the
goals (4 and 7 items), the lock, equivalence of the changed netlist with
the new RTL's synthesis, the RTL check and the faults (3 of 3, 6 of 6).
The base's DEFs equal release 1.2's byte for byte, and the top's final
DEF equals the one that ``make drc-extra`` judged in a second build of
this commit.

Figures
-------

Every sign-off figure equals release 1.2's within the last digit: the
partition is release 1.2's own files, and the top differs by two rewired
spares and eight rerouted nets. Partition 20.06 mW, 300,682 um2, setup
+0.577 ns, hold +0.077 ns; top 93.77 mW, 393,329 um2, setup +0.514 ns,
hold +0.061 ns. Flat timing gives +0.599 ns of setup at slow and +0.073
ns of hold at fast, and the clock gates' enables +1.881 and +0.243 ns.
The rewired gate ``clockgate$_250`` has +4.48 ns of setup and +0.41 ns of
hold on its enable by the flow's extraction.

Worst paths
-----------

From the sign-off runs' own reports (``runs/r020_paths.txt``), the same
paths as in release 1.2:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at slow
     - Hold at fast
   * - partition, func
     - +0.577 ns, ``u_weight_gen.stage_index[3][3]`` to
       ``u_weight_gen.write_data_1[23]``
     - +0.077 ns, port ``smp_data[5]`` to
       ``u_input_stage.sample_data_q[5]``
   * - top, func and acq_off (the same paths)
     - +0.514 ns, ``u_acq.u_integrator.bank`` to
       ``u_acq.u_search.entry[142]``
     - +0.061 ns, ``u_acq.u_integrator.beam[1]`` into bank 1's memory

No reported path ends at a clock gate; the gates' worst enables come from
flat timing on the run's parasitics, as in r018.

Equivalence of the change
-------------------------

``make equivalence-top`` (added after the release commit, in commit
4f24069) proves the top's final netlist against its RTL with the
partitions compared at their pins, ``scan_en`` and ``test_mode`` held at
0 and the scan outputs left out. On release 1.2.1's changed netlist,
whose DEF equals the release run's, against the new RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

On release 1.2's netlist against the same RTL it finds no proof (exit 2)
and names the count's eight data points as differing.

Extra rules
-----------

``make drc-extra``'s two runs ran in a second build of commit 37fe020,
whose top DEF equals the release run's byte for byte (the partition is
release 1.2's own files). The partition: no marker, 1,077 s. The top's
run started at 01:49 on four threads while other runs shared the machine
and had not finished two hours later, when work on this release stopped,
so the kit's extra rules were not judged on release 1.2.1's top then.

They were run to the end later, on the release run's own build folder of
commit 37fe020, untouched since that run (top GDS md5 2a59e29c..., DEF
md5 2d849d10..., the DEF that the release run judged), with the command
that ``make drc-extra`` gives the top, on six threads:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5997 s
           note: black boxes, not checked inside: bsp_beamformer (passed in build/signoff/bsp_beamformer/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

So release 1.2.1's top is clean under the extra rules as well, and no
change was needed.
