Verification
============

The top-level testbench, ``tb/nahanni_dpd_tb.sv``, checks ``nahanni_dpd`` at its ports only.
It is written from the interface specification (doc/interface.rst) and the number formats of the specification, and it takes every expected value from the reference model's test cases in ``tests/cases`` (see the specification, Reference model, Test cases).
The design stands once, as ``dut``, and the bench never looks inside it.

Testbench
---------

The bench drives each interface from its own clock.
clk_core and clk_tx come from one process, so that every rising edge of clk_tx falls in the same time step as a rising edge of clk_core.
clk_obs runs at 16.667 ns and clk_reg at 25 ns, each with a phase drawn from the seed, and clk_obs can be stopped and restarted.
clk_test is held low in every run except ``test_clock``, which runs in test mode.

A capture is started the way the case format requires.
With the engine armed, act_trigger is raised for one clk_tx cycle and the 512 actuator samples follow, and obs_valid stays low until at least ten clk_obs cycles after the trigger before the 512 observation samples follow.
Between captures both taps carry random samples with random valid bits, so that a capture that starts or ends in the wrong cycle shows in the buffers.
Runs differ in the gaps between valid samples, in whether the trigger cycle carries sample 0, and in extra triggers during a capture.

The actuator model (``tb/actuator_model.sv``) takes every coefficient word shown, drives coef_ready and act_frame, and judges the swap.
It applies one of these coef_ready patterns: always high, random, random bursts, or a single-cycle pulse every third cycle.
Its checks are listed below.

* A word launched at edge E+1 must have coef_ready high at edge E, which also limits the block to one word after coef_ready falls.
* Words arrive in index order from 0 to 31, and each complete set must equal the coefficient store that the model gives for the refit.
* A swap is due at E2 for a frame launched at E0 only if the last word of the set was launched at E1 or earlier. Otherwise the set waits for the next frame. Any swap at another edge, a missing swap, or a second swap for one set is an error.
* A reset of clk_tx or clk_core drops the set in flight. The block may still launch at the first two clk_tx edges after the reset's assertion, because both resets assert on the clock through two stages. From then on, and until the reset ends, coef_valid and coef_swap must be low, and no swap may follow without a new complete set.
* A set cut short by a reset of clk_obs must never be swapped. The bench accepts both a transfer that stops and one that runs to its last word.

The register port is driven with the four-phase handshake, one request at a time, raised at a rising edge of clk_reg and sampled at the falling edge (at the rising edge in test mode).
A monitor on clk_reg checks that reg_ack rises only while reg_req is high, falls only after reg_req has fallen, stays low while rst_reg_n is asserted, and that reg_rdata holds still while reg_ack is high.

After each refit the bench reads STATUS, PEAK, GAIN, ALIGNED_RANGE, SOLVE_CYCLES, REFIT_COUNT and the 32 COEFFICIENT registers, and compares them with the case.
PEAK, GAIN and ALIGNED_RANGE must follow every refit that finishes its alignment phase, including one that ends there with result 2 or 3, and stay unchanged by a refit that stops earlier.
While a refit runs, the phases read from STATUS must keep the order ARMED, CAPTURE, ALIGN, SOLVE or EQUALIZE, PUBLISH and CANCEL.
With the engine idle, the bench reads the four windows and compares the two capture buffers with the case's samples, the profile with the model's profile, profile offsets from 128 with 0, and the aligned buffer with the words that the refits since the last core reset wrote, each between its own aligned_first and aligned_last.
A run either reads every window word or 20 words of each window at random offsets.

In test mode clk_test runs at 40 ns, and the bench drives every functional clock pin with its inverse, so that the bench's own processes launch inputs and sample outputs at the falling edge of clk_test.
A monitor then checks that no output changes while clk_test is low with every reset pin high, because every output comes from a register and every domain runs on clk_test.

A watchdog ends a run at 8 ms of simulated time.
A run passes when it ends with ``BENCH PASS``.
Every failed check prints a line with ``BENCH FAIL``, the time, and the values seen and expected.

Runs
----

