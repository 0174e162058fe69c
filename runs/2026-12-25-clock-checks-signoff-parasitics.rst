Clock checks on the sign-off parasitics
=======================================

The own clock checks of Nahanni-DPD (clock insertion and skew, the clk_core/clk_tx match, the clock slew and the hold buffer paths) and the alignment window used to read the flow's nominal extraction, build/flow/6_final.spef, at every corner.
The sign-off command extracts the layout afresh and writes one SPEF a corner to build/signoff/nahanni_dpd/parasitics.
Its slow file declares ``*C_UNIT 1.12 PF`` and its fast file ``*C_UNIT 0.88 PF`` over the same values, with resistance unscaled, and its typical file differs from the nominal one only in its header.
The own checks therefore put the slow clk_core register mean at 2.143 ns, 2.3% under the sign-off command's 2.194 ns.

Every session now reads the sign-off file of its corner, found by the kit corner in the name of the standard-cell Liberty.
That ties slow to slow_1p08V_125C.spef, typ to typ_1p20V_25C.spef and fast to fast_1p32V_m40C.spef.
Note that the memories' fast Liberty is at -55 C, while the fast SPEF takes its name from the standard cells at -40 C.
A missing file fails the session and is never replaced by the nominal extraction.
``CHECK_SIGNOFF`` names the sign-off output folder (build/signoff/nahanni_dpd by default, and make signoff passes its own), and the stamp of ``make signoff-own`` is keyed on the size and time of the SPEF files found there.

The clock slew check had judged the 0.3 ns limit of constraints/boundary.sdc since commit 7048eee, but it passed a clock that had no limit.
It now fails a clock without a clock-path limit on either edge and a tree with no pins to judge.
The set_max_transition calls are decoded by the timer's own argument parsers, so a limit given on ``[all_clocks]`` objects or on clock names counts, and a ``-data_path`` limit does not.
Every pin of the tree is judged on its rise and fall slew: the port, the mux inputs and outputs, the buffers, the clock gates and the register and memory clock pins.

What was run
------------

Both forms ran on the release 1.0 database, /var/cache/nahanni/runA-build/flow/6_final.odb, with four threads, one corner a session, writing only to the checks11 build folder.
The old form is commit 7048eee, unpacked with ``git archive`` into build/old and run there as ``make signoff-own`` and ``make alignment-window`` with ``CHECK_DB`` set to that database and ``CHECK_SPEF`` to /var/cache/nahanni/runA-build/flow/6_final.spef.
The new form is this branch, run as ``make signoff-own`` and ``make alignment-window`` with the same ``CHECK_DB`` and ``CHECK_SIGNOFF=/var/cache/nahanni/runA-build/signoff/nahanni_dpd``.
Both ended in ``signoff-own: PASS`` and an alignment PASS at every corner, the new ``make signoff-own`` in 272 s.
``make test-checks`` passes with the new cases.

Before and after
----------------

Latest register arrival and skew are the mean of the early and late rise arrival, macros left out.
The typical rows do not change, because the typical file carries the nominal values.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Latest before (ns)
     - Latest after (ns)
     - Skew before (ns)
     - Skew after (ns)
   * - clk_core, func
     - slow
     - 2.440
     - 2.504
     - 0.526
     - 0.547
   * - clk_core, func
     - typical
     - 1.592
     - 1.592
     - 0.338
     - 0.338
   * - clk_core, func
     - fast
     - 1.106
     - 1.076
     - 0.227
     - 0.219
   * - clk_tx, func
     - slow
     - 1.974
     - 2.019
     - 0.227
     - 0.232
   * - clk_tx, func
     - typical
     - 1.322
     - 1.322
     - 0.172
     - 0.172
   * - clk_tx, func
     - fast
     - 0.956
     - 0.931
     - 0.140
     - 0.136
   * - clk_obs, func
     - slow
     - 1.007
     - 1.032
     - 0.049
     - 0.053
   * - clk_obs, func
     - typical
     - 0.658
     - 0.658
     - 0.036
     - 0.036
   * - clk_obs, func
     - fast
     - 0.452
     - 0.442
     - 0.029
     - 0.028
   * - clk_reg, func
     - slow
     - 0.708
     - 0.717
     - 0.025
     - 0.027
   * - clk_reg, func
     - typical
     - 0.458
     - 0.458
     - 0.020
     - 0.020
   * - clk_reg, func
     - fast
     - 0.312
     - 0.308
     - 0.020
     - 0.019
   * - clk_test, shift
     - slow
     - 2.461
     - 2.527
     - 0.526
     - 0.547
   * - clk_test, shift
     - typical
     - 1.609
     - 1.609
     - 0.338
     - 0.338
   * - clk_test, shift
     - fast
     - 1.123
     - 1.093
     - 0.235
     - 0.230

