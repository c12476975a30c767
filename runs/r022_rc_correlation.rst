r022: RC correlation of the flow's extraction with sign-off
===========================================================

The flow times its routed stages on its own extraction, and the timing ECO
repairs against that. This record compares it with the sign-off run's
parasitics on release 1.2.1's layout (commit 37fe020, run r020): the flow's
final databases, DEF and SPEF of both levels, and the sign-off run's
slow_1p08V_125C parasitics of the same layout. Each level was timed on each
file in the router's timer, with the same database, the mode's constraints
(``constraints/*_func.sdc``, then the level's common file), the slow
standard-cell and SRAM libraries (at the top also the partition's slow view),
the release's 7.407 ns clock and on-chip variation. On sign-off's file the
timer gives sign-off's own worst slacks exactly (+0.513 ns at the top,
+0.576 ns in the partition). ``make rc-correlation RC_BUILD=...`` makes the
tables below (``scripts/rc_correlation.py`` and ``scripts/rc_correlation.tcl``).
It stops on a missing or unreadable input, and ``RC_LIMIT_PS`` makes it fail
where the flow lies further from sign-off.

Cause
-----

Sign-off extracts with the same rules file but differs in two values.

* Via resistance. Sign-off gives each cut layer the resistance of the kit's
  technology LEF (20 ohms for Via1 to Via4, 4 for TopVia1, 2.2 for TopVia2),
  because the rules hold none. The platform's ``setRC.tcl`` sets a tenth of
  these with ``set_layer_rc -via`` for its estimates, which writes them into
  the database, and the flow's extraction takes them from there. Summed over
  all nets sign-off's resistance was 3.04 times the flow's at the top and 4.80
  times in the partition, 18.1 ohms more per cut at both levels.
* Capacitance corner. Sign-off scales the kit's nominal rules by 1.12 at its
  slow corner and by 0.88 at its fast one (``*C_UNIT 1.12 PF`` in its slow
  file). The flow extracted nominal capacitance for every corner, 1.10 to 1.12
  below sign-off on the longest nets.

The rules file is the same (the platform's is a link to the kit's), no net is
missing from either file, and couplings are not the cause. The timer counts
them as grounded, and extracting without ``-for_timing``, which keeps them
apart, gave the same slack at every endpoint. Of the difference on the top's worst 20 endpoints (+57 to
+126 ps, the flow optimistic), the via resistance accounts for about 20 ps
and the capacitance for the rest. On paths of long wires and slow edges it is
larger: ``u_report.read_data_held[7]`` read +1.129 ns in the flow and
+0.704 ns at sign-off (+425 ps), of which the via resistance gave 37 ps.

.. list-table:: Longest 50 nets by main layer, sign-off over flow
   :header-rows: 1

   * - Level
     - Layer
     - Nets
     - Length (um)
     - C before
     - C after
     - R before
     - R after
   * - bsp_top
     - Metal2
     - 10
     - 16,967
     - 1.103
     - 0.985
     - 1.363
     - 1.002
   * - bsp_top
     - Metal3
     - 4
     - 6,855
     - 1.124
     - 1.004
     - 1.400
     - 1.002
   * - bsp_top
     - Metal4
     - 11
     - 20,000
     - 1.107
     - 0.988
     - 1.470
     - 0.995
   * - bsp_top
     - Metal5
     - 25
     - 42,851
     - 1.118
     - 0.998
     - 1.593
     - 1.002
   * - bsp_top
     - all 21,625 nets
     -
     -
     - 1.107
     - 0.988
     - 3.038
     - 1.004
   * - bsp_beamformer
     - Metal3
     - 4
     - 2,452
     - 1.127
     - 1.006
     - 2.277
     - 1.007
   * - bsp_beamformer
     - Metal4
     - 9
     - 5,386
     - 1.119
     - 0.999
     - 2.302
     - 1.003
   * - bsp_beamformer
     - Metal5
     - 37
     - 26,548
     - 1.111
     - 0.992
     - 1.819
     - 1.002
   * - bsp_beamformer
     - all 16,715 nets
     -
     -
     - 1.080
     - 0.965
     - 4.797
     - 1.005

Fix
---

``flow/extract.tcl`` sets the LEF's cut resistances, extracts, and reads the
result back for each corner at sign-off's factor (1.12 slow, 0.88 fast). The
route, timing ECO and finish stages of both levels and the metal-only change
source it in place of their extraction line. The after columns come from the
flow's final databases extracted again this way.

A residual remains. The router's extraction reads short nets heavier than
sign-off's, by about 0.05 fF per Via1 or Via2 cut, so nets under 5 fF read
some 8 % over sign-off and nets over 50 fF read the same. No single factor
removes this. A factor of 1.05, fitted to the worst 20 endpoints, put them
within 35 ps at both levels but left ``u_report.read_data_held[7]`` 227 ps
optimistic, which is the kind of miss that the top's margin had to cover.
With sign-off's own factors the flow is pessimistic on logic paths of short
nets and exact on long wires.

.. list-table:: Flow against sign-off after the fix, flow minus sign-off (ps)
   :header-rows: 1

   * - Level
     - Worst endpoints
     - Least
     - Median
     - Most
   * - bsp_top
     - 20
     - -102
     - -89
     - -70
   * - bsp_top
     - 500
     - -103
     - -70
     - +4
   * - bsp_beamformer
     - 20
     - -106
     - -77
     - -71
   * - bsp_beamformer
     - 500
     - -115
     - -71
     - +7

Before the fix the same 500 endpoints lay between -5 and +428 ps at the top
and between -6 and +176 ps in the partition.

.. list-table:: bsp_top, worst 20 setup endpoints by sign-off's slack
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow before (ns)
     - Before (ps)
     - Flow after (ns)
     - After (ps)
   * - ``u_acq.u_search.entry[142]$_SDFF_PP0_/D``
     - 0.513
     - 0.599
     - +86
     - 0.425
     - -88
   * - ``u_acq.u_search.entry[140]$_SDFF_PP0_/D``
     - 0.529
     - 0.614
     - +85
     - 0.437
     - -92
   * - ``u_acq.u_search.entry[83]$_SDFF_PP0_/D``
     - 0.540
     - 0.617
     - +77
     - 0.445
     - -95
   * - ``u_acq.u_search.entry[88]$_SDFF_PP0_/D``
     - 0.540
     - 0.615
     - +75
     - 0.442
     - -98
   * - ``u_acq.u_search.entry[82]$_SDFF_PP0_/D``
     - 0.543
     - 0.618
     - +74
     - 0.449
     - -94
   * - ``u_acq.u_search.entry[123]$_SDFF_PP0_/D``
     - 0.551
     - 0.624
     - +74
     - 0.465
     - -86
   * - ``u_acq.u_search.entry[86]$_SDFF_PP0_/D``
     - 0.551
     - 0.626
     - +75
     - 0.455
     - -95
   * - ``u_acq.u_search.entry[138]$_SDFF_PP0_/D``
     - 0.552
     - 0.641
     - +88
     - 0.468
     - -85
   * - ``u_track_loop.product[29]$_DFF_PP0_/D``
     - 0.553
     - 0.610
     - +57
     - 0.475
     - -77
   * - ``u_acq.u_search.entry[85]$_SDFF_PP0_/D``
     - 0.555
     - 0.626
     - +71
     - 0.457
     - -97
   * - ``u_acq.u_search.entry[87]$_SDFF_PP0_/D``
     - 0.558
     - 0.628
     - +70
     - 0.460
     - -98
   * - ``u_acq.u_search.entry[92]$_SDFF_PP0_/D``
     - 0.559
     - 0.678
     - +120
     - 0.488
     - -70
   * - ``u_acq.u_search.entry[132]$_SDFF_PP0_/D``
     - 0.564
     - 0.633
     - +70
     - 0.473
     - -91
   * - ``u_acq.u_search.entry[129]$_SDFF_PP0_/D``
     - 0.570
     - 0.643
     - +74
     - 0.483
     - -86
   * - ``u_acq.u_search.entry[136]$_SDFF_PP0_/D``
     - 0.573
     - 0.641
     - +69
     - 0.482
     - -91
   * - ``u_acq.u_search.entry[117]$_SDFF_PP0_/D``
     - 0.575
     - 0.654
     - +79
     - 0.472
     - -102
   * - ``u_acq.u_search.entry[139]$_SDFF_PP0_/D``
     - 0.575
     - 0.654
     - +79
     - 0.487
     - -88
   * - ``u_acq.u_search.entry[128]$_SDFF_PP0_/D``
     - 0.577
     - 0.650
     - +73
     - 0.492
     - -85
   * - ``u_acq.u_search.entry[71]$_SDFF_PP0_/D``
     - 0.579
     - 0.705
     - +126
     - 0.506
     - -73
   * - ``u_acq.u_search.entry[93]$_SDFF_PP0_/D``
     - 0.581
     - 0.701
     - +120
     - 0.504
     - -77

.. list-table:: bsp_beamformer, worst 20 setup endpoints by sign-off's slack
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow before (ns)
     - Before (ps)
     - Flow after (ns)
     - After (ps)
   * - ``u_weight_gen.write_data_1[23]$_DFF_P_/D``
     - 0.576
     - 0.617
     - +41
     - 0.482
     - -94
   * - ``g_unit[1].u_mac_unit.product_q[15]$_DFF_P_/D``
     - 0.628
     - 0.718
     - +90
     - 0.554
     - -75
   * - ``u_weight_gen.write_data_1[7]$_DFF_P_/D``
     - 0.647
     - 0.696
     - +49
     - 0.564
     - -83
   * - ``u_weight_gen.write_data_1[22]$_DFF_P_/D``
     - 0.684
     - 0.728
     - +43
     - 0.593
     - -92
   * - ``u_weight_gen.write_data_1[31]$_DFF_P_/D``
     - 0.699
     - 0.748
     - +49
     - 0.625
     - -73
   * - ``g_unit[1].u_mac_unit.acc_q[3][20]$_DFFE_PP_/D``
     - 0.706
     - 0.755
     - +49
     - 0.634
     - -72
   * - ``u_weight_gen.column_slope[1][17]$_DFFE_PP_/D``
     - 0.707
     - 0.732
     - +25
     - 0.601
     - -106
   * - ``g_unit[1].u_mac_unit.acc_q[1][20]$_DFFE_PP_/D``
     - 0.714
     - 0.760
     - +46
     - 0.640
     - -74
   * - ``g_unit[1].u_mac_unit.acc_q[7][20]$_DFFE_PP_/D``
     - 0.715
     - 0.761
     - +46
     - 0.640
     - -75
   * - ``g_unit[1].u_mac_unit.acc_q[4][20]$_DFFE_PP_/D``
     - 0.720
     - 0.767
     - +46
     - 0.646
     - -74
   * - ``g_unit[1].u_mac_unit.acc_q[2][20]$_DFFE_PP_/D``
     - 0.724
     - 0.769
     - +46
     - 0.649
     - -75
   * - ``g_unit[1].u_mac_unit.acc_q[5][20]$_DFFE_PP_/D``
     - 0.724
     - 0.771
     - +47
     - 0.650
     - -74
   * - ``g_unit[1].u_mac_unit.acc_q[0][20]$_DFFE_PP_/D``
     - 0.726
     - 0.772
     - +46
     - 0.653
     - -73
   * - ``g_unit[1].u_mac_unit.acc_q[6][20]$_DFFE_PP_/D``
     - 0.728
     - 0.776
     - +48
     - 0.656
     - -71
   * - ``u_weight_gen.write_data_1[15]$_DFF_P_/D``
     - 0.730
     - 0.758
     - +28
     - 0.638
     - -92
   * - ``u_weight_gen.write_data_0[31]$_DFF_P_/D``
     - 0.737
     - 0.769
     - +31
     - 0.636
     - -101
   * - ``u_weight_gen.column_slope[3][17]$_DFFE_PP_/D``
     - 0.745
     - 0.765
     - +20
     - 0.660
     - -84
   * - ``u_weight_gen.column_slope[1][16]$_DFFE_PP_/D``
     - 0.745
     - 0.772
     - +27
     - 0.642
     - -103
   * - ``u_weight_gen.write_data_0[23]$_DFF_P_/D``
     - 0.748
     - 0.771
     - +23
     - 0.668
     - -80
   * - ``g_unit[1].u_mac_unit.acc_q[3][19]$_DFFE_PP_/D``
     - 0.750
     - 0.794
     - +44
     - 0.671
     - -79

The worst slack of each check and corner moved the same way. The fast
corner was timed on the fast libraries and the sign-off run's fast file, and
the flow's side at 0.88 of nominal.

.. list-table:: Worst slack (ns), sign-off and the flow before and after
   :header-rows: 1

   * - Level
     - Check
     - Sign-off
     - Before
     - After
   * - bsp_top
     - slow setup
     - 0.513
     - 0.599
     - 0.426
   * - bsp_top
     - slow hold
     - 0.218
     - 0.204
     - 0.223
   * - bsp_top
     - fast setup
     - 2.436
     - 2.501
     - 2.424
   * - bsp_top
     - fast hold
     - 0.061
     - 0.073
     - 0.062
   * - bsp_beamformer
     - slow setup
     - 0.576
     - 0.617
     - 0.482
   * - bsp_beamformer
     - slow hold
     - 0.187
     - 0.177
     - 0.193
   * - bsp_beamformer
     - fast setup
     - 2.630
     - 2.587
     - 2.625
   * - bsp_beamformer
     - fast hold
     - 0.077
     - 0.076
     - 0.078

The partition's timing ECO stage (``flow/timing_eco.tcl``, slow and fast
corners, two extractions) was run once with the new file on the released
routed database at the current 6.667 ns clock. It extracted, repaired from
-0.258 to +0.047 ns and finished without error in 10 s.

ECO setup margin
----------------

After the fix the flow reads at most 7 ps more slack than sign-off on the
500 worst endpoints of either level, and 70 to 106 ps less on the worst 20.
The margin only has to cover the flow's optimism, so the top's
``TOP_ECO_SETUP_MARGIN`` can come down from 0.35 to 0.05 ns, equal to the
partition's ``ECO_SETUP_MARGIN``, which stays. That leaves some 40 ps for
paths that this one layout does not show. Keeping 0.35 ns would make the ECO
repair short-net paths to about 0.44 ns above sign-off's slack. The top's
margin is now 0.05 ns (commit 2dbf949). On the second 150 MHz layout the
flow read +0.087 ns and sign-off +0.137 ns at the top (record r021), within
the range above.

Not checked
-----------

The comparison covers one layout (release 1.2.1). Endpoint by endpoint
only setup at the slow corner was compared, and hold and the fast corner by
their worst slack alone, where hold after the fix reads up to 7 ps above
sign-off. Apart from the partition's timing ECO, no stage of the flow was run
again with the new extraction, and the views (``flow/views.tcl``, ``flow/top_views.tcl``) keep their own
extraction line for a layout that sign-off has not yet judged. The worst 20
endpoints lie up to 106 ps from sign-off, beyond the 50 ps aimed at, all on
the pessimistic side.
