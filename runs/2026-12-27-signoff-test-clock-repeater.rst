Sign-off run of the test clock repeater and the last shift round
================================================================

This run lays the block out again with two flow changes, to close the clock slew miss of the clean run of commit 83976b2 (0.319 ns at u_clocks.u_obs_mux.u_cell/A1 in shift at slow, against the 0.3 ns clock transition limit).
The RTL, constraints and every stage up to detailed routing are those of commit 83976b2.

- Commit 204aa18: the final ECO round keeps the test clock plan's delay buffers at the driver of each mux pin's net and adds sg13g2_buf_8 repeaters, evenly spaced on the straight line from the driver to the mux pin, so that no buffer drives more than 800 um of wire (ECO_CLOCK_SPAN_UM). The obs mux sits 1,372 um of wire from its driver and gets one repeater; the reg mux sits 4 um from its driver and gets none. Antenna diodes near the pin move to the pin's new net (none stood there in this run).
- Commit 0a5646c: a last shift round (``make eco-hold``) extracts the final round's wires and repairs slew, capacitance and hold in shift on them, because the final round's delay buffers delay the obs and reg domains in shift after the shift round has repaired shift hold.

The run
-------

build/ was linked to an empty folder, and the flow ran on eight threads pinned to eight cores.
Every stage ran once in that folder, in this order:

1. Synthesis to detailed routing from the checkout at commit f032444 (``make route``). Their stage keys are content hashes of their inputs, which are the same at f032444, 204aa18 and 0a5646c.
2. The three ECO rounds, final, GDS, feed point check and views at commit 204aa18. The test clock plan was the same as in the run of 83976b2 (four buffers each on the obs and reg branches, from earliest registers at 1.501 and 1.511 ns against the latest at 2.460 ns).
3. Commit 8d1acce committed that build's views, and ``make signoff SIGNOFF_ARGS=--record`` ran on it.
4. At commit 0a5646c, the last shift round, final, GDS, feed point check and views. Commit 1160f02 committed the views, and ``make signoff SIGNOFF_ARGS=--record`` ran again.

Stage times: synthesis 131 s, floorplan 19, placement 390, clock trees 406, global route 708, detailed route 4,001, extraction, the three ECO rounds and the test clock plan 6,078 (2,287, 1,804 and 1,802 s for the rounds), the last shift round with its extraction 1,000, final and GDS 119: 12,852 s in all for a build from an empty folder.
The views took 677 s of stage time.

The layout of commit 204aa18
----------------------------

The repeater closed the clock slew check, and the sign-off command failed one hold endpoint:

::

   SIGNOFF FAIL nahanni_dpd (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record
   fail hold/shift/slow_1p08V_125C: -0.005646 ns (at least 0), obs_i[10] to u_capture.obs_sample[26]$_DFF_P_/D; 1 of 24174 endpoints miss
   clock_tree: PASS
   clock_match: PASS
   hold_buffers: PASS
   utilization: PASS
   clock_slew: PASS
   scan: PASS
   reset_x: PASS

In shift every input's minimum delay counts from a clk_core register at the mean clk_test arrival (1.873 ns on the early path at slow), and u_capture.obs_sample[26] is clocked through the obs chain at 2.184 ns.
The repeater, clkdelay_67, is one more stage in that chain (0.249 ns on that path), and the shift round had repaired hold on the obs branch before any of the chain was inserted.
In the run of commit 83976b2 the same endpoint was the worst shift hold endpoint, at +0.018 ns at fast.

The layout of commit 0a5646c
----------------------------

The last shift round read shift hold at -0.001 ns on the flow's extraction, inserted 6 hold buffers (on obs_i[10], obs_q[11], obs_q[4] and obs_valid among others), resized one sg13g2_buf_1, and touched 45 cells in all; the reroute and one antenna round left no violation.

::

   SIGNOFF PASS nahanni_dpd: 30 passed; not applicable: frozen, levels, faults, record
   clock_tree: PASS
   clock_match: PASS
   hold_buffers: PASS
   utilization: PASS
   clock_slew: PASS
   signoff-own: PASS
   scan: PASS
   reset_x: PASS
   make signoff: PASS

Sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - func setup (ns)
     - +0.393
     - +3.369
     - +5.011
   * - func hold (ns)
     - +0.156
     - +0.130
     - +0.089
   * - shift setup and recovery (ns)
     - +22.463
     - +25.024
     - +26.438
   * - shift hold (ns)
     - +0.243
     - +0.149
     - +0.097

The worst func setup path at slow runs from u_solver.g_unit[0].u_rotation.normalize_norm[0] to g_element[4].stored_i[1] of the same unit, as in the run of 83976b2.
The worst hold paths are u_align.u_gain.scaled[13] to u_align.u_aligned.u_macro/A_DIN[13] (func, fast) and u_solver.g_unit[0].u_rotation.row_result[15] to the scan input of u_solver.g_unit[1].u_rotation.g_element[9].stored_exponent[5] (shift, fast).
Electrical: no pin over a limit in either mode at any corner (worst memory input slew 0.514 ns at u_solver.u_bank0.u_macro/A_DIN[47] against 0.595 ns).
Power 103.0 mW at the typical corner with the workload's activity; static IR drop 0.110% (VDD) and 0.108% (VSS) at 674 feed points; die 4,084,577 um2; cell area 1,738,765 um2; 106,938 solve cycles; 80,980 logic cells against 99,000; 0 router violations, and no marker from the main and wells decks.

Own checks on the sign-off command's parasitics:

- Clock slew: every pin of each tree within 0.3 ns in both modes at every corner. The worst pin of the test clock in shift at slow is clkgates_23/A at 0.259 ns, the same pin as clk_core's in func. In the sign-off command's shift hold report at slow, the repeater clkdelay_67 drives the obs mux's A1 at 0.119 ns, and the chain's buffer before it drives the repeater at 0.125 ns.
- Insertion (slow): clk_core mean 1.963, latest 2.315 ns; clk_tx mean 1.650; clk_obs 0.905; clk_reg 0.722; clk_test in shift mean 1.978, latest 2.332 ns.
- Skew (slow, the worst corner): clk_core 0.555 ns, clk_tx 0.086, clk_obs 0.046, clk_reg 0.011, clk_test in shift 0.587 ns, whose earliest register is still u_regport.reg_rdata[7] behind the reg mux at 1.745 ns.
- clk_core/clk_tx match: 1,176 register pairs, worst 0.315 ns at slow, 0.196 typical, 0.129 fast.
- Hold buffers: 1,754 cells, 1.647% of standard-cell area.
- Utilization 60.82% routed, 52% at the floorplan.
- Scan shift: 16 chains, 12,012 flops, the 13 on clk_core at most 899; the shift test passed on every chain. The four-state reset check passed.

Not run
-------

``signoff run signoff/nahanni_dpd.toml --release`` on this database, with the views, recorded figures and pending list that commit fbc7de4 holds, gave ``SIGNOFF PASS nahanni_dpd: 31 passed``, with the committed views against the ones just built (rebuilt, 5 items) and the recorded figures (record, 17 items) among them.

The kit's extra rule decks were started on the final GDS of this run after the sign-off command had ended, six at a time on six cores.
extra1, extra2, extra3 and extra5 ended with no marker within 65 minutes of the run's start; extra0 and extra4 were still running 75 minutes after it, when this record was written.
