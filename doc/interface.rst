Nahanni-DPD interface
=====================

Nahanni-DPD is seen from outside through four interfaces: the actuator tap and the coefficient port on the west edge in clk_tx, the observation input on the south edge in clk_obs, and the register port on the east edge in clk_reg.
This document gives everything that is visible at the ports and in the registers, fully enough to verify the block from.
The internal function and the number formats are in the specification (doc/plan.rst).

Ports
-----

Every input is registered at the boundary and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Main clock, 120 MHz (8.333 ns)
   * - clk_tx
     - in
     - 1
     -
     - Actuator clock, 60 MHz, divided from the same PLL as clk_core, rising edges aligned with every second clk_core edge
   * - clk_obs
     - in
     - 1
     -
     - Observation clock, 60 MHz, forwarded by the receiver with its data, at the actuator's sample rate (the frequency of clk_tx within 100 ppm), any phase
   * - clk_reg
     - in
     - 1
     -
     - Register port clock, 40 MHz, asynchronous
   * - clk_test
     - in
     - 1
     -
     - Test clock, 25 MHz, scan shift only
   * - rst_core_n, rst_tx_n, rst_obs_n, rst_reg_n
     - in
     - 1 each
     - asynchronous
     - Active-low reset of each functional domain
   * - act_i, act_q
     - in
     - 16 each
     - clk_tx
     - Actuator output sample, Q1.15
   * - act_valid
     - in
     - 1
     - clk_tx
     - act_i and act_q hold a sample
   * - act_trigger
     - in
     - 1
     - clk_tx
     - Framer trigger: start a capture
   * - act_frame
     - in
     - 1
     - clk_tx
     - Frame-boundary strobe, one cycle
   * - coef_index
     - out
     - 6
     - clk_tx
     - Coefficient index, 0 to 31
   * - coef_i, coef_q
     - out
     - 16 each
     - clk_tx
     - Coefficient value, Q2.14
   * - coef_valid
     - out
     - 1
     - clk_tx
     - A coefficient is shown
   * - coef_ready
     - in
     - 1
     - clk_tx
     - The actuator can take coefficients
   * - coef_swap
     - out
     - 1
     - clk_tx
     - Swap the actuator's coefficient banks, one cycle
   * - obs_i, obs_q
     - in
     - 16 each
     - clk_obs
     - Observation sample, Q1.15
   * - obs_valid
     - in
     - 1
     - clk_obs
     - obs_i and obs_q hold a sample
   * - reg_req
     - in
     - 1
     - clk_reg
     - Register request
   * - reg_write
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 10
     - clk_reg
     - Word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - Write data
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - Read data, valid while reg_ack is high
   * - reg_ack
     - out
     - 1
     - clk_reg
     - Acknowledge
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan shift: every domain runs on clk_test, resets come straight from their pins, memories are disabled
   * - scan_en
     - in
     - 1
     - clk_test
     - Scan shift enable
   * - scan_in, scan_out
     - in, out
     - 16 each
     - clk_test
     - Scan chains; scan_out reads 0 in functional mode before the chains are stitched

clk_core, clk_tx and clk_test enter on the north edge within 40 um of the PLL keep-out's halo, so that the PLL's outputs reach the block beside the PLL and every figure of the clock trees starts at the PLL.
The integration notes give the pin positions.

Port timing
~~~~~~~~~~~

Budgets are in ns and count from the mean clock arrival at the port registers, except the observation input, which counts from clk_obs at its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (min, max)
     - Output delay (min, max)
   * - act_*, coef_ready
     - 1.0, 7.0
     -
   * - coef_* outputs
     -
     - 0.0, 7.5
   * - obs_*
     - 1.0, 8.3 from clk_obs at the pin
     -
   * - reg_*
     - 0.0, 13.7
     - 0.0, 13.7
   * - test_mode, scan_*
     - 0 to 25% of the period
     - 0 to 25% of the period

Inputs are driven by sg13g2_buf_4, clocks by sg13g2_buf_8, and outputs carry 20 fF.

Refit
-----

While the enable bit of CONTROL is set and the engine is idle, the engine is armed.
An armed engine starts a refit at the next act_trigger.
The refit captures 512 actuator and 512 observation samples, aligns them, fits the polynomial (or, in post-filter mode, adapts the FIR), and publishes all 32 coefficients at the next frame boundary.
When the refit ends, the engine arms again if enable is still set.
Configuration registers are sampled when a refit starts at the trigger, so a write during a refit acts on the next one.

Capture
~~~~~~~

