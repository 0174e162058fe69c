Clean sign-off of commit 2f9eecb
================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 2f9eecb with build/ linked to an empty folder, on eight threads, while a second flow of the same size shared the machine.
It rebuilt the frozen RTL of commit 952aeb3 from synthesis to GDS, all three ECO rounds included, built the hand-off views from the final database, and then ran the sign-off command, the own checks, the scan shift test and the reset check.
The run took 13,892 s. The flow stages add up to 10,761 s, the views to 571 s, and the sign-off command took 1,687 s.

Its verdict is SIGNOFF PASS, and ``make signoff`` ended with ``make signoff: PASS``.

::

   PASS  electrical   19 of 19 items passed, 313 s
   PASS  slack        42 of 42 items passed, 318 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nahanni_dpd: 29 passed; not applicable: lock, frozen, levels, faults, record

::

   [signoff_own] done in 437 s
   clock_tree: PASS (428 s of sessions, build/flow/checks/clock_tree.log)
   clock_match: PASS (301 s of sessions, build/flow/checks/clock_match.log)
   hold_buffers: PASS (175 s of sessions, build/flow/checks/hold_buffers.log)
   utilization: PASS (4 s of sessions, build/flow/checks/utilization.log)
   clock_slew: PASS (428 s of sessions, build/flow/checks/clock_slew.log)
   signoff-own: PASS
   scan shift: PASS
   reset_x: PASS
   make signoff: PASS

The lock check had nothing to compare, because the clone sat outside the project's workspace where the specification's locked limits are kept.
The release run on the same database, from the project's own checkout, passed it (Release 1.0).

The ECO database of this build, 5_3_eco.odb, is byte for byte the one that the ECO rerun of commit a1de00e wrote on the routed database of the clean build of commit 4bcd6bb (ECO rerun with unbuffered test clock port and resized weak buffers), so the flow repeats exactly at eight threads, and the sign-off figures equal that rerun's.
The worst paths of each mode are in Worst paths of the clean sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 111 s, 13 s, 356 s
     - 320 memory outputs buffered, worst load 5.33 fF; func setup -0.120 ns at slow after placement
   * - Clock trees (func, then shift)
     - 253 s, 53 s
     - func setup -0.057 ns, hold +0.037 ns at slow; 1,043 hold buffers, 0.99% of cell area; clk_core latest 2.756 ns, clk_test latest 2.778 ns (placement parasitics)
   * - Global route and repair
     - 222 s
     - setup -1.034 ns before repair and +0.007 ns after; hold +0.032 ns; no overflow
   * - Detailed route, antenna repair, fill
     - 3,571 s
     - 0 violations; antenna rounds to 0 nets
   * - ECO, func
     - 2,337 s
     - before: setup +0.430 ns, hold -0.097 ns; port buffer taken off clk_test; 1,107 sg13g2_buf_1 resized to sg13g2_buf_4; 1 clock delay buffer; 3,711 cells new, resized or moved; 2,834 wires with extended points rerouted
   * - ECO, shift
     - 1,754 s
     - before: setup +24.309 ns, hold +0.036 ns; 44 buffers resized; 395 cells; 2,519 wires rerouted
   * - ECO, final (func)
     - 56 s and 1,894 s
     - test clock plan: 1 buffer for the tx mux; before: setup +0.433 ns, hold +0.042 ns; 4 buffers resized; 133 cells; 2,755 wires rerouted
   * - Final report and GDS
     - 36 s, 14 s
     -
   * - Views
     - 571 s
     - abstract and LEF, hand-off SDC of each mode read back within 1 ps, func Liberty at slow, typical and fast, one-instance read-back

The extractions before and between the ECO rounds took 31, 30 and 30 s.
The slacks in the table are the flow's own, on its nominal extraction.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, func
     - +0.189 ns
     - +3.232 ns
     - +4.953 ns
   * - Hold, func
     - +0.190 ns
     - +0.109 ns
     - +0.035 ns
   * - Setup, shift
     - +23.418 ns
     - +25.492 ns
     - +26.663 ns
   * - Hold, shift
     - +0.292 ns
     - +0.159 ns
     - +0.094 ns

No pin is over a slew, capacitance or fanout limit in either mode at any corner.
Power is 104.6 mW at the typical corner with the workload's activity (clock network 46.7 mW, registers 42.2, combinational logic 13.2, memories 2.4), the static drop is 0.135% on VDD and 0.097% on VSS at most, and routing is 5,005,162 um with no router violation.
LVS, antennas, drc (main and wells decks), gatesim, equiv, rtl (531 of 37,735 points on random cycles), coverage (98.9% of lines, 97.8% of branches) and mutants (27 of 30 and 18 of 20) passed, and the goals die_area_um2 (4,099,256 um2 against 4,120,000) and bench_solve_cycles (106,938 against 119,999) were met.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Figure
   * - Clock insertion, latest register
     - 2.7 ns
     - clk_core 2.440 ns in func, clk_test 2.461 ns in shift (slow)
   * - Skew
     - 0.6 ns
     - clk_core 0.526 ns, clk_test 0.526 ns (slow)
   * - clk_core/clk_tx match
     - 0.5 ns
     - 0.345 ns slow, 0.220 typical, 0.149 fast, of 1,176 register pairs
   * - Hold buffers
     - 8% of cell area
     - 1.480%, 1,581 cells
   * - Utilization
     - 70% routed
     - 60.74%
   * - Scan shift
     - every chain
     - 16 chains passed, the longest 894 flops
   * - Reset
     - no control output unknown
     - passed

Not run
-------

The kit's extra rule decks did not run on this GDS.
They were clean on the final GDS of the clean build of commit 4bcd6bb, whose routed database this build repeats before its ECO rounds (Extra rule decks on the final GDS).
