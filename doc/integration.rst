Integration notes
=================

Markdalen-BSP is delivered as the hardened top ``bsp_top``, which
contains four placed copies of the hardened partition ``bsp_beamformer``.
The chip integrates ``bsp_top`` as a macro on two supplies, VDD and
VDD_ACQ, with a common VSS. This page gives what the chip needs to place,
power, time and test it. Ports, registers and messages are in the
interface manual.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/bsp_top/`` and ``build/handoff/bsp_beamformer/``. The
partition's views are needed only to look inside the top, because the
top's GDS contains the partitions.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``NAME.gds``
     - merged with the standard cells' and the memories' GDS
   * - Abstract
     - ``NAME.lef``
     - outline, signal pins, supply pins, obstructions
   * - Timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - each corner written in a session of its own, from an SDC without
       ``set_driving_cell``
   * - Netlist
     - ``NAME.v``
     - final, without filler cells
   * - Parasitics
     - ``NAME.spef``
     - extracted from the final layout
   * - Constraints
     - ``NAME.sdc``
     - the functional mode; the other modes are in ``constraints/``
   * - Power intent
     - ``upf/NAME.upf``
     - UPF 2.1

The timing views hold the clock-to-output of each output and the setup
and hold of each input at the port, with the level's own clock tree
included. Flat timing of the top with the partitions' netlists and
parasitics is run by ``make flat-timing``.

Clock and reset
---------------

``clk`` enters on the west edge and is the only clock. The top balances
its own tree against the partitions' internal insertion delay, so a
chip-level tree sees one sink at the ``clk`` pin. ``rst_n`` and
``acq_pwr_on`` are asynchronous and need no timing at the chip level
beyond the glitch-free behaviour of their sources. The chip must hold
``scan_en`` and ``test_mode`` low in operation.

Port timing
-----------

The port budgets assume a driver of ``sg13g2_buf_2`` strength and a load
of 20 fF at each port, with delays counted from the mean clock arrival at
the top's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``smp_*``
     - west
     - input arrives at most 3.3 ns after the clock
   * - ``trk_*``
     - east
     - output is sampled at most 3.7 ns before the next clock
   * - ``rpt_*``
     - east
     - 3.0 ns each way
   * - ``scan_*``, ``test_mode``, ``acq_clamp``
     - west
     - as the sample port (3.3 ns in, 3.7 ns out)

Supplies and power-off
----------------------

VDD and VDD_ACQ are both 1.2 V. Six VDD and six VSS taps lie on the
north and south edges (three of each on each edge), and four VDD_ACQ taps
on the north edge over the acquisition region in the north-east corner,
all on TopMetal2. The static drop is held to 1.1% inside the top and
0.5% inside each partition at the workload's own power, which together
give the required 2% at 1.25 times that power. Both figures take the taps
as ideal sources, so any drop in the chip's grid ahead of the taps adds
to them.

The board may remove VDD_ACQ only while ``acq_clamp`` is high. It lowers
``acq_pwr_on`` to request power-off, waits for ``acq_clamp`` to rise
(at most five clock cycles), removes VDD_ACQ, and later restores VDD_ACQ
before it raises ``acq_pwr_on``. ``acq_clamp`` falls when the region has
been reset and its outputs are released. The UPF describes the two
domains, the externally switched VDD_ACQ, and the isolation strategy,
whose cells are the AND clamps placed at the region's west boundary.

Test
----

The top has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted at 25 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 3
each run through one partition's four chains and then through top
registers on VDD, chains 4 and 5 through top registers on VDD, and chains
6 and 7 lie inside the acquisition region. Scan test must run with
VDD_ACQ on, because test mode releases the clamps. ``make scan-shift-top`` shifts a
pattern through every chain of the final netlist and gives each chain's
length. In test mode ``rst_n`` drives the resets directly.