The actuator capture takes the 512 samples that have act_valid high, starting with the clk_tx edge at which act_trigger is sampled high: the sample of that edge is stored at address 0 if act_valid is high with it.
The observation capture starts two to three clk_obs cycles later and takes the next 512 samples that have obs_valid high.
If the observation side acknowledges the start 18 or more clk_core cycles after the clk_tx edge that samples act_trigger (clk_obs stopped at the trigger and running again later), its capture would be shifted in time, so it is not accepted and the refit ends as a capture timeout.
Samples are stored at addresses 0 to 511 in the order received.
A trigger while the engine is not armed, or while a capture is running, is ignored.

Counted in clk_core cycles from the clk_tx edge that samples act_trigger, the last actuator sample must be sampled by cycle TIMEOUT - 2 and the last observation sample before cycle TIMEOUT - 4, else the refit ends with result 5 (capture timeout).
After a timeout, or any other end of a refit, the observation side must acknowledge the cancellation before the engine arms again.
If clk_obs is stopped at that time, the engine stays in phase CANCEL and ignores triggers until clk_obs runs again or rst_obs_n is asserted.
An observation capture that finishes late can therefore never be taken for a later one.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Result code
     - Meaning
     - Publish
   * - 0
     - No refit has ended since reset
     -
   * - 1
     - Published
     - all 32 coefficients and a swap
   * - 2
     - Alignment error: the correlation peak lies at lag -32 or +31
     - none
   * - 3
     - Weak correlation: the peak's power is below CORR_THRESHOLD/256 of Ex Ey, where Ex is the actuator capture's energy over samples 32 to 479 and Ey the observation capture's over all 512 samples, each taken to its 15 leading bits as the specification's align unit defines
     - none
   * - 4
     - Ill-conditioned: a diagonal of the factor lies below DIAG_THRESHOLD
     - none
   * - 5
     - Capture timeout
     - none
   * - 6
     - Partner reset: clk_tx or clk_obs was reset between the trigger and the end of the publish
     - none, or a publish cut short without a swap

Coefficient port
~~~~~~~~~~~~~~~~

Every publish sends all 32 words of the coefficient store in index order: 0 to 15 are the polynomial coefficients, 16 to 31 the FIR taps h0 to h15.
A polynomial refit replaces words 0 to 15 of the store, a post-filter refit words 16 to 31, so the actuator always receives a complete and current set.
After reset the store holds a pass-through set: word 0 (the linear term) and word 24 (the FIR centre tap h8) are 1.0, all others 0.
A refit in one mode after rst_core_n therefore publishes the pass-through set for the other half, so run one refit in each mode after a core reset to restore both.

The block shows a word with coef_valid high for exactly one clk_tx cycle, and the actuator must take every word shown.
The block launches a word at edge E+1 only if coef_ready was high at edge E, so after the actuator lowers coef_ready it receives at most one more word.

If the actuator launches act_frame at edge E0, the block samples it at E1 and launches coef_swap, one cycle high, at E2, provided the last word of the set was launched at E1 or earlier.
The actuator captures the swap at E3, within four cycles of the strobe.
If the set is not complete at E1, the swap waits for the next act_frame.
Exactly one swap follows each complete set.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake.
The processor raises reg_req with reg_write, reg_addr and reg_wdata stable, and holds them until reg_ack rises.
reg_ack stays high until reg_req falls, and then falls.
reg_ack rises within 10 clk_reg cycles of reg_req and falls within 2 cycles after reg_req falls, except while clk_core is in reset.
reg_rdata is valid while reg_ack is high.
The next request may start once reg_ack is low.
The port carries one request at a time.

Registers
---------

