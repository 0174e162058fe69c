Refit control
=============

The refit control unit (``u_control``, module ``refit_control``) runs one refit per trigger.
It arms the capture, starts the alignment, the solve or the equalizer and the publish in turn, and keeps the result and the counts that the registers show.
The register file (``u_regfile``) holds the configuration and serves the register bus, and the top level shares the memory read ports between the units by phase.
All three work in clk_core.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Partner
     - Function
   * - ``cfg_*``
     - ``u_regfile``
     - Configuration registers as written
   * - ``run_*``
     - units
     - Configuration sampled at the trigger
   * - ``capture_arm``, ``capture_triggered``, ``act_done``, ``obs_ack``, ``obs_done``
     - ``u_capture``
     - Level handshake of one capture
   * - ``tx_in_reset``, ``obs_in_reset``
     - ``u_capture``
     - clk_tx and clk_obs reset state, seen in clk_core
   * - ``align_start``, ``align_done``, ``align_error``
     - ``u_align``
     - Start pulse, done and error code
   * - ``solve_start``, ``solve_done``, ``solve_ill_conditioned``
     - ``u_basis``, ``u_solver``
     - Start pulse to both, done and status from the solver
   * - ``equalize_start``, ``equalize_done``
     - ``u_equalizer``
     - Start pulse and done
   * - ``publish``, ``publish_done``, ``publish_aborted``
     - ``u_coef``
     - Publish request, held until the port answers
   * - ``phase``, ``result``, ``refits``, ``published``, ``window_open``
     - ``u_regfile``
     - STATUS, REFIT_COUNT and the window permission

Phases
------

The phase is a register in ``u_control`` and reads in STATUS[3:0] with the codes of the interface document.
A refit passes through the phases in the order of the table.
In each phase the unit waits for the event in the second column.

.. list-table::
   :header-rows: 1

   * - Phase
     - Leaves on
     - Next phase
   * - IDLE
     - enable set, neither partner in reset, and ``capture_triggered``, ``act_done``, ``obs_ack`` and ``obs_done`` low
     - ARMED
   * - ARMED
     - ``capture_triggered``
     - CAPTURE
   * - CAPTURE
     - ``act_done``, ``obs_ack`` and ``obs_done`` all high
     - ALIGN
   * - ALIGN
     - ``align_done`` with error 0
     - SOLVE, or EQUALIZE in post-filter mode
   * - SOLVE
     - ``solve_done`` with ``ill_conditioned`` low
     - PUBLISH
   * - EQUALIZE
     - ``equalize_done``
     - PUBLISH
   * - PUBLISH
     - ``publish_done``
     - CANCEL, with result 1
   * - CANCEL
     - start acknowledged, then ``obs_ack`` low or clk_obs in reset
     - IDLE

``capture_arm`` is high from ARMED to PUBLISH and low in IDLE.
In CANCEL it is low unless the start of the refit has not yet been acknowledged (see below).
``publish`` is high exactly while the phase is PUBLISH.
``window_open`` is high exactly while the phase is IDLE.
``align_start``, ``solve_start`` and ``equalize_start`` are one-cycle pulses in the first cycle of ALIGN, SOLVE and EQUALIZE.
``solve_start`` starts the basis generator and the QR solver together, and the phase ends on the solver's ``done``.

When the phase changes from ARMED to CAPTURE, the configuration registers are copied to the ``run_`` outputs, which stay constant until the next trigger.
An epoch count of 0 is copied as 1.
The mode in ``run_post_filter`` decides between SOLVE and EQUALIZE, so a mode written during a refit acts on the next one.

A unit's ``done`` is taken only in a cycle in which its start pulse is low.
A unit may therefore give ``done`` as a one-cycle pulse or hold it until its next start.
The coefficient port holds ``publish_done`` and ``publish_aborted`` until ``publish`` falls, and the capture unit drops ``capture_triggered``, ``act_done`` and ``obs_done`` while ``capture_arm`` is low.

Ends of a refit
---------------

Every refit ends in CANCEL with a result.
The result is written to STATUS[6:4], the count of refits is raised by one, and for result 1 the count of published refits is raised as well.
Both counts are 16 bits wide and wrap.

