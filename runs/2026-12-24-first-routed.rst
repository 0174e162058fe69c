First routed pass and sign-off of commit 7f55874
================================================

The flow ran from synthesis to GDS on commit 7f55874 (eight threads, build/lead/flowA of that run), and the sign-off command then ran in full on the result (``make signoff`` with six jobs).
The placement, tree and global route equal those of the east-macros record, since their inputs did not change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 69 s, 9 s, 216 s
     - func setup -0.234 ns at the slow corner after placement
   * - Clock trees (func, then shift)
     - 235 s, 53 s
     - func setup -0.082 ns, hold +0.053 ns slow and +0.004 ns fast; 1,148 hold buffers, 1.09% of cell area
   * - Global route and repair
     - 182 s
     - setup -0.666 ns (TNS -167.2) before repair and -0.086 ns (TNS -0.645) after; hold +0.034 ns; no overflow
   * - Detailed route, antenna repair, fill
     - 3,084 s
     - violations 27,488, 4,610, 4,007, 55, 0 over the iterations; two antenna rounds, each rerouted to 0; 4,984,231 um of wire; 425,842 fill cells
   * - ECO, func (extracted wires, slow and fast)
     - 2,341 s
     - before: setup +0.299 ns, hold -0.082 ns; 116 port buffers, 5 buffers for slew and fanout, 288 hold buffers, 1,259 cells new, resized or moved; reroute 5,872 to 0 violations; one antenna round (19 nets, 29 diodes), rerouted to 0
   * - ECO, shift
     - 49 s
     - setup +22.024 ns, hold +0.048 ns; nothing to repair
   * - Final report, GDS
     - 39 s, 19 s
     -

The ECO now buffers every port and repairs slew before repairing timing, and repairs hold to 0.1 ns.
On the earlier routed pass of commit d614b1e (same database up to detailed routing), the ECO repaired hold to 0.03 ns on the same extracted wires, and the sign-off read hold -0.043, -0.065 and -0.065 ns at slow, typical and fast on one memory data input (u_align.u_gain.scaled[31] to u_align.u_aligned.u_macro/A_DIN[31]), with 97 ports unbuffered.
Both are gone in this pass.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 407 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_capture.u_obs_buffer.u_macro/A_MEN 0.6676 ns (at most 0.5952), u_capture.u_obs_buffer.u_macro/A_WEN 0.6676 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_capture.u_obs_buffer.u_macro/A_MEN 0.6676 ns (at most 0.5952), u_capture.u_obs_buffer.u_macro/A_WEN 0.6676 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed, 468 s

Every other check that had finished passed: lock, rebuilt, design, size, bench, structure, placement, coverage, antenna, crossings, equiv, grid, parasitics, corners, exceptions, constrained, clocks, sdc, power, macros, routing, lvs, gatesim (24 of 24), ir and mutants; frozen is N/A, since the configuration freezes nothing.
The rtl check failed as it had on the global-route database (1,802 of 11,722 registers, two macro inputs; 2,766 s under load): see the record of the RTL comparison, whose fix is in commits 0f1264d and b6e975d.
The drc check had run for over an hour and forty minutes at hand-in; of its decks that had finished, the wells deck found two NW.b1 errors (PWell under 1.8 um between NWells of different nets), 1.565 um high, along the south edges of the two factor banks (x 10 to 607 um and 646 to 1244 um, y 1640.9 um), and the front, back and four extra decks found none.

The four pins over the slew limit are the write enables of the two capture buffers, each net driven by one sg13g2_nor2b_1 into A_MEN and A_WEN together.
The flow's own extraction is nominal, and sign-off reads the slow corner with 12% more capacitance (its note: max and min RC are the capacitance times 1.12 and 0.88), so a slew just under the limit in the flow reads 12% over it in sign-off.
The ECO now repairs slew and capacitance with a 15% margin (commit 40012a3).

The worst setup path at the slow corner has +0.008 ns, in a rotation unit's row compare (u_solver.g_unit[0].u_rotation.diag_value[23] to row_largest[2]).
The ECO had repaired setup to 0.02 ns on the nominal wires, which left no room for the same spread, so it now repairs setup to 0.1 ns (commit 6cd9c3c).

Worst paths
-----------

Excerpts of sign-off's own reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run):

.. code-block:: text

   func, slow, setup   +0.0076 ns  u_solver.g_unit[0].u_rotation.diag_value[23] -> u_solver.g_unit[0].u_rotation.row_largest[2]  (clk_core)
   func, fast, hold    +0.0630 ns  u_capture.act_write_data[30] -> u_capture.u_act_buffer.u_macro (memory data input)
   shift, slow, setup  +21.524 ns  rst_core_n (clocked by clk_test) -> u_solver.g_unit[1].u_rotation.valid[2]
   shift, fast, hold   +0.0422 ns  u_coef.coef_index[0] -> coef_index[0] (output port clocked by clk_test)

The worst of each report, setup and hold, at each corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.008 / +0.155
     - +3.169 / +0.100
     - +4.916 / +0.063
   * - shift
     - +21.524 / +0.240
     - +24.574 / +0.111
     - +26.245 / +0.042

Not checked
-----------

The own layout checks, the scan shift test and the reset check ran after the command in ``make signoff``; their figures are in the record of the second routed pass.
