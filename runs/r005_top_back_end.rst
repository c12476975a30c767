Top: clock tree, routing and the checks that decided the final layout
=====================================================================

The top was taken from placement to a routed, filled and merged GDS with
``make top-back``. The first quick sign-off run (slack, electrical,
clocks, sdc, constrained, exceptions, crossings, layout checks) on that
layout failed in two places, and a third fault appeared once they were
fixed.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Figure
     - Cause
     - Fix
   * - ``slack`` setup/acq_off/slow
     - -0.779 ns, acq_pwr_on to a driver of the clamps' enable
     - In test mode the clamps followed the asynchronous acq_pwr_on pin, and synthesis folded
       that select into the enable logic, so the pin reached the clamp drivers near the region
     - RTL: test mode releases the clamps by itself (commit bc41274); scan test runs with VDD_ACQ on
   * - ``crossings`` func
     - acq_pwr_on reached about 570 report FIFO registers
     - the same folded select
     - the same RTL change
   * - ``crossings`` func, acq_off, capture
     - scan_in ports reached the partitions' first scan flops with no listed scheme
     - the setup false path on scan_in outside shift makes the port asynchronous to the search
     - a static crossing entry with its reason
   * - ``electrical`` slew, every mode
     - 2.892 ns at u_beamformer_3/test_mode against 2.507 ns
     - test_mode is held by case analysis, so neither port buffering nor repair touched its net
       across the die
     - a port buffer and a repair of held ports with a wire length bound

After the fixes the quick run passed all its checks:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 282 s
   PASS  electrical   37 of 37 items passed, 341 s
   PASS  slack        87 of 87 items passed, 341 s
   PASS  clocks       20 of 20 items passed, 468 s
   figures: wire_length_um=2.8964e+06 period_ns=7.407 setup_slack_ns=0.44992 hold_slack_ns=0.07201

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing)
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - Placement (ideal clocks)
     - +0.336
     -
     -
     -
   * - Detailed route, extracted
     - +0.567
     - +0.305
     - +2.543
     - +0.121
   * - Sign-off, partitions by their views
     - +0.450
     - +0.072 (worst corner)
     -
     -
   * - Flat, partitions by their netlists and SPEF
     - +0.567
     - +0.185
     - +2.497
     - +0.083

The project's flat timing first failed on 61 input holds (-1.516 ns): it
read the SDC as before the tree while the clock was propagated, so the
port budgets counted from the ideal edge. It now counts them from the
mean arrival, as sign-off does. Clock arrival at the slow corner spreads
from 1.730 to 2.184 ns over the top's 3,365 registers and from 1.834 to
2.344 ns inside the partitions, 0.614 ns over all 13,289 registers.

Routing ends with no router violation, antenna violation or wiring fault.
Inside the region's fence 6,693 logic cells, 117 clock buffers and 8,521
filler cells are on VDD_ACQ.
