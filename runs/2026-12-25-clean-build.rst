Clean build and sign-off of commit 4bcd6bb
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 4bcd6bb with build/ linked to an empty folder, on eight threads, while other runs shared the machine.
It rebuilt the frozen RTL of commit 952aeb3 from synthesis to GDS, all three ECO rounds included, and then ran the sign-off command, the own checks, the scan shift test and the reset check.
The run took 13,588 s, of which the flow took 10,452 s.
The stage keys of commit f77ec8e equal those of 4bcd6bb, so ``make`` on that commit finds every stage of this build up to date.

Its verdict is SIGNOFF FAIL: 27 checks passed, and slack and electrical failed.
The own clock_tree check failed too, while the other own checks, the scan shift test and the reset check passed.

::

   FAIL  electrical   17 of 20 items passed, 341 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_solver.u_bank0.u_macro/A_DIN[34] 0.6449 ns (at most 0.5952), u_solver.u_bank0.u_macro/A_DIN[35] 0.605 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 2 pins over; (the same two pins)
           fail pending/capacitance/*: nothing fails under the pending row nahanni_dpd:electrical:capacitance/*: remove the row
   FAIL  slack        41 of 42 items passed, 346 s
           fail setup/func/slow_1p08V_125C: -0.41234 ns (at least 0), u_solver.u_back.row_norm[1]$_DFF_P_/Q to u_solver.g_unit[0].u_rotation.operand_a[19]$_DFF_P_/D; 2 of 24392 endpoints miss, by 0.5925 ns in all
   SIGNOFF FAIL nahanni_dpd (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, levels, faults, record

   clock_tree shift slow clk_test: 11964 registers, insertion mean 2.494 ns, latest 2.797 ns at u_solver.g_unit[1].u_rotation.g_context[1].bound[6]$_DFF_P_/CLK, earliest 2.266 ns, skew 0.531 ns
   clock_tree shift slow failure: clk_test insertion 2.797 ns is over 2.7 ns

The capacitance miss of the third pass is gone (Memory outputs buffered at their pins), and its pending row is removed.
The worst paths of each mode are in Worst paths of the clean build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 116 s, 12 s, 441 s
     - 320 memory outputs buffered, worst load 5.33 fF; func setup -0.120 ns at slow after placement
   * - Clock trees (func, then shift)
     - 413 s, 101 s
     - func setup -0.057 ns, hold +0.037 ns at slow; 1,043 hold buffers, 0.99% of cell area; clk_core latest 2.756 ns, clk_test latest 2.778 ns (placement parasitics)
   * - Global route and repair
     - 307 s
     - setup -1.034 ns before repair and +0.006 ns after; hold +0.033 ns; no overflow
   * - Detailed route, antenna repair, fill
     - 4,130 s
     - violations 25,948 to 0 in seven passes; antenna rounds rerouted 29, 2 and 0 nets; 4,981,598 um of wire, 706,295 vias
   * - ECO, func
     - 1,578 s
     - before: setup +0.430 ns, hold -0.097 ns; 11 buffers for slew and fanout, 1 clock delay, 309 hold buffers; 1,357 cells; 2,589 wires with extended points rerouted
   * - ECO, shift
     - 1,491 s
     - before: setup +23.991 ns, hold +0.031 ns; 3 buffers for slew and fanout, 86 hold buffers; 298 cells; 2,755 wires rerouted
   * - ECO, final (func)
     - 48 s and 1,694 s
     - test clock plan: 1 buffer for the tx mux; before: setup +0.425 ns, hold +0.047 ns; 2 buffers for slew and fanout, no setup repair needed at the 0.4 ns margin, 17 hold buffers; 93 cells; 2,839 wires rerouted
   * - Final report and GDS
     - 31 s, 13 s
     -

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, func
     - -0.412 ns
     - +3.105 ns
     - +4.958 ns
   * - Hold, func
     - +0.165 ns
     - +0.133 ns
     - +0.050 ns
   * - Setup, shift
     - +23.121 ns
     - +25.334 ns
     - +26.572 ns
   * - Hold, shift
     - +0.270 ns
     - +0.169 ns
     - +0.093 ns

Power is 104.5 mW at the typical corner with the workload's activity, the static drop 0.135% at most, and routing 5,003,207 um with no router violation.
LVS, antennas, drc (main and wells decks), gatesim, rtl (531 of 37,735 points on random cycles), coverage (98.9% of lines, 97.8% of branches) and mutants (27 of 30 and 18 of 20) passed, and the goals die_area_um2 (4,099,256 um2 against 4,120,000) and bench_solve_cycles (106,938 against 119,999) were met.

Causes
------

clk_test insertion.
The tree stage had clk_test's latest register at 2.778 ns against clk_core's 2.756 ns, as the new connection of the core mux's test input meant (Test clock insertion by structure).
The func ECO round's buffer_ports then took clk_test, which is no clock in func, for a data input and gave its port a buf_4, which drove the whole test trunk, the 870 um wire to the core mux included.
In the final database the port's only load is that buffer, input38848.

Func setup.
The failing path runs from u_solver.u_back.row_norm[1] through eight sg13g2_buf_1 cells, five of them on 120 to 180 fF with slews of 0.77 to 1.14 ns.
The final round's session read func setup at +0.425 ns, so it repaired nothing at its 0.4 ns margin, and its last repair_design ran after the setup repair with no setup repair after it.
A buf_1 on such a load is most sensitive to sign-off's 12% more capacitance at the slow corner.

Memory input slew.
u_solver.u_bank0.u_macro/A_DIN[34] and A_DIN[35] are each driven by an sg13g2_buf_1 from placement repair, placed about 100 um east of the bank's edge.
The same pin was 0.602 ns on the third pass, where the round after hold repair was added to repair it.

Next
----

Commit a1de00e on branch eco-fix takes the port buffer off clk_test in the func round, resizes every sg13g2_buf_1 that drives more than 0.06 pF to sg13g2_buf_4 and keeps later repairs off buf_1, and repairs setup once more after the final round's last repair_design.
Rerun on this build's routed database, it cleared all three misses in the checks that were run (ECO rerun with unbuffered test clock port and resized weak buffers).
