Tie cells and the scan enable tree
==================================

Global routing of the placement of commit 973e192 spent more than 20 minutes in FastRoute's extra iterations without clearing overflow, and was stopped.
Its log named two nets:

.. code-block:: text

   [WARNING GRT-0281] Net _154941_ has a large fanout of 10133 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 12074 terminals.

_154941_ is the output of a single tie-high cell.
Every flop in this kit has a reset pin, so the 9,784 flops without a reset tie RESET_B high, and the same net reaches the memories' bit-mask and delay pins.
A tie-low net (named coef_index[5], the constant top bit of that port) reached 816 pins.
scan_en reached every scan flop without a buffer, because both modes hold it by case analysis and repair_design ignores constant nets.
test_mode reached its 20 loads in the same way.
All four broke the kit's fanout limit of 8, which sign-off's electrical check applies.

Fix
---

Placement now runs repair_tie_fanout for the kit's tie-high and tie-low cells, and frees scan_en and test_mode from case analysis for repair_design only.

.. code-block:: text

   [INFO RSZ-0042] Inserted 10132 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 816 tie sg13g2_tielo instances.
   [INFO RSZ-0035] Found 140 fanout violations.
   [INFO RSZ-0038] Inserted 2305 buffers in 173 nets.

After the change no signal net has more than eight loads.
Standard-cell area after the clock tree rose from 1,625,926 um2 to 1,725,806 um2, and global routing on the same floorplan finished with no overflow.

Clock tree on the new placement
-------------------------------

The same run exposed two weaknesses of the tree, which the own checks measure (flow/checks).
In shift, clk_test reached the clk_obs and clk_reg registers about 0.4 ns before the clk_core ones, and its bare wire to the four clock muxes had a 0.97 ns slew.
The shift stage now buffers that wire (repair_clock_nets, 400 um) and adds buffers at the test input of the tx, obs and reg muxes until each domain's mean arrival meets clk_core's.
In the run of commit 61c7831 that took 4, 8 and 6 buffers.

Twenty register clock pins had a slew over 150 ps at the typical corner, on leaves whose buffer the builder had placed up to 500 um from their registers.
Two trials were dropped because they widened the skew more than they helped:

.. list-table::
   :header-rows: 1

   * - Tree (same placement, slow corner)
     - clk_core skew
     - clk_core latest
   * - As built
     - 0.624 ns
     - 2.713 ns
   * - Leaf buffers moved to their registers' centre (359 moved)
     - 0.658 ns
     - 2.761 ns
   * - Relay buffers for far registers of slow leaves (11 relays)
     - 0.790 ns
     - 2.879 ns

The latest registers in every trial sat behind chains of wire buffers that the builder's own long-wire repair inserted for single registers far from their cluster.
On the placement of commit 61c7831 the tree gives a clk_core skew of 0.654 ns and a clk_test skew of 0.671 ns at the slow corner, over the 0.6 ns target, and 0.344 and 0.347 ns at the fast corner.
