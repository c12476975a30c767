r032: a reset in the strobe cycle
=================================

A lost reset of either write strobe of the register file passed every
run of the testbench. ``ctrl_write`` is high for the one edge after a
``CTRL`` write's data word enters the distribution register, and issues
the command at that edge; ``status_write`` does the same for a
``STATUS_REQ`` write and its status request. With either strobe's reset
line taken out of ``rtl/top_config.sv``, ``make unit-runs-reset-lines``
failed on it at both MAC_UNITS at commit c4f8961 (record r031). The
ports do show such a fault: a strobe still high when the reset is
released issues a command with ``CTRL``'s reset value (or a status
request) at the first edge out of reset, and a status message leaves the
report port, where the interface manual (Report port) says that a reset
discards every waiting request. No run put a reset in that one cycle.
The RTL and layouts did not change: they are release 1.5's (record
r030).

The case added
--------------

The ``reset`` run ends with a new part (``reset_in_strobe_cycle`` in
``tests/cases/gen_cases.py``), run twice: once for a ``CTRL`` write of
0x0000 with the loop tracking (``CTRL`` 2, left by the part before) and
once for a ``STATUS_REQ`` write of 0x5a5a in the reset state. After 200 idle
edges with nothing pending, the header goes in at edge n and the data
word at n + 1; it enters the distribution register at n + 2, so the
command or request would be issued at n + 3. ``rst_n`` is low for edge
n + 3 alone, and 60 edges with no request follow. The generator checks
that the reference model requests no message in those 60 edges and that
``CTRL`` holds its reset value. A read of ``STATE`` ends the part. The
``reset`` run now has 108 messages at U = 2 (107 before) and 102 at U =
4 (101).

The faults, before and after
----------------------------

Each strobe's reset line (``ctrl_write <= 1'b0;``, ``status_write <=
1'b0;``) replaced by an empty statement:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
   * - ``make unit-runs-reset-lines`` (reset run, register file from
       zeros, a copy for each of the 20 reset assignments)
     - commit c4f8961
     - 18 caught at U = 2 and 4; both strobes survive; target fails
       (1 min 35 s)
   * - the same
     - commit a5fd22b
     - all 20 caught at U = 2 and 4; target passes (1 min 40 s)
   * - the same copies, four states (``tests/review/unit_runs.py --runs
       reset --reset-lines rtl/top_config.sv``, no zero start)
     - commit a5fd22b
     - all 20 caught at U = 2 and 4 (1 min 53 s)
   * - sign-off command, ``--only design,bench``, on a copy with one
       strobe's line changed
     - commit a5fd22b
     - bench FAIL, 14 of 15 items, for each strobe: the ``reset`` run, one
       mismatch, an unexpected status message (word 0 0x201b0000)

In the sign-off command's bench, the ``CTRL`` case's ``rst_n`` is low at
edge 20185 and the unexpected message is reported at edge 20195; the
``STATUS_REQ`` case's at 20449 and 20459. ``make unit-runs-reset`` (in
``make ci``) passes on the RTL and catches ``TRACK_AZ``'s lost reset at
both U, as before (8 s).

The CI's function check (``make function``) passed on the new cases in
2 min 6 s: bench 15 of 15 items, line coverage 100% (1,130 of 1,130),
branch coverage 99.82% (556 of 557), mutants 30 of 30 and control
mutants 20 of 20 of the draw.

Sign-off at the new bench
-------------------------

``make signoff THREADS=8`` (no release bars) from a clean clone of
commit a5fd22b into an empty build folder took 39 min 40 s:

- SIGNOFF PASS bsp_beamformer: 31 passed; not applicable: frozen,
  rebuilt, levels
- SIGNOFF PASS bsp_top: 33 passed; not applicable: rebuilt. Its bench
  check 15 of 15 items, gate-level simulation 24 of 24, mutants 2 of 2,
  coverage 3 of 3, faults 11 of 11 and record 21 of 21 passed.

The DEFs equal release 1.5's (top 36ebf508, partition e0a83401), and the
top's sign-off figures are release 1.5's: setup +0.123 ns, hold +0.098
ns, 410,370 um2 of cells, 106.71 mW. ``make checks`` passed in the same
run.

CI
--

``.ci/run`` on a clean clone of commit 11be949 with an empty HOME passed
in 4 min 52 s, with the CI's function check and ``make unit-runs-reset``
passing on the new cases.

Weaknesses and what was not run
-------------------------------

- The case places the reset in the strobe's one cycle for a ``CTRL``
  write of 0x0000 with the loop in the tracking state and no vector
  coming, and for a ``STATUS_REQ`` write in the reset state; no run
  places it there while vectors arrive or a search runs.
- No layout was built from either faulty copy, so neither the sign-off
  command's gate-level simulation nor its mutants were run on them.
- ``make unit-runs-reset-lines`` is not part of ``make ci``; it runs by
  hand (about 1 min 40 s at four threads).
