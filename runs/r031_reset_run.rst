r031: the reset run after writes
================================

A register of the register file that keeps its value through a reset
passed every run of the testbench, as long as its reset value is zero:
the bench's simulator starts every register at zero, and no run wrote
such a register and then reset the design before reading it. With the
reset line of ``TRACK_AZ`` taken out of the register file, the bench
passed at commit 0b9ad44 (15 of 15 items, sign-off command's bench check
on a copy of the repository with the one line changed). The RTL and
layouts did not change: they are release 1.5's (record r030).

The run added
-------------

The ``reset`` run ends with a new part (``reset_after_writes`` in
``tests/cases/gen_cases.py``). Every writable register is written with
the complement of its reset value within its bits (``TAPER`` 0x00,
``SPACING_AZ`` 0xdfff, ``ORIGIN`` 0x44 and so on, from the reference
model's register table), ``CTRL`` with 2, and three vectors are tracked
from there, so that at the reset each register holds the complement of
its reset value in every bit and the steering has moved away from the
reset steering. The generator checks both before it asserts ``rst_n``. After a
reset of three edges all 58 registers (``0x00`` to ``0x21``, ``0x40`` to
``0x4f``, ``0x60`` to ``0x67``) are read, three edges apart, and the
generator checks that none was dropped. Then ``CTRL`` is written with 2
and nothing else, three vectors are tracked, and ``STEER_AZ``,
``STEER_EL`` and ``STATE`` are read: tracking starts from the reset
steering and weights, and with the reset gains it stays there.

The reset run now has 107 messages at U = 2 (79 before) and 101 at
U = 4. The sign-off command's bench check ran all twelve entries in 14 s
(15 of 15 items).

The fault, before and after
---------------------------

``TRACK_AZ``'s reset line (``track_az <= 16'd0;`` in
``rtl/top_config.sv``) replaced by an empty statement:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
   * - sign-off command, ``--only design,bench``
     - commit e8d35d3
     - bench FAIL, 14 of 15 items: the ``reset`` run, 3 mismatches
   * - ``make unit-runs-reset`` (reset run, register file from zeros)
     - commit e8d35d3
     - caught at U = 2 and U = 4
   * - the same run and the config run, register file from zeros
       (``unit_runs.py --runs reset config --zero-start top_config
       --copy track_az_no_reset``)
     - ``gen_cases.py`` of commit 0b9ad44
     - both pass at U = 2 and U = 4: the fault is not seen
   * - config run, four states (no zero start)
     - commit e8d35d3
     - caught at U = 2: ``TRACK_AZ`` reads ``xxxx`` before it is written
   * - the four-state reset check (``make xcheck-top``) on the placed
       top of a build from the changed RTL
     - n/a
     - stops: ``u_config.track_az: no reset in the RTL of top_config``

The three mismatches of the ``reset`` run are at the ports: the read of
``TRACK_AZ`` after the reset returns 0xffff for 0x0000, the first status
message after tracking starts reports an azimuth steering of 0xffff, and
the read of ``STEER_AZ`` returns 0xffff.

The four-state reset check reads the specification's table of reset
values and compares it with the RTL's reset branches, so it stops before
simulating; it runs in ``make checks`` after every whole sign-off run,
not in ``make ci``. The sign-off command's gate-level simulation was not
run on the changed RTL, since no build of it was signed off.

Every reset line of the register file
-------------------------------------

``make unit-runs-reset-lines`` makes a copy for each of the 20
assignments in ``rtl/top_config.sv``'s reset branches and runs the
``reset`` run on each at U = 2 and U = 4, with the register file started
at zeros (1 min 35 s at four threads):

- caught at both: ``taper``, ``spacing_az``, ``spacing_el``, ``ctrl``,
  ``scan_steps``, ``dwell``, ``pwr_shift``, ``threshold``, ``kp``,
  ``ki``, ``scan_az``, ``scan_el``, ``scan_daz``, ``scan_del``,
  ``track_az``, ``track_el``, ``origin_x``, ``origin_y``;
- survived at both: ``ctrl_write`` and ``status_write``, the command and
  status strobes one edge after a write, so the target failed at this
  commit. The ``reset`` and ``config`` runs in four states missed them
  too, at both U (``tests/review/unit_runs.py --runs reset config
  --reset-lines rtl/top_config.sv``, no zero start). No run put a reset in
  the one cycle where a strobe is high; record r032 adds that case, and
  the target then catches all 20.

Sign-off at the new bench
-------------------------

``make signoff THREADS=8`` (no release bars) from a clean clone of
commit fb780f4, which has the new ``reset`` run, into an empty build
folder, took 36 min 45 s:

- SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen,
  rebuilt, levels
- SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt. Its bench
  check 15 of 15 items, gate-level simulation 24 of 24, mutants 2 of 2,
  coverage 3 of 3, faults 11 of 11 and record 21 of 21 passed.

The DEFs equal release 1.5's (top 36ebf508, partition e0a83401), and the
top's sign-off figures are release 1.5's: setup +0.123 ns, hold +0.098
ns, 410,370 um2 of cells, 106.71 mW. ``make checks`` passed in the same
run. The CI's function check (``make function``) passed on the cases of
commit e8d35d3
with line coverage 100% and branch coverage 99.8%, and mutants 100% of
the draw in both bars.

CI
--

``.ci/run`` on a clean clone of commit b2c82bb with an empty HOME passed
in 4 min 8 s, with ``make unit-runs-reset`` passing on the RTL and
catching the copy at both U.

Weaknesses and what was not run
-------------------------------

- The two write strobes' lost resets survived every run at this commit
  (above; caught since record r032).
- The partitions' own copies of the taper and spacings, and the other
  registers on VDD, are not set away from their reset values on purpose
  before a reset; the four-state reset check covers those in the
  specification's table on the netlist.
- The zero start uses the simulator's two-state trial on the register
  file alone; the rest of the design runs in four states.
- No layout was built from the changed RTL, so neither the sign-off
  command's gate-level simulation nor its mutants were run on the fault.
