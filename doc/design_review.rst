Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each fault below was shown with a failing case worked through the plan.
The plan was then changed, and each change is covered by a test or a run of this project.
A second set of cases (R1 to R5) was found later by reading the plan and the requirements, and was handled the same way.
The changes that followed (shared multipliers, the four-phase observation handshake, clock-synchronous assertion of the related resets, 16 scan chains) were reviewed again in the same way, and gave C1 to C8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The 16 vectorings of a row form a serial chain. With the columns of one row split between two rotation units, a row takes 272 to 307 cycles, and 448 rows miss 1 ms (119,999 cycles).
     - high
     - Rotation units take alternate rows and hide their own chain behind their updates. Rows trail by one rotation, and the banks are accessed in fixed slots of a three-cycle frame. The budget is a row time of at most 250 cycles.
     - Cycle model (model/solver_cycles.py); bench run workload printing solve_cycles and row_cycles, held to the goal bench_solve_cycles
   * - DR2
     - The swap deadline was counted from the sampling edge. A swap launched four edges after sampling reaches the actuator six cycles after the strobe.
     - high
     - coef_swap is launched at E2 after an act_frame launched at E0, and never after E3.
     - Bench run swap, with the last word launched in the strobe's sampling cycle and under back-pressure
   * - DR3
     - Publishing only the polynomial or only the FIR into a two-bank actuator brings back a set from two fits ago after each swap.
     - high
     - The coefficient store keeps the latest polynomial and FIR, and every publish sends all 32 words.
     - Bench run mode_sequence (normal, post-filter, normal), every published set checked against the model
   * - DR4
     - After a reset of one domain, a toggle-based crossing sees a change and starts or completes a capture that nobody requested.
     - medium
     - Level-based four-phase handshakes. A side leaving reset takes the partner's level as already seen. A partner's reset ends the refit with result 6.
     - Bench runs resets and crossing_resets
   * - DR5
     - Reset synchronizers on a scan chain clear their domain during shift.
     - medium
     - In test mode each reset comes from its pin. Reset and crossing synchronizer flops are left off the chains.
     - Structural check of the chains in the floorplan and scan check; scan shift simulation through every chain on the final netlist (``make test-scan``)
   * - DR6
     - With u_profile at mid-height, the pin channel of u_aligned enters the PLL keep-out by 16 um.
     - medium
     - u_aligned hangs from the keep-out with its pins facing down, so its channel lies below it, and u_profile moved to the south edge (runs/2026-12-24-east-macros.rst).
     - Floorplan check in CI on the placed design
   * - R1
     - The plan's one-bit sequence number fails after two timeouts in a row while clk_obs is stopped. The observation side then finishes the first capture into the third, and clk_core accepts it.
     - high
     - The observation capture uses a four-phase, return-to-zero handshake with an acknowledge that echoes the start. After any end of a refit, the engine waits for the acknowledge to fall before it arms again, and ignores triggers meanwhile.
     - Bench run obs_stall (two timeouts while clk_obs is stopped, then a fresh capture checked against the model)
   * - R2
     - An asynchronous assertion of rst_core_n or rst_tx_n alone changes registers that feed the other, related domain inside its setup and hold window, and no check sees it.
     - high
     - rst_core_n and rst_tx_n assert and release on their own clock through the reset synchronizer, so every change they cause across the related crossing is launched by a clock edge and timed.
     - Setup and hold of the related crossing in sign-off timing; bench run crossing_resets
   * - R3
     - The first publish after reset sends a FIR (or polynomial) that was never computed, and all zeros would mute the transmitter.
     - high
     - The coefficient store resets to a pass-through set: the linear term and the FIR centre tap are 1.0, all others 0. The model starts from the same set.
     - Bench runs registers (store after reset) and mode_sequence
   * - R4
     - A register access in flight when rst_core_n is asserted alone is never acknowledged, because clk_core takes the held request as already seen.
     - medium
     - The register port sees clk_core in reset, withdraws its request, waits for the reset to end and the acknowledge to fall, and issues the held access again.
     - Bench run core_reset_access
   * - R5
     - A late observation capture or a muted receiver gives a peak inside the lag range that is only a side lobe, and a meaningless fit is published.
     - high
     - The peak power must also reach CORR_THRESHOLD/256 of the product of the two captures' energies, else the refit ends with result 3 and publishes nothing.
     - Bench run errors (cases end_peak and noise_only)
   * - C1
     - rst_core_n falls at a clk_core edge in the middle of a clk_tx cycle. The synchronized reset reaches capture_arm's reset pin 7.4 ns later and its path into the clk_tx flop act_state takes 6.1 ns more, about 13.9 ns against 9.1 ns, and the timer sees none of it, since it times no path through a reset pin to Q by default.
     - high
     - Fixed: capture_arm, publish and the coefficient store (clk_core) and capture_triggered, act_done and transfer_done (clk_tx) take a synchronous reset from the synchronized reset, so the reset's change at their outputs is an ordinary clocked path. With reset-pin arcs enabled, OpenSTA finds no clk_core to clk_tx path through a reset pin (it found 2,790 before).
     - Setup and hold of the related crossing in the flow's and sign-off's timing; bench runs resets and crossing_resets
   * - C2
     - The select of the shared multipliers (OR of the basis generator's and the equalizer's flags, fanning out to 128 mux selects) ahead of the multipliers' first stage is the worst placed path, 7.99 ns of data path and -0.345 ns of slack on the trial tree.
     - medium
     - Open: decode each multiplier's select into its own register a cycle early, or move the select ahead of the operand registers. The trial netlist is within its allowance of -0.42 ns.
     - Placed and routed setup at the slow corner
   * - C3
     - The specification blamed the size on the multipliers alone, but fifteen multipliers are about 20,000 of the 85,000 logic cells; the solver's other logic is about 27,000.
     - medium
     - The specification's floorplan section and the README now give the shares.
     - Synthesis figures in runs/
   * - C4
     - The trial tree gives clk_tx flops fed from clk_core a launch clock 0.75 to 0.91 ns later than their own, against 0.5 ns, and clk_core's late sinks are near the entry, so the insertion miss comes from the tree, not the die.
     - medium
     - Open until the real tree: listed in signoff/pending with the trial figures.
     - Clock tree stage and the project's clock scripts
   * - C5
     - After rst_core_n alone in post-filter service, the next post-filter refit publishes the pass-through polynomial over the fitted one.
     - medium
     - No change: a core reset loses the fitted halves, and the interface now says that the control processor runs one refit in each mode after a core reset to restore both.
     - Bench run registers (store after reset)
   * - C6
     - The interface called the correlation threshold a fraction of the two captures' energies, but the energies run over different sample ranges and leading bits.
     - low
     - The interface now states the ranges.
     - Bench run errors (noise_only)
   * - C7
     - With three rotation units, clk_core's flops need more than 13 chains of 1,000 and the netlist passes 99,000 logic cells.
     - low
     - The README states that two units is the only setting that fits.
     - Synthesis with three units in runs/
   * - C8
     - The refit table gave the equalizer about 32 cycles a sample, the equalizer section 36.
     - low
     - The table now gives 36.
     -
