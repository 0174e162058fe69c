East macros and the repair after global routing
===============================================

The first global route with repair ran on the placement of commit a843c38, with u_profile and u_aligned back to back on the east edge (build/lead/flow2 of that run, eight threads).
Before repair, setup at the slow corner was far worse than the clock tree stage had read.

.. code-block:: text

   4_cts.odb func setup slow: WNS 0.004 ns, TNS 0.000 ns
   5_1_grt_before_repair func slow and fast: setup WNS -6.412 ns, TNS -512.738 ns; hold WNS -0.479 ns, TNS -8.557 ns

The worst path runs through the correlator's accumulator (u_align.u_correlator.total0[22] to total0[41]).
Its cells sit in two groups, one just below u_profile (y about 945 um) and one just above u_aligned (y about 1,230 um), and the nets between them have a half-perimeter of about 280 um.
The pair stands flush with the east core edge and reaches 784 um into the core, so the routes ran round its west end, and an inv_1 and a nor2_1 on that path took 3.44 ns and 2.62 ns.
The pair pulls logic to both of its sides, because u_profile faces down and u_aligned faces up, and the placer sees only the half-perimeter.

Repair then ran for about ten minutes and brought setup to -0.677 ns, after which the incremental router stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (289, 111) usage=65535 limit=3400

The stage had taken the double-width rule off the 890 trunk nets after routing them, so that repair_timing would not stop on them (ODB-0445).
The rule now comes off before global routing and goes back on only for detailed routing.
The same database routed that way read -3.120 ns before repair and -0.052 ns after it, with no crash (a trial on four threads, not kept).

Fix
---

u_profile moved to the south edge at the east corner, facing up, and u_aligned hangs from the PLL keep-out on the east edge, facing down.
No macro now stands in the middle of the core, and every pin row faces open logic.
The south pins (obs_*, clk_obs) lie between u_obs_buffer and u_profile, 90.8 um of edge, and the register pins between u_profile and u_aligned.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner)
     - East pair (a843c38)
     - New arrangement (61c7831)
   * - Setup after placement
     - +0.030 ns
     - -0.234 ns
   * - Setup after the clock tree and repair
     - +0.004 ns
     - -0.082 ns
   * - Setup after global routing, before repair
     - -6.412 ns (TNS -512.7)
     - -0.666 ns (TNS -167.2)
   * - Setup after repair on global routes
     - -0.677 ns, then GRT-0228
     - -0.086 ns (TNS -0.645)
   * - Hold after repair, slow and fast
     - not reached
     - +0.034 ns
   * - Global route wire length
     - 7,419,333 um
     - 6,784,999 um
   * - Extra congestion iterations, overflow
     - 20, 0
     - 5, 0
   * - Antenna violations on the global routes
     - not reached
     - 0

The worst path after repair is the shared-multiplier select (u_equalizer.share_multipliers into the first stage of a correlator multiplier), item C2 of the design review.
It was also the worst path after placement.

Not checked
-----------

The floorplan change was judged at global routing.
Shift mode is no longer repaired at this stage, because a session cannot read the shift constraints after func's (see the ECO stage); the clock tree stage repaired it on placement parasitics and the ECO stage repairs it on extracted ones.
