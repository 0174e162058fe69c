clk_core/clk_tx match on every crossing path
============================================

The specification asks that clk_core and clk_tx arrive within 0.5 ns of each other at the registers where they cross.
The own clock_match check used to judge the mean arrival of each side's crossing registers.
A crossing path sees the gap between its own launch and capture clock pins, so a mean can hide the pair that matters: on the first clock tree the means were 0.550 ns apart at the slow corner, and the widest pair of registers 0.633 ns.

Check
-----

flow/checks/clock_match.tcl now finds every crossing endpoint in both directions with find_timing_paths, walks each endpoint's fanin back to its launching registers, and judges each pair of registers as the launch register's clock arrival less the capture register's.
A register's arrival is the mean of its early and late rise times, as in the clock_tree check.
Every path between the same two registers has the same gap, so each pair is judged once.
On the third pass's database the walk and a full path listing (-endpoint_path_count 100000 -unique_paths_to_endpoint) found the same 1,176 pairs at the slow corner.
The check fails when either direction finds no path, and the new case late_crossing in ``make test-checks`` puts a delay cell in front of one clk_tx register's clock pin: the check fails it with a pair at -0.694 ns, where the mean check had passed the same database at 0.313 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Third routed pass
     - Clean build of commit 4bcd6bb
   * - slow
     - 1,176 pairs, worst -0.356 ns, 0 over
     - 1,176 pairs, worst 0.346 ns, 0 over
   * - typical
     - 1,176 pairs, worst -0.220 ns, 0 over
     - 1,176 pairs, worst 0.222 ns, 0 over
   * - fast
     - 1,176 pairs, worst -0.148 ns, 0 over
     - 1,176 pairs, worst 0.153 ns, 0 over

On the third pass the worst pair at every corner was u_capture.capture_triggered (clk_tx) launching into u_control.run_delta[1] (clk_core), and in the other direction u_control.capture_arm into u_capture.act_count[1] (0.351 ns at slow).
The widest pair of the old report, 0.514 ns, joined two registers that share no timing path.
On the clean build the worst pair is u_control.capture_arm (clk_core) launching into u_capture.act_count[1] (clk_tx) at every corner, and in the other direction the same pair as before at -0.344, -0.221 and -0.152 ns.
The target is met on every path with about 0.15 ns to spare at the slow corner, so the tree was left as it is.
The clean build's figures come from ``make signoff-own`` of commit f77ec8e on that build's final database.
