PLL clock entry and the clock trees from it
===========================================

Release 1.0 had clk_core, clk_tx and clk_test at x 1253.76 to 1259.52 on the north edge, about 595 um west of the PLL keep-out's halo, because the pin constraint allowed the whole gap between u_bank1 and the keep-out.
The pin groups now put the three PLL clocks within the last 40 um before the halo (found from the keep-out's blockage), and the placed pins sit at x 1813.44 to 1815.36 (centres), 38 to 40 um from the halo.
Every clock mux is fixed just inside its clock pin before the second global placement.
The floorplan check fails a PLL clock pin more than 50 um from the halo: ``make check-floorplan-negative`` moves the pins of a placed database back to their 1.0 positions and passes only when the check refuses them (seen failing, 593.59 to 599.35 um).

The core mux now stands 1,730 um (Manhattan) from the centre of its loads, where the placer had put it in 1.0, so clk_core reaches the tree through a trunk of four sg13g2_buf_16 spaced 577 um apart, and clk_tx through five buffers over 2,989 um.
The trials below all started from the same placed database of this flow and were judged at the tree stage at the slow corner, on placement estimates (the kit's clock wire estimate of 2.49 ohm/um) and, where given, with the clock wires estimated as Metal4 (0.63 ohm/um), which read release 1.0's routed tree about 0.1 to 0.15 ns high.

Causes and fixes
----------------

With the stock tree builder and the trunk, the builder's own balancing of gates and macros against the registers put nine delay buffers (0.9 ns) in front of the registers' tree, against four in 1.0, and every gate then followed.
``-delay_buffer_derate 0`` and ``0.01`` changed nothing (158 delay buffers), and only ``-no_insertion_delay`` turns that balancing off.

With it off, the 129 clock gates are plain leaves of the registers' tree, and a gate and its subtree put their registers about 1.2 ns after the free registers.
The placer had drawn the gates towards their enable logic, so a gate drove up to 0.1 pF of wire to the root of its subtree (0.64 ns on its weak output).
Placement now puts each gate at the centre of its registers, and after the tree is built the gates are moved to a tree of their own from the trunk's end: groups of at most eight by place, a buffer at each group's centroid, three levels in all.
Moving each late gate up its branch of the registers' tree instead loaded the upper nets with 129 buffers and slowed the free registers by 0.46 ns, and a tree that the builder made for the scattered gates was up to 2.2 ns deep.

The test clock's wire repair in the shift stage (``repair_clock_nets -max_wire_length 400``) buffers every clock net of the shift tree, not only clk_test's way to its muxes, and it put a buf_8 into each trunk and gate tree segment (0.53 ns on the clk_core trunk).
The limit is now 1,400 um, just under the 1,471 um below which the resizer warns that a limit adds delay.
The registers' tree gets two buffers at its root to meet the gated branches' mean.

.. list-table:: clk_core at the slow corner, tree stage (ns)
   :header-rows: 1

   * - Tree
     - Mean
     - Latest
     - Skew
     - Metal4 wires: mean, latest, skew
   * - Release 1.0 (mux at the die's centre, stock builder)
     - 2.429
     - 2.756
     - 0.627
     - 2.252, 2.595, 0.654
   * - Trunk, stock builder
     - 3.495
     - 3.798
     - 0.579
     -
   * - Trunk, no builder balancing, gates moved up the registers' tree
     - 3.031
     - 3.579
     - 0.874
     -
   * - Trunk, gates' tree of three levels, root delay, wire repair at 400 um
     - 2.897
     - 3.605
     - 1.134
     -
   * - Same, wire repair at 1,400 um (commit a82bee8)
     - 2.570
     - 3.211
     - 0.884
     - 2.239, 2.761, 0.703
   * - Same, latest gates lifted one level of the gates' tree (dropped)
     - 2.595
     - 3.179
     - 0.853
     - 2.263, 2.800, 0.741

Mean, latest and skew are taken over the mean of each register's early and late arrival, as the own checks take them.
Insertion limit 2.7 ns, skew limit 0.6 ns, both judged by the own checks on the final database with the sign-off command's parasitics.
On Metal4 wires, commit a82bee8 is 0.17 ns later at its latest register than release 1.0, and the latest registers are behind the gates of the rotation units' pending stage (u_pending_gate).
clk_tx meets clk_core at the crossing registers within 0.046 ns on placement estimates (widest pair 0.209 ns).

Global route and detailed route
-------------------------------

The tree stage reads long clock wires pessimistically, so the trees were judged again with global-route parasitics (``estimate_parasitics -global_routing`` on 5_1_grt.odb, slow corner), where release 1.0's own global-routed database gives the reference.
In shift, the port of clk_test drove up to 1.4 mm of wire to the far muxes once the wire repair limit was raised, which slowed the core mux's test input, and the branches balanced on placement estimates came out late.
Commit 51a88ac hangs the far muxes' wires behind one buffer beside the core mux and balances the branches on Metal4 clock wire estimates, so that they come out early, which the ECO's test clock plan makes up.

.. list-table:: At global route, slow corner (ns)
   :header-rows: 1

   * - Build
     - func clk_core mean, latest, skew
     - shift clk_test latest, skew
     - widest clk_core/clk_tx pair
   * - Release 1.0
     - 2.222, 2.584, 0.691
     - 2.592, 0.691
     - 0.511
   * - Commit a82bee8
     - 2.141, 2.621, 0.669
     - 2.766, 0.874
     - 0.354
   * - Commit 51a88ac (shift stage and global route rerun on a82bee8's tree)
     - 2.141, 2.623, 0.672
     - 2.642, 0.913
     - 0.355

The flow of commit a82bee8 was then routed in a working build (detailed route with antenna rounds, 0 violations, 38 minutes) and its own clock checks read on 5_2_route.odb with the flow's nominal extraction, before any ECO round.

.. list-table:: Routed, before the ECO, nominal extraction (ns)
   :header-rows: 1

   * - Clock, mode, corner
     - Mean
     - Latest
     - Skew
   * - clk_core, func, slow
     - 2.072
     - 2.493
     - 0.595
   * - clk_tx, func, slow
     - 1.782
     - 1.806
     - 0.050
   * - clk_test, shift, slow (shift stage of a82bee8)
     - 2.158
     - 2.586
     - 0.745
   * - clk_core, func, fast
     - 0.971
     - 1.177
     - 0.297

A second working build of commit 51a88ac, with six threads from the same placed database, was routed the same way (0 violations) and gave, on the same extraction before any ECO round, clk_core 2.077 ns mean, 2.502 ns latest and 0.603 ns skew in func at slow, and clk_test 2.520 ns latest in shift at slow, with the reg branch 0.926 ns early for the ECO's test clock plan to take up.

The worst clock pin slew at slow is 0.269 ns (clk_core, the root of a pending-stage gate's subtree) against the 0.3 ns limit, the clock match 0.286 ns against 0.5 ns, and the latest registers are still those behind u_pending_gate of the rotation units.
Release 1.0 read 2.440 ns latest and 0.526 ns skew on its final database with the same extraction, after the ECO's skew repair, which delays clock pins more than 0.55 ns ahead of their domain's latest register.

Sign-off of the working build
-----------------------------

The working build of commit a82bee8 then ran all three ECO rounds and the final stage (6_final.odb at 00:07), and the sign-off command ran on it from the project checkout with a run-time copy of the configuration that leaves out the two view entries of the rebuilt check, since the committed views are release 1.0's.
Its verdict was SIGNOFF FAIL with 30 checks passed and one failed: record, because the figures differ from release 1.0's in runs/signoff.csv (setup slack 0.004 against 0.189 ns, 178 against 176 excepted endpoints).
Every other check passed, lock and drc (main and wells decks) among them.
``make signoff-own`` on the same database with the command's parasitics passed.

.. list-table:: Working build of a82bee8, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow / typical / fast
     - +0.004 / +3.256 / +4.952 ns
   * - Hold, func, slow / typical / fast
     - +0.171 / +0.122 / +0.065 ns
   * - Setup, shift, slow; hold, shift, slow / typical / fast
     - +23.007 ns; +0.290 / +0.162 / +0.087 ns
   * - clk_core latest register and skew, func, slow
     - 2.574 ns, 0.583 ns
   * - clk_test latest register and skew, shift, slow
     - 2.680 ns, 0.592 ns
   * - clk_core/clk_tx widest pair, slow / fast
     - 0.285 / 0.101 ns
   * - Worst clock pin slew
     - within 0.3 ns at every corner (clock slew check passed)
   * - Hold buffers
     - 2,045 cells, 1.567% of cell area on clk_core paths alone
   * - Power, IR drop
     - 103.4 mW, 0.135% (VDD)

Every limit is met, but with less margin than release 1.0: func setup at slow has 4 ps against 189 ps, clk_test's latest register in shift is 20 ps inside the 2.7 ns limit, and both skews are within 17 ps of the 0.6 ns limit.

What was not run
----------------

The working build is not a clean build of a commit: it ran from the checkout while commits were added, its tree stage is that of commit a82bee8 (before the shift changes of 51a88ac), and after its final stage an accidental make call redid its tree and global route databases, which left 6_final.odb, its SPEF and GDS untouched.
No view was built, the scan shift and reset tests and the extra rule decks were not run on it, and no clean ``make signoff`` of main has been run.
