Accuracy fix candidates and the block's area
============================================

The fixed-point solve misses the -40 dB coefficient error target on four of the eight extra draws (worst -37.0 dB, seed 6), and the run record Accuracy budget of the fixed-point solve puts the cause in the 16-bit high parts of the factor elements, which the rotation units take at the norm of the whole factor row.
The fix on branch accuracy-rtl (commit 8368254) takes every off-diagonal element at its own norm and meets the target, but its netlist gives 53.15% at the floorplan of the frozen outline, outside the floorplan check's 52% plus or minus 1.
This record compares it with cheaper fixes derived from the same budget, and shows where the block's cell area goes.
Nothing here is merged, and the RTL on main is unchanged.

Candidates
----------

Every candidate was folded in the parametrized fold of ``model/accuracy_budget.py``, and ``python3 model/accuracy_candidates.py`` (about 25 s on four workers) measures each on the workload case and seeds 1 to 8, with the block's back-substitution and the metric of ``model/accuracy.py``.
The fold matches ``solver.py`` bit for bit as built and with element norms on every draw, and with the nonlinear column norm against that branch's ``solver.py``.
You can add a candidate as a Widths entry in CANDIDATES and rerun the script.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Change to the rotation units
   * - Element norms
     - every off-diagonal factor element at its own norm, from a store of 136 four-bit norms (branch accuracy-rtl)
   * - Nonlinear column norm
     - one more norm a factor row, the least norm of its nonlinear columns 3 to 15, which those columns use, while the linear columns and the desired column keep the row's norm
   * - Term order norms
     - a norm a row for each term order (linear with the desired column, cubic, quintic)
   * - Element norms, even excess
     - the element's own norm with its excess over the row's taken down to an even number, a three-bit store
   * - 18-bit high parts
     - factor high parts of 18 bits in place of 16, so 16 x 18 multipliers in the rotation and vectoring units
   * - Rounded high parts
     - high parts rounded to nearest instead of floored, with a signed low part
   * - Midpoint high parts in s R
     - half an LSB added to the floored high part in the products of s with the factor
   * - Exact reciprocal square root
     - the rotation norm correctly rounded, the bound of any longer seed table

The factor operands are the only stage of the budget that alone reaches above -40 dB (-34.8 dB on seed 6), and the rows that lose it are those of the linear terms, whose elements towards the cubic and quintic columns lie 38 to 62 dB under the row's largest element.
A norm for those columns alone recovers nearly all of what element norms recover.
Rounding and the midpoint only remove the floor's bias, and their worst draws get no better, and making the reciprocal square root exact or the high parts 17 bits wide leaves draws above the target.

Results
-------

The accuracy is the coefficient error against a double-precision solve of the same rows on the nine draws, and the mean is that of the nine dB figures.
Block cells are the standard-cell area after the floorplan stage removes the synthesis buffers and swaps flops for scan flops, which is what the floorplan check's utilization counts.
The solver is u_solver with everything below it, on the same terms, from a hierarchical synthesis.
Estimates are marked, and the figures without a mark come from synthesis of the candidate's RTL.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Worst / mean (dB)
     - Draws above -40 dB
     - Solver (um2)
     - Block cells (um2)
     - Starting utilization
     - Within 52% plus or minus 1
   * - As built (main, RTL of 952aeb3)
     - -37.0 / -41.3
     - 4
     - 870,384
     - 1,411,915
     - 52.04%
     - yes
   * - Element norms (8368254)
     - -44.3 / -48.9
     - 0
     - 927,780
     - 1,454,360 (+3.0%)
     - 53.15%
     - no
   * - Nonlinear column norm (5914154)
     - -42.7 / -47.7
     - 0
     - 883,983
     - 1,419,969 (+0.6%)
     - 52.25%
     - yes
   * - Term order norms
     - -43.9 / -48.4
     - 0
     - main +24,800 (estimate)
     - estimate 1,431,100
     - estimate 52.54%
     - yes (estimate)
   * - Element norms, even excess
     - -43.9 / -49.0
     - 0
     - main +48,800 (estimate)
     - estimate 1,445,700
     - estimate 52.92%
     - yes (estimate)
   * - 18-bit high parts
     - -42.3 / -47.1
     - 0
     - main +30,600 at least (estimate)
     - estimate at least 1,442,500
     - estimate at least 52.84%
     - yes (estimate)
   * - Rounded high parts
     - -36.4 / -41.1
     - 6
     - not synthesized
     - not synthesized
     -
     - misses accuracy
   * - Midpoint high parts in s R
     - -33.0 / -40.1
     - 3
     - not synthesized
     - not synthesized
     -
     - misses accuracy
   * - Exact reciprocal square root
     - -32.9 / -42.1
     - 2
     - not synthesized
     - not synthesized
     -
     - misses accuracy

