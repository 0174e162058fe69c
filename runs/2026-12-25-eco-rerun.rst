ECO rerun with unbuffered test clock port and resized weak buffers
==================================================================

Commit a1de00e changes the three ECO rounds to answer the three misses of the clean build (Clean build and sign-off of commit 4bcd6bb).
The func round takes the buf_4 that buffer_ports puts on the clk_test port off again, every round resizes each sg13g2_buf_1 that drives more than 0.06 pF to sg13g2_buf_4 and then keeps its repairs off buf_1, and the final round repairs setup once more after its last repair_design.
Make reran the ECO stage and the final stage on the clean build's routed database, since only the ECO's inputs had changed (eight threads, other runs sharing the machine).

::

   ECO func: port buffer input38848 taken off clk_test
   ECO func: 1107 sg13g2_buf_1 cells over 0.06 pF resized to sg13g2_buf_4
   ECO func: 3711 cells new, resized or moved
   ECO shift: 44 sg13g2_buf_1 cells over 0.06 pF resized to sg13g2_buf_4
   ECO shift: 395 cells new, resized or moved
   5_3_eco_before_func func slow and fast: setup WNS 0.433 ns, TNS 0.000 ns; hold WNS 0.042 ns, TNS 0.000 ns
   ECO func: 4 sg13g2_buf_1 cells over 0.06 pF resized to sg13g2_buf_4
   ECO func: 133 cells new, resized or moved

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - ECO, func
     - 2,930 s
   * - ECO, shift
     - 1,758 s
   * - ECO, final (func)
     - 42 s and 1,436 s

Checks
------

The sign-off command first ran only the checks that failed on the clean build, slack and electrical, on the final database (``--only slack,electrical``), and the own checks ran in full.

::

   PASS  slack        42 of 42 items passed, 199 s
   FAIL  electrical   19 of 20 items passed, 199 s
           fail pending/capacitance/*: nothing fails under the pending row nahanni_dpd:electrical:capacitance/*: remove the row
   figures: period_ns=8.333 setup_slack_ns=0.18934 hold_slack_ns=0.035408

   clock_tree: PASS    clock_match: PASS    hold_buffers: PASS    utilization: PASS    clock_slew: PASS

The only electrical item that failed is the stale capacitance row of the branch's pending list, which the clean build's record had already removed on main: no pin is over a slew, capacitance or fanout limit in either mode at any corner (worst slew u_capture.u_obs_buffer.u_macro/B_ADDR[2], 0.554 ns against 0.595 ns at slow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build
     - This rerun
   * - Func setup, slow / typical / fast
     - -0.412 / +3.105 / +4.958 ns
     - +0.189 / +3.232 / +4.953 ns
   * - Func hold, slow / typical / fast
     - +0.165 / +0.133 / +0.050 ns
     - +0.190 / +0.109 / +0.035 ns
   * - Shift setup, slow
     - +23.121 ns
     - +23.418 ns
   * - Shift hold, slow / typical / fast
     - +0.270 / +0.169 / +0.093 ns
     - +0.292 / +0.159 / +0.094 ns
   * - Slew at u_solver.u_bank0.u_macro/A_DIN[34]
     - 0.645 ns (miss)
     - within 0.595 ns
   * - clk_test latest register, shift, slow
     - 2.797 ns (miss)
     - 2.461 ns
   * - clk_core latest register and skew, func, slow
     - 2.448 ns, 0.531 ns
     - 2.440 ns, 0.526 ns
   * - clk_core/clk_tx match, worst pair, slow
     - 0.346 ns
     - 0.345 ns
   * - Hold buffers
     - 1.480% (1,573)
     - 1.480% (1,581)
   * - Utilization
     - 60.52%
     - 60.74%

clk_test now arrives 0.02 ns after clk_core at its latest register, so its margin to the 2.7 ns limit is the core tree's, 0.24 ns.
Func hold at the fast corner fell to +0.035 ns, thin but met.

Full sign-off
-------------

The sign-off command then ran in full on this database (``signoff run signoff/nahanni_dpd.toml -D flow=... -j 8 --record``, from the checkout of commit a651859), and ``make test-scan`` and ``make test-reset`` ran beside it.

::

   SIGNOFF PASS nahanni_dpd: 30 passed; not applicable: frozen, levels, faults, record

Power is 104.6 mW at the typical corner and the static drop 0.135% at most.
The scan shift test passed through all 16 chains, and the reset check passed.
The extra rule decks and ``make views`` were not run on this database.
This database was built by ``make`` from the clean build's stages up to detailed routing, with the ECO and final stages redone, and the sign-off command was started by hand rather than by ``make signoff``, so one clean ``make signoff`` of the current commit has still not run.
