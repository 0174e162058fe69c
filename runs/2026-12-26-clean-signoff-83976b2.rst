Clean sign-off run of commit 83976b2
====================================

Commit 83976b2 mends two faults of the RTL against the interface document, and this run lays the block out again from it, with the deep clock gates of commit 6674581 and the test clock plan of commit 21f7592 in its first clean run.

- PEAK, GAIN and ALIGNED_RANGE read the alignment unit's working registers, which clear when ALIGN starts and load piece by piece. The alignment unit now keeps a copy of the six values, loaded in its FINISH cycle together with done, and the register file reads the copy (73 registers behind one clock gate).
- coef_valid and coef_swap took the clk_tx reset on their asynchronous clear. A swap launched at the edge at which the related reset asserts was cleared a fraction of a nanosecond later, while transfer_done, which resets on the clock, reported it as done, so the refit ended with result 1 and no swap reached the actuator. Both strobes now reset on the clock, as transfer_done does.

The bench tests align_registers and swap_reset (commit a7cd36e) fail on the RTL of commit d62917d and pass on 83976b2:

::

   d62917d  PEAK read 0000007d with STATUS at phase 3, neither 00000000 from before the refit nor 4e00007d after it
   d62917d  align_registers: refit 2, 1104 reads of PEAK, GAIN and ALIGNED_RANGE, 1071 in ALIGN, 954 wrong
   d62917d  swap_reset: rst_tx_n falling 0.50 of a cycle after F+30: no swap seen, result 1, refits published 7 to 8
   83976b2  align_registers: refit 2, 1104 reads of PEAK, GAIN and ALIGNED_RANGE, 1071 in ALIGN, 0 wrong
   83976b2  swap_reset: rst_tx_n falling 0.50 of a cycle after F+30: swap seen at F+33, result 1, refits published 7 to 8

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 83976b2 that sat beside the specification's locked limits, with build/ linked to an empty folder, on eight threads pinned to eight cores.
The flow stages took 10,491 s (detailed route 3,214 s, the three ECO rounds 2,211, 1,692 and 1,608 s).
After 10,765 s the run stopped at the feed point check, before the views and the sign-off command:

::

   power sources: FAIL, signoff/power_sources.toml does not match the final grid (make power-sources)

The floorplan sizes the die from the netlist for 52% utilization, and the netlist of 83976b2 gives a die of 2304.00 x 1772.82 um, against 2307.36 x 1776.60 um for release 1.0's.
The block's TopMetal1 straps now end at y 1761.7 um, below the chip's topmost VSS strap at y 1762.5 um, so 25 VSS feed points drop out and 674 remain.
Commit 4632b3c commits the feed points that ``make power-sources`` writes from this final database.
The clone was brought to commit 4632b3c, which changes no input of any flow stage (every stage key was checked equal), and ``make signoff SIGNOFF_ARGS=--record`` was run again in the same build folder.
It found every flow stage up to date, passed the feed point check, built and read back the views, and ran the sign-off command, the own checks, the scan shift test and the reset check.

The sign-off command's verdict is SIGNOFF PASS, with 30 checks passed, the lock and rebuilt checks among them.
One own check failed, so ``make signoff`` ended with ``make signoff: FAIL`` and the build is not a release:

::

   SIGNOFF PASS nahanni_dpd: 30 passed; not applicable: frozen, levels, faults, record
   clock_tree: PASS
   clock_match: PASS
   hold_buffers: PASS
   utilization: PASS
   clock_slew: FAIL
   signoff-own: FAIL

- clock_slew: in shift at the slow corner, the test clock's input of the obs mux reads 0.319 ns (u_clocks.u_obs_mux.u_cell/A1) and the antenna diode on the same net 0.318 ns, against the 0.3 ns clock transition limit. Typical reads 0.242 ns and fast 0.191 ns at the same pin, and every pin of the four functional trees is within the limit at every corner (worst 0.259 ns at clkgates_23/A, clk_core at slow).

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
     - +0.393
     - +3.369
     - +5.012
   * - func hold (ns)
     - +0.158
     - +0.131
     - +0.093
   * - shift setup and recovery (ns)
     - +22.463
     - +25.024
     - +26.438
   * - shift hold (ns)
     - +0.055
     - +0.032
     - +0.018