The nonlinear column norm meets the accuracy target with 2.7 dB of margin on its worst draw (seed 4) for a quarter or less of the area that element norms add, and it is the only synthesized fix whose starting utilization lies within the floorplan check's band.
No candidate reaches 52.00% in the frozen outline, which even the frozen netlist exceeds by 0.04 points.

On 60 further draws (``python3 model/accuracy_candidates.py --seeds 9 68``, 150 s on four workers) the margins are thinner.

.. list-table::
   :header-rows: 1

   * - Candidate, seeds 9 to 68
     - Worst (dB)
     - Median (dB)
     - Draws above -40 dB
   * - As built
     - -28.9
     - -41.0
     - 28
   * - Element norms
     - -41.3
     - -48.0
     - 0
   * - Nonlinear column norm
     - -40.6
     - -47.5
     - 0
   * - Term order norms
     - -41.0
     - -47.6
     - 0
   * - 18-bit high parts
     - -41.4
     - -47.6
     - 0
   * - Rounded high parts
     - -32.5
     - -42.6
     - 19

The nonlinear column norm keeps all 69 draws within the target, but its worst is 0.6 dB from it, against 1.3 dB for element norms.

Small area differences are within the scatter of synthesis.
Commit 5914154 takes 40 flops (2,540 um2 as scan flops) out of commit 7b7eaba, yet the floorplan's cell area fell by 13,556 um2, from 1,433,525 um2 (52.60%) to 1,419,969 um2, while the hierarchical solver fell by 2,469 um2, from 886,452 um2 to 883,983 um2.
The solver's growth in the hierarchical runs (+13,599 um2 for the nonlinear column norm, +57,396 um2 for element norms) is the steadier measure of a change's cost.

The estimates rest on the synthesized units of main and on the nonlinear column norm's figure.
Term order norms add 32 more four-bit norms in the solver, and their context and running minimums in each unit, 176 scan flops in all (11,177 um2), to the nonlinear column norm.
The even excess takes 136 scan flops off the element norms' figure.
The 18-bit high parts widen the second operand of the eight rotation unit and three vectoring unit multipliers by an eighth, 11 x 22,266 x 2 / 16 = 30,616 um2, and the wider product sums and aligners are not counted.

Starting utilization
--------------------

The floorplan stage counts standard cells after the scan swap plus the six macros (573,209 um2) over the core less the PLL keep-out, which in the frozen 2307.36 x 1776.60 um outline is 3,814,927 um2.
The frozen netlist gives (1,411,915 + 573,209) / 3,814,927 = 52.04%, and a candidate scales it by its own cell area.
For the nonlinear column norm:

::

   52.04% x (1,419,969 + 573,209) / (1,411,915 + 573,209) = 52.04% x 1,993,178 / 1,985,124 = 52.25%

With the hierarchical solver growth in place of the flat netlist's, it would be 52.04% x (1,411,915 + 13,599 + 573,209) / 1,985,124 = 52.39%.
The floorplan stage on each synthesized netlist printed the same figures as the arithmetic (``make floorplan``, 10 s each):

::

   main          Utilization 52.04% (cells 1411915 um2, macros 573209 um2, core less keep-out 3814927 um2)
   accuracy-rtl  Fixed outline 2307.36 x 1776.60 um, in place of 2331.76 x 1793.66 um at 52%
                 Utilization 53.15% (cells 1454360 um2, macros 573209 um2, core less keep-out 3814927 um2)
   5914154       Fixed outline 2307.36 x 1776.60 um, in place of 2312.10 x 1778.53 um at 52%
                 Utilization 52.25% (cells 1419969 um2, macros 573209 um2, core less keep-out 3814927 um2)

Sized at 52%, the element norms' die would be 4,182,385 um2, over the die area goal of 4,120,000 um2, and the nonlinear column norm's 4,112,139 um2, within it.
The largest netlist whose 52% outline keeps within the goal has about 1,423,800 um2 of cells, 11,900 um2 more than the frozen one.
The nonlinear column norm's netlist is 3,800 um2 under that, and with the hierarchical growth it would be 1,700 um2 over, so the margin is inside the scatter of synthesis.
The frozen outline holds it within the check's band in either case.

Nonlinear column norm RTL
-------------------------

