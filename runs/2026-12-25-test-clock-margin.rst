Test clock insertion by structure
=================================

In the third routed pass clk_test's latest register in shift arrived at 2.648 ns at the slow corner, against the 2.7 ns limit, while clk_core's latest register, the same flop, arrived at 2.484 ns in func.
Every domain runs on clk_test in shift through its own mux, and the core domain's tree below the mux is the same in both modes, so the 0.164 ns lay between the ports and the core mux.

Cause
-----

clk_core reaches the core mux's A0 input from its port over one unbuffered wire of about 870 um, since the placer puts the mux by the tree's root at the die centre.
clk_test feeds all four muxes, and cts_shift.tcl buffers that net with repair_clock_nets, which hung the core mux two buffers down the trunk to the other three muxes.
A timing report of the tree stage (slow corner, placement parasitics, same register) shows the two paths up to the mux output:

::

   func   0.196  0.196 ^ clk_core (in)
          0.376  0.572 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)
   shift  0.056  0.056 ^ clk_test (in)
          0.146  0.202 ^ wire38263/X (sg13g2_buf_8)
          0.157  0.359 ^ wire38262/X (sg13g2_buf_16)
          0.317  0.676 ^ u_clocks.u_core_mux.u_cell/X (sg13g2_mux2_2)

The test path was 0.104 ns later at the mux output, and the routed gap was 0.164 ns.

Fix
---

After repair_clock_nets, cts_shift.tcl takes the core mux's A1 input off the buffered trunk and connects it straight to the clk_test port, and removes any buffer left without a load (commit f21a268).
The core mux's two inputs then see the same kind of wire from two ports 6 um apart, and the three other muxes keep their buffered trunk and the balancing buffers on their test inputs.
clk_test's insertion therefore follows clk_core's, and its margin is the core tree's: the depth of the tree below the mux, its balance against the gated branches, and the ECO's early clock-pin delays.

A first attempt held the core mux beside the clock ports during global placement.
The tree step moved the mux back to the die centre, and the test path still went through the two trunk buffers (clk_test latest 2.977 ns against clk_core's 2.868 ns at the tree stage), so that change was dropped.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Third routed pass
     - Clean build of commit 4bcd6bb
   * - Tree stage: clk_core latest, func
     - 2.756 ns
     - 2.756 ns
   * - Tree stage: clk_test latest, shift
     - 2.879 ns
     - 2.778 ns
   * - Routed: clk_core latest, func
     - 2.484 ns
     - 2.448 ns
   * - Routed: clk_test latest, shift
     - 2.648 ns
     - 2.797 ns (miss)
   * - Routed: clk_core skew, func
     - 0.529 ns
     - 0.531 ns
   * - Routed: clk_test skew, shift
     - 0.529 ns
     - 0.531 ns

The tree stage met the aim, and the routed database missed it.
The func ECO round's buffer_ports took clk_test, which is no clock in func, for a data input and gave its port a buf_4 (input38848), which then drove the test trunk and the 870 um wire to the core mux on its own.
Commit a1de00e takes that buffer off again in the ECO, so that the connection made at the tree stage reaches sign-off. Rerun on the clean build's routed database, it gave clk_test's latest register 2.461 ns against clk_core's 2.440 ns at the slow corner (ECO rerun with unbuffered test clock port and resized weak buffers).

The routed figures are those of the own clock_tree check, which takes each register's arrival as the mean of its early and late rise times, on the final database with the flow's extraction.

Skew stays set by the ECO's early clock-pin delays: any register more than 0.55 ns ahead of its domain's latest register gets a delay buffer (ECO_SKEW_TARGET_NS), so the margin to the 0.6 ns limit is 0.05 ns by construction in the ECO's own session, and sign-off's corners can differ from it by a few tens of picoseconds.
