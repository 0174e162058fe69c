Accuracy budget of the fixed-point solve
========================================

``python3 model/accuracy.py`` fails on the frozen RTL of commit 952aeb3.
The workload case meets the -40 dB target, but four of the eight other draws lie above it.

::

   seed 4: coefficient error  -38.1 dB, condition number  1935
   seed 6: coefficient error  -37.0 dB, condition number  2673
   seed 7: coefficient error  -38.6 dB, condition number  1551
   seed 8: coefficient error  -39.1 dB, condition number  1674
   FAIL 4 of 8 other draws above -40 dB, worst -37.0 dB

Cause
-----

``python3 model/accuracy_budget.py`` (commit ce7ec15, about 25 s) rebuilds the solver's fold with every width as a parameter, checks that the nominal widths give the model's coefficients bit for bit on every draw, and makes one stage exact at a time.
The table is the specification's (Reference model, Accuracy).

.. list-table::
   :header-rows: 1

   * - Stage alone
     - Seed 6
     - Median of nine draws
   * - Factor operands: 16-bit high parts at the factor row's norm
     - -34.8 dB
     - -43.1 dB
   * - Mantissas: 24-bit rounding of every combine
     - -44.2 dB
     - -50.9 dB
   * - Rotation coefficients c and s
     - -48.5 dB
     - -56.5 dB
   * - Reciprocal square root of the rotation norm
     - -52.4 dB
     - -55.7 dB
   * - Back-substitution
     - -73.5 dB
     - -72.8 dB
   * - Coefficient port, Q2.14
     - -81.1 dB
     - -81.9 dB

A factor row shares one norm, which its largest element sets.
The elements of the linear terms' rows towards the higher-order terms lie 38 to 62 dB below that element, so their 16-bit high parts keep 4 to 8 bits, and every rotated row is multiplied by them.
The coefficient port's 16-bit format is not the limit.

Fix and its state
-----------------

Taking each off-diagonal factor element at its own norm removes the miss in the model (``solver.solve`` with ``factor_norm_mode="element"``, commit cce413b).

.. list-table::
   :header-rows: 1

   * - Draw
     - As built
     - Element norms
   * - Workload
     - -43.4 dB
     - -51.1 dB
   * - Seeds 1 to 8, worst
     - -37.0 dB (seed 6)
     - -44.3 dB (seed 4)
   * - Seeds 1 to 8 above -40 dB
     - 4
     - 0

The RTL change sits on the rotation units' factor read, the block's worst setup path at the slow corner in every routed pass.
It is prepared on branch accuracy-rtl (commit 459edd2): 136 stored four-bit norms written with the banks, read through one shared multiplexer a cycle after the bank read.
On that branch the stored cases, the unit benches, the top-level bench, coverage (98.9% and 97.8%), mutants (28 of 30 and 18 of 20) and the rtl check against a placed netlist pass, and the solve still takes 106,938 cycles.
It adds about 3% of cell area, which at the frozen outline gives 53.15% at the floorplan against the floorplan check's band of 52% plus or minus 1.
It has not been through the clock tree, routing or sign-off, so the RTL signed off in this pass is still that of commit 952aeb3 and the model_accuracy row stays in signoff/pending.
