Factor element norms through the flow
=====================================

The RTL that takes each off-diagonal factor element at its own norm (branch accuracy-rtl, run record Factor element norms in the rotation units) was merged with the flow of commit 2f9eecb and taken through ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 8368254, with build/ linked to an empty folder, on eight threads, beside the clean sign-off of commit 2f9eecb.
The run stopped in the final ECO round after 10,706 s, so the netlist has no routed database that passes, and the branch is not merged.

Fixed outline
-------------

The netlist is 3% larger than the frozen one, and at 52% the floorplan stage would have sized the die to 2331.76 x 1793.66 um, over the specification's die area goal of 4,120,000 um2.
Commit 8368254 adds ``FLOORPLAN_DIE = 2307.36 1776.60`` to the flow settings, which keeps the outline frozen with the RTL of commit 952aeb3.
The floorplan stage printed:

::

   Fixed outline 2307.36 x 1776.60 um, in place of 2331.76 x 1793.66 um at 52%
   Die 2307.36 x 1776.60 um, core 2287.20 x 1753.92 um
   Utilization 53.15% (cells 1454360 um2, macros 573209 um2, core less keep-out 3814927 um2)

flow/check_floorplan.py on that branch holds the die to the fixed outline and to the die area goal, and lists the starting utilization as a miss under the key floorplan_utilization in signoff/pending (53.15% against 52%).
``make check-floorplan`` on the run's placed database printed ``FAIL  utilization 53.15% at the floorplan (listed miss floorplan_utilization in signoff/pending)`` and ``0 failures``, and with the row taken out it failed with ``1 failures``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 125 s, 14 s, 345 s
     - func setup -0.095 ns at slow; worst memory output load 5.66 fF
   * - Clock trees
     - 263 s, 62 s
     - func setup -0.025 ns, hold +0.088 ns at slow; clk_core 12,264 registers, latest 2.745 ns, skew 0.471 ns; clk_test latest 2.767 ns; 952 hold buffers, 0.86% of cell area (placement parasitics)
   * - Global route and repair
     - 572 s
     - setup -0.639 ns before repair and -0.053 ns after; hold +0.017 ns
   * - Detailed route, antennas, fill
     - 3,031 s
     - 0 violations, 0 antenna violations after two rounds
   * - ECO, func
     - 3,776 s
     - before: setup +0.374 ns, hold -0.060 ns; port buffer taken off clk_test; 1,134 sg13g2_buf_1 resized to sg13g2_buf_4; 4,036 cells new, resized or moved; 2,879 wires with extended points rerouted
   * - ECO, shift
     - 2,019 s
     - before: setup +23.861 ns, hold +0.048 ns; 49 buffers resized; 310 cells; 3,168 wires rerouted
   * - Test clock plan
     - 47 s
     - no buffer needed at the tx, obs and reg muxes (latest register 2.596 ns)
   * - ECO, final (func)
     - stopped
     - before: setup +0.433 ns, hold +0.062 ns; 7 buffers resized, 20 hold buffers, then RSZ-0074 in repair_design

The slacks are those of the flow's own sessions on its nominal extraction.

The stop
--------

::

   [INFO RSZ-0032] Inserted 20 hold buffers.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    111082
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_177683_/Y' and net '_097637_' at grid (1717200, 882000): found route to 1 pins, expected 2
   Error: eco.tcl, 187 RSZ-0074

The final round's second repair_design, which follows its hold repair, builds buffer trees from the global routes of the incremental session.
In the shift round's database, net _097637_ is a local net of three pins, an sg13g2_nand2_2 driving an sg13g2_a21oi_2 and an sg13g2_nand3_1 within 5 um of it; whether the final round's hold repair put a buffer on it was not checked.
A rerun of the final round by hand on the run's shift-round database, with the incremental global route ended and started again ahead of that repair_design, stopped with the same error on the same net after 193 s, so routing the changed nets globally does not give the tree builder a complete route for it.
That change was therefore not kept.

Two more reruns of the final round printed the session's electrical misses just ahead of that repair_design:

::

   ECO final diagnostic: 2 slew, 0 capacitance, 0 fanout violations before the last repair_design
   u_capture.u_obs_buffer.u_macro/A_MEN    0.60    0.60   -0.01 (VIOLATED)
   u_capture.u_obs_buffer.u_macro/A_WEN    0.60    0.60   -0.01 (VIOLATED)

The round's first repair_design had found two slew violations and reported two nets repaired, and the clean sign-off's final round had no violation, so its last repair_design ran through every net without a repair.
Here it had work to do, and it stopped on _097637_, a net with no miss of its own, while it walked the nets.
The first round's repair_design on the same session type passed on every net, and the clean sign-off of commit 2f9eecb passed the same step on its own netlist.

Not run
-------

The final round, GDS, the hand-off views, the sign-off command and the own checks did not run on this netlist.
model_accuracy stays in signoff/pending on main.
The next attempt should drive the obs buffer's enable pins hard enough in placement or the first ECO round that no later repair is needed there, find why the global route of _097637_ reaches only one of its loads (for example by writing the net's guides before the final repair_design), and then rerun the ECO stage, which redoes all three rounds (about two hours).