Branch accuracy11-nonlinear (from commit 8368254) replaces the 136-entry norm store with a second norm register beside each factor row norm in the solver, committed with it (commit 7b7eaba).
Each rotation unit keeps a running minimum of the written norms of columns 3 to 15, takes the row's nonlinear norm into its vectoring and rotation context with the row norm, and selects it for those columns one cycle ahead of the factor word.
Commit 5914154 then takes the norm's excess over the row norm from the rotation context at the two align slots that shift a' and R' by it, in place of the element norms' five-stage pipeline.
The model's solver.py, the parametrized fold and the stored cases follow the change.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make test`` on both commits: stored cases, model accuracy, the ten unit benches, reset check
     - PASS, workload -50.2 dB, worst other draw -42.7 dB (seed 4)
   * - ``tests/unit/run_qr_solver.sh`` with 1, 2 and 3 units on both commits, and with GAPS=30
     - PASS, 209,691, 106,938 and 72,462 cycles for 448 rows
   * - The same bench on commit 7b7eaba with the element norms' solver.py in place of the branch's
     - FAIL (coefficients 1 to 5 differ), so the bench sees the change
   * - ``signoff run ... --only design,bench,coverage -j 4``
     - PASS on both commits, bench 19 of 19, solve 106,938 cycles, 98.9% of lines, 97.7% of branches
   * - ``signoff run ... --only mutants,size,rtl -j 4 -D flow=build/flow -D final=3_place`` on commit 5914154
     - PASS: 81,476 logic cells against 99,000; 27 of 30 and 18 of 20 mutants caught (survivors 5, 20, 24, 94 and 103); RTL against the placed netlist equal, 537 of 38,165 points on 20,000 random cycles
   * - ``python3 model/accuracy_budget.py``
     - the fold matches solver.py bit for bit on every draw
   * - ``make place NUM_CORES=4`` and ``make check-floorplan`` on commit 5914154
     - func WNS -0.096 ns, TNS -0.313 ns, shift WNS +23.385 ns; 0 failures, utilization 52.25% at the floorplan

Main was placed in the same way for comparison, with a tie option that turned out to change nothing (below), and gave func WNS -0.120 ns, TNS -0.308 ns and shift WNS +23.516 ns.
Both worst paths run from u_basis.share_multipliers into a correlator multiplier, as in the placement of the element norms.
Both placements used the flow of commit 7048eee, before commits e8c03df, ce95a86 and 0165d79 sized heavily loaded registers and buffered memory inputs at placement, so their slacks are not those of the current flow.
A report script in OpenROAD, which is not part of the flow, gave the worst placed setup slack at the slow corner into the rotation units' registers:

.. list-table::
   :header-rows: 1

   * - Endpoint registers
     - Main
     - 5914154
   * - operand_b (factor word into the multipliers)
     - +0.442 ns
     - +2.317 ns
   * - factor_shift
     - +0.218 ns
     - +0.477 ns
   * - part_shift
     -
     - +3.947 ns
   * - row_exponent_lead
     -
     - +2.618 ns
   * - nonlinear_value and the nonlinear norm registers
     -
     - +2.352 ns

The factor word's path gains because the bank select is registered, as on the element norms' branch.
Commits e39d76d and 72616fc bring the branch's specification and README to the change.
Its signoff/pending has no row, because 52.25% lies within the check's band.

Where the area goes
-------------------

``make synth-area`` (flow/synth_area.py) reads the synthesized netlist with the slow Liberty files and gives its area by cell class and by unit, with the floorplan's buffer removal and scan swap applied.
It reproduces the floorplan stage's 1,411,915 um2 of main to within 97 um2, and it failed as it should on a netlist with an unknown cell and on one with an unparsed instance line.
Main synthesized at commit fd02a1d gives the same figures as at commit 7048eee, because the settings added since then act at placement and later.
A point below is 1% of the core less the keep-out, 38,149 um2.

.. list-table:: Main, flat synthesis, by cell class
   :header-rows: 1

   * - Class
     - Cells
     - As synthesized (um2)
     - At the floorplan (um2)
     - Points
   * - Flops (sg13g2_dfrbpq_1), then 11,942 scan flops and 22 synchronizer flops
     - 11,964
     - 586,102
     - 759,443
     - 19.91
   * - NAND and NOR
     - 31,257
     - 260,203
     - 260,203
     - 6.82
   * - AND-OR and OR-AND
     - 19,633
     - 191,337
     - 191,337
     - 5.02
   * - XOR and XNOR (adders and multiplier trees)
     - 8,353
     - 121,245
     - 121,245
     - 3.18
   * - Inverters
     - 8,396
     - 52,463
     - 52,463
     - 1.38
   * - Muxes
     - 676
     - 12,274
     - 12,274
     - 0.32
   * - AND and OR
     - 1,102
     - 10,859
     - 10,859
     - 0.28
   * - Clock gates
     - 129
     - 3,979
     - 3,979
     - 0.10
   * - Ties
     - 2
     - 15
     - 15
     - 0.00
   * - Buffers and delay cells from ABC
     - 87,004
     - 957,069
     - 0
     - 0
   * - Total
     - 168,522
     - 2,195,547
     - 1,411,818
     - 37.01

