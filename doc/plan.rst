Nahanni-DPD specification
=========================

Nahanni-DPD is the adaptive predistortion engine of a UHF broadcast exciter.
On a trigger from the framer it captures 512 samples of the actuator output and 512 samples of the observation receiver, aligns the two in time, gain and phase, fits a 16-term generalized memory polynomial by QR decomposition, and hands the coefficients to the actuator at a frame boundary.
When the observation receiver is switched to the post-filter coupler, it adapts a 16-tap complex FIR by LMS instead.
It runs in the background and refits every few milliseconds as the amplifier drifts with temperature.

The block is one flat level, ``nahanni_dpd``, in IHP SG13G2 with six SRAM macros of the kit.
The main clock, clk_core, runs at 120 MHz.
What is seen at the ports and in the registers is specified in the interface document (doc/interface.rst).

Refit sequence
--------------

The refit control unit steps through the phases below once per trigger.
Configuration registers are sampled at the trigger, so a write during a refit acts on the next one.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - clk_core cycles (448 rows)
   * - CAPTURE
     - 512 valid samples into each capture buffer, written at 60 MHz
     - about 1,100
   * - ALIGN
     - energies, 64 lags of 448 complex products, peak refinement, Farrow interpolation, gain and phase correction
     - see the align unit
   * - SOLVE
     - basis rows through the rotation units, then back-substitution
     - see the QR solver
   * - EQUALIZE
     - in post-filter mode, in place of SOLVE: LMS epochs over the aligned data
     - 36 a sample and epoch
   * - PUBLISH
     - 32 coefficients on clk_tx, swap at the next frame boundary
     - under 200, plus the wait for the frame

A snapshot register sets 16 to 448 rows.
A full refit takes about 1.2 ms, well inside the few milliseconds that the amplifier's drift allows.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - u_clocks
     - dpd_clocks
     - all
     - test clock muxes, reset synchronizers
   * - u_regport
     - register_port
     - clk_reg, clk_core
     - register port and its four-phase crossing to clk_core
   * - u_regfile
     - register_file
     - clk_core
     - control and status registers, memory windows
   * - u_capture
     - capture_unit
     - clk_tx, clk_obs, clk_core
     - capture writes, observation start crossing, read access
   * - u_align
     - align_unit
     - clk_core
     - energies, correlator, peak refinement, Farrow interpolator, gain normalizer
   * - u_basis
     - basis_generator
     - clk_core
     - 17-element augmented rows
   * - u_solver
     - qr_solver
     - clk_core
     - rotation units with vectoring, bank sequencer, back-substitution
   * - u_equalizer
     - equalizer
     - clk_core
     - 16-tap complex LMS on the correlator's multipliers
   * - u_coef
     - coefficient_port
     - clk_core, clk_tx
     - coefficient store, port handshake, frame-aligned swap
   * - u_control
     - refit_control
     - clk_core
     - refit sequencer, timeout, result status

The number of rotation units is ``ROTATION_UNITS`` in the RTL package.
All multipliers are signed 16x16 with two pipeline stages, built from one module.
Register groups that load under a common enable are clock-gated, because the kit has no enable flip-flop.

Number formats
--------------

All values are two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Actuator and observation samples, aligned samples
     - I and Q in Q1.15, stored as one word {I, Q}
   * - Correlation profile
     - real and imaginary parts of 32 bits, one 64-bit word a lag
   * - Delay
     - integer part p and fraction mu in unsigned Q0.16
   * - Complex gain
     - I and Q in Q4.12
   * - Basis row elements
     - I and Q in Q1.23
   * - Factor elements
     - I and Q of 24 bits, with one exponent a factor row
   * - Coefficients and FIR taps
     - I and Q in Q2.14

The basis row holds 16 terms of the aligned feedback z and the desired value x(n).

.. list-table::
   :header-rows: 1

   * - Index
     - Term
     - Index
     - Term
   * - 0
     - z(n)
     - 9
     - z(n) abs(z(n-1))^2
   * - 1
     - z(n-1)
     - 10
     - z(n-1) abs(z(n-2))^2
   * - 2
     - z(n-2)
     - 11
     - z(n-2) abs(z(n-3))^2
   * - 3
     - z(n) abs(z(n))^2
     - 12
     - z(n) abs(z(n-1))^4
   * - 4
     - z(n-1) abs(z(n-1))^2
     - 13
     - z(n-1) abs(z(n))^2
   * - 5
     - z(n-2) abs(z(n-2))^2
     - 14
     - z(n-2) abs(z(n-1))^2
   * - 6
     - z(n) abs(z(n))^4
     - 15
     - z(n-1) abs(z(n))^4
   * - 7
     - z(n-1) abs(z(n-1))^4
     - 16
     - x(n), the desired value
   * - 8
     - z(n-2) abs(z(n-2))^4
     -
     -

