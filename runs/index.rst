Runs
====

Each run that decided something has a record in this folder. Slacks are
at the slow corner (slow_1p08V_125C) with 5% derates and 0.22 ns setup
uncertainty, from the flow's own timing unless the record says
sign-off. Area is the standard-cell area reported by the router.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r001_partition_first_placement`
     - bsp_beamformer
     - a22f9d8
     - global placement
     - +0.556
     - 0
     - -0.62 (ideal clocks)
     - not routed
     - not routed
     - 0.48 mm2 of cells at synthesis
   * - :doc:`r002_mac_units`
     - bsp_beamformer
     - 50c106b
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - :doc:`r003_top_first_placement`
     - bsp_top
     - 8c40038
     - global placement
     - -6.27
     - -11078
     - not judged
     - not routed
     - not routed
     - 350,649 of cells with scan
   * - :doc:`r004_partition_signoff`
     - bsp_beamformer
     - c3aa750
     - sign-off (26 checks passed)
     - +0.800
     - 0
     - +0.068
     - 0
     - 0
     - 313,340 (cells), core 925,890
   * - :doc:`r004_partition_signoff` (second run)
     - bsp_beamformer
     - 1999cdb
     - SIGNOFF PASS
     - +0.800
     - 0
     - +0.068
     - 0
     - 0
     - 313,343 (cells), core 925,888
   * - :doc:`r005_top_back_end`
     - bsp_top
     - a83405c
     - routed, quick sign-off
     - +0.450
     - 0
     - +0.072
     - 0
     - 0
     - 410,320 (cells), core 8,301,916
   * - :doc:`r006_top_signoff` (first and second runs)
     - bsp_top
     - a83405c
     - whole sign-off, stopped at lvs and gatesim
     - +0.450
     - 0
     - +0.072
     - 0
     - not reached
     - 410,320 (cells), core 8,301,916
   * - :doc:`r006_top_signoff` (third run)
     - bsp_top
     - 1cae5dc
     - SIGNOFF FAIL on ir and drc, 28 checks passed
     - +0.450
     - 0
     - +0.072
     - 0
     - 60 (NW.b)
     - 418,410 (cells), core 8,301,916
   * - :doc:`r006_top_signoff` (fifth run)
     - bsp_top
     - 1cae5dc
     - SIGNOFF not reached: ir 1.21% and 1.18%, lvs error, drc unfinished
     - +0.410 (flow)
     - 0
     - +0.112 (flow, fast)
     - 0
     - not finished
     - core 8,301,916
   * - :doc:`r007_top_grid` (before)
     - bsp_top
     - 493e05e
     - rebuilt on a new machine; ir check alone: VDD 1.21%, VSS 1.18%
     - +0.410 (flow)
     - 0
     - +0.112 (flow, fast)
     - 0
     - not run
     - core 8,301,916
   * - :doc:`r007_top_grid` (after)
     - bsp_top
     - 2642616
     - frozen outline, new grid; ir check alone: VDD 0.61%, VSS 0.67%
     - +0.745 (flow)
     - 0
     - +0.123 (flow, fast)
     - 0
     - not run
     - core 8,332,995
   * - :doc:`r008_stages_follow_content`
     - both
     - f7c407c
     - rebuild from a fresh checkout: no stage redone
     -
     -
     -
     -
     -
     -
   * - :doc:`r009_whole_runs` (partition)
     - bsp_beamformer
     - e06dedc
     - SIGNOFF PASS, 29 checks
     - +0.800
     - 0
     - +0.068
     - 0
     - 0
     - 313,343 (cells), core 925,888
   * - :doc:`r009_whole_runs` (top, first)
     - bsp_top
     - 168c59c
     - SIGNOFF FAIL on ir alone: VDD 1.92%, VSS 1.96%
     - +0.604
     - 0
     - +0.055
     - 0
     - 0
     - 412,424 (cells), core 8,332,995
   * - :doc:`r009_whole_runs` (top, recorded)
     - bsp_top
     - 5a21758
     - SIGNOFF PASS, 30 checks
     - +0.427
     - 0
     - +0.058
     - 0
     - 0
     - 409,878 (cells), core 8,332,995
   * - :doc:`r010_release` (first)
     - both
     - b672b44
     - release bars, clean build: SIGNOFF PASS at both levels, checks pass
     - +0.800 / +0.427
     - 0
     - +0.068 / +0.058
     - 0
     - 0
     - as r009
   * - :doc:`r010_release` (release 1.0)
     - both
     - 32483af
     - release bars, clean build: SIGNOFF PASS at both levels, checks pass
     - +0.800 / +0.427
     - 0
     - +0.068 / +0.058
     - 0
     - 0
     - as r009
   * - :doc:`r011_handoff_checks`
     - both
     - 4a328f8
     - hand-off of release 1.0 rebuilt and checked: SDC and LEF pass, Liberty views fail
     - as r010
     - 0
     - as r010
     - 0
     - 0
     - as r010
   * - :doc:`r012_faults`
     - both
     - afe033b
     - faults of the project's checks on release 1.0's build: 3 of 3 and 4 of 4 caught
     - as r010
     - 0
     - as r010
     - 0
     - 0
     - as r010
   * - :doc:`r013_recovery` (partition)
     - bsp_beamformer
     - 97559a1
     - sign-off: goals fail on cell area alone
     - +0.508
     - 0
     - +0.077
     - 0
     - 0
     - 300,990 (cells)
   * - :doc:`r013_recovery` (top)
     - bsp_top
     - 7b24d7e
     - sign-off: every goal met
     - +0.396
     - 0
     - +0.066
     - 0
     - 0
     - 389,570 (cells)
   * - :doc:`r014_review`
     - both
     - ccffc2b
     - design review of the gated design: power-off simulation fails on the gates
     - as r013
     - 0
     - as r013
     - 0
     - 0
     - as r013
   * - :doc:`r015_record`
     - both
     - 21ffc38
     - whole run, recorded: every check but two faults passes
     - +0.731 / +0.327
     - 0
     - +0.080 / +0.068
     - 0
     - 0
     - 297,050 / 387,670 (cells)
   * - :doc:`r016_release` (first)
     - both
     - 6a09ff4
     - release bars, clean build: SIGNOFF PASS at both levels, checks pass; hand-off stopped in its SDC writer
     - +0.731 / +0.327
     - 0
     - +0.080 / +0.068
     - 0
     - 0
     - 297,050 / 387,670 (cells)
   * - :doc:`r016_release` (release 1.1)
     - both
     - 2100e60
     - release bars, clean build: SIGNOFF PASS at both levels, checks and hand-off checks pass
     - +0.731 / +0.327
     - 0
     - +0.080 / +0.068
     - 0
     - 0
     - 297,050 / 387,670 (cells)
   * - :doc:`r017_spares_record` (first)
     - both
     - 1015bf7
     - record run with spares: cell area over both ceilings, spare flops in the scan and clock checks
     - sign-off passed slack
     - 0
     - 
     - 0
     - 0
     - 303,290 / 398,747 (cells)
   * - :doc:`r017_spares_record` (record)
     - both
     - 609f27e
     - record run: partition SIGNOFF PASS, top failed two faults on spare flops' tied clocks, mended in 157b881
     - +0.577 / +0.514
     - 0
     - +0.077 / +0.061
     - 0
     - 0
     - 300,682 / 393,329 (cells)
   * - :doc:`r018_release` (release 1.2)
     - both
     - 157b881
     - release bars, clean build: SIGNOFF PASS at both levels, checks and hand-off pass
     - +0.577 / +0.514
     - 0
     - +0.077 / +0.061
     - 0
     - 0
     - 300,682 / 393,329 (cells)
   * - :doc:`r019_metal_change`
     - top
     - 7ced944
     - metal-only change on release 1.2's layout: frozen items pass, 0 cells changed, 9 nets routed again
     - +0.358 (flow)
     - 0
     - +0.083 (flow, fast)
     - 0
     - 0
     - unchanged
   * - :doc:`r020_release` (first)
     - both
     - 2220a17
     - release bars: partition SIGNOFF PASS; top failed its record check on a base top built on the flow's extraction
     - +0.577 / +0.159
     - 0
     - +0.077 / +0.061
     - 0
     - 0
     - 300,682 / 393,329 (cells)
   * - :doc:`r020_release` (second)
     - both
     - f61ecee
     - release bars: partition SIGNOFF PASS; top failed the frozen TopMetal1 on one neighbouring net's via
     - +0.577 / +0.514
     - 0
     - +0.077 / +0.061
     - 0
     - 0
     - 300,682 / 393,329 (cells)
   * - :doc:`r020_release` (release 1.2.1)
     - both
     - 37fe020
     - release bars, clean build: SIGNOFF PASS at both levels with both frozen checks, checks and hand-off pass
     - +0.577 / +0.514
     - 0
     - +0.077 / +0.061
     - 0
     - 0
     - 300,682 / 393,329 (cells)
   * - :doc:`r021_grade_budget`
     - both
     - 37fe020, b267929, 2dbf949
     - release 1.2.1's layouts timed at 6.667 ns and grouped by cause; first 150 MHz layouts at sign-off
     - -0.164 / -0.227 at 6.667 ns (release 1.2.1); +0.361 / +0.137 (sign-off, 2dbf949)
     - 
     - +0.064 / +0.091 (sign-off, 2dbf949)
     - 0
     - 0
     - 307,680 / 414,610 (cells, 2dbf949)
   * - :doc:`r022_rc_correlation`
     - both
     - 37fe020
     - the flow's extraction against sign-off's on release 1.2.1's layouts, before and after flow/extract.tcl
     - flow within -106 to +7 ps of sign-off after (worst 500 endpoints)
     - 
     - 
     - 
     - 
     - unchanged
   * - :doc:`r023_release` (record)
     - both
     - 57a7615
     - record run: SIGNOFF PASS at both levels, checks pass, runs/signoff.csv written
     - +0.367 / +0.134 (sign-off, 6.667 ns)
     - 0
     - +0.078 / +0.048
     - 0
     - 0
     - 308,178 / 403,274 (cells)
   * - :doc:`r023_release` (release 1.3)
     - both
     - a4e3fec
     - release bars, clean build: SIGNOFF PASS at both levels, frozen pins and outline, checks and hand-off pass
     - +0.367 / +0.134 (sign-off, 6.667 ns)
     - 0
     - +0.078 / +0.048
     - 0
     - 0
     - 308,178 / 403,274 (cells)
   * - :doc:`r024_mutants`
     - both
     - f324424
     - the partition's surviving mutants by directed test and proof; the region's stuck clock enable caught
     - 
     - 
     - 
     - 
     - 
     - unchanged
   * - :doc:`r025_transition_area`
     - both
     - a4e3fec to 38cb835
     - earlier releases against the transition bar; flow trials for area under it
     - trials: top +0.03 to +0.19, partition +0.22 to +0.44 (flow)
     - 
     - 
     - 0
     - 
     - top 412,038 to 422,024; partition 308,276 to 312,276 (cells)
   * - :doc:`r026_release` (record)
     - both
     - 1b5dd6b
     - record run: SIGNOFF PASS (partition), OPEN on the top's cell area; checks pass; runs/signoff.csv written
     - +0.354 / +0.111 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.059
     - 0
     - 0
     - 309,317 / 422,156 (cells)
   * - :doc:`r026_release` (release 1.4)
     - both
     - 5e3e0ce
     - release bars, clean build: SIGNOFF PASS (partition), FAIL on the top's cell area alone; frozen pins and outline, checks and hand-off pass
     - +0.354 / +0.111 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.059
     - 0
     - 0
     - 309,317 / 422,156 (cells)
   * - :doc:`r026_release` (release 1.4 again)
     - both
     - 5e3e0ce
     - release run repeated on a new machine from a clean clone: same status lines and DEFs; hand-off, extra rules, both antenna decks and equivalence pass
     - +0.354 / +0.111 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.059
     - 0
     - 0
     - 309,317 / 422,156 (cells)
   * - :doc:`r027_top_area_trials`
     - top
     - cf6ffd9 and trial changes
     - after release 1.4: no buffers kept from the timing-driven placer, slack given to area, estimates, layers; none meets the top's ceiling
     - trials +0.017 to +0.087 (sign-off), -0.329 to +0.158 (flow)
     - 
     - +0.050 to +0.059 (sign-off)
     - 0
     - 
     - top 412,126 to 442,057 (cells)
   * - :doc:`r028_release` (record run)
     - both
     - 2f7e059
     - record run, clean build: SIGNOFF PASS at both levels; wrote ``runs/signoff.csv``
     - +0.354 / +0.083 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.037
     - 0
     - 0
     - 309,317 / 414,897 (cells)
   * - :doc:`r028_release` (release 1.4.1)
     - both
     - 665fdb6
     - release bars, clean build: SIGNOFF PASS at both levels, DEFs equal to the record run's; frozen pins and outline, checks, faults at four and eight threads and hand-off pass
     - +0.354 / +0.083 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.037
     - 0
     - 0
     - 309,317 / 414,897 (cells)
   * - :doc:`r028_release` (trial L2)
     - top
     - 2f7e059 and a trial hook
     - long point-to-point nets on Metal4 to TopMetal1: the routes keep to them, no repeaters saved; not released
     - -0.241 and -1.320 (flow)
     - 
     - 
     - 0
     - 
     - top 429,561 and 413,692 (cells)
   * - :doc:`r029_release` (trials R1 to R12)
     - top
     - 8bfd128 to c65b1f0 and trial copies
     - designed reset tree, feed placement, estimates from the rules, held trees, ECO and spare changes, one at a time; R12 released
     - -1.185 to +0.055 (flow, routed before the ECO)
     - 
     - 
     - 0
     - 0
     - top 407,899 to 424,929 (cells)
   * - :doc:`r029_release` (release run A)
     - both
     - c29e048
     - release bars, clean build: top failed the record check alone (wire length against release 1.4.1's record); the ECO changed 141 cells
     - +0.354 / +0.114 (sign-off, 6.667 ns)
     - 0
     - 
     - 0
     - 0
     - 309,317 / 413,370 (cells)
   * - :doc:`r029_release` (record run)
     - both
     - c65b1f0
     - record run, clean build: SIGNOFF PASS at both levels, every check passing; wrote ``runs/signoff.csv``
     - +0.354 / +0.114 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.098
     - 0
     - 0
     - 309,317 / 409,390 (cells)
   * - :doc:`r029_release` (release 1.4.2)
     - both
     - ba3b3f7
     - release bars, clean build: SIGNOFF PASS at both levels, DEFs equal to the record run's; routed top -0.094 ns before a 31-cell ECO
     - +0.354 / +0.114 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.098
     - 0
     - 0
     - 309,317 / 409,390 (cells)
   * - :doc:`r030_release` (record run)
     - both
     - 0865834
     - record run, clean build: SIGNOFF PASS at both levels, every check passing; wrote ``runs/signoff.csv``
     - +0.354 / +0.123 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.098
     - 0
     - 0
     - 309,317 / 410,370 (cells)
   * - :doc:`r030_release` (release 1.5)
     - both
     - 13d4631
     - release bars, clean build: SIGNOFF PASS at both levels, DEFs equal to the record run's; routed top +0.001 ns before a 60-cell ECO
     - +0.354 / +0.123 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.098
     - 0
     - 0
     - 309,317 / 410,370 (cells)
   * - :doc:`r031_reset_run` (reset run after writes)
     - both
     - fb780f4
     - whole sign-off run without release bars, clean build, on the testbench with the new ``reset`` run: SIGNOFF PASS at both levels, DEFs equal to release 1.5's
     - +0.354 / +0.123 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.098
     - 0
     - 0
     - 309,317 / 410,370 (cells)
   * - :doc:`r032_strobe_reset` (reset in the strobe cycle)
     - both
     - a5fd22b
     - whole sign-off run without release bars, clean build, on the testbench with the reset in the strobe cycle: SIGNOFF PASS at both levels, DEFs equal to release 1.5's
     - +0.354 / +0.123 (sign-off, 6.667 ns)
     - 0
     - +0.081 / +0.098
     - 0
     - 0
     - 309,317 / 410,370 (cells)
