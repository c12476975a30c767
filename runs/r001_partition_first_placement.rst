Partition: first synthesis and placement
========================================

The partition was taken from its first RTL through synthesis, floorplan,
scan substitution, stitching and global placement with the committed
scripts (``make ci-flow``, commit a22f9d8, MAC_UNITS = 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 19,572 (18,598 without 974 buffers)
   * - Registers
     - 2,598
   * - Core
     - 1413.60 x 706.86 um (die 1444.32 x 721.98 um)
   * - Utilization at the floorplan, with scan flops
     - 51.78%
   * - Scan chains
     - 4, of 649 and 650 flops, stitched by location
   * - Pins
     - 261 on Metal2, north edge east of memory 0, 2.4 um pitch

The first placement without timing-driven mode reached a worst setup
slack of -0.715 ns (TNS -8.8 ns), on the weight generator's table and
taper multiply and on the MAC products, which the placer spread across
the core. With timing-driven global placement the same netlist placed at
+0.556 ns, so the flow keeps it on. The scan swap and stitch are the
project's own odb scripts, which let timing-driven placement run on this
kit.

Hold at ideal clocks reads -0.62 ns into the weight memories' inputs, the
macros' 0.68 ns hold requirement. It is left to hold repair after the
clock tree. The placed netlist was proved equal to the RTL with scan_en
held at 0.

Not checked in this run: the clock tree, routing, IR drop and the scan
shift itself.
