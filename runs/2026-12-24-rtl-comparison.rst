RTL comparison and packed register arrays
=========================================

The sign-off's rtl check compares the layout netlist with the RTL register by register.
On the routed design of commit 7f55874 it failed, and on the global-route database of the same commit it failed the same way (``signoff run signoff/nahanni_dpd.toml --only rtl -D final=5_1_grt``, 366 s):

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 366 s
           fail registers: 1802 of 11722 registers' next states differ from the RTL: u_basis.act_read, u_basis.aligned_read, u_basis.fetch_step[0], u_basis.fetch_step[1], u_basis.fetch_step[2] and 1797 more
           fail macros: 2 of 1494 macro inputs differ from the RTL: u_capture.u_act_buffer.u_macro/B_MEN, u_capture.u_act_buffer.u_macro/B_REN
           note: 412 registers of the RTL have no partner: aligned_last[7], u_align.mode[0], equalizer_act_read, u_align.mode[1], u_basis.fourth[2][14] and 407 more
           note: 255 registers of the final netlist have no partner: u_align.mode[1], u_align.mode[2], u_align.mode[3], u_basis.fourth[0], u_basis.fourth[10] and 250 more

The gate simulation passes on both netlists, so the netlist behaves as the RTL does on the bench; the check could not pair the registers.
Of the 1,802 points, 42 differ and the rest are unmatched: registers whose next state reads an unpaired register.

Diagnosis
---------

The check's reading script (read.ys in its folder) reads the RTL with ``read_slang`` and no ``--no-implicit-memories``, then runs ``memory_collect; memory_map``.
Synthesis reads it with ``--no-implicit-memories`` (SYNTH_SLANG_ARGS in flow/config.mk).
Reading the RTL as the check does and listing the memory cells after ``memory_collect`` gave 20 inferred memories in registered unpacked arrays, besides two lookup tables:

.. code-block:: text

   basis_generator: fourth, square, stage_index
   coefficient_port: store
   correlator: operand_a, operand_b
   farrow_interpolator: window
   rotation_unit: factor_shift, operand_a, operand_b, row_exponent, row_result, row_shift, tag
   vectoring_unit: operand_a, operand_b, seed, stage_unit

``memory_map`` turns each into flops of its own naming (``u_basis.fourth[2][14]``), while synthesis names them as a flat vector (``u_basis.fourth[10]``), so none of them pair.
The two macro inputs read the basis generator's fetch state, which sits behind those registers.

Fix
---

Commit 0f1264d declares these registers as packed arrays.
Where the elements are signed (the rotation and vectoring operands, the rotation exponents), the element is a signed named type, so that an element select keeps its sign.
No array is inferred as a memory after that, and the bench passes with the same counts (solve 106,939 cycles, 239 a row).

On the placed database of that commit (3_place, 612 s), 166 of 12,098 registers still differed, all in the basis generator, and two netlist registers had no partner: ``u_basis.state[2]`` and ``u_basis.state[3]``.
Synthesis had recoded the generator's two-bit state to four one-hot flops.
Commit b6e975d keeps that register in its written encoding (``fsm_encoding = "none"``), and the check then passed on the placed database of that commit (724 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 724 s
           note: compared only with scan_en = 0
           note: not a full proof: 531 of 37735 compare points rest on 20000 random cycles (u_align.u_correlator.g_multiplier[0].u_multiplier.high_partial[10], ...)

The points left to random cycles are the multipliers' partial-product registers, which the proof does not settle.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7f55874 (5_1_grt)
     - 0f1264d (3_place)
     - b6e975d (3_place)
   * - Registers that differ or are unmatched
     - 1,802 of 11,722
     - 166 of 12,098
     - 0
   * - Macro inputs that differ
     - 2 of 1,494
     - 0
     - 0
   * - Netlist registers with no partner
     - 255
     - 2
     - 0

Not checked
-----------

The check on the placed database stands in for the one on the routed database until the routed run of b6e975d has been judged; the layout stages after placement change no register.
Placement of b6e975d read func setup -0.413 ns at the slow corner against -0.234 ns for 7f55874, since the netlist changed; the later stages repair it.
