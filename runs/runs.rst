Runs
====

Each row is one run of the flow that decided something, newest first.
Timing is setup at the slow corner with 5% derates and the specification's uncertainty, from the flow's own report.
Hold, overflow and DRC are blank where the run stopped before the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Record
     - Source
     - Stage reached
     - WNS func / shift (ns)
     - TNS func (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 2026-12-27-signoff-test-clock-repeater
     - commit 0a5646c from an empty build folder, each stage run once (up to detailed routing from the checkout of f032444, the ECO rounds of 204aa18); the layout of 204aa18 alone failed shift hold by 0.006 ns at slow
     - sign-off (SIGNOFF PASS; own checks, scan and reset passed)
     - +0.393 / +22.46 at sign-off
     - 0
     - +0.089 (func, fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,738,765 routed
   * - 2026-12-26-clean-signoff-83976b2
     - clean run of commit 83976b2, resumed at commit 4632b3c after the feed point check
     - sign-off (SIGNOFF PASS; own clock_slew failed)
     - +0.393 / +22.46 at sign-off
     - 0
     - +0.018 (shift, fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,738,636 routed
   * - 2026-12-26-clean-signoff-eec6b6f
     - clean run of commit eec6b6f; global route of commit 6674581 on its placed database
     - sign-off (SIGNOFF PASS; own clock_tree and clock_slew failed)
     - +0.144 / +22.66 at sign-off
     - 0
     - +0.029 (shift, fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,751,012 routed
   * - 2026-12-25-pll-entry-clock-trees
     - commits 8d77d17 to 51a88ac, trials of the tree stages on one placed database; working build of a82bee8
     - sign-off of the working build (30 passed, record failed)
     - +0.004 / +23.01 at sign-off
     - 0
     - +0.065 (fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,749,138 routed
   * - 2026-12-25-accuracy-candidates
     - commit 5914154 (branch accuracy11-nonlinear); main and accuracy-rtl for comparison
     - placement
     - -0.096 / +23.39
     - -0.313
     -
     -
     -
     - 1,419,969 at the floorplan (52.25%)
   * - 2026-12-25-release
     - commit 4e98e0b on the clean sign-off's database
     - sign-off with --release (SIGNOFF PASS)
     - +0.189 / +23.42 at sign-off
     - 0
     - +0.035 (fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,744,005 routed
   * - 2026-12-25-clean-signoff
     - commit 2f9eecb, clean build by make signoff
     - GDS, views and sign-off (SIGNOFF PASS)
     - +0.189 / +23.42 at sign-off
     - 0
     - +0.035 (fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,744,005 routed
   * - 2026-12-25-factor-element-norms-flow
     - commit 8368254 (branch accuracy-rtl), make signoff from a fresh clone
     - final ECO round (stopped, RSZ-0074)
     - +0.433 / +23.86 before the final round
     - 0
     - +0.062
     - 0
     - 0 router violations after detailed route
     - 1,454,360 at the floorplan
   * - 2026-12-25-eco-rerun
     - commit a1de00e, ECO and final on the clean build's routed database
     - GDS and full sign-off (SIGNOFF PASS, started by hand)
     - +0.189 / +23.42 at sign-off
     - 0
     - +0.035 (fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,744,005 routed
   * - 2026-12-25-clean-build
     - commit 4bcd6bb, clean build by make signoff
     - GDS and sign-off (SIGNOFF FAIL: slack, electrical)
     - -0.412 / +23.12 at sign-off
     - -0.593
     - +0.050 (fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,735,506 routed
   * - 2026-12-25-memory-outputs
     - commit f21a268 in the clean build
     - GDS and sign-off
     - see 2026-12-25-clean-build
     -
     -
     -
     - capacitance: no pin over (was 1)
     -
   * - 2026-12-25-test-clock-margin
     - commit f21a268 in the clean build
     - GDS and own checks
     - see 2026-12-25-clean-build
     -
     -
     -
     - clk_test 2.778 ns at the tree stage, 2.797 ns routed (miss)
     -
   * - 2026-12-25-crossing-paths
     - commit b80d1b2 on both databases
     - own checks
     -
     -
     -
     -
     - see record
     -
   * - 2026-12-25-extra-rule-decks
     - final GDS of 952aeb3 and of the clean build
     - drc with the extra rules
     -
     -
     -
     -
     - every deck clean on both
     -
   * - 2026-12-25-accuracy-budget
     - model of commit f10c769
     - model
     -
     -
     -
     -
     -
     -
   * - 2026-12-24-third-routed
     - commit 952aeb3 with the flow of e89d230
     - GDS and sign-off
     - +0.287 / +23.24 at sign-off
     - 0
     - +0.034 (fast)
     - 0
     - 0 router violations; main and wells decks clean
     - 1,733,500 routed
   * - 2026-12-24-second-routed
     - commit 6cd9c3c
     - GDS and sign-off (drc unfinished at hand-in)
     - +0.149 / +22.78 at sign-off
     - 0
     - +0.010 (fast)
     - 0
     - 0 router violations; drc see record
     - 1,711,440 after the tree
   * - 2026-12-24-rtl-comparison
     - commits 0f1264d and b6e975d
     - placement, rtl check
     - -0.413 / +23.26
     - -2.60
     -
     -
     -
     -
   * - 2026-12-24-first-routed
     - commit 7f55874
     - GDS and sign-off (drc unfinished at hand-in)
     - +0.008 / +21.52 at sign-off
     - 0
     - +0.042 (shift, fast)
     - 0
     - 0 router violations; 2 NW.b1 from the wells deck
     - 1,718,906 after the tree
   * - 2026-12-24-east-macros (new arrangement)
     - commit 61c7831
     - global route and repair
     - -0.086 / not run
     - -0.645
     - +0.034
     - 0
     -
     - 1,718,906 after the tree
   * - 2026-12-24-east-macros (east pair)
     - commit a843c38
     - global route, repair stopped (GRT-0228)
     - -6.412 before repair / not run
     - -512.7
     - -0.479
     - 0
     -
     - 1,725,806 after the tree
   * - 2026-12-24-ties-and-scan-enable
     - working tree after 973e192
     - global route, stopped in congestion iterations
     -
     -
     -
     - not cleared after 20 minutes
     -
     - 1,625,926 after the tree
   * - 2026-12-24-prefix-multiplier-adder
     - working tree of 57a7dd6 with the multiplier change
     - placement
     - +0.030 / +23.48
     - 0
     -
     -
     -
     - 1,409,932
   * - 2026-12-24-global-route
     - 4_cts database of commit 8ae10de
     - global route
     - -4.577 / not run
     - -149.8
     - -0.185
     - 0
     -
     - 
   * - 2026-12-24-clock-tree
     - 3_place database of commit 8ae10de
     - clock tree and repair
     - +0.021 / +23.09
     - 0
     - +0.060
     -
     -
     - 
   * - 2026-12-24-trial-netlist-placed
     - commit 8ae10de
     - trial clock tree
     - -0.345 / +23.10
     - -2.31
     -
     -
     -
     - 1,428,648
   * - 2026-12-24-booth-multipliers (Booth)
     - working tree after edd6854
     - placement
     - -0.029 / +22.97
     - -0.03
     -
     -
     -
     - 1,402,177
   * - 2026-12-24-booth-multipliers (default)
     - working tree after edd6854
     - placement
     - -0.397 / +23.93
     - -1.81
     -
     -
     -
     - 1,422,981
   * - 2026-12-24-first-full-placement
     - working tree before cc857ee
     - trial clock tree
     - -0.816 / +22.52
     - -38.2
     -
     -
     -
     - 1,635,732
