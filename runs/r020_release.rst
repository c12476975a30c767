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