The clk_core register mean at slow is now 2.194 ns, the sign-off command's figure, and the clk_test mean 2.216 ns.
Every figure stays inside the 2.7 ns insertion and 0.6 ns skew limits, with clk_test's latest register 0.173 ns short of the insertion limit.

The match is the widest launch-minus-capture gap of the 1,176 register pairs between clk_core and clk_tx (limit 0.5 ns), from u_control.capture_arm to u_capture.act_count[1] in both forms.
The window is how far a clk_tx edge may reach its pin late or early against clk_core.

.. list-table::
   :header-rows: 1

   * - Corner
     - Match before (ns)
     - Match after (ns)
     - Late before (ns)
     - Late after (ns)
     - Early before (ns)
     - Early after (ns)
   * - slow
     - 0.345
     - 0.356
     - 1.061
     - 1.089
     - 0.429
     - 0.435
   * - typical
     - 0.220
     - 0.220
     - 0.605
     - 0.605
     - 0.248
     - 0.248
   * - fast
     - 0.149
     - 0.147
     - 0.336
     - 0.330
     - 0.140
     - 0.136

The window narrows at fast by 6 ps late and 4 ps early and widens a little at slow, where the slow crossing setup slack falls from 2.425 ns to 2.123 ns (clk_core to clk_tx) but the hold slacks that bound the window rise.
The hold buffer report of the fast sessions is unchanged (1,581 buffers, 1.480% of standard-cell area, the same groups).

Clock slew on the 1.0 database
------------------------------

Every clock has the 0.3 ns limit on both edges, and no pin is over it at any corner.
The worst edge at every corner is a rise.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Pins judged
     - Worst slow (ns)
     - Worst typical (ns)
     - Worst fast (ns)
     - Worst pin at slow
   * - clk_core, func
     - 18,273 (1 port, 2 mux, 6,383 buffer, 258 gate, 11,623 register, 6 macro)
     - 0.184
     - 0.120
     - 0.092
     - clkbuf_0_u_solver.g_unit[0].u_rotation.g_element[14].u_gate.gated_clk/A
   * - clk_tx, func
     - 283 (1 port, 2 mux, 135 buffer, 144 register, 1 macro)
     - 0.171
     - 0.115
     - 0.089
     - delaybuf_0_clk_tx/A
   * - clk_obs, func
     - 166 (1 port, 2 mux, 65 buffer, 97 register, 1 macro)
     - 0.188
     - 0.123
     - 0.083
     - delaybuf_0_clk_obs/A
   * - clk_reg, func
     - 154 (1 port, 2 mux, 51 buffer, 100 register)
     - 0.156
     - 0.110
     - 0.083
     - clkbuf_4_2__f_reg_clk/A
   * - clk_test, shift
     - 18,896 (1 port, 8 mux, 6,657 buffer, 258 gate, 11,964 register, 8 macro)
     - 0.188
     - 0.123
     - 0.093
     - delaybuf_0_clk_obs/A

On the nominal extraction the old check had the worst slew at slow as 0.182 ns (delaybuf_0_clk_obs/A), so the scaled capacitance adds 6 ps.
A line of the new report::

  clock_slew func slow clk_obs: 166 pins judged (1 port, 2 mux, 65 buffer, 0 gate, 97 register, 1 macro), worst 0.188 ns (rise) at delaybuf_0_clk_obs/A, limit 0.3 ns, 0 over

Cases in make test-checks
-------------------------

The small case in tests/cases/clock_checks gained these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Input
   * - signoff_parasitics
     - PASS
     - a sign-off folder with the three corner files
   * - missing_signoff_spef
     - FAIL
     - a sign-off folder without the fast file
   * - slew_limit_by_name
     - PASS
     - the limit set on clock names (clk_*) instead of clock objects
   * - slew_no_limit
     - FAIL
     - constraints without any transition limit
   * - slew_data_path_limit
     - FAIL
     - a ``-data_path`` limit only
   * - slew_one_clock_limit
     - FAIL
     - a limit on clk_core only
   * - slew_over_limit
     - FAIL
     - a limit of 0.05 ns, which the clk_core mux output breaks at slow (0.091 ns)

Each failing case must also print the cause it was built for.

Not checked
-----------

The per-corner files were read as the sign-off command wrote them for the release run, and ``make signoff`` itself was not run, so the order of the sign-off command and the own checks in it rests on the Makefile.
The slow and fast figures remain estimates, because the sign-off extraction scales the nominal capacitance rather than extracting at each corner.
The hand-off views still read the nominal extraction.
