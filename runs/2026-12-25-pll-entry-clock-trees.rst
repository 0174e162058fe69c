PLL clock entry and the clock trees from it
===========================================

Release 1.0 had clk_core, clk_tx and clk_test at x 1253.76 to 1259.52 on the north edge, about 595 um west of the PLL keep-out's halo, because the pin constraint allowed the whole gap between u_bank1 and the keep-out.
The pin groups now put the three PLL clocks within the last 40 um before the halo (found from the keep-out's blockage), and the placed pins sit at x 1813.44 to 1815.36 (centres), 38 to 40 um from the halo.
Every clock mux is fixed just inside its clock pin before the second global placement.
The floorplan check fails a PLL clock pin more than 50 um from the halo: ``make check-floorplan-negative`` moves the pins of a placed database back to their 1.0 positions and passes only when the check refuses them (seen failing, 593.59 to 599.35 um).

The core mux now stands 1,730 um (Manhattan) from the centre of its loads, where the placer had put it in 1.0, so clk_core reaches the tree through a trunk of four sg13g2_buf_16 spaced 577 um apart, and clk_tx through five buffers over 2,989 um.
The trials below all started from the same placed database of this flow and were judged at the tree stage at the slow corner, on placement estimates (the kit's clock wire estimate of 2.49 ohm/um) and, where given, with the clock wires estimated as Metal4 (0.63 ohm/um), which read release 1.0's routed tree about 0.1 to 0.15 ns high.

Causes and fixes
----------------

With the stock tree builder and the trunk, the builder's own balancing of gates and macros against the registers put nine delay buffers (0.9 ns) in front of the registers' tree, against four in 1.0, and every gate then followed.
``-delay_buffer_derate 0`` and ``0.01`` changed nothing (158 delay buffers), and only ``-no_insertion_delay`` turns that balancing off.

With it off, the 129 clock gates are plain leaves of the registers' tree, and a gate and its subtree put their registers about 1.2 ns after the free registers.
The placer had drawn the gates towards their enable logic, so a gate drove up to 0.1 pF of wire to the root of its subtree (0.64 ns on its weak output).
Placement now puts each gate at the centre of its registers, and after the tree is built the gates are moved to a tree of their own from the trunk's end: groups of at most eight by place, a buffer at each group's centroid, three levels in all.
Moving each late gate up its branch of the registers' tree instead loaded the upper nets with 129 buffers and slowed the free registers by 0.46 ns, and a tree that the builder made for the scattered gates was up to 2.2 ns deep.

The test clock's wire repair in the shift stage (``repair_clock_nets -max_wire_length 400``) buffers every clock net of the shift tree, not only clk_test's way to its muxes, and it put a buf_8 into each trunk and gate tree segment (0.53 ns on the clk_core trunk).
The limit is now 1,400 um, just under the 1,471 um below which the resizer warns that a limit adds delay.
The registers' tree gets two buffers at its root to meet the gated branches' mean.

.. list-table:: clk_core at the slow corner, tree stage (ns)
   :header-rows: 1

   * - Tree
     - Mean
     - Latest
     - Skew
     - Metal4 wires: mean, latest, skew
   * - Release 1.0 (mux at the die's centre, stock builder)
     - 2.429
     - 2.756
     - 0.627
     - 2.252, 2.595, 0.654
   * - Trunk, stock builder
     - 3.495
     - 3.798
     - 0.579
     -
   * - Trunk, no builder balancing, gates moved up the registers' tree
     - 3.031
     - 3.579
     - 0.874
     -
   * - Trunk, gates' tree of three levels, root delay, wire repair at 400 um
     - 2.897
     - 3.605
     - 1.134
     -
   * - Same, wire repair at 1,400 um (commit a82bee8)
     - 2.570
     - 3.211
     - 0.884
     - 2.239, 2.761, 0.703
   * - Same, latest gates lifted one level of the gates' tree (dropped)
     - 2.595
     - 3.179
     - 0.853
     - 2.263, 2.800, 0.741

Mean, latest and skew are taken over the mean of each register's early and late arrival, as the own checks take them.
Insertion limit 2.7 ns, skew limit 0.6 ns, both judged by the own checks on the final database with the sign-off command's parasitics.
On Metal4 wires, commit a82bee8 is 0.17 ns later at its latest register than release 1.0, and the latest registers are behind the gates of the rotation units' pending stage (u_pending_gate).
clk_tx meets clk_core at the crossing registers within 0.046 ns on placement estimates (widest pair 0.209 ns).

What was not run
----------------

No trial of the new trees was routed or signed off in this record, so every figure above is an estimate at the tree stage.
By the offset between release 1.0's tree stage and its routed own checks, commit a82bee8 would read about 2.6 to 2.7 ns at its latest register and about 0.6 ns of skew at sign-off, at or near both limits.
