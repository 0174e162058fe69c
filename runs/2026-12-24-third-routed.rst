Third routed pass and sign-off of commit 952aeb3
================================================

The flow ran from synthesis to GDS on the frozen RTL of commit 952aeb3 with the floorplan, placement and ECO changes of commits 0df2694, 26e4654 and 5639e87 (eight threads, build/flow).
Each change answers a miss of the second routed pass (runs/2026-12-24-second-routed.rst).
Sign-off then ran in full, its misses were repaired by a third ECO round on the routed database, and sign-off ran again.

Causes and fixes
----------------

NW.b1 under the north factor banks.
The rows were cut 2 um from every memory, and the top row under the banks, 2.18 um below them with its NWell on the upper side, left 1.565 um of PWell to the memories' NWell.
The rows now end 2.8 um from a memory's upper and lower edges (ROW_HALO_Y), which leaves at least 2.185 um.
On the new floorplan the nearest row is 5.96 um below the banks, and the main and wells decks found nothing.

clk_test insertion in shift.
The placer had drawn clk_tx's reset synchronizer 1 mm east of its domain, towards the reset port, and the tree reached it through 0.4 ns of wire buffers.
Placement now moves each reset synchronizer to the centroid of the other sinks of its clock net before legalization.

.. code-block:: text

   Reset synchronizer u_clocks.u_tx_reset.stages\[1\]$_DFF_P_ moved to (208.9, 356.1) um among 143 sinks
   4_cts func slow clk_tx: 144 registers, insertion mean 2.379, min 2.155, max 2.503 ns, skew 0.348 ns
   (second pass, same stage: max 2.905 ns, skew 0.640 ns)

Capacitance of a memory output.
The ECO repaired slew and capacitance before its hold buffers and reroute, which then lengthened some nets.
The shift round now repairs slew and capacitance again on the wires that the func round routed, and found 3 slew and 2 capacitance misses there.

Skew.
The func round gives a delay buffer to any register, or whole leaf, more than 0.55 ns ahead of its domain's latest register (one on this pass).
The shift round repaired hold only when it was negative, and left +0.007 ns; it now repairs to the 0.1 ns margin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 80 s, 11 s, 292 s
     - die 2307.36 x 1776.60 um, 52.04% at the floorplan; func setup -0.120 ns at slow after placement
   * - Clock trees (func, then shift)
     - 264 s, 61 s
     - func setup -0.057 ns, hold +0.037 ns at slow; 1,047 hold buffers, 0.99% of cell area
   * - Global route and repair
     - 225 s
     - setup -1.009 ns (TNS -182.7) before repair and +0.019 ns after; hold +0.032 ns; no overflow
   * - Detailed route, antenna repair, fill
     - 2,087 s
     - violations 26,180, 4,715, 3,947, 73, 4, 2, 2, 0; antenna rounds rerouted 25 and 0 nets; 4,979,015 um of wire, 705,284 vias
   * - ECO, func
     - 1,888 s
     - before: setup +0.498 ns, hold -0.097 ns; 164 port buffers, 17 for slew and capacitance, 1 clock delay, 312 hold buffers; 1,389 cells new, resized or moved; three antenna rounds
   * - ECO, shift
     - 2,062 s
     - before: setup +24.036 ns, hold +0.007 ns; 4 buffers for slew and capacitance, 86 hold buffers; 341 cells
   * - ECO, final round (func)
     - 53 s, 74 s, 1,864 s
     - extraction, test clock plan, then the round: before, setup +0.310 ns, hold +0.057 ns; 2 buffers for slew and capacitance, 1 test clock buffer, 2 cells resized for setup, 20 hold buffers; 137 cells; two antenna rounds

Times are those of a machine that ran a drc check and other bench runs beside the flow.
The shift round and the final round were started by hand with the commands of make's ECO recipe, after eco.tcl had changed in ways that leave the rounds before them as they ran, so that the func round was not run again; a clean make runs all three in one stage.
Setup read in the ECO sessions comes from the flow's nominal extraction at the slow and fast corners together.

