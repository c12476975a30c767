Top: first floorplan and placement
==================================

The top was taken from synthesis through floorplan, grid, scan and global
placement (commit 8c40038, MAC_UNITS = 4) on stand-in partition views
written from the placed partition, since the partition had no routed
views yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (die)
     - 4218.72 x 2109.24 um (4279.20 x 2169.72 um)
   * - Utilization at the floorplan
     - 52.91%
   * - Channels between partitions
     - 24.96 um east-west, 22.68 um north-south
   * - Strips
     - west column 80.64 um, north 325.08 um, south 317.52 um, east 1224.48 um
   * - Scan flops of the top
     - 3,296 in eight chains, 371 in each of chains 6 and 7

Worst setup slack after placement was -6.27 ns (TNS -11,078 ns) with the
flow's SDC, in which scan_en and test_mode are free, and -4.84 ns in func
mode. The worst paths, by cause:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - rst_n through the test-mode reset bypass to the receiver's resets
     - -4.3
     - a test-mode path timed at the functional period
   * - acq_pwr_on through the test-mode clamp release to scan_out[6]
     - -4.84 (func mode)
     - a test-mode path; the clamps sit 3.5 mm from the west pins
   * - scan_in[6] to region flops
     - -2.7
     - shift paths timed at 7.4 ns in the flow's SDC
   * - row distribution register to u_beamformer_2 inputs
     - -2.7
     - the placer pulled the receiver east (mean x 2770 um)
   * - u_track_loop to the receiver's steering registers
     - -1.6
     - 3 mm from the east strip to the west column in one cycle
   * - u_tracking cluster select to the beam repeaters
     - -1.5
     - one select register drives repeaters along both strips
   * - smp_data to the input register
     - -1.26
     - the receiver placed away from the west pins
   * - u_reset_sync to the receiver's reset pins
     - -1.13
     - reset fan-out without a buffer tree at placement

The next runs hold the test-only paths by case analysis in the test modes,
fix the receiver and distribution registers to the west column by
placement regions, and add repeater registers on the two long always-on
paths without moving any edge that the interface manual defines.

Fixes and the run after them
----------------------------

At MAC_UNITS = 2, with the routed partition's views, the same flow first
placed at -6.940 ns in func mode. The fixes above (commits 396af0a and
4282ee3) took it to +0.188 ns:

.. list-table::
   :header-rows: 1

   * - Fix
     - Worst path before (ns)
     - Worst path after (ns)
   * - capture holds rst_n at 1 and acq_pwr_on at 1; shift holds acq_pwr_on at 1
     - acq_pwr_on to scan_out[6] -7.087 (capture)
     - no path from either pin in capture
   * - scan port setup judged in shift only
     - scan_in[7] to a bank read register's SCD -2.164 (func)
     - +31.973 in shift
   * - placement guides for the receiver, rows, tracking unit and repeaters
     - smp_data[13] to in_data[13] -1.310; row_cfg_addr[13] to u_beamformer_2 -1.658
     - smp_valid to in_valid +3.475; row_wgt_swap[0] to u_beamformer_1 +4.051
   * - buffer tree from repair, no RTL change
     - u_reset_sync.stage[1] to a reset pin +1.084
     - +2.050
   * - loop update formed one edge before its issue
     - delta_az[1] to row_steer_az[30] -0.455
     - +0.324
   * - one row-select copy per partition
     - vector_y[1] to rep_rows[175] +0.824
     - part_unit[4] to rep_rows[149] +3.305

The worst paths left were inside the always-on logic (the loop filter's
multiplier, the threshold to the region's handover, the region's search,
the cluster to trk_data), all at +0.19 to +0.20 ns with ideal clocks. The
acq_pwr_on holds in the test modes were later replaced by an RTL change
(r005), after which they matched nothing and were removed.