Each run below is one entry of ``tb/runs.txt``, which the design file's bench takes as its plusargs.
The bench takes at most twelve entries, so an entry can name several tests joined by ``+``, which run one after another in that order.
Every run uses the 16-row case ``short`` except where the table says otherwise.
The twelve runs took 52 s together on the RTL of commit a7cd36e, as signoff's bench check counts them, in a CI run on seven cores with a flow sharing the machine.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``+test=workload``
     - The 448-row case with gaps on both taps and random back-pressure, every window word, and the published set. It prints ``FIGURE solve_cycles N`` from SOLVE_CYCLES and ``FIGURE row_cycles N`` (the mean over the rows), and its activity is the one used for power.
   * - ``+test=short``
     - Two refits, the first with every window word checked. The second has gaps, bursts of back-pressure, dense frames, a trigger cycle that carries sample 0 and a second trigger during the capture. A trigger while the engine is idle must change nothing, and clearing enable during a refit must let the refit and its publish finish and then leave the engine idle.
   * - ``+test=mode_sequence``
     - The three steps of mode_sequence (normal, post-filter, normal) without a reset in between. Every published set must hold all 32 current words. CONTROL and ROWS are rewritten during each refit, which must still finish with the mode and the row count it started with. The post-filter step writes an epoch count of 0, which must act as 1.
   * - ``+test=registers+align_registers``
     - Reset values, the read-write fields with all ones, a pattern and zero, ROWS clamping at 16 and 448, writes to read-only registers, unmapped addresses that read 0 and alias nothing, window reads of 0 while the engine is armed and during a capture, and the pass-through store after reset and after a core reset. Then two refits back to back, in which STATUS, PEAK, GAIN and ALIGNED_RANGE are read in turn, as fast as the port allows, from the trigger until the refit leaves ALIGN (about 1,100 reads a refit). Every read must give the value from before the refit or the refit's final one.
   * - ``+test=errors``
     - end_peak and noise_only (448 rows), each after a core reset, with result, PEAK, GAIN, ALIGNED_RANGE, the profile, the store and the counters against the model and nothing published. It then runs a published refit, a capture with no observation samples, which must end with result 5 and leave PEAK, GAIN and ALIGNED_RANGE as they were, and zeros (448 rows), which must end with result 2, keep the store and clear GAIN and ALIGNED_RANGE, and a refit shows that the engine arms again. A last refit of ill_conditioned, with result 4 and nothing published, whose aligned range starts higher, must leave the aligned words below its range as the previous refit wrote them; it reads every window word. zeros and ill_conditioned run only there, where they follow a published refit, and not also from a core reset.
   * - ``+test=swap+swap_reset``
     - The last word of the set is released by a single coef_ready pulse, and the frame is placed around it, so that in four refits the last word is launched at E0, at E1, at E2 and one edge before E0. A refit with frames every one to six cycles under 30% ready, and one whose set waits several hundred cycles for its frame, follow. Then, with coef_ready high and the frame sampled at F+31 (edges counted from F, the edge of word 0), rst_tx_n falls for 200 ns in seven refits: half a cycle after F+29, 0.05, 0.5 and 0.95 of a cycle after F+30, and half a cycle after F+31, F+32 and F+33. Each refit must either show the swap at a clk_tx edge and end with result 1 and REFIT_COUNT[31:16] raised by one, or show no swap and end with result 6 and the count unchanged.
   * - ``+test=resets``
     - Each reset alone for 200 ns in mid-capture (each followed by a capture that must be complete and fresh), in mid-align and in mid-publish, with result 6 for rst_tx_n and rst_obs_n, reset values after rst_core_n, and no swap after a cut publish. rst_reg_n during a write and during a request, STATUS bits 8 and 9 while a partner is in reset, a trigger during rst_tx_n that must be ignored, and all four resets together at a random point of a refit, followed by a refit against the model. Every reset is followed by a register access in the first clk_reg cycle after its release.
   * - ``+test=crossing_resets``
     - The start of each reset stepped over successive cycles of each crossing transfer: rst_obs_n over six clk_obs cycles after the trigger, rst_tx_n over five clk_tx cycles around the trigger, rst_obs_n over six clk_obs cycles after the last observation sample, rst_core_n over ten clk_core cycles after it, rst_obs_n over seven clk_obs cycles around a capture timeout, rst_reg_n over eight clk_reg cycles of a write, and rst_core_n over twelve clk_core cycles of a write and of a read. A partner reset must end the refit with result 6, except that rst_tx_n at the trigger may lose the trigger, and rst_obs_n at the timeout may let the timeout end it with result 5. After each capture transfer the next capture must stay in CAPTURE until its last observation sample and fill both buffers with exactly its own data.
   * - ``+test=obs_stall``
     - clk_obs stopped in mid-capture must give result 5 and leave the engine in CANCEL, where a second trigger is ignored. When clk_obs runs again, the next refit must match the model in every window word. clk_obs stopped at a trigger and restarted 2 us later must give result 5 although the observation samples then arrive. clk_obs stopped before a trigger must also end in CANCEL, which rst_obs_n must then release.
   * - ``+test=core_reset_access``
     - A read and a write issued while rst_core_n is asserted must be acknowledged only after the reset and act on the reset values, and accesses with rst_core_n asserted at twelve points of the handshake must complete with the old or the reset value.
   * - ``+test=test_clock``
     - Test mode with clk_test running and the functional clocks inverted. Reset values, every read-write field and ROWS clamping through the register port, STATUS bits 8 and 9 while rst_tx_n or rst_obs_n is asserted, and a capture through both taps that must reach ALIGN. A core reset then abandons the refit and must leave the reset values with no coefficient word shown. No output may change while clk_test is low.
   * - ``+test=random +seed=1 +seeds=2``
     - For each of the seeds 1 and 2 in turn, four refits of cases drawn at random, with random gaps, back-pressure patterns, frame spacing, trigger placement and clk_obs period (within 0.3%). Each is followed by one reset alone, either with the engine at rest or in mid-capture, mid-align or mid-publish of a further refit, and a last refit closes each seed's draws. The clock phases come from the first seed.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every entry::

   signoff run signoff/nahanni_dpd.toml --only design,bench

