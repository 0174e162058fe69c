Second routed pass and sign-off of commit 6cd9c3c
=================================================

The flow ran from synthesis to GDS on commit 6cd9c3c (eight threads, build/flowB of that run): the packed register arrays and the kept basis state encoding of the RTL comparison record, and the ECO margins of the first routed pass (slew and capacitance 15%, setup 0.1 ns, hold 0.1 ns).
Synthesis to detailed routing ran under commit b6e975d's make, whose flow files equal 6cd9c3c's up to routing; the ECO and later stages ran under 6cd9c3c.
The sign-off command then ran in full (``make signoff``, eight jobs), and the own checks and the scan shift test ran beside it on the same database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 163 s, 20 s, 474 s
     - func setup -0.413 ns at the slow corner after placement (7f55874: -0.234 ns); die 2303.04 x 1772.82 um
   * - Clock trees (func, then shift)
     - 532 s, 144 s
     - func setup -0.028 ns, hold -0.070 ns at slow; 1,102 hold buffers, 1.05% of cell area
   * - Global route and repair
     - 623 s
     - setup -0.729 ns (TNS -209.6) before repair and -0.168 ns (TNS -4.26) after; hold +0.035 ns; no overflow
   * - Detailed route, antenna repair, fill
     - 3,006 s
     - violations 27,231, 5,187, 4,212, 58, 4, 4, 0; antenna rounds rerouted 278 and 0; 4,977,296 um of wire, 701,830 vias; 426,224 fill cells
   * - ECO, func (extracted wires, slow and fast)
     - 3,024 s
     - before: setup +0.379 ns, hold -0.070 ns; 113 port buffers, 16 buffers for slew and capacitance, 392 hold buffers, 1,636 cells new, resized or moved; three antenna rounds (13, 4, 0 nets; 24 diodes)
   * - ECO, shift
     - 56 s
     - setup +23.082 ns, hold +0.054 ns; nothing to repair

Times are longer than the first pass's because a second flow and a sign-off ran on the machine at the same time.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 485 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_solver.u_bank1.u_macro/A_DOUT[44] 69.04 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_solver.u_bank1.u_macro/A_DOUT[44] 69.04 fF (at most 64)
   PASS  slack        42 of 42 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 2057 s
           note: not a full proof: 532 of 37735 compare points rest on 20000 random cycles (the multipliers' partial products)

Lock, rebuilt, design, size, bench, structure, coverage, crossings, equiv, placement, antenna, parasitics, grid, corners, power, constrained, clocks, exceptions, sdc, gatesim (24 of 24), macros, ir, lvs, mutants and rtl passed; frozen is N/A.
The capture buffers' write enables, over the slew limit in the first pass, are within it.
The routing, drc, levels, goals, faults and record checks had not finished when this record was written.
On the first pass's layout, whose floorplan is the same, the wells deck found two NW.b1 errors (PWell under 1.8 um between NWells of different nets) along the south edges of the two factor banks; the other decks of that run were still running.

The over-limit pin is a memory data output that feeds a single flop.
The ECO repairs capacitance with a 15% margin before it inserts hold buffers and reroutes, so a net that the reroute lengthens is not seen again; repairing once more on the rerouted, extracted wires is the next step.

Worst paths of sign-off's own reports (timing/MODE/CORNER/setup.rpt and hold.rpt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), path
     - Hold (ns), path
   * - func, slow
     - +0.149, u_solver.g_unit[1].u_rotation.context_1 to operand_b[37]
     - +0.123, u_capture.act_write_data[29] to the actuator capture buffer
   * - func, typical
     - +3.207, u_equalizer.share_multipliers to a correlator multiplier
     - +0.067, u_solver.g_unit[1].u_rotation.write_data[24] to u_solver.u_bank1.u_macro
   * - func, fast
     - +4.915, u_basis.share_multipliers to a correlator multiplier
     - +0.010, u_solver.g_unit[1].u_rotation.write_data[31] to u_solver.u_bank1.u_macro
   * - shift, slow
     - +22.776, rst_core_n to u_equalizer.ring_i[98]
     - +0.265, u_coef.coef_i[0] to port coef_i[0]
   * - shift, typical
     - +25.209, same
     - +0.122, same
   * - shift, fast
     - +26.563, same
     - +0.045, same

Own checks (make signoff-own)
-----------------------------

.. code-block:: text

   clock_tree shift slow failure: clk_test insertion 2.731 ns is over 2.7 ns
   clock_tree: FAIL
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
   * - clk_core insertion, mean / latest register (ns)
     - 2.247 / 2.555
     - 1.468 / 1.666
     - 1.026 / 1.156
   * - clk_core skew (ns)
     - 0.552
     - 0.360
     - 0.241
   * - clk_tx mean / latest / skew (ns)
     - 1.988 / 2.421 / 0.574
     - 1.317 / 1.588 / 0.369
     - 0.945 / 1.127 / 0.256
   * - clk_test mean / latest / skew (ns), shift
     - 2.415 / 2.731 / 0.574
     - 1.569 / 1.768 / 0.378
     - 1.094 / 1.225 / 0.259
   * - clk_core minus clk_tx at the crossing flops, mean gap (ns)
     - 0.292
     - 0.175
     - 0.104

clk_obs and clk_reg are under 1 ns with under 0.05 ns of skew at every corner.
The latest clk_test register is u_clocks.u_tx_reset.stages[1], 31 ps over the limit at the slow corner only.
Hold buffers are 1,644 cells, 26,845.9 um2, 1.556% of standard-cell area; utilization is 60.48% against 70%.
The clock-pin slew check has nothing to judge, since the constraints set no clock transition limit.
The scan shift test (make test-scan) passed on the final netlist in 195 s.
The own figures come from one corner per OpenROAD session with the flow's nominal extraction, as the checks' section of doc/verification.rst describes.

Power and drop
--------------

Sign-off's power at its default typical corner is 104 mW with the workload's activity; static drop is 0.84% on VDD and 0.11% on VSS with the 674 feed points of signoff/power_sources.toml.