The worst func setup path at slow runs from u_solver.g_unit[0].u_rotation.normalize_norm[0] to g_element[4].stored_i[1] of the same unit.
The worst hold paths are u_solver.g_unit[1].u_rotation.g_element[11].stored_i[2] to the scan input of g_element[15].stored_i[2] (func, fast) and obs_i[10] to u_capture.obs_sample[26] (shift, fast).
Electrical: no pin over a limit in either mode at any corner (worst memory input slew 0.512 ns at u_solver.u_bank0.u_macro/A_DIN[47] against 0.595 ns).
Power 103.0 mW at the typical corner with the workload's activity; static IR drop 0.110% (VDD) and 0.108% (VSS) at 674 feed points; die 4,084,577 um2; 106,938 solve cycles; 80,980 logic cells against 99,000; 0 router violations, and no marker from the sign-off command's DRC run (590 KLayout rules).
The RTL check proved 37,420 of 37,950 compare points, and 530, the multipliers' partial products, rest on 20,000 random cycles.

Own checks, same run, on the sign-off command's parasitics:

- Insertion (slow): clk_core mean 1.963, latest 2.316 ns; clk_tx mean 1.650; clk_obs 0.909; clk_reg 0.723; clk_test in shift mean 1.977, latest 2.333 ns.
- Skew (slow, the worst corner): clk_core 0.556 ns, clk_tx 0.086, clk_obs 0.044, clk_reg 0.011, clk_test in shift 0.589 ns.
- clk_core/clk_tx match: 1,176 register pairs, worst 0.314 ns at slow, 0.196 typical, 0.129 fast.
- Hold buffers: 1,748 cells, 1.642% of standard-cell area; 1,396 (1.311%) on clk_core to clk_core paths in func.
- Utilization 60.82% routed, 52.07% at the floorplan.
- Scan shift: 16 chains, 12,012 flops, the 13 on clk_core at most 899; 2,717 shift cycles with 1,818 pattern bits a chain passed. The four-state reset check passed.

Skew
----

The deep-gate tree of commit 6674581 closes the skew miss of the clean run of commit eec6b6f.
Both runs read the sign-off command's extraction at slow:

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - eec6b6f
     - 83976b2
   * - clk_core latest register (ns)
     - 2.598
     - 2.316
   * - clk_core skew (ns)
     - 0.654
     - 0.556
   * - clk_test latest register, shift (ns)
     - 2.615
     - 2.333
   * - clk_test skew, shift (ns)
     - 0.654
     - 0.589
   * - clk_core/clk_tx match, worst pair (ns)
     - 0.269
     - 0.314

clk_test's skew of 0.589 ns leaves 11 ps to the limit.
Its earliest register is u_regport.reg_rdata[7] behind the reg mux, at 1.744 ns against the latest register's 2.333 ns; the final round's test clock plan delays the reg and obs muxes' branches with four buffers each, from 1.511 and 1.501 ns at their earliest registers against 2.460 ns on the flow's reading.

Clock slew
----------

Commit 21f7592 moved the test clock plan's delay buffers from the mux to the driver of the mux pin's net.
For the reg mux that driver stands beside the mux, and its chain is within the limit.
For the obs mux the driver is wire7604, a repair buffer at (1821.1, 1039.5) um that also feeds the reg mux's branch, and the mux sits on the south edge at (1463.0, 18.9) um.
The four sg13g2_buf_8 of the chain now sit beside wire7604, so the last of them, clkdelay_66, drives about 1.4 mm of wire to the mux alone, and the edge reaches the mux at 0.319 ns.
In the run of eec6b6f the chain stood at the mux, and its first buffer took the long wire from wire7604 at 0.319 ns.
Neither placement puts a repeater on that wire.
A fix keeps a strong buffer at the wire's source or a repeater along it, and the delays at the mux; it needs a change of the final ECO round and so a run of the three ECO rounds, and it was not made in this run.

Not run
-------

The views were built and read back by ``make views`` (the LEF's pins and outline moved with the die), and commit c9196ea commits them with this run's recorded figures.
``signoff run signoff/nahanni_dpd.toml --release`` on this database, from the clone brought to commit c9196ea, gave ``SIGNOFF PASS nahanni_dpd: 31 passed``, with the lock, the committed views against the ones just built (rebuilt, 5 items) and the recorded figures (record, 17 items) among them.
The own checks are outside that run, and clock_slew fails, so the build is not a release.

The kit's extra rule decks were started on this run's final GDS, four at a time on seven cores shared with the other runs.
extra1, extra2, extra3 and extra5 ended with no marker within 45 minutes of their start, and extra0 with none after 7,995 s. extra4 (latch-up) was still running when this record was written, after two hours and twenty minutes.
