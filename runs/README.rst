Runs
====

Each row is one run of a flow stage or of sign-off. A record (``.rst`` beside
this file) exists for each run that decided something. Slacks are at the
slow corner with 5% OCV and the SDC's uncertainties, hold the worst of both
corners. Placement hold is before the clock tree. Overflow is the global
router's, in tracks over its derated capacity. The RTL changed during these
runs up to run 07, and each row names its snapshot. Top figures up to run 05
rest on the tile's global-route views, so they are estimates. From run 08
on, sign-off rows give sign-off's own worst slack over every corner and
mode, and the tile views come from the routed tile.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - 01
     - pce_tile
     - uncommitted
     - floorplan, first snapshot, 1,245.8 um high (FLW-0912)
     -
     -
     -
     -
     -
     -
   * - 01
     - pce_tile
     - uncommitted
     - placement, first snapshot
     - +0.364
     - 0
     - +0.088
     -
     -
     - 772,356 um2 (71%)
   * - 01
     - pce_tile
     - uncommitted
     - global route, first snapshot
     - +0.319
     - 0
     - +0.062
     - 3
     - not run
     - 798,454 um2 (73%)
   * - 01
     - pce_tile
     - uncommitted
     - placement, second snapshot
     - +0.367
     - 0
     - +0.087
     -
     -
     - 784,153 um2 (71%)
   * - 01
     - pce_tile
     - uncommitted
     - global route, second snapshot
     - +0.602
     - 0
     - +0.074
     - 3
     - not run
     - 814,680 um2 (74%)
   * - 01
     - pce_tile
     - uncommitted
     - placement, third snapshot
     - +0.417
     - 0
     - +0.101
     -
     -
     - 785,398 um2 (72%)
   * - 01
     - pce_tile
     - uncommitted
     - clock tree, third snapshot
     - +0.532
     - 0
     - +0.054
     -
     -
     - 810,309 um2 (74%)
   * - 01
     - pce_tile
     - uncommitted
     - global route, third snapshot
     - +0.634
     - 0
     - +0.065
     - 3
     - not run
     - 815,281 um2 (74%)
   * - 01
     - pce_tile
     - uncommitted
     - early sign-off on the third placement, PARTIAL (lock, sdc, constrained and exceptions pass)
     -
     -
     -
     -
     -
     -
   * - 02
     - pce_top
     - uncommitted
     - placement, first snapshot, first try
     - -0.167
     - -0.614
     - -0.677
     -
     -
     - 5,989,867 um2 (87%)
   * - 02
     - pce_top
     - uncommitted
     - placement, second snapshot
     - +0.371
     - 0
     - -0.677
     -
     -
     - 6,015,787 um2 (87%)
   * - 02
     - pce_top
     - uncommitted
     - clock tree, second snapshot
     - -0.006
     - -0.006
     - +0.055
     -
     -
     - 6,072,645 um2 (88%)
   * - 02
     - pce_top
     - uncommitted
     - placement, third snapshot
     - +0.333
     - 0
     - -0.676
     -
     -
     - 6,021,918 um2 (87%)
   * - 02
     - pce_top
     - uncommitted
     - clock tree, third snapshot, SRAM leaf as built
     - -0.087
     - -0.435
     - +0.062
     -
     -
     - 6,065,783 um2 (88%)
   * - 02
     - pce_top
     - uncommitted
     - clock tree, third snapshot, SRAM leaf driver upsized
     - +0.197
     - 0
     - -0.006
     -
     -
     - 6,065,614 um2 (88%)
   * - 02
     - pce_top
     - uncommitted
     - early sign-off on the third placement, PARTIAL (lock, sdc, constrained and exceptions pass)
     -
     -
     -
     -
     -
     -
   * - 03
     - pce_top
     - uncommitted
     - global route, first snapshot, derate 0.1
     - -0.045
     - -0.146
     - -0.051
     - 1,576
     - not run
     - 6,046,881 um2 (88%)
   * - 03
     - pce_top
     - uncommitted
     - global route, second snapshot, failed (GRT-0116), unrepaired
     - -0.820
     - -4.803
     - -0.099
     - 2,149
     - not run
     - 6,072,645 um2 (88%)
   * - 03
     - pce_top
     - uncommitted
     - global route, third snapshot, failed (GRT-0116), unrepaired
     - -0.541
     - -3.773
     - -0.257
     - 1,706
     - not run
     - 6,065,614 um2 (88%)
   * - 04
     - pce_tile
     - uncommitted
     - detailed route, third snapshot, 0 antenna violations
     - +0.604
     - 0
     - +0.057
     - 3
     - 0
     - 815,406 um2 (74%)
   * - 04
     - pce_top
     - uncommitted
     - placement, fourth snapshot, bus on its lanes
     - +0.377
     - 0
     - -0.690
     -
     -
     - 6,012,211 um2 (87%)
   * - 04
     - pce_top
     - uncommitted
     - clock tree, fourth snapshot
     - +0.137
     - 0
     - +0.055
     -
     -
     - 6,059,055 um2 (88%)
   * - 04
     - pce_top
     - uncommitted
     - global route, fourth snapshot, finished with overflow
     - +0.143
     - 0
     - +0.080
     - 335
     - not run
     - 6,070,791 um2 (88%)
   * - 05
     - pce_tile
     - uncommitted
     - detailed route in make flow-ci, fifth snapshot
     - +0.541
     - 0
     - +0.041
     - 1
     - 0
     - 902,971 um2 (82%)
   * - 05
     - pce_top
     - uncommitted
     - detailed route in make flow-ci, fifth snapshot, global route overflow left
     - -0.176
     - -0.989
     - +0.076
     - 304
     - 0
     - 6,065,522 um2 (88%)
   * - 06
     - pce_tile
     - 86ff77d
     - make flow-ci: detailed route, equivalent to the RTL
     - +0.541
     - 0
     - +0.041
     - 1
     - 0
     - 902,971 um2 (82%)
   * - 06
     - pce_top
     - 86ff77d
     - make flow-ci: detailed route, equivalent to the RTL, global route overflow left
     - -0.176
     - -0.989
     - +0.076
     - 304
     - 0
     - 6,065,522 um2 (88%)
   * - 07
     - both
     - 86ff77d
     - sign-off lock, design, bench (both levels) and mutants (top)
     -
     -
     -
     -
     -
     -
   * - 08
     - pce_tile
     - b54c20e
     - full sign-off: FAIL (structure, electrical, record)
     - +0.357
     - 0
     - +0.046
     - 1
     - 0
     - 902,971 um2 (82%)
   * - 08
     - pce_tile
     - 2a4faca
     - full sign-off: PASS
     - +0.035
     - 0
     - +0.051
     - 2
     - 0
     - 902,160 um2 (82%)
   * - 09
     - pce_top
     - 2a4faca
     - full sign-off: FAIL (structure, crossings, antenna, slack, electrical)
     - -0.513
     - -7.293
     - +0.097
     - 323
     - 0
     - 431,750 um2 of cells (88% with macros)
   * - 09
     - pce_top
     - uncommitted
     - detailed route and repair, margins 0.25 ns and 15%, diodes (sign-off slack, electrical, antenna)
     - -0.297
     - -2.220
     - +0.083
     - 323
     - 0
     -
   * - 09
     - pce_top
     - uncommitted
     - as above, wires over 500 um buffered at placement
     - -0.414
     - -4.662
     -
     - 604
     - 0
     -
   * - 09
     - pce_top
     - uncommitted
     - max wire length dropped, post-route margin 0.6 ns
     - -0.431
     - -7.906
     -
     -
     - 0
     -
   * - 09
     - pce_top
     - uncommitted
     - setup margin 0.8 ns before routing
     - met (figure not kept)
     - 0
     -
     - 713
     - 0
     -
   * - 09
     - pce_top
     - 6276855
     - long-net drivers sized up, port buffers kept (sign-off slack, electrical, antenna pass)
     - +0.188
     - 0
     - +0.111
     - 554
     - 0
     -
   * - 09
     - both
     - 6b85990
     - make flow-ci with the post-route repair: equivalent to the RTL at both levels
     - tile +0.510, top +0.239
     - 0
     - tile +0.070, top +0.043
     - tile 2, top 554
     - 0
     - 6,090,403 um2 (88%)
   * - 10
     - pce_top
     - 6fe58d6
     - full sign-off: OPEN (control mutants, listed); every other check passes
     - +0.188
     - 0
     - +0.111
     - 554
     - 0
     - 449,930 um2 of cells (88% with macros)
   * - 11
     - pce_top
     - 37f18b0
     - sign-off mutants, bench as landed: control 12 of 20, all 27 of 30
     -
     -
     -
     -
     -
     -
   * - 11
     - pce_top
     - uncommitted
     - sign-off mutants, outputs checked in every cycle (attempt 1): control 12 of 20, all 27 of 30
     -
     -
     -
     -
     -
     -
   * - 11
     - pce_top
     - uncommitted
     - sign-off mutants, cold-start runs from random state (attempt 2): control 12 of 20, all 27 of 30
     -
     -
     -
     -
     -
     -
   * - 11
     - pce_top
     - uncommitted
     - sign-off mutants, drain latency bound (attempt 3): control 12 of 20, all 27 of 30
     -
     -
     -
     -
     -
     -
   * - 11
     - pce_top
     - 20fd869
     - sign-off bench, twelve runs after the trigger fix: 31.0 to 32.2 s
     -
     -
     -
     -
     -
     -
   * - 12
     - pce_top
     - uncommitted
     - post-route repair, capacitance spread of each corner in the flow, margins 0.3/0.15 ns (sign-off slack)
     - +0.112
     - 0
     - +0.094
     - 557
     - 0
     -
   * - 12
     - pce_top
     - uncommitted
     - as above, input port buffers put back (sign-off slack, electrical)
     - +0.003
     - 0
     - +0.100
     - 502
     - 0
     -
   * - 12
     - pce_top
     - uncommitted
     - wires over 800 um cut at placement (sign-off slack)
     - -0.242
     -
     - +0.038
     - 903
     - 0
     -
   * - 12
     - pce_top
     - uncommitted
     - wires cut after the clock tree too (sign-off slack)
     - -0.133
     -
     - +0.090
     - 1,064
     - 0
     -
   * - 12
     - both
     - 21851ea
     - OpenROAD's extractor in the flow (sign-off slack, electrical)
     - tile +0.567, top +0.052
     - 0
     - tile +0.042, top +0.073
     - top 557
     - 0
     -
   * - 12
     - pce_top
     - 21851ea
     - hold margin 0.05 ns, port buffers sized for their load (sign-off slack, electrical)
     - +0.204
     - 0
     - +0.054
     - 539
     - 0
     -
   * - 13
     - pce_top
     - uncommitted
     - global route, band below the east gap held to 50% density
     -
     -
     -
     - 2,294 (failed)
     -
     -
   * - 13
     - pce_top
     - uncommitted
     - global route, AXI4-Lite pins in the middle gap
     -
     -
     -
     - 2,152
     -
     -
   * - 14
     - pce_tile
     - 20fd869
     - release run, make signoff from a clean clone: SIGNOFF PASS (28), recorded
     - +0.567
     - 0
     - +0.042
     - 3
     - 0
     - 915,089 um2 of cells (83.4%)
   * - 14
     - pce_top
     - 20fd869
     - release run: lvs ERROR (tile's sign-off not yet in place), mutants OPEN; stopped in the DRC extra rules
     - +0.204
     - 0
     - +0.054
     - 539
     - 0
     - 448,081 um2 of cells (88.3% with macros)
   * - 14
     - pce_tile
     - 32d87ea
     - --release: SIGNOFF PASS (29)
     - +0.567
     - 0
     - +0.042
     - 3
     - 0
     -
   * - 14
     - pce_top
     - 32d87ea
     - --release: SIGNOFF FAIL, 30 passed, only the control mutants failed
     - +0.204
     - 0
     - +0.054
     - 539
     - 0
     -
   * - 15
     - pce_top
     - 9ec4ecd
     - TopMetal1 pitch 37.8 um (trial, taken back); sign-off slack
     - +0.169
     - 0
     - +0.074
     - 1,063
     - 0
     -
   * - 15
     - pce_top
     - 9ec4ecd
     - row-end straps with full-height via stacks (trial); sign-off slack
     - +0.212
     - 0
     - +0.048
     - 818
     - 0
     -
   * - 15
     - pce_top
     - 9ec4ecd
     - row-end straps trimmed to their spans (kept); sign-off slack
     - +0.216
     - 0
     - +0.078
     - 630
     - 0
     -
   * - 16
     - pce_top
     - 175b932
     - SRAM clock four levels above its registers' leaf (trial); sign-off slack
     - −0.038
     - −0.038
     - +0.055
     - 805
     - 0
     -
   * - 16
     - pce_top
     - 175b932
     - SRAM clock six levels above (kept); sign-off slack
     - +0.543
     - 0
     - +0.078
     - 640
     - 0
     -
   * - 17
     - pce_top
     - 08cbd4d
     - writer channel 60 um (trial, taken back); global route
     -
     -
     -
     - 1,397
     - not run
     -
   * - 17
     - pce_tile
     - d56cdc3
     - closure run: SIGNOFF PASS (28)
     - +0.567
     - 0
     - +0.042
     - 3
     - 0
     - 915,089 um2 of cells (83.4%)
   * - 17
     - pce_top
     - d56cdc3
     - closure run: SIGNOFF OPEN, 29 passed, only the control mutants open
     - +0.543
     - 0
     - +0.078
     - 640
     - 0
     - 433,727 um2 of cells (88.1% with macros)
   * - 18
     - pce_top (ECO 1)
     - 91a66f1
     - ECO stage on the closure build; sign-off groups passed one at a time
     - +0.415
     - 0
     - +0.078
     - n/a
     - 0
     - 64 cells added, 17 removed, 0 moved
   * - 19
     - pce_tile
     - 1c8f8da
     - release run with ECO 1: SIGNOFF PASS (28)
     - +0.567
     - 0
     - +0.042
     - n/a
     - 0
     - 915,089 um2 of cells (83.4%)
   * - 19
     - pce_top
     - 1c8f8da
     - release run with ECO 1, release 1.1 rebuilt: SIGNOFF OPEN, 29 passed, only the control mutants open
     - +0.543
     - 0
     - +0.078
     - n/a
     - 0
     - 433,727 um2 of cells (88.1% with macros)
   * - 19
     - pce_top (ECO 1)
     - 1c8f8da
     - release run with ECO 1: SIGNOFF OPEN, 30 passed, only the control mutants open
     - +0.415
     - 0
     - +0.078
     - n/a
     - 0
     - 64 cells added, 17 removed, 0 moved, 219 nets rerouted
   * - 20
     - pce_tile
     - 7611b9c
     - release run repeated on a new machine with the strict antenna check: SIGNOFF PASS (28), figures equal to run 19
     - +0.567
     - 0
     - +0.042
     - n/a
     - 0
     - 915,089 um2 of cells (83.4%)
   * - 20
     - pce_top
     - 7611b9c
     - the same run: SIGNOFF OPEN, 29 passed, only the control mutants open; strict antenna check 0 markers
     - +0.543
     - 0
     - +0.078
     - n/a
     - 0
     - 433,727 um2 of cells (88.1% with macros)
   * - 20
     - pce_top (ECO 1)
     - 7611b9c
     - the same run: SIGNOFF OPEN, 30 passed, only the control mutants open; strict antenna check 0 markers; extra DRC rules 0 markers; --release FAIL on the control mutants alone (31 passed)
     - +0.415
     - 0
     - +0.078
     - n/a
     - 0
     - 64 cells added, 17 removed, 0 moved, 219 nets rerouted
   * - 21
     - pce_top, pce_top (ECO 1)
     - 29fce7d
     - survivor analysis (``make survivors``, both variants): five control schedules a mode over every tone of the twelve bench runs; hand-made control survivors 95, 102 and 104 pass every run; sign-off's mutant check at d85fadf again 12 of 20 control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 22
     - pce_top, pce_top (ECO 1)
     - 01669d5, 80307c8, 697ffe7
     - sign-off's mutant check again (version 1.6d): 12 of 20 control on both tops where the RTL was read right; the reading fault dropped tile 0's coefficient queue write in one of three readings of the ECO top; CI in two lanes with ECO 1's stage (``make ci-eco1``) passed in 1,365 s, and with the revision 2 bench's row read pointer check added in 1,387 s; ECO top at the CI stage report setup +0.144 ns, hold +0.079 ns, equivalence with the patched RTL exit 0
     - +0.144 (flow)
     - n/a
     - +0.079 (flow)
     - n/a
     - 0
     - n/a
   * - 23
     - pce_tile
     - 47b5c5e
     - ``make signoff --record`` from an empty build folder, with every top bench run and its row read pointer check added (``make bench-design``): SIGNOFF PASS (28), figures equal to run 20
     - +0.567
     - 0
     - +0.042
     - n/a
     - 0
     - 915,089 um2 of cells (83.4%)
   * - 23
     - pce_top
     - 47b5c5e
     - the same run: SIGNOFF OPEN, 29 passed, only the control mutants open (12 of 20); bench with the row read pointer check 12 of 12 runs passed
     - +0.543
     - 0
     - +0.078
     - n/a
     - 0
     - 433,727 um2 of cells (88.1% with macros)
   * - 23
     - pce_top (ECO 1)
     - 47b5c5e
     - the same run: SIGNOFF OPEN, 30 passed, only the control mutants open (12 of 20, the RTL read right); bench with the row read pointer check 12 of 12 runs passed
     - +0.415
     - 0
     - +0.078
     - n/a
     - 0
     - 64 cells added, 17 removed, 0 moved, 219 nets rerouted
   * - 24
     - pce_top, pce_top (ECO 1)
     - 7293685, 8882606
     - sign-off's mutant check read three more times (two on the ECO top), each right: 12 of 20 control, the same survivors; the project's proofs (``make survivor-proofs``, both variants) prove control survivors 104 and 108 equal to the design, their planted variants fail; the equivalence checker gave no answer on 104; the properties of 93, 95, 102 and 107 have counterexamples on a tile with free inputs and did not decide in an hour on the whole top (``PROOF_SET=open``); CI passed in 1,579 s at 8882606
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 25
     - pce_top
     - a7429a3
     - top rebuilt from the mended writer, sign-off slack and electrical only: seven ``u_pass`` stage-two flops miss hold behind a ``sg13g2_buf_1`` tree buffer loaded with two SRAM clock taps, and ``clkbuf_7_1__f_clk`` drives 11 pins (limit 8); the unmended RTL at 2778b50 built the same day passes both
     - +0.223
     - 0
     - -0.259
     - n/a
     - n/a
     - n/a
   * - 25
     - pce_top, pce_top (ECO 1)
     - ab76239
     - SRAM clock taps keep to the fanout limit and size the tree buffers that they load: slack and electrical pass on the top and on ECO 1 (+0.312 / +0.064 ns)
     - +0.331
     - 0
     - +0.060
     - 492
     - n/a
     - n/a
   * - 25
     - pce_tile, pce_top, pce_top (ECO 1)
     - d3f2996
     - ``make signoff --record`` from an empty build folder (6,586 s): tile SIGNOFF PASS; both tops FAIL on the design check (16 bench runs, at most 12), the ECO top also on ``frozen`` (the swept cells' old names); every project check passed; records not kept
     - +0.331
     - 0
     - +0.060
     - 492
     - 0
     - 423,250 um2 of cells (88.0% with macros)
   * - 26
     - pce_tile
     - 9febc9c
     - ``make signoff --record`` from an empty build folder, drain cases in the strobes and updates runs: SIGNOFF PASS (28), figures of run 23 but power 32.849 mW
     - +0.567
     - 0
     - +0.042
     - n/a
     - 0
     - 915,089 um2 of cells (83.4%)
   * - 26
     - pce_top
     - 9febc9c
     - the same run: SIGNOFF OPEN, 29 passed, only the control mutants open (12 of 20; all 26 of 30, survivor 5 of the writer new); layout as in run 25; every project check passed on both tops (6,836 s in all)
     - +0.331
     - 0
     - +0.060
     - 492
     - 0
     - 423,251 um2 of cells (88.0% with macros)
   * - 26
     - pce_top (ECO 1)
     - 9febc9c
     - the same run: SIGNOFF OPEN, 30 passed, only the control mutants open (12 of 20, the RTL read right); frozen 7 of 7 with the new swept cells; CI passed in 2,090 s beside it
     - +0.312
     - 0
     - +0.064
     - n/a
     - 0
     - 64 cells added, 19 removed, 0 moved, 213 nets rerouted