Flops are 54% of the cell area at the floorplan, and the scan swap alone is 173,341 um2 (4.54 points).
The synthesis buffers are 44% of the synthesized area, but the floorplan removes all 87,004 of them, so they do not count towards the starting utilization.

The split by unit comes from a hierarchical synthesis of main (``make synth FLOW_DIR=build/hier SYNTH_HIERARCHICAL=1``), which optimizes nothing across unit boundaries and so gives 1,471,079 um2 at the floorplan, 4.2% above the flat netlist.

.. list-table:: Main, hierarchical synthesis, at the floorplan
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Points
   * - u_solver
     - 55,465
     - 870,384
     - 22.82
   * - u_solver.g_unit[0].u_rotation
     - 19,248
     - 302,532
     - 7.93
   * - u_solver.g_unit[1].u_rotation
     - 19,343
     - 304,365
     - 7.98
   * - u_solver.u_vectoring
     - 11,120
     - 142,705
     - 3.74
   * - u_solver, own logic (factor row registers, commits, bank ports)
     - 2,238
     - 63,005
     - 1.65
   * - u_solver.u_back
     - 3,404
     - 51,543
     - 1.35
   * - u_solver.u_bank0 and u_bank1, wrappers
     - 112
     - 6,234
     - 0.16
   * - u_align
     - 21,199
     - 273,581
     - 7.17
   * - u_coef
     - 8,727
     - 126,278
     - 3.31
   * - u_equalizer
     - 4,858
     - 102,759
     - 2.69
   * - u_basis
     - 1,894
     - 30,833
     - 0.81
   * - u_capture
     - 428
     - 18,011
     - 0.47
   * - u_regport, u_regfile, u_control, u_clocks and top level
     - 2,619
     - 49,232
     - 1.29

The fifteen 16 x 16 multipliers take 22,266 um2 each, 333,990 um2 in all (8.75 points): eight in the rotation units, three in the vectoring unit and four in the correlator.
The reciprocal square-root table takes 7,424 um2.
In the flat netlist the rotation units hold 2,463 and 2,453 flops, the equalizer 1,164, the coefficient port 1,108, the vectoring unit 810 and the solver's own registers 799.

Area that can be recovered
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Points
     - Recoverable without a change of function or timing
   * - Tie cells: 9,802 flops without a reset tie RESET_B high, and the placement gives every tie input its own cell (10,132 tie-high and 816 tie-low cells in the release placement)
     - 79,456
     - 2.08 placed
     - up to 69,520 um2 (1.82 points of placed utilization) if one tie served eight nearby pins, about 1,369 cells; ties are placed after the floorplan, so the starting utilization does not change
   * - Synthesis buffers
     - 957,069
     - 25.09
     - none: the floorplan already removes them
   * - Duplicated registers
     - 0
     - 0
     - none: no two flops share D, clock and reset; the kept copies of the rotation units' slot selects and shifts are there for fanout
   * - Constant table logic (reciprocal square-root seeds and cubes)
     - 7,424
     - 0.19
     - none: in a stand-alone Yosys run the table gave 6,625 um2 as written and 6,648 um2 with its 64 unreachable entries left undefined
   * - Scan swap
     - 173,341
     - 4.54
     - only by leaving flops off the chains, which is a test decision

At the floorplan nothing measurable can be recovered without a change of function or timing, so a fix must pay for its own area or the outline must move.
The tie sharing only lowers the placed utilization.
Placement of main with ``repair_tie_fanout -separation 2 -max_fanout 8`` inserted the same 10,132 tie-high and 816 tie-low cells as without the option, so sharing needs a step of its own in flow/scripts/place.tcl, which has not been written.

Not run
-------

No candidate went through the clock tree, routing or sign-off, so the placed slacks above, on the flow of commit 7048eee, are the only timing figures.
The estimated candidates have no RTL, and the rounded, midpoint and exact-root candidates were not costed, because they miss the accuracy target.
Mutant 24 of the draw on commit 5914154 (a clock gate's clock inverted at u_solver.g_factor_row[9].u_norm_gate) survived and has not been examined by hand.
The hierarchical syntheses serve the split by unit only, and every utilization figure comes from the flat netlist.