Terms 0 to 8 are the aligned terms, 9 to 12 the lagging terms and 13 to 15 the leading terms.
Every term uses only present and past samples.
Polynomial coefficient k multiplies term k.

The exact arithmetic of each unit, with every rounding and saturation point, is defined below and in the bit-exact model (model/).

.. include:: plan/align_unit.rst

.. include:: plan/basis_generator.rst

.. include:: plan/qr_solver.rst

.. include:: plan/equalizer.rst

.. include:: plan/control.rst

.. include:: plan/crossings.rst

.. include:: plan/model.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Relation
     - Entry
   * - clk_core
     - exciter PLL
     - 8.333
     - main clock
     - north edge, within 40 um of the keep-out's halo
   * - clk_tx
     - same PLL, divided by 2 in the exciter's clock unit
     - 16.667
     - synchronous to clk_core, rising edges aligned
     - north edge, within 40 um of the keep-out's halo
   * - clk_obs
     - observation receiver, with its data
     - 16.667
     - asynchronous, any phase, at the actuator's sample rate (the frequency of clk_tx within 100 ppm)
     - south edge, among the obs_ pins
   * - clk_reg
     - control processor
     - 25
     - asynchronous
     - east edge, among the reg_ pins
   * - clk_test
     - test pin
     - 40
     - scan shift only
     - north edge, beside clk_core

clk_tx is a clock of its own input port, defined in the constraints with twice the period of clk_core and aligned edges, so every path between the two is timed both ways.
Its insertion delay must match clk_core's within 0.5 ns at the flops that cross between them.

The PLL sits in the keep-out, so clk_core and clk_tx enter the block on the north edge next to it, and clk_test beside them.
The floorplan stage places the three pins within the last 40 um before the keep-out's halo, found from the keep-out's blockage, and the floorplan check fails a PLL clock pin more than 50 um from the halo.
Any distance left there would be PLL output wire outside the block, which none of the block's insertion, skew or match figures covers.
Each domain's clock mux is fixed just inside its clock pin.
clk_core and clk_tx run from their muxes to the centres of their loads on trunks of sg13g2_buf_16, spaced at most 800 um apart, and their trees are built from the trunks' ends.
The shallow trees (clk_tx, and clk_test into the tx, obs and reg muxes in shift) are balanced by delay at their roots, and the register and gated subtrees of clk_core at theirs.

Every pin of a clock tree, from the port through the muxes, buffers and gates to the register and memory clock pins, must see a transition of at most 0.3 ns at every corner.
The limit keeps register and memory timing in the sharp-edge rows of the kit's tables and the spread of insertion between corners small, and it is set for every clock in the constraints.

Each functional domain has its own active-low reset.
rst_core_n and rst_tx_n are sampled by a two-stage synchronizer in their domain and assert and release on the clock, because their domains exchange timed paths: a reset launched by a clock edge changes the other domain's inputs only where the timer checks them.
rst_obs_n and rst_reg_n assert at once and release through a two-stage synchronizer.
Every reset must be held for at least 200 ns with the clocks running (see the interface document).

The crossings between the asynchronous domains are level-based, four-phase handshakes through two-stage synchronizers, with the data held and qualified by the synchronized level.
A side that leaves reset takes the partner's current level as already seen, so a reset never creates a request or a completion.

Modes and test
--------------

There are two modes.
In ``func`` the four functional clocks run, and test_mode and scan_en are 0.
In ``shift`` test_mode and scan_en are 1, and every domain's clock mux selects clk_test.
The clock mux of each domain sits at that domain's clock entry.
Scan chains stay within one domain, so no lockup latch is needed, and no chain exceeds 1,000 flops.
In test mode each domain's reset comes straight from its pin, and the tester holds the reset pins inactive during shift.
Reset and crossing synchronizer flops are left off the chains, so shifting can never clear a domain or end a chain on a synchronizer.
Memory enables are forced off in test mode.

Floorplan
---------

The outline is 1.3 times as wide as it is tall.
Utilization is the standard-cell area after the swap to scan flops plus the macro area, over the core area less the keep-out, and the floorplan stage sizes the outline for 52% from the synthesized netlist.
The exciter PLL takes the north-east corner: a square of one quarter of the die height, widened by a 10 um halo on its west and south sides.
It carries a placement blockage and routing obstructions on Metal1 to Metal5 and TopMetal1, and the grid stops at its edge.

For a core of width 1.3h - 2m and height h - 2m, with a core margin m of 10 um and a keep-out side of h/4 + 10 um less the margin, the stage solves

  (1.3h - 2m)(h - 2m) - (h/4 + 10 - m)^2 = (cell area + macro area) / 0.52