You can also build it by hand with the kit's SRAM models and the behavioral models of the two kit cells, and run one entry from the repository root::

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal --top-module nahanni_dpd_tb --timescale 1ns/1ps +define+FUNCTIONAL \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
     tests/unit/sg13g2_slgcp_1.sv tests/unit/sg13g2_mux2_2.sv \
     rtl/nahanni_pkg.sv $(ls rtl/*.sv | grep -v nahanni_pkg) tb/actuator_model.sv tb/nahanni_dpd_tb.sv
   obj_dir/Vnahanni_dpd_tb +test=swap +period_ns=8.333

``+seed=N`` changes the clock phases, the stimulus and the draws of the random run, and ``+seeds=N`` makes the random run repeat its draws for N seeds from that one.

What is not checked
-------------------

* Scan shift in the bench. The ``test_clock`` run holds scan_en and scan_in at 0, and scan_out is judged only by the edge check. Windows are not read in test mode, because the memories are disabled, and the refit that its capture starts is not judged beyond ALIGN. Shift through the chains is tested on the layout's netlist instead (see Scan shift test below).
* Unknown values. Verilator simulates two states, so the checks for unknown outputs after reset have force only in a four-state simulator.
  The four-state reset check runs no refit, so a register without a reset that a refit reads before writing it would not be found (see Four-state reset check below).
* The internal basis rows, factor and equalizer taps, which are seen only through the published coefficients.
* The aligned buffer outside the aligned range, which the model leaves undefined.
* The exact latency of a reset stopping a publish, beyond the two clk_tx edges allowed above, and the exact clk_obs cycle in which the observation capture starts.
* Clock frequencies other than the nominal ones, apart from the small spread of clk_obs in the random runs.
* The accuracy of the fit against a double-precision solve, which the model's own accuracy check covers (see the specification, Reference model, Accuracy).

Four-state reset check
----------------------

``tests/reset/run_reset_x.sh`` simulates the whole RTL in Icarus Verilog, where every register starts unknown.
It holds all four resets low from time 0 for their minimum of 200 ns with every clock running, releases them, and then checks at every clk_tx and clk_reg edge that coef_valid, coef_swap, reg_ack and scan_out are known, and that a shown coefficient and acknowledged read data are known.
It also reads ID and STATUS through the register port.
The kit's cell models and the SRAMs' behavioural models are used as shipped.
``make test-reset`` runs it in about 3 s, and it needs Yosys with the slang plugin as well as Icarus.

Before the simulation, ``tests/reset/reset_registers.py`` elaborates the RTL in Yosys and lists every register with an asynchronous reset, by the internal reset that clears it.
The testbench requires each of them to be known after the edges given in the table, and again 1 ns before the release, when the four internal resets must also still be low.
The counts are those of ``make test-reset`` at commit 83976b2, and the bits are the widths of the nets checked.

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers with a reset
     - Reset
     - Unknown until
   * - clk_core, gated clocks included
     - 202 (2162 bits)
     - core_rst_n, asserted on clk_core through two stages
     - the second clk_core edge, 12.5 ns
   * - clk_tx
     - 11 (28 bits)
     - tx_rst_n, asserted on clk_tx through two stages
     - the second clk_tx edge, 20.8 ns
   * - clk_obs
     - 7 (19 bits)
     - obs_rst_n, asserted at once
     - the first clk_obs edge, 8.3 ns
   * - clk_reg
     - 6 (40 bits)
     - reg_rst_n, asserted at once
     - the first clk_reg edge, 12.5 ns

core_rst_n and tx_rst_n are unknown until the second edge of their clock, because their synchronizers take the pin through both stages.
A register behind them keeps its unknown start value until then, unless it loads a known value on the first edge regardless of the reset, as 24 of the clk_core registers and 8 of the clk_tx registers do.
The obs and reg synchronizers clear their stages as soon as the pin is low.
The testbench's pins start low without a falling edge, so the simulator clears those stages only at their first clock edge, whereas the flops of the layout clear at once.

While core_rst_n is unknown, Icarus prints two warnings at line 129 of ``rtl/basis_generator.sv`` (value is unhandled for priority or unique case statement), at 4.2 ns and 12.5 ns, which are the first two clk_core edges.
At each of them the basis generator's sequencing block runs with an unknown reset, takes its clocked branch, and finds no case item for its unknown state.
core_rst_n falls just after the second edge and clears the state.
The equalizer's state machine does not warn because its case has a default item, and the other case statements of the RTL are not unique.
The script passes only if the run prints exactly these two warnings and no other.

The warnings are harmless.
In the layout every register starts with an arbitrary value, and the clk_core registers can act on theirs for at most those two clk_core edges (the clk_tx registers for two clk_tx edges), all of them inside the reset.
Every register with a reset holds its reset value from 20.8 ns at the latest, 179 ns before the release.
The outputs come from registers with a reset (coef_valid, coef_swap and a shown coefficient from 20.8 ns, reg_ack and reg_rdata from 12.5 ns), so no output shows the unknown state.
coef_valid and coef_swap reset on the clock, and are known from the second clk_tx edge, as a copy of the testbench that prints them every nanosecond showed.
scan_out is known throughout.

The RTL also contains 347 registers (10439 bits) without an asynchronous reset.
109 of them are loaded with known values during the reset from registers with a reset in front of them, such as pipeline stages, the synchronizers into other domains and the coefficient port's words.
The other 238 are still unknown at the release, and 233 at the end of the test, since the test runs no refit.
These were counted with a copy of the testbench that is not part of the repository at commit 272105d, with coef_valid and coef_swap, which have since moved to a reset on the clock, added to the counts.

You can shorten the reset with ``+reset_ns=N``, for example ``bash tests/reset/run_reset_x.sh +reset_ns=3``.
That run fails, with registers of every domain unknown after their edges and at the release, and with further warnings until the watchdog ends it.
The register checks were also seen to fail with a three-stage copy of the reset synchronizer outside the repository (158 clk_core and 2 clk_tx registers unknown after two edges, and a third warning at 20.8 ns), and with every check moved one edge earlier (172 clk_core, 5 clk_tx and every clk_obs and clk_reg register unknown).
A copy of the basis generator with a default item in its state case fails the warning check, which then sees no warning.
The output check was seen to fail on a copy of the register port whose reg_ack had no reset value (17 unknown outputs reported), and with the clocks started only at the release of the resets, where the internal resets stay unknown.

Mutants
-------

signoff's mutant check passes its bars (27 of 30 caught overall and 18 of 20 in control logic at commit 9ad2a4f, and the same at commits 351f5ab and a7cd36e, with the same five survivors).
Each survivor was examined for a behaviour at the ports that a better test could show, and none was found.
The numbers are those of signoff's draw with its default seed.
Each mutant was also made by hand in a copy of the RTL outside the repository; ``short`` and ``workload`` then print the same lines as on the unchanged RTL, SOLVE_CYCLES included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Verdict
   * - 5, bit 6 of a correlator product inverted in the Farrow interpolator's square sum
     - The square term is shifted up by 12, so sum bits 11 to 0 are the product's own bits with no carry out of them, and only bits 31 to 16 are read. Proved equal at module level with Yosys.
   * - 20, bit 11 inverted in the peak refiner's merged magnitudes
     - The exponent is the leading-bit count less 15, or 0, so merged bits 14 to 0 never change it, and merged has no other reader. Proved equal at module level with Yosys.
   * - 103, bit 3 of drain_count's next value inverted in back-substitution
     - The inversion acts in every state, so TERMS enters DRAIN with 8 and the counter runs 8, 1, 10, 3, 12, 5, 14, 7, 0, 9. That is ten cycles, ending at 9 as 0 to 9 does, and the exit compare is its only reader. Shown by the sequence, not proved.
   * - 24, the clock of factor row 9's norm gate inverted in the QR solver
     - factor_norm[9] and rotation_rows[9] then load at the falling edge inside their commit cycle, with the same data, so a reader sees them one cycle early. Their readers are the rows-done compare, which is a cycle late by design, the vectoring's diagonal select and the back-substitution. In the solver alone, with its inputs driven from the rising edge, 35 row counts from 16 to 447, each from three frame phases and with and without element gaps, gave the same coefficients and solve cycles. Not proved. The solver's unit bench fails on it only because it drives start at the falling edge, which the block never does.
   * - 94, the first-element tag stuck at 1 at a rotation unit's stage 2
     - Loads five exponent registers on every element instead of the first, always with the value they already hold. A rotation's context entry is written only by its own first element, and the next rotation of the same parity issues at least six cycles after the last element of this one, which reaches stage 2 two cycles after its issue. Shown from the RTL; a Yosys comparison left those five registers undecided, so it is not a proof.

Scan shift test
---------------

The chains exist only in the layout, so ``make test-scan`` shifts a pattern through all 16 of them on the final gate-level netlist in Icarus Verilog, with four-state values and the kit's cells modelled from their Liberty functions.
A script first traces each chain from scan_in to scan_out and compares its length, first flop and last flop with the layout's chain report.
Every scan_out must then repeat its scan_in exactly that many clk_test cycles later, with no unknown bit once the chain is flushed.
The test has no delays, so it checks the chains' connections and not their shift timing, which the sign-off command times in the shift mode.
``make test-scan-negative`` breaks six chains in a copy of the netlist (swapped, tied, inverted, shortened and fed from a memory) and passes only if the test fails exactly those chains.
``tests/scan/README.rst`` gives the details.

Layout checks of the project
----------------------------

``make signoff-own`` measures what the sign-off command does not, on the final database with the sign-off command's extraction of each corner, one corner per OpenROAD session.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - Clock insertion delay, latest register, each clock, both modes, slow, typical and fast corners
     - 2.7 ns
   * - Clock skew between registers, each clock, both modes, every corner
     - 0.6 ns
   * - clk_core and clk_tx clock arrival at the launching and the capturing register of every path between them, both directions, every corner
     - 0.5 ns
   * - Hold buffers as a share of standard-cell area, reported by the launching and capturing clock of each buffer's worst hold path in func and shift
     - 8%
   * - Utilization as the floorplan defines it
     - 70% at most, 52% at the floorplan
   * - Clock slew at every pin of each tree (port, muxes, buffers, clock gates, register and memory clock pins), each clock in its mode, every corner
     - the clock-path limit of set_max_transition in the constraints (0.3 ns), and a clock without one fails

Macro clock pins are reported but left out of the skew, because the memories are clocked early on purpose.
``make test-checks`` runs each check on a small netlist in ``tests/cases/clock_checks`` and requires it to pass on good inputs and fail on each bad one.