.. list-table::
   :header-rows: 1

   * - Result
     - Phase
     - Condition
   * - 1
     - PUBLISH
     - ``publish_done``
   * - 2
     - ALIGN
     - ``align_done`` with error 1 or 3
   * - 3
     - ALIGN
     - ``align_done`` with error 2
   * - 4
     - SOLVE
     - ``solve_done`` with ``ill_conditioned`` high
   * - 5
     - CAPTURE
     - capture not complete in the cycle that ends the timeout
   * - 6
     - CAPTURE
     - clk_tx or clk_obs in reset
   * - 6
     - ALIGN, SOLVE, EQUALIZE
     - the unit's ``done``, after clk_tx or clk_obs was in reset at any time since the trigger
   * - 6
     - PUBLISH
     - clk_tx or clk_obs in reset, or ``publish_aborted``, before ``publish_done``

A partner reset takes precedence over an error of the unit that was running, so an alignment error or an ill-conditioned solve that follows a partner reset gives result 6.
The running unit is never stopped, because units have no abort input, and its results are ignored.
Note that the solver (after a good solve) and the equalizer have already written their coefficients to the store by then, so a later publish sends them.

A partner reset during PUBLISH ends the refit at once with result 6.
``publish`` falls in the next cycle, and the coefficient port then stops the transfer without a swap.
A clk_tx reset stops the transfer by itself as well, and the port answers with ``publish_aborted``.
The swap is launched in clk_tx a few cycles before ``publish_done`` reaches clk_core.
A partner reset that is seen inside that window therefore ends the refit with result 6 after a swap, and you should allow for this race when you check the swap count.

Capture timeout
~~~~~~~~~~~~~~~

The timeout is counted in clk_core cycles from the rising edge at which the phase changes from ARMED to CAPTURE, with the TIMEOUT value of that moment.
If the completion (``act_done``, ``obs_ack`` and ``obs_done`` all high) is sampled at edge k after it, for k from 1 to TIMEOUT, the refit goes on to ALIGN.
Otherwise the refit ends with result 5 at edge TIMEOUT.
A TIMEOUT of 0 behaves as 1.
Note that the limit seen from the pins is shorter. ``capture_triggered`` reaches ``u_control`` 3 clk_core cycles after the clk_tx edge that samples act_trigger, and ``act_done`` 5 cycles after the edge that samples the last actuator sample, so that sample must come by cycle TIMEOUT - 2 from the trigger edge. The observation side's done level also crosses a synchronizer, so its last sample must be sampled before cycle TIMEOUT - 4.

Cancel and arming
~~~~~~~~~~~~~~~~~

In CANCEL ``publish`` is low.
The start of a refit counts as acknowledged once ``obs_ack`` has read 1 since the trigger, or once clk_tx or clk_obs has been in reset since the trigger.
While it is not acknowledged, ``capture_arm`` stays high in CANCEL.
This covers a clk_obs that stopped before it saw the start and so never raised ``obs_ack``.
The capture unit keeps its start level high while ``capture_arm`` is high, so the observation side takes the start when clk_obs runs again, and it is then withdrawn in the normal way.
Once the start is acknowledged, ``capture_arm`` falls and the phase stays CANCEL until ``obs_ack`` reads 0 or clk_obs is in reset.
An observation capture that finishes late therefore cannot complete a later refit.
If clk_obs is stopped, the engine stays in CANCEL, and ignores triggers, until clk_obs runs again or rst_obs_n is asserted.
A partner reset withdraws the start by itself, which is why it counts as an acknowledge.
IDLE arms again only when enable is set, neither partner is in reset, and the four capture status levels are low, so ``capture_arm`` is always low for at least two cycles between two refits.

Enable cleared in ARMED goes to CANCEL and then IDLE, with no result and no count.
A clk_tx or clk_obs reset in ARMED does the same, and the engine arms again when the reset has ended.
This is needed because the capture unit leaves its reset waiting for ``capture_arm`` low, so an arm held through the reset would never see a trigger.
If ``capture_triggered`` arrives in the same cycle as the cancel, the trigger wins and the refit runs.
Enable cleared in any later phase has no effect until the refit has ended, and the engine then stays in IDLE.

Registers
---------

The register file decodes the map of the interface document.
Its bus comes from the register port as a one-cycle ``bus_request`` with ``bus_write``, ``bus_address`` and ``bus_write_data`` held until the next request.
Every request is answered with a one-cycle ``bus_done`` and ``bus_read_data``.
The register port carries one request at a time, so the register file never sees a request while it has one open.

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles from ``bus_request`` to ``bus_done``
   * - Any write, and a read of a register or an unmapped address
     - 1
   * - COEFFICIENT read
     - 3
   * - WINDOW read while the phase is IDLE
     - 2 + MEMORY_READ_LATENCY (4)
   * - WINDOW read while the phase is not IDLE, or profile offset 128 or above
     - 1, data 0