for the die height h and snaps the core to whole rows and sites.
At 1,428,648 um2 of cells and 573,209 um2 of macros (runs/2026-12-24-trial-netlist-placed.rst) this gives a die of 2316.96 x 1784.16 um, 52.03% utilized.
The plan's estimate had been 1,750 x 1,350 um for 560,000 um2 of cells.
The logic is 2.6 times the planned size.
Most of the growth is in the QR solver's block-floating-point datapath: about 27,000 cells and 7,200 flops besides its eleven multipliers, against 12,500 cells planned for the whole solver.
The fifteen multipliers of the design take about 20,000 cells (a Booth 16x16 multiplier with its pipeline is about 1,340 cells in this kit, which has no full-adder cell).
These shares come from a Yosys mapping of each unit alone, which totals less than the flow's netlist, so they are proportions rather than counts.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - u_capture/u_act_buffer
     - south edge, west corner
     - pins up (MX)
   * - u_capture/u_obs_buffer
     - south edge, 40 um east of u_act_buffer
     - pins up (MX)
   * - u_solver/u_bank0, u_solver/u_bank1
     - north edge, side by side from the west corner, 40 um apart
     - pins down (R0)
   * - u_align/u_profile
     - south edge, east corner
     - pins up (MX)
   * - u_align/u_aligned
     - east edge, its top against the keep-out
     - pins down (R0)

The data flow sets this arrangement.
The capture buffers and the profile face the alignment logic in the southern band, and the factor banks face the solver in the northern band next to the clock entry, where the heaviest clk_core logic sits.
The aligned buffer hangs from the keep-out and faces the east band, between the alignment logic that writes it and the basis generator and solver that read it.
Macros stand flush with the core edge on their pinless sides, and no macro stands in the middle of the core.
An earlier arrangement stacked the profile and the aligned buffer back to back on the east edge, with the profile facing down and the aligned buffer up. The pair formed a wall 784 um long across the east band, and after global routing the correlator's nets between its two sides ran round its west end (see runs/2026-12-24-east-macros.rst).
The stage stops if the north pin gap between u_bank1 and the keep-out is under 40 um or if the south edge between u_obs_buffer and u_profile is shorter than 80 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, above u_act_buffer
     - act_*, coef_*
   * - South, between u_obs_buffer and u_profile
     - obs_*, clk_obs
   * - East, between u_profile and u_aligned
     - reg_*, clk_reg
   * - North, within 40 um of the keep-out's halo
     - clk_core, clk_tx, clk_test
   * - North, between u_bank1 and the PLL clock pins
     - rst_*_n, test_mode, scan_en, scan_in, scan_out

The grid has Metal1 followpins and TopMetal1 straps (2.2 um, a VDD and a VSS strap every 75.6 um), with vias straight from Metal1 to TopMetal1.
Over each SRAM, Metal5 straps at a 10 um pitch cross its Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and join TopMetal1.
TopMetal1 carries the block's supply pins, which the chip's TopMetal2 straps cross (see the integration notes).

Timing budgets
--------------

At the slow corner a macro's clock-to-output is 5.2 ns (64x64, 256x48), 6.4 ns (single-port 512x32) and 6.6 ns (two-port 512x32).
After 5% derate, 250 ps of uncertainty and a scan flop's setup, a two-port read leaves about 0.5 ns, so every macro output goes straight into a register at the pin row.
Macro input hold is 0.85 to 1.08 ns at the slow corner, so the registers that drive macro inputs need hold delay, placed at the pin row and counted in the hold-buffer budget of 8%.
Arithmetic is pipelined so that no register-to-register path in a unit takes more than about 6.8 ns of logic at the slow corner with scan flops.
A multiplier's first stage (operand register to partial products) is the deepest logic left, at about 6.6 to 6.8 ns.

Accuracy
--------

The fixed-point solve is compared with a double-precision least-squares solve of the same rows on the model amplifier (model/accuracy.py).
The target is a coefficient error of at most -40 dB relative to the double-precision coefficients.
On the workload case the error is -43.4 dB, and the predistorter output built from the fixed-point coefficients differs from the double-precision one by -85.6 dB.
On 68 other draws of the same signal and noise (seeds 1 to 68) the coefficient error lies between -52.1 and -28.9 dB with a median of -40.5 dB, and 32 of the 68 draws miss the target.
The basis's condition number is 800 to 2,700 on these draws, so the error sits in directions that the data barely excites and that hardly change the output.
``python3 model/accuracy_budget.py`` splits the error by stage on the workload case and seeds 1 to 8 (see Accuracy under Reference model): the 16-bit high parts of the factor elements, taken at the norm of the whole factor row, set the miss, at -34.8 dB alone on seed 6, the worst of those nine draws, while back-substitution adds about -73 dB and the coefficient port's Q2.14 format about -81 dB.
The miss is listed in signoff/pending.