Addresses are word addresses.
Reads of unmapped addresses return 0; writes to them and to read-only registers are acknowledged and have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44500100
     - Block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] enable, [1] post-filter mode
   * - 0x002
     - STATUS
     - RO
     - 0
     - [3:0] phase, [6:4] result of the last refit, [8] clk_tx in reset, [9] clk_obs in reset
   * - 0x003
     - ROWS
     - RW
     - 448
     - [8:0] snapshot rows, 16 to 448; a value outside the range reads back as the nearer limit
   * - 0x004
     - DELTA
     - RW
     - 16
     - [15:0] initial diagonal of the factor, in units of 2^-20 of the basis scale
   * - 0x005
     - DIAG_THRESHOLD
     - RW
     - 64
     - [15:0] least diagonal accepted at back-substitution, in units of 2^-20
   * - 0x006
     - CORR_THRESHOLD
     - RW
     - 64
     - [7:0] least peak power, in 1/256 of the energy product
   * - 0x007
     - LMS
     - RW
     - 0x104
     - [3:0] step shift, [11:8] epochs (0 counts as 1)
   * - 0x008
     - TIMEOUT
     - RW
     - 0x4000
     - [15:0] capture limit in clk_core cycles from the clk_tx edge that samples act_trigger (see Capture)
   * - 0x009
     - WINDOW_SELECT
     - RW
     - 0
     - [1:0] memory shown in the window: 0 aligned buffer, 1 actuator capture, 2 observation capture, 3 correlation profile
   * - 0x010
     - PEAK
     - RO
     - 0
     - [6:0] integer delay p (two's complement), [31:16] fraction mu (Q0.16)
   * - 0x011
     - GAIN
     - RO
     - 0
     - [31:16] gain I, [15:0] gain Q (Q4.12)
   * - 0x012
     - ALIGNED_RANGE
     - RO
     - 0
     - [8:0] first aligned sample, [24:16] last aligned sample
   * - 0x013
     - SOLVE_CYCLES
     - RO
     - 0
     - clk_core cycles of the last solve, from the first row element to the last coefficient; reads 0 when a solve starts and counts while it runs; an ill-conditioned solve counts to its end
   * - 0x014
     - REFIT_COUNT
     - RO
     - 0
     - [15:0] refits ended, [31:16] refits published
   * - 0x040 to 0x05F
     - COEFFICIENT
     - RO
     - pass-through
     - Coefficient store word 0 to 31: [31:16] I, [15:0] Q
   * - 0x200 to 0x3FF
     - WINDOW
     - RO
     - 
     - Word at offset 0 to 511 of the memory that WINDOW_SELECT names; for the profile, offset 2(l+32) holds the real and offset 2(l+32)+1 the imaginary part of lag l, and offsets from 128 read 0

PEAK, GAIN and ALIGNED_RANGE are written when the alignment of a refit ends.
After an alignment error or a weak correlation, PEAK holds the integer peak with a fraction of 0, and GAIN and ALIGNED_RANGE read 0.
A refit that stops before the alignment leaves them unchanged.

Phases
~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
   * - 0
     - IDLE
   * - 1
     - ARMED, waiting for act_trigger
   * - 2
     - CAPTURE
   * - 3
     - ALIGN: correlation, peak refinement and alignment
   * - 4
     - SOLVE
   * - 5
     - EQUALIZE
   * - 6
     - PUBLISH, waiting for the coefficient transfer and the frame
   * - 7
     - CANCEL, waiting for the observation side to acknowledge the end of a capture

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - WINDOW read while the phase is not IDLE
     - Acknowledged with data 0; the memory is not accessed. Clear enable and wait for IDLE to read a window
   * - act_trigger during a refit
     - Ignored
   * - Register write during a refit or a publish
     - Takes effect in the register at once, and in the engine at the next refit
   * - Enable cleared during a refit
     - The refit runs to its end, including its publish; the engine then stays IDLE
   * - Mode changed during a refit
     - The refit finishes in the mode it started in
   * - coef_ready low during a publish
     - The transfer pauses; the swap follows the first act_frame whose E1 sees the set complete
   * - act_frame while no set is complete
     - Ignored
   * - Register access while clk_core is in reset
     - Held, and carried out after the reset ends; a write then lands on the reset value
   * - Register access while clk_reg is in reset
     - Not accepted; reg_ack stays low. A reg_req still high when rst_reg_n is released starts a new access
   * - rst_reg_n asserted during an access
     - The access may or may not take effect in clk_core; the order is free

Resets
------

Each domain has its own reset.
Every reset must be held low for at least 200 ns with all clocks running.
This covers two cycles of each synchronizer, the reset synchronizer of the slowest clock (clk_reg, 25 ns), and the detection of a clk_core reset by the register port, with margin.
After power-up all four resets are asserted together.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect in its domain
     - Effect seen elsewhere
   * - rst_core_n
     - Registers, coefficient store (pass-through) and equalizer taps return to their reset values; any refit is abandoned
     - The capture and any publish stop at the next clk_tx edge, with no swap; a register access in flight completes after the reset
   * - rst_tx_n
     - The actuator capture and any publish stop. A word or a swap launched at the second clk_tx edge after rst_tx_n falls is shown for its whole cycle, and coef_valid and coef_swap are low from the third edge
     - A refit in progress ends with result 6 once its current unit has finished; the engine arms again after the reset if enabled
   * - rst_obs_n
     - The observation capture stops
     - A refit in progress ends with result 6 once its current unit has finished
   * - rst_reg_n
     - reg_ack is low; no access is accepted
     - None beyond the access in flight

While a domain is in reset, no port that it serves accepts a transfer.

Test mode
---------

With test_mode high, every domain runs on clk_test, each reset comes straight from its pin, and the memories are disabled.
Every register takes the rising edge of its clock, so in test mode every output changes only after a rising edge of clk_test.
There are 16 scan chains: chains 0 to 12 hold the clk_core flops, chain 13 the clk_tx flops, chain 14 the clk_obs flops and chain 15 the clk_reg flops.
The tester holds all reset pins high during shift.
Each scan chain stays within one functional domain, and no chain holds more than 1,000 flops.
Reset and crossing synchronizer flops are left off the chains.
