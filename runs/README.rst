Runs
====

One row per run that decided something. Setup and hold are the worst slack
at the slow corner in the functional mode unless the row says otherwise.
Area is standard cells without fill, in um2. Before the clock tree the clocks
are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - removal (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - 29aa206
     - synthesis
     - 0.001 (estimate)
     - 0
     - not timed
     - not timed
     - not run
     - not run
     - 687,870
   * - r02 trial placement
     - 29aa206
     - global and detailed placement
     - 0.015
     - 0
     - not timed
     - not timed
     - congested, see r02
     - not run
     - 772,608 (after scan swap and repair)
   * - r03a first full pass
     - 8f1dd12
     - GDS and whole sign-off (FAIL: port buffers, clock slew)
     - 0.747
     - 0
     - 0.024
     - not in the excerpt
     - 0
     - 0
     - 900,744
   * - r03b
     - ea2eb1a
     - GDS and whole sign-off (FAIL: port buffers)
     - 0.790
     - 0
     - 0.041
     - not in the excerpt
     - 0
     - 0
     - 896,432
   * - r03c
     - 2fdec82
     - GDS and whole sign-off (SIGNOFF PASS)
     - 0.757
     - 0
     - 0.066
     - 0.050
     - 0
     - 0
     - 892,705
   * - r03e extra DRC rules
     - 2fdec82 layout
     - the kit's extra DRC rules alone (PASS, 0 markers)
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
   * - r04 base against the outline goal
     - b0a11d9 layout, 43a1c6b limits
     - GDS and whole sign-off (SIGNOFF PASS)
     - 0.757
     - 0
     - 0.066
     - 0.050
     - 0
     - 0
     - 892,705
   * - r04u unit synthesis
     - b0a11d9
     - synthesis of each unit alone, untimed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05a change 1
     - afb5fec
     - ECO stage, GDS and whole sign-off (FAIL: mutants, record)
     - 0.277
     - 0
     - 0.066
     - not in the excerpt
     - 0
     - 0
     - 935,151
   * - r05b ECO revision
     - afb5fec
     - ECO stage, GDS and whole sign-off (FAIL: mutants, record)
     - 0.268
     - 0
     - 0.066
     - not in the excerpt
     - 0
     - 0
     - 935,900
   * - r06d base, release bars
     - e12748b
     - whole sign-off with --release (SIGNOFF PASS)
     - 0.757
     - 0
     - 0.066
     - 0.050
     - 0
     - 0
     - 892,705
   * - r06a, r06b, r06c make signoff, clean checkout
     - 3fbd20c
     - base, change 1, ECO revision to GDS and whole sign-off (SIGNOFF PASS each)
     - 0.757, 0.277, 0.268
     - 0
     - 0.066, 0.066, 0.066
     - 0.050, 0.222, 0.273
     - 0
     - 0
     - 892,705, 935,151, 935,900
   * - r07 ECO revision, release bars
     - 3fbd20c layout, run at c71340c
     - whole sign-off with --release (SIGNOFF PASS)
     - 0.268
     - 0
     - 0.066
     - 0.273
     - 0
     - 0
     - 935,900
   * - r08a spare stage
     - 6f00731 and the spare stage
     - spare stage to GDS and whole sign-off (FAIL: frozen clock_tree)
     - 0.267
     - 0
     - 0.066
     - 0.273
     - 0
     - 0
     - 946,035
   * - r08b metal fix, AND-OR
     - 9409154
     - metal fix to GDS, whole sign-off stopped (FAIL: electrical fanout)
     - 
     - 
     - 
     - 
     - 0
     - 0
     - 946,035
   * - r08c metal fix
     - 04c2f1a
     - metal fix to GDS and whole sign-off (SIGNOFF PASS)
     - 0.267
     - 0
     - 0.066
     - 0.273
     - 0
     - 0
     - 946,035
   * - r09a to r09e make signoff, clean checkout
     - 4a16f01
     - base, change 1, ECO revision, spare stage, metal fix to GDS and whole sign-off (SIGNOFF PASS each)
     - 0.757, 0.277, 0.268, 0.267, 0.267
     - 0
     - 0.066 each
     - 0.050, 0.222, 0.273, 0.273, 0.273
     - 0
     - 0
     - 892,705, 935,151, 935,900, 946,035, 946,035
   * - r10 metal fix, release bars
     - 4a16f01 layout of r09
     - whole sign-off with --release (SIGNOFF PASS)
     - 0.267
     - 0
     - 0.066
     - 0.273
     - 0
     - 0
     - 946,035

   * - r11 third stepping, first whole sign-off
     - 3386a5c
     - whole sign-off (FAIL: structure, an allowed unread input that change 2 reads)
     - 0.301
     - 0
     - 0.001 (lower of hold and removal)
     - not kept (the next run emptied its folder)
     - 0
     - 0
     - 950,010
   * - r12 third stepping
     - 9963682
     - whole sign-off with --record (SIGNOFF PASS)
     - 0.350
     - 0
     - 0.001
     - 0.054
     - 0
     - 0
     - 950,796
   * - r13 third stepping, release bars
     - 9963682 layout of r12
     - whole sign-off with --release (SIGNOFF PASS)
     - 0.350
     - 0
     - 0.001
     - 0.054
     - 0
     - 0
     - 950,796
   * - r14 make signoff, clean checkout
     - 6dbe115
     - base, change 1, ECO revision, spare stage, metal fix and third stepping to GDS and whole sign-off
       (SIGNOFF PASS each): release 1.2
     - 0.757, 0.277, 0.268, 0.267, 0.267, 0.350
     - 0
     - 0.066, 0.066, 0.066, 0.066, 0.066, 0.001
     - 0.050, 0.222, 0.273, 0.273, 0.273, 0.054
     - 0
     - 0
     - 892,705, 935,151, 935,900, 946,035, 946,035, 950,796
   * - r15 third stepping at 160 MHz
     - 9963682 layout of r12
     - parasitics and slack with the fourth stepping's limits (SIGNOFF FAIL, slack)
     - -0.516
     - -51.76
     - 0.001
     - 0.054
     - 0
     - 0
     - 950,796
   * - r16 fourth stepping
     - 73bf616
     - whole sign-off with --record (SIGNOFF FAIL, mutants 25 of 30)
     - 0.182
     - 0
     - 0.067
     - 0.096
     - 0
     - 0
     - 975,171
   * - r17 make signoff, clean checkout
     - 866b51f
     - all seven layouts to GDS and whole sign-off, side by side in 120 minutes (SIGNOFF PASS for six,
       SIGNOFF OPEN for the fourth stepping on its mutants tool row): release 1.3
     - 0.757, 0.277, 0.268, 0.267, 0.267, 0.350, 0.182
     - 0
     - 0.066, 0.066, 0.066, 0.066, 0.066, 0.001, 0.067
     - 0.050, 0.222, 0.273, 0.273, 0.273, 0.054, 0.096
     - 0
     - 0
     - 892,705, 935,151, 935,900, 946,035, 946,035, 950,796, 975,171
   * - r18 fourth stepping, mutants again
     - 866b51f
     - mutants check alone with the command's version 1.6d (SIGNOFF PARTIAL, mutants 25 of 30, open on the tool row)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19 fourth stepping, release bars
     - 866b51f layout of r17
     - whole sign-off with --release (SIGNOFF FAIL, the open mutants item alone)
     - 0.182
     - 0
     - 0.067
     - 0.096
     - 0
     - 0
     - 975,171
   * - r20 third stepping measured
     - 4cd56be
     - the third stepping's layout to GDS, and its trial stage at placer seeds 1, 2 and 3 to the route
       stage's global route on the released die
     - 
     - 
     - 
     - 
     - 0, 5, 7 (seeds 1, 2, 3)
     - 
     - 950,796
   * - r21 fifth stepping floorplans
     - c6594ad to bf4ac9e
     - candidates A to R at the route stage's global route (seeds 1, 2, 3); K, M and O to R laid out
     - 
     - 
     - 
     - 
     - 0, 0, 0 for P to R
     - 
     - 
   * - r22 fifth stepping
     - bf4ac9e
     - whole sign-off with --record (SIGNOFF PASS); own scripts pass
     - 0.127
     - 0
     - 0.074
     - 0.070
     - 0
     - 0
     - 928,695
   * - r23 make signoff, clean checkout
     - a9f9eb1
     - all eight layouts to GDS and whole sign-off, side by side in 172 minutes (SIGNOFF PASS for seven,
       SIGNOFF OPEN for the fourth stepping on its mutants tool row): release 1.4
     - 0.757, 0.277, 0.268, 0.267, 0.267, 0.350, 0.182, 0.127
     - 0
     - 0.066, 0.066, 0.066, 0.066, 0.066, 0.001, 0.067, 0.074
     - 0.050, 0.222, 0.273, 0.273, 0.273, 0.054, 0.096, 0.070
     - 0
     - 0
     - 892,705, 935,151, 935,900, 946,035, 946,035, 950,796, 975,171, 928,695
   * - r24 fifth stepping, release bars
     - a9f9eb1 layout of r23
     - whole sign-off with --release (SIGNOFF PASS)
     - 0.127
     - 0
     - 0.074
     - 0.070
     - 0
     - 0
     - 928,695
   * - r25 change 4
     - a7fd04f
     - metal-only fix on the fifth stepping (17 spares, 51 nets routed again); whole sign-off with --record
       (SIGNOFF PASS); own scripts pass
     - 0.127
     - 0
     - 0.074
     - 0.071
     - 0
     - 0
     - 928,695
   * - r26 change 4, release bars
     - a7fd04f layout of r25
     - whole sign-off with --release (SIGNOFF PASS)
     - 0.127
     - 0
     - 0.074
     - 0.071
     - 0
     - 0
     - 928,695
   * - r27 make signoff, clean checkout
     - 90f2db5
     - all nine layouts to GDS and whole sign-off, side by side in 175 minutes (SIGNOFF PASS for eight,
       SIGNOFF OPEN for the fourth stepping on its mutants tool row): release 1.5
     - 0.757, 0.277, 0.268, 0.267, 0.267, 0.350, 0.182, 0.127, 0.127
     - 0
     - 0.066, 0.066, 0.066, 0.066, 0.066, 0.001, 0.067, 0.074, 0.074
     - 0.050, 0.222, 0.273, 0.273, 0.273, 0.054, 0.096, 0.070, 0.071
     - 0
     - 0
     - 892,705, 935,151, 935,900, 946,035, 946,035, 950,796, 975,171, 928,695, 928,695
   * - r28 fourth stepping, mutants again
     - 3be39c4
     - the mutants check alone (SIGNOFF PARTIAL, 25 of 30, the same survivors)
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - r29 fifth stepping, stuck-at baseline
     - 13fba7c
     - stuck-at grade of the final netlist (97.73% test coverage, 98.16% collapsed)
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 928,695
   * - r30 sixth stepping, floorplan and route
     - 4c482a0 to 46ceabb
     - trials to global route at seeds 1 to 3, GDS at seed 1
     - +0.109 at global route, seed 1
     - 0
     - +0.180 slow, +0.000 fast, at global route
     - not timed
     - 18, 42, 38 at seeds 1 to 3
     - 0 (router)
     - 991,160
   * - r31 sixth stepping, sign-off
     - 46ceabb layout of r30
     - whole sign-off with --record (SIGNOFF FAIL on mutants and goals), grade, test power, own scripts
     - 0.308
     - 0
     - 0.050
     - 0.065
     - 0
     - 0
     - 991,160
   * - r32 sixth stepping, SRAM test clocks on the branch
     - d0ecf40
     - GDS and whole sign-off with --record (27 passed; goals passed, their stale pending rows failed;
       mutants open on the tool row), grade, test power, own scripts
     - 0.202
     - 0
     - 0.057
     - 0.044
     - 75 at seed 1 (router clean)
     - 0
     - 988,436
   * - r33 sixth stepping, sign-off with the pending list
     - d0ecf40 layout of r32
     - whole sign-off (SIGNOFF OPEN, 29 passed, mutants open on the tool row)
     - 0.202
     - 0
     - 0.057
     - 0.044
     - 75 at seed 1 (router clean)
     - 0
     - 988,436
   * - r34 layout of r32 with the new test constraints
     - f73b772 (layout of d0ecf40)
     - slack check alone (FAIL: hold in shift and capture, 31 endpoints)
     - 0.202
     - 0
     - -0.474 (shift and capture, slow)
     - not in the check
     - 75 at seed 1
     - not run
     - 988,436
   * - r35 sixth stepping, mended lengths and test constraints
     - 82aff18
     - whole sign-off (FAIL: 13 bench runs, power 36.82 mW; mutants open)
     - 0.309
     - 0
     - 0.060
     - 0.070
     - 27 at seed 1 (router clean)
     - 0
     - 1,002,581
   * - r36 fourth stepping, mutants check again
     - 50f69e2
     - mutants check alone (OPEN on its tool row, 25 of 30)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r37 sixth stepping, clock trim without rounds
     - 82e3434
     - whole sign-off (SIGNOFF OPEN, 28 passed, mutants open on the tool row)
     - 0.270
     - 0
     - 0.049
     - 0.070
     - 27 at seed 1 (router clean)
     - 0
     - 981,494

Records
-------

* r01 first synthesis and the lane count (r01_first_synthesis.rst)
* r02 trial placement (r02_trial_placement.rst)
* r03 first full pass to GDS and sign-off (r03_first_full_pass.rst, with the
  report excerpts r03a_signoff.txt, r03b_signoff.txt and r03c_signoff.txt,
  and the release run r03d_release.txt); r03e the kit's extra DRC rules
  (r03e_drc_extra.txt)
* r04 the base against the outline goal, and r04u the units' size
  (r04_outline_goal.rst, excerpt r04_signoff.txt)
* r05 the first sign-off of both late changes (r05_late_changes.rst,
  excerpts r05a_signoff.txt and r05b_signoff.txt)
* r06 make signoff from a clean checkout of commit 3fbd20c, SIGNOFF PASS for
  all three (excerpts r06a_signoff.txt, r06b_signoff.txt, r06c_signoff.txt);
  r06d the base with the release bars (excerpt r06d_release.txt)
* r07 the ECO revision with the release bars, and release 1.0
  (r07_release_1_0.rst, excerpt r07_release_eco2.txt)
* r08 the spare stage and the metal-only revision field of the second
  stepping (r08_second_stepping.rst, excerpts r08a_spare.txt and
  r08c_metal.txt, picture images/r08_spare_cells.png)
* r09 make signoff from a clean checkout of commit 4a16f01, SIGNOFF PASS
  for all five, and r10 the metal fix with the release bars: release 1.1
  (r09_release_1_1.rst, excerpts r09a_signoff.txt to r09e_signoff.txt and
  r10_release_eco3.txt)
* r11 and r12 the third stepping, with the power of both steppings by group
  and by unit (r11_third_stepping.rst, excerpt r12_signoff.txt, generated
  breakdowns r11_power_second_stepping.rst and r12_power_third_stepping.rst,
  pictures images/r12_step3_routed.png and images/r12_gated_flops.png); r13
  the third stepping with the release bars (excerpt r13_release_step3.txt)
* r14 make signoff from a clean checkout of commit 6dbe115, SIGNOFF PASS
  for all six: release 1.2, with the cause of the third stepping's skew
  figure (r14_release_1_2.rst, excerpts r14a_signoff.txt to
  r14f_signoff.txt)
* r15 the third stepping's layout timed at 160 MHz, its failing endpoints by
  unit and cause (generated table r15_step3_at_160.rst, ``make
  step3-timing-160``)
* r16 the fourth stepping (r16_fourth_stepping.rst, excerpt
  r16_signoff.txt, generated tables r16_step4_timing.rst and
  r16_power_fourth_stepping.rst, picture images/r16_step4_routed.png)
* r17 make signoff from a clean checkout of commit 866b51f with seven
  layouts side by side, and r19 the fourth stepping with the release bars:
  release 1.3 (r17_release_1_3.rst, excerpts r17a_signoff.txt to
  r17g_signoff.txt and r19_release_step4.txt)
* r18 the fourth stepping's mutants check alone, run again on the sources of
  commit 866b51f to try its tool row once more (excerpt r18_mutants.txt)
* r20 the third stepping measured for the fifth stepping's plan, and its
  robustness baseline (r20_step3_measure_baseline.rst, generated tables
  r20_step3_measure.rst, picture images/r20_step3_congestion.png)
* r21 the fifth stepping's floorplan candidates, and candidate K signed off
  as a check (r21_step5_floorplans.rst)
* r22 the fifth stepping laid out and signed off, with the before-and-after
  table against the third stepping (r22_step5_signoff.rst, excerpt
  r22_signoff.txt, generated tables r22_step5_measure.rst and
  r22_power_fifth_stepping.rst, pictures images/r22_step5_routed.png and
  images/r22_step5_congestion.png)
* r23 make signoff from a clean checkout of commit a9f9eb1 with eight
  layouts side by side, and r24 the fifth stepping with the release bars:
  release 1.4 (r23_release_1_4.rst, excerpts r23a_signoff.txt to
  r23h_signoff.txt and r24_release_step5.txt)
* r25 change 4, frame-only prediction, made on the fifth stepping's metal
  layers, and r26 the same with the release bars (r25_change4.rst, excerpts
  r25_signoff.txt and r26_release_eco4.txt, generated table
  r25_change4_measure.rst, picture images/r25_change4_fix.png)
* r27 make signoff from a clean checkout of commit 90f2db5 with nine
  layouts side by side: release 1.5 (r27_release_1_5.rst, excerpts
  r27a_signoff.txt to r27i_signoff.txt)
* r28 the fourth stepping's mutants check alone, run again on the sources of
  commit 3be39c4 to try its tool row once more (excerpt r28_mutants.txt)
* r29 the stuck-at grade of the fifth stepping's final netlist, the
  sixth stepping's baseline (r29_grade_step5.rst)
* r30 the sixth stepping's floorplan, placement attempts and route
  (r30_step6_layout.rst, pictures images/r30_step6_congestion.png and
  images/r30_step6_memory_test.png)
* r31 the sixth stepping's sign-off run, stuck-at grade, test power and own
  scripts (r31_step6_signoff.rst, excerpt r31_signoff.txt, picture
  images/r31_step6_routed.png)
* r32 the sixth stepping with the SRAM test clocks on their branch: layout,
  sign-off, grade, test power and own scripts (r32_step6_test_clock.rst,
  excerpt r32_signoff.txt)
* r33 the same layout's whole sign-off run with the pending list of commit
  d0ecf40 (excerpt r33_signoff.txt)
* r34 the layout of commit d0ecf40 timed with the sixth stepping's new test
  constraints, hold between the clocks failing (r34_step6_crossing_hold.rst,
  excerpt r34_signoff.txt)
* r35 and r37 the sixth stepping laid out with the mended motion-code lengths
  and test constraints, and again with the clock trim's rounds off: sign-off,
  power by clock subtree, clock trials, grade, test power and own scripts
  (r37_step6_signoff.rst, excerpts r35_signoff.txt and r37_signoff.txt,
  picture images/r37_step6_routed.png)
* r36 the fourth stepping's mutants check alone, run again on the sources of
  commit 50f69e2 to try its tool row once more (excerpt r36_mutants.txt)

From r03 on, setup is the sign-off run's worst setup slack over every mode
and corner, hold its worst hold check and removal its worst removal check,
each over every mode and corner, and area is the placed standard cells
without fill. The sign-off command's figure hold_slack_ns takes the lower of
hold and removal, so on the base it gives the removal figure of 0.050 ns.
runs/signoff.csv holds the figures of the last recorded sign-off run,
written by the sign-off command.