A write sets the register in the cycle of the request.
ROWS is limited when it is written, so that a value of ROWS[8:0] below 16 is stored as 16 and one above 448 as 448.
Bits outside the listed fields are ignored on writes and read as 0.
PEAK[15:7] read as 0, and the integer delay is not sign-extended beyond bit 6.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
   * - ROWS
     - 448 (``MAX_ROWS``)
   * - DELTA
     - ``DELTA_RESET`` in the RTL package
   * - DIAG_THRESHOLD
     - ``DIAG_THRESHOLD_RESET`` in the RTL package
   * - CORR_THRESHOLD
     - 64
   * - LMS
     - step shift 4, epochs 1
   * - TIMEOUT
     - 0x4000

The cycles count from the cycle in which ``bus_request`` is high to the cycle in which ``bus_done`` is high.
A COEFFICIENT read sets ``store_address`` to the word index in the cycle after the request, holds it for two cycles and takes ``store_data`` at the end of the second.
A WINDOW read sets ``window_address`` to the offset and raises ``window_read`` for one cycle in the cycle after the request, and the data is taken MEMORY_READ_LATENCY cycles after that.
``window_select`` is the WINDOW_SELECT register itself, and ``window_address`` holds its value until the next window read, so the top level can select the returned word without delaying the selection.
``window_open`` is checked only when the request arrives.
A read that starts in the last IDLE cycle still completes, because the window keeps the read ports in ARMED and CAPTURE.

Memory read ports
-----------------

The top level places a multiplexer in front of each shared read port, controlled by the phase.
Each port has a latency of MEMORY_READ_LATENCY (two cycles), and its read data goes to every unit that can read it.

.. list-table::
   :header-rows: 1

   * - Read port
     - ALIGN
     - SOLVE
     - EQUALIZE
     - Other phases
   * - Actuator capture (``u_capture``)
     - ``u_align``
     - ``u_basis``
     - ``u_equalizer``
     - window, WINDOW_SELECT 1
   * - Observation capture (``u_capture``)
     - ``u_align``
     - window
     - window
     - window, WINDOW_SELECT 2
   * - Aligned buffer (``u_align``)
     - window
     - ``u_basis``
     - ``u_equalizer``
     - window, WINDOW_SELECT 0
   * - Profile (``u_align``)
     - window
     - window
     - window
     - window, WINDOW_SELECT 3

The window drives a port only when ``window_read`` is high and WINDOW_SELECT names the memory, and ``window_read`` is high only in the cycle after a request taken in IDLE.
The profile is addressed with window offset bits 6:1, and offset bit 0 selects the real part (bits 63:32) when 0 and the imaginary part (bits 31:0) when 1.

Unit settings
-------------

.. list-table::
   :header-rows: 1

   * - Unit input
     - Source
   * - ``u_align`` ``corr_threshold``
     - ``run_corr_threshold``
   * - ``u_basis`` ``first_sample``
     - ``aligned_first`` + 3
   * - ``u_basis`` and ``u_solver`` ``rows``
     - ``run_rows``
   * - ``u_solver`` ``delta``, ``diag_threshold``
     - ``run_delta``, ``run_diag_threshold``
   * - ``u_equalizer`` ``first_sample``
     - ``aligned_first`` + 15
   * - ``u_equalizer`` ``rows``, ``step_shift``, ``epochs``
     - ``run_rows``, ``run_step_shift``, ``run_epochs``
   * - ``u_align`` ``share_multipliers``, ``shared_a``, ``shared_b``
     - ``u_basis`` in SOLVE, ``u_equalizer`` in EQUALIZE (flags ORed, operands selected by the basis generator's flag)
   * - ``u_coef`` polynomial write port
     - ``u_solver`` coefficient outputs
   * - ``u_coef`` FIR write port
     - ``u_equalizer`` tap outputs

Sums of the first sample are 9 bits wide and wrap modulo 512, like every buffer address.
``scan_out`` is tied to 0 in the RTL because the chains are stitched in the layout flow, and ``scan_in`` is left open until then.

Verification
------------

The testbench ``tests/unit/refit_control_tb.sv`` drives ``refit_control`` from simple models of the units and checks the phases, the strobes and the counts in every cycle.
You run it with ``tests/unit/run_refit_control.sh``, which prints PASS or FAIL.
It covers every result code, the timeout at its exact limit and at 0, each partner reset in each phase of a refit and in ARMED, a publish cut short, enable cleared in ARMED and during a refit, the wait for ``obs_ack`` in CANCEL, clk_obs stopped before the trigger and then running again or reset, back-to-back refits and a clk_core reset during SOLVE.
