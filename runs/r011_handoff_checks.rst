Hand-off checks
===============

The hand-off was rebuilt and checked at commit 96b4c19 over a copy of a
complete build of commit 5d1dc97, whose design and flow are those of
release 1.0 (32483af). That build's sign-off runs fail only their lock
check, since its clone lay one commit behind the locked limits (and the
top its levels check for the same reason). Every timing figure below is
release 1.0's. ``make handoff`` redid no stage and took 3 min 0 s. Run
alone, its checks take 72 s (constraints, 21 modes and corners on four
jobs), 13 s (abstracts) and 54 s (the top's Liberty views, six sessions).

Constraints
-----------

Each hand-off SDC now names, as the ``-reference_pin`` of every port
delay, the register that the sign-off helper chose in the sign-off run.
The register differs by corner and not by mode, so each level has one
file a mode and corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top
     - Partition
   * - slow_1p08V_125C
     - ``u_config.spacing_az[10]$_DFFE_PP0P_/CLK``
     - ``g_unit[0].u_mac_unit.acc_q[6][4]$_DFFE_PP_/CLK``
   * - typ_1p20V_25C
     - ``u_config.scan_daz[10]$_DFFE_PP0P_/CLK``
     - ``u_detector.square_q[13]$_DFF_P_/CLK``
   * - fast_1p32V_m40C
     - ``u_acq.u_report.held_power[107]$_DFFE_PP_/CLK``
     - ``u_weight_gen.column_slope[3][12]$_DFFE_PP_/CLK``

Read in a plain OpenSTA session with the hand-off netlist, the kit's and
the partition's Liberty and the hand-off SPEF, all 21 files give the sign-off
figures, every slack item and, line for line, the constraints that
sign-off's timer held. The worst difference is 1 fs, in the rounding of
the shift mode's setup slack.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup (ns), hand-off / sign-off
     - Hold (ns), hand-off / sign-off
   * - top, func, slow
     - 0.427052 / 0.427052
     - 0.221031 / 0.221031
   * - top, func, typical
     - 1.859184 / 1.859184
     - 0.119399 / 0.119399
   * - top, func, fast
     - 2.431146 / 2.431146
     - 0.058035 / 0.058035
   * - top, shift, typical
     - 15.385251 / 15.385250
     - 0.119371 / 0.119371
   * - partition, func, slow
     - 0.800140 / 0.800140
     - 0.198661 / 0.198661
   * - partition, func, fast
     - 2.687570 / 2.687570
     - 0.068070 / 0.068070

Abstracts
---------

Both LEF files agree with their final DEF and GDS: the die (4142.88 x
2101.68 um and 1391.52 x 695.52 um), all 177 and 200 pins with their
direction, use, layer and shapes (190 and 234 pin shapes at the GDS's
top, each pin labelled), and the obstructions. The views stage obstructs
every routing layer over the whole die, so every shape of the GDS lies
under them, and the cut layers, which the LEF leaves out, lie under both
metals that they join.

Liberty views
-------------

The top's Liberty views fail at every corner and in both functional
modes. At the slow corner, in func, the views against the netlist timed
with the sign-off SPEF at the tables' typical point:

.. list-table::
   :header-rows: 1

   * - Arc
     - View (ns)
     - Netlist (ns)
   * - ``max_clock_tree_path`` (clk)
     - 1.275
     - 2.326
   * - ``min_clock_tree_path`` (clk)
     - 0.987
     - 1.833
   * - clock to ``trk_data[65]``
     - 1.706
     - 3.979
   * - clock to ``rpt_data[5]``
     - 1.740
     - 3.235
   * - clock to ``acq_clamp``
     - 1.931
     - 4.511
   * - clock to ``scan_out[7]``, late
     - 2.668
     - 9.336
   * - hold of ``smp_data[15]``
     - 0.284
     - 1.379
   * - setup of ``smp_data[15]``
     - -0.007
     - -0.994

The views stage (``flow/views.tcl``, ``flow/top_views.tcl``) extracts the
wires but the router does not pass that extraction to timing unless told
to, as the routing and finish stages tell it, so the views were timed on
the gates alone. Three sessions place the cause. The netlist timed
without wires gives the views' arcs within 4 ps (slow and fast, func).
Views written by a copy of the top's views script outside the build, with
the extraction passed to timing, still fail at every corner (clock to
``scan_out`` 0.76 ns short at slow, clock to ``acq_clamp`` 0.19 ns short
at typical, clock to ``scan_out`` 0.13 ns long at fast), because the views
stage extracts with the platform's rules at nominal capacitance, while
sign-off extracts with the kit's rules and cut resistances and scales the
capacitance by 1.12 at slow and 0.88 at fast. Views written by a copy that
reads the sign-off run's SPEF of each corner in place of its own
extraction pass at every corner in func and acq_off, the worst arc
12.7 ps (0.14%) from the netlist's.

The partition's views share the cause (``make handoff-lib-partition``:
clock to ``beam_data[12]`` 1.433 ns in the view, 2.498 ns in the netlist
at slow), and they are the views with which the top's sign-off timed the
partitions. Flat timing (``make flat-timing``) reads the partition's
extracted SPEF and is not touched by this.

Self-tests
----------

.. code-block:: text

   $ make handoff-sdc-selftest                     (46 s)
   handoff-sdc selftest: bsp_top func slow_1p08V_125C as handed off: pass
   handoff-sdc selftest: reference pin dropped, the budgets counted from the clock's edge: fails as it must
       func slow_1p08V_125C: worst setup slack -1.370645 ns, sign-off 0.427052 ns
   handoff-sdc selftest: the first output budget raised by 0.1 ns: fails as it must
       func slow_1p08V_125C: worst output_setup slack 0.849338 ns, sign-off 0.94934 ns
   $ make handoff-views-selftest                   (38 s)
   handoff-lef selftest: bsp_top as handed off: pass
   handoff-lef selftest: pin acq_clamp moved 2 um: fails as it must
       pin acq_clamp: LEF shape Metal3 (0, 1058.99, 1, 1059.29) is not in the DEF
   handoff-lib selftest: bsp_top func slow_1p08V_125C, the view with the netlist's values written in: pass
   handoff-lib selftest: clock to acq_clamp fall, late arc 5% longer: fails as it must
       acq_clamp clock to output, late fall at the typical point: view 4.7363 ns, netlist 4.5108 ns

The raised output budget leaves the worst setup and hold slack as they
were, and the output-setup item and the constraints catch it. Since the real
views fail, the Liberty self-test passes a copy of the view with the
netlist's values written in at the compared points, then lengthens one arc
of it. The checks also fail, with a message, on an unreadable sign-off
report, a missing figure and a timer that stops.

Not checked
-----------

- The Liberty views' pulse width, minimum period and pin capacitance, and
  their tables away from the two compared points.
- Modes other than func and acq_off against the top's views, and the
  partition's views in ``make handoff``.
- The LEF's antenna figures, and whether a router reaches a pin that the
  whole-die obstruction of its layer covers.
- The hand-off SDC in a timer other than OpenSTA. Its reference pins name
  registers inside the level, so it times the netlist, not the Liberty
  view.
- None of these checks runs in CI, which builds no signed-off layout.
