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
