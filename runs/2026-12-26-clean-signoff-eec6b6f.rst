Clean sign-off run of commit eec6b6f
====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit eec6b6f that sat beside the specification's locked limits, with build/ linked to an empty folder, on eight threads pinned to eight cores.
A second clean run of commit 3285f5d, the commit before, shared the machine until it was stopped in its final ECO round (see The ECO's parasitics below).
The run took 14,286 s, of which the flow stages took 11,114 s (detailed route 3,661 s, the three ECO rounds 2,326, 1,593 and 1,645 s).

The sign-off command's verdict is SIGNOFF PASS, with 30 checks passed, the lock and rebuilt checks among them.
Two own checks failed, so ``make signoff`` ended with ``make signoff: FAIL`` and release 1.1 was not made from this build:

::

   SIGNOFF PASS nahanni_dpd: 30 passed; not applicable: frozen, levels, faults, record
   clock_tree: FAIL
   clock_match: PASS
   hold_buffers: PASS
   utilization: PASS
   clock_slew: FAIL
   signoff-own: FAIL
   scan shift: PASS
   reset_x: PASS
   make signoff: FAIL

- clock_tree: skew 0.654 ns against 0.6 ns in func (clk_core) and in shift (clk_test) at the slow corner. The latest registers are within the insertion limit: clk_core 2.598 ns and clk_test 2.615 ns against 2.7 ns, both at u_solver.g_unit[0].u_rotation.pending_s_exponent[9]; the earliest is u_solver.g_unit[1].u_rotation.row_result[15] at 1.943 ns. The typical and fast corners pass (0.421 and 0.277 ns).
- clock_slew: in shift at the slow corner, two pin edges of clk_test are over the 0.3 ns clock transition limit: clkdelay_5/A at 0.319 ns and clkdelay_7/A at 0.302 ns. Every clk_core pin is within it (worst 0.294 ns at the pending gate's root buffer).

The extra rule decks were not started, because this build is not the release.
The views were built and read back by ``make views``, and not committed.

Figures
-------

Sign-off command, same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - func setup (ns)
     - +0.144
     - +3.239
     - +4.926
   * - func hold (ns)
     - +0.191
     - +0.140
     - +0.085
   * - shift setup (ns)
     - +22.657
     - +25.112
     - +26.472
   * - shift hold (ns)
     - +0.090
     - +0.058
     - +0.029

The worst func setup path at slow runs from u_basis.share_multipliers to u_align.u_correlator.g_multiplier[3].u_multiplier.high_partial[23]; the worst hold paths are u_solver.factor_diag[162] to a rotation unit's vector_select[10] scan input (func, fast) and obs_q[9] to u_capture.obs_sample[9] (shift, fast).
Electrical: no pin over a limit in either mode at any corner (worst memory input slew 0.481 ns at u_capture.u_obs_buffer.u_macro/B_REN against 0.595 ns).
Power 103.4 mW at the typical corner with the workload's activity; static IR drop 0.136% (VDD) and 0.089% (VSS); die 4,099,256 um2; 106,938 solve cycles; 0 router violations, and no marker from the sign-off command's DRC run (590 KLayout rules).

Own checks, same run, on the sign-off command's parasitics:

- Insertion (slow): clk_core mean 2.129, latest 2.598 ns; clk_tx 1.882; clk_obs 0.965; clk_reg 0.771; clk_test in shift latest 2.615 ns.
- clk_core/clk_tx match: 1,176 register pairs, worst 0.269 ns at slow, 0.149 typical, 0.086 fast.
- Hold buffers: 2,047 cells, 1.909% of standard-cell area; 1,703 (1.588%) on clk_core to clk_core paths in func.
- Utilization 60.92% routed.
- Scan shift through all 16 chains, and the four-state reset check, pass.

The ECO's parasitics
--------------------

The sign-off extraction sets each cut layer to the resistance that the kit's technology LEF states (20 ohms a cut, 22 for contacts, 4 and 2.2 for the top vias), because the kit's extraction rules hold none, and its timing scales the capacitance by 1.12 at slow and 0.88 at fast.
The flow's databases carry the platform's RC script's vias of 2 ohms or less, and the ECO rounds read one unscaled extraction at both corners.
On the final database of the working build of commit a82bee8, the flow's reading with the LEF's vias and the scaled capacitance gives func setup +0.004 ns at slow and hold +0.065 ns at fast, the sign-off command's own figures; the final ECO round had stopped at +0.431 ns on its own reading.
Commit eec6b6f makes the extraction, the ECO rounds, the test clock plan and the views read the parasitics that way (flow/scripts/parasitics.tcl).

The two runs share every stage up to detailed routing. Before the func round:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at slow (ns)
     - Hold (ns)
   * - 3285f5d, nominal extraction
     - +0.342
     - -0.192
   * - eec6b6f, as sign-off reads it
     - -0.056
     - -0.144

The func round of eec6b6f found 49 setup endpoints under its 0.1 ns margin, where the older reading found none; its final round reached +0.400 ns at slow, and sign-off read +0.144 ns (the working build of a82bee8: +0.004 ns).
The run of 3285f5d was stopped in its final round to free the machine, once the tree's figures below showed that both would miss the same clock limits.

Skew: the gates with deep subtrees
----------------------------------

Read on the routed database with the sign-off parasitics at slow, the clock gates' subtrees are not alike (late arrival, ns):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Gate clock pin
     - Registers' mean
     - Latest
   * - u_solver.g_unit[0].u_rotation.u_pending_gate
     - 64
     - 1.691
     - 2.696
     - 2.731
   * - u_solver.g_unit[1].u_rotation.u_pending_gate
     - 64
     - 1.694
     - 2.670
     - 2.711
   * - u_solver.g_unit[0].u_rotation.u_normalize_gate
     - 64
     - 1.691
     - 2.593
     - 2.628
   * - u_solver.g_unit[1].u_rotation.u_multiplier_gate
     - 110
     - 1.694
     - 2.584
     - 2.594
   * - u_align.u_farrow.u_window_gate
     - 198
     - 1.652
     - 2.531
     - 2.564
   * - registers behind no gate
     - 6,858
     - 
     - 2.198
     - 2.255

Every gate's clock pin arrives within 0.15 ns of the others, at the end of the gates' three-level tree, but behind the pending gates the registers sit 1.0 ns deeper, against about 0.65 ns behind most gates.
The tree builder put their 64 registers on 16 leaf buffers, so the subtree's root has a split buffer in front of the leaves, and the gate's sg13g2_slgcp_1 drives its root at 0.287 ns of slew.
Those registers set the latest arrival, and the skew against the free registers.
Delaying early registers could not fix this without holding every branch to the latest one, so the deep gates are moved up the tree instead.

Commit 6674581 measures each gate's depth (its registers' mean less its clock pin) once the tree is built, and gives the gates more than one buffer stage (0.12 ns) deeper than the median gate a buffer of their own at the trunk's end, about two levels above the other gates; the gate balancing then delays them to the rest.
On the placed database of this run, that chose eight gates, the two pending gates first (0.992 and 0.939 ns below the gate, median 0.603 ns, on placement estimates).
At global route, with global-route parasitics at slow (the same script for both):

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core mean, latest, skew (ns)
     - clk_test in shift latest, skew (ns)
     - clk_core/clk_tx widest pair (ns)
   * - eec6b6f
     - 2.141, 2.623, 0.672
     - 2.642, 0.913
     - 0.355
   * - 6674581
     - 1.978, 2.335, 0.559
     - 2.354, 0.828
     - 0.275

Global routing had no overflow, and func setup read -0.028 ns at slow after its repair (eec6b6f: -0.033 ns).
clk_test's early branches are left to the final round's test clock plan, as before.
A clean run of commit 6674581 was started and had not finished when this record was written.
Its database after the func ECO round (5_3_eco_func.odb, routed), extracted by the flow and read with the slow corner's 1.12 capacitance scale, gives in the clock tree and clock slew checks at slow:
clk_core latest 2.294 ns (u_align.u_divider.quotient[6]), earliest 1.765 ns, skew 0.529 ns, mean 1.955 ns; every clock pin within 0.3 ns (worst 0.285 ns).
clk_test in shift has its latest register at 2.312 ns and its earliest at 1.462 ns (u_regport.held_data[10], behind the reg mux), 0.851 ns of skew, which the final round's test clock plan is there to take up and had not yet run.
That run does not carry the slew fix below, so it cannot be the release either.

Clock slew: the test clock's long branches
------------------------------------------

clkdelay_5 and clkdelay_7 are the first buffers of the final round's test clock plan in front of the obs and reg muxes (4 stages each).
Both are driven by one repair buffer, wire7603 (sg13g2_buf_8), whose net runs to the south mux at (1468, 26) and to the east mux at (2283, 325).
The plan put each chain at its mux, so each chain's first buffer took the far end of a long shared wire, and its input reads more than the mux's own pin did.

Commit 21f7592 puts the plan's buffers at the driver of the mux pin's net instead (delay_pin_at_driver in flow/scripts/clock_tools.tcl), so that the last buffer of each chain drives its mux's wire alone.
The final round was rerun with it on this run's shift-round database (5_3_eco_shift.odb, four threads), the result extracted with the flow's extraction and read with the slow corner's 1.12 capacitance scale, and the clock slew and clock tree checks run on it at slow:
every clk_test pin in shift is within 0.3 ns (worst 0.294 ns, at clkbuf_0 of u_solver.g_unit[0].u_rotation.pending_clk, which is clk_core's worst in func too), and the skew is 0.654 ns as before, since that round does not touch the tree.
The typical and fast corners, and the other checks, were not run on that rerun.