First sign-off
--------------

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 410 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_solver.u_bank0.u_macro/A_DIN[34] 0.6021 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_align.u_profile.u_macro/A_DOUT[51] 71.02 fF (at most 64)
   FAIL  slack        41 of 42 items passed, 417 s
           fail setup/func/slow_1p08V_125C: -0.060703 ns (at least 0), u_solver.rows_total[0]$_DFFE_PN0P_/Q to u_solver.g_unit[0].u_rotation.operand_a[8]$_DFF_P_/D; 1 of 24392 endpoints miss, by 0.0607 ns in all
   FAIL  drc          3 of 4 items passed, 1962 s
           fail pending/*: nothing fails under the pending row nahanni_dpd:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Every other check passed (the shift items of slew and capacitance failed on the same two pins).
Hold was +0.184 / +0.108 / +0.031 ns in func and +0.304 / +0.176 / +0.095 ns in shift (slow, typical, fast), power 104.5 mW, static drop 0.13%.
The own checks passed except clk_test skew in shift at the slow corner, 0.616 ns against 0.6 ns, between u_capture.act_count[1] (2.032 ns) and u_solver.g_unit[1].u_rotation.g_context[1].s_exponent_held[0] (2.648 ns); clk_test insertion, 2.648 ns at the latest register, is now within its limit.
The scan shift test and the reset check passed.

The setup path runs from rows_total[0] through twelve sg13g2_buf_1 fanout buffers on long wires, and the ECO session read it at +0.310 ns: 12% more capacitance at sign-off's slow corner costs such a chain most.
The two memory pins are driven by hold delay cells or lengthened by a reroute after the last repair of slew and capacitance.
clk_tx's test branch had been balanced on placement estimates, and its registers came out earliest in shift.

Final ECO round
---------------

A third round runs in func after the shift round, on its extracted wires.
A shift session first plans buffers in front of each domain's test clock mux input where that domain's earliest register is more than 0.55 ns ahead of clk_test's latest (one for clk_tx, none for clk_obs and clk_reg), which changes shift alone.
The round then repairs slew and capacitance, setup to 0.4 ns and hold to 0.1 ns, and slew and capacitance once more after the hold buffers.

.. code-block:: text

   Test clock into the tx mux: earliest register 2.139 ns against the latest 2.783 ns, 1 buffers
   5_3_eco_before_func func slow and fast: setup WNS 0.310 ns, TNS 0.000 ns; hold WNS 0.057 ns, TNS 0.000 ns
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO func: 137 cells new, resized or moved

Second sign-off
---------------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 501 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_align.u_profile.u_macro/A_DOUT[51] 71.02 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_align.u_profile.u_macro/A_DOUT[51] 71.02 fF (at most 64)
   PASS  slack        42 of 42 items passed, 526 s
   FAIL  drc          3 of 4 items passed, 1586 s
           fail pending/*: nothing fails under the pending row nahanni_dpd:drc: remove the row
   PASS  rtl          7 of 7 items passed, 1973 s
           note: not a full proof: 531 of 37735 compare points rest on 20000 random cycles (the multipliers' partial products)

The slew miss and the setup miss are gone, and every other check passed.
The drc item failed only because the run read signoff/pending before its drc row, now stale, was removed; the decks found nothing.
Sign-off ran once more on the same database with the updated list (``--record``, six jobs) and ended ``SIGNOFF OPEN nahanni_dpd (not signed off): 29 passed; open: electrical``, with the same figures; runs/signoff.csv is from that run.
The capacitance miss is unchanged: the net joins the memory pin to one flop, and every ECO round's repair_design reported capacitance violations on its extracted wires but left this net unbuffered.
Buffering such a memory output at its pin in the ECO, or placing its read flop by the pin, is the next step.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), path
     - Hold (ns), path
   * - func, slow
     - +0.287, u_solver.g_unit[0].u_rotation.normalize_norm[0] to g_element[3].stored_i[3]
     - +0.193, u_capture.obs_write_data[1] to the observation capture buffer
   * - func, typical
     - +3.285, u_basis.share_multipliers to a correlator multiplier
     - +0.107, u_capture.obs_write_data[0] to the observation capture buffer
   * - func, fast
     - +4.945, u_equalizer.share_multipliers to a correlator multiplier
     - +0.034, same
   * - shift, slow
     - +23.238
     - +0.306, a rotation unit's low_sum_i[5] to a scan input
   * - shift, typical
     - +25.404
     - +0.176, u_align.u_correlator.sum1[15] to a scan input
   * - shift, fast
     - +26.620
     - +0.094, u_solver.g_unit[0].u_rotation.operand_a[2] to a scan input

Power is 104.5 mW at the typical corner with the workload's activity, and static drop 0.10% and 0.14% on the two rails with the 699 feed points of signoff/power_sources.toml.
Routed wire is 4,999,734 um with 709,519 vias.

Own checks
----------

.. code-block:: text

   clock_tree: PASS
   clock_match: PASS
   hold_buffers: PASS
   utilization: PASS
   clock_slew: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - clk_core insertion, mean / latest register / skew (ns)
     - 2.187 / 2.484 / 0.529
     - 1.435 / 1.623 / 0.341
     - 1.008 / 1.130 / 0.229
   * - clk_tx mean / latest / skew (ns)
     - 1.944 / 2.009 / 0.228
     - 1.300 / 1.355 / 0.172
     - 0.937 / 0.986 / 0.140
   * - clk_test mean / latest / skew (ns), shift
     - 2.350 / 2.648 / 0.529
     - 1.531 / 1.721 / 0.354
     - 1.070 / 1.193 / 0.249
   * - clk_core minus clk_tx at the crossing flops, mean gap (ns)
     - 0.262
     - 0.142
     - 0.079

clk_obs and clk_reg are under 1.1 ns with under 0.05 ns of skew at every corner.
Hold buffers are 1,598 cells, 26,094.7 um2, 1.505% of standard-cell area; utilization is 60.47% against 70%.
The clock-pin slew check has nothing to judge, since the constraints set no clock transition limit.
The scan shift test and the reset check passed (make signoff).

Design rules
------------

The kit's extra rule decks run flat on one thread each.
On the layout of commit 6cd9c3c a drc run with them (``signoff run --only drc``) took 7,914 s and found only the two NW.b1 errors that this pass removes; every extra deck was clean.
The full sign-off run therefore leaves them out, as a release of a design of over 10,000 cells does (decks.extra_rules = false), and ``make signoff-extra-rules`` runs them on their own.
On this pass's GDS before the final ECO round, such a run found nothing in the main, wells and extra0, extra1, extra2, extra3 and extra5 decks; extra4 (latch-up) had not finished when this record was written.
