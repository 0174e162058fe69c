Reference model
===============

The reference model in ``model/`` defines what the RTL must produce, bit for bit.
Each unit has its own model on Python integers (``align.py``, ``basis.py``, ``solver.py``, ``equalizer.py``), and ``refit.py`` chains them in the order that the refit control unit runs them.
The model amplifier (``amplifier.py``) and the test signal (``waveform.py``) use numpy in double precision.
They only make the captures, so they are not part of the bit-exact path.

Refit sequence
--------------

A refit takes the two 512-sample captures and the configuration registers, and runs these steps:

#. Correlate the captures into the 64-lag profile.
#. Refine the peak. If the peak lies at either end of the lag range, or its power is below the threshold, the refit stops with result 2 or 3.
#. Align the observation into the aligned buffer, with the gain and the aligned range.
#. In polynomial mode, form the basis rows from sample aligned_first + 3 and solve them. The refit ends with result 4 if the solve is ill-conditioned, and otherwise with result 1.
#. In post-filter mode, adapt the FIR from sample aligned_first + 15 instead. The refit always ends with result 1.

Some state outlives a refit and is carried from one refit to the next.

.. list-table::
   :header-rows: 1

   * - State
     - After reset
     - Changed by
   * - Coefficient store, words 0 to 15
     - word 0 is 1.0, the rest 0
     - a polynomial refit with result 1
   * - Coefficient store, words 16 to 31
     - word 24 (h8) is 1.0, the rest 0
     - a post-filter refit
   * - Equalizer taps (24 bits a part)
     - h8 is 1.0, the rest 0
     - a post-filter refit
   * - PEAK
     - 0
     - every refit. A refit that stops at refinement leaves the lag of the largest power and a fraction of 0
   * - GAIN, ALIGNED_RANGE
     - 0
     - every refit that reaches alignment
   * - Aligned buffer
     - not written
     - every refit that reaches alignment, at addresses aligned_first to aligned_last

A refit that ends with result 2, 3 or 4 leaves the coefficient store as it was, so nothing new is published.
Results 5 and 6 come from the capture and the resets, and the model never produces them.

Model amplifier
---------------

The model amplifier is a Wiener-Hammerstein chain: an input FIR, a static nonlinearity and an output FIR, all applied circularly over one period of the test signal.
The static stage has a Rapp AM/AM curve and a Saleh AM/PM curve.
For an input amplitude r it multiplies the sample by (1 + (r/A)^(2s))^(-1/(2s)) and turns it by a r^2 / (1 + b r^2) radians.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Input FIR taps
     - 1.0, 0.08 - 0.05j, 0.02 + 0.02j
   * - Saturation A and smoothness s
     - 1.4 and 1.0
   * - AM/PM a and b
     - 0.15 and 0.5
   * - Output FIR taps
     - 1.0, -0.06 + 0.03j

The static stage compresses by 0.14 dB and turns by 0.5 degrees at amplitude 0.25 (the RMS amplitude of the workload), by 0.97 dB and 3.4 degrees at 0.7, and by 1.5 dB and 5.0 degrees at 0.9.

The observation loop delays the amplifier output by D samples, where D is a real number, and multiplies it by a complex gain.
The delay is applied as a linear phase over the DFT of one period, which is exact for a periodic signal.
White complex Gaussian noise is then added at the stated SNR, relative to the power of the delayed output.
In post-filter mode the output first passes a mask filter with the taps 0.04 - 0.02j, -0.12 + 0.06j, 1.0, 0.22 - 0.1j, -0.09 + 0.05j and 0.03 - 0.02j, whose main tap adds 2 samples of delay.

Test signal
-----------

The test signal is one 4,096-sample OFDM-like symbol.
Random 16-QAM values fill the 1,228 subcarriers within 0.15 of the sample rate on either side of DC, and the DC carrier is left empty.
The symbol is scaled to the stated RMS level, given in dB relative to a complex full scale of 1.0, and repeated, so that the circular filters and delays of the amplifier model are exact.
The actuator samples are rounded to Q1.15 I and Q with saturation before they drive the amplifier, and the observation is rounded the same way.
Both captures take the same 512 consecutive samples of the period from a random start, so the loop delay appears in the correlation as a lag of D.

Test cases
----------

``model/cases.py`` writes one folder a case under ``tests/cases/``, or a folder ``step1``, ``step2`` and so on for each refit of a sequence.
Each case has its own seed in the generator.
Every file holds one 32-bit hexadecimal word a line for ``$readmemh``, after a first comment line that names the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - act.hex
     - 512
     - actuator samples {I, Q} in capture order
   * - obs.hex
     - 512
     - observation samples {I, Q} in capture order
   * - config.hex
     - 7
     - CONTROL, ROWS, DELTA, DIAG_THRESHOLD, CORR_THRESHOLD, LMS and TIMEOUT, to be written before the trigger
   * - expect.hex
     - 677
     - word 0 the result code, 1 PEAK, 2 GAIN, 3 ALIGNED_RANGE, 4 to 131 the profile (lags -32 to 31, real then imaginary part), 132 to 163 the coefficient store (indices 0 to 31, which is also the published set), 164 to 675 the aligned buffer (addresses 0 to 511), 676 the number of refits in the sequence so far

The testbench must drive the observation samples only after the observation capture has started, so that the buffer holds exactly the samples of obs.hex.
A sequence runs its steps on one block without a reset in between, so the coefficient store and the equalizer taps carry over.
In the aligned buffer words, an address that no refit of the sequence has written reads 0, and the macro holds unknown data there.
The words of a refit that stops at refinement keep the reset values of GAIN and ALIGNED_RANGE.

Unless the table says otherwise, a case writes CONTROL = 1, DELTA = 16, DIAG_THRESHOLD = 64, CORR_THRESHOLD = 64, LMS = 0x104 and TIMEOUT = 0x4000.
Except for CONTROL, these are the reset values.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Settings
     - Result
     - PEAK
   * - workload
     - -12 dBFS, D = 5.37, gain 0.8 at 2.0 rad, SNR 40 dB
     - 448 rows
     - 1
     - 0x64860005 (5 + 0.3927)
   * - short
     - -12 dBFS, D = -2.71, gain 1.1 at -0.6 rad, SNR 40 dB
     - 16 rows
     - 1
     - 0x4E00007D (-3 + 0.3047)
   * - mode_sequence/step1
     - -14 dBFS, D = 9.5, gain 0.6 at -0.9 rad, SNR 45 dB
     - 64 rows
     - 1
     - 0x87DD0009 (9 + 0.5307)
   * - mode_sequence/step2
     - as step 1, predistorted by the step 1 polynomial, through the mask filter
     - post-filter, 64 rows, LMS = 0x102 (step shift 2, 1 epoch)
     - 1
     - 0xB7BB000B (11 + 0.7177)
   * - mode_sequence/step3
     - as step 2, without the mask filter
     - 64 rows
     - 1
     - 0x8A900009 (9 + 0.5413)
   * - end_peak
     - -12 dBFS, D = 33.4, gain 0.8 at 1.2 rad, SNR 40 dB
     - 448 rows
     - 2
     - 0x0000001F (31)
   * - noise_only
     - actuator at -12 dBFS, observation of Gaussian noise alone at -15 dBFS
     - 448 rows
     - 3
     - 0x0000007F (-1)
   * - zeros
     - both captures all zero
     - 448 rows
     - 2
     - 0x00000060 (-32)
   * - ill_conditioned
     - eight tones that repeat every 8 samples, -12 dBFS, D = 3.4, gain 0.9 at 0.4 rad, no noise
     - 16 rows, DELTA = 256, DIAG_THRESHOLD = 512
     - 4
     - 0x25F80063 (-29 + 0.1483)

The short case solves 16 rows for 16 coefficients, so several coefficients saturate at the limits of Q2.14, and the case covers that saturation.
In ill_conditioned every basis row repeats with a period of 8 samples, so at most 8 of the 16 columns are independent and a dependent column keeps about the initial diagonal.
The correlation profile repeats every 8 lags as well, and the peak search takes the lowest of the equal lags.

To regenerate the cases, run ``python3 model/cases.py`` from the repository root.
To confirm that the stored expectations match the current model, run ``python3 model/cases.py --check``.
The check reruns the bit-exact model on the stored captures and configuration, so it does not depend on numpy's random generator, which made the captures.

Accuracy
--------

The specification's accuracy target is a coefficient error of at most -40 dB, measured as the energy of the difference between the fixed-point coefficients and a double-precision least-squares solution of the same basis rows, relative to the energy of the double-precision solution.
``python3 model/accuracy.py`` measures it on the workload case.
It also applies both solutions as a predistorter to the noiseless model amplifier over the whole period, and gives the residual against the wanted signal after the best delay and complex gain, with and without the predistorter.
The results below were made by that command.

.. list-table::
   :header-rows: 1

   * - Figure (workload case)
     - Value
   * - Coefficient error, fixed point against double precision
     - -43.4 dB
   * - Basis condition number
     - 1,482
   * - Predistorter output NMSE on the rows, fixed point and double precision
     - -41.0 dB and -41.0 dB
   * - Predistorter output, fixed point against double precision
     - -85.6 dB
   * - Amplifier residual without and with the fixed-point predistorter
     - -30.6 dB and -45.5 dB (14.8 dB gained)
   * - Out-of-band power without and with the predistorter
     - -36.1 dB and -49.9 dB
   * - Delay, fixed point, double precision and model loop
     - 5.39267, 5.39274 and 5.37000 samples
   * - Gain, fixed point against double precision
     - -89.8 dB

The double-precision reference repeats the refit with the same lag range, parabolic fraction and cubic Lagrange interpolator.
The 0.023-sample difference from the loop's delay is the bias of the parabolic fraction, which the fixed-point and double-precision refits share.
The NMSE of -41.0 dB is set by the 40 dB SNR of the observation.

The script also solves 68 other draws of the workload's signal and noise (seeds 1 to 68), in about half a minute.
Their coefficient errors range from -52.1 dB to -28.9 dB (seed 26) with a median of -40.5 dB, and 32 of the 68 lie above -40 dB, so the command reports a failure.
Their basis condition numbers lie between 814 and 2,673.

``python3 model/accuracy_budget.py`` splits the coefficient error by stage on the workload case and seeds 1 to 8, in under half a minute with a process a draw.
It rebuilds the solver's fold with every width of ``model/solver.py`` as a parameter, checks that the nominal widths give the model's coefficients bit for bit on every draw, and makes one stage exact at a time by giving it so many more bits that its rounding no longer shows.
A stage alone is the error with every other stage exact; back-substitution is measured on the factor of the nominal fold, and the port as the Q2.14 rounding of the double-precision solution.
The errors of the stages are not independent and partly cancel, so they do not add exactly: making one stage exact can make a single draw worse by a few dB.
The table gives the worst draw, seed 6, and the median of the nine draws.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seed 6
     - Median
     - What sets it
   * - Total, as model/accuracy.py measures it
     - -37.0 dB
     - -40.4 dB
     -
   * - Basis terms in Q1.23
     - -53.8 dB
     - -55.4 dB
     - the rounding of the products; not part of the metric, which solves the same rows in double precision
   * - Fold, row operands alone
     - -67.0 dB
     - -67.0 dB
     - 16-bit multiplier operands rounded from the 24-bit row elements, each at its own norm
   * - Fold, factor operands alone
     - -34.8 dB
     - -43.1 dB
     - 16-bit high parts (floor) of the factor elements at the norm of the whole factor row, in s R, c R and the vectoring
   * - Fold, c and s alone
     - -48.5 dB
     - -56.5 dB
     - 16-bit rotation coefficients
   * - Fold, rotation norm alone
     - -52.4 dB
     - -55.7 dB
     - reciprocal square root from the seed table and one Newton step in Q2.14, after the floor alignment of r and x
   * - Fold, mantissas alone
     - -44.2 dB
     - -50.9 dB
     - 24-bit rounding of every combine result, with one exponent a factor row
   * - Fold, initial diagonal alone
     - -102.2 dB
     - -111.6 dB
     - DELTA = 16 as a ridge term
   * - Fold with exact factor operands, every other stage nominal
     - -45.5 dB
     - -49.0 dB
     - the other fold stages together
   * - Back-substitution
     - -73.5 dB
     - -72.8 dB
     - 16-bit high parts of the factor at the row's norm, and each Q2.14 coefficient fed to the rows above; the division is exact and rounded, with no reciprocal
   * - Coefficient port, Q2.14
     - -81.1 dB
     - -81.9 dB
     - the port's 16-bit format

The factor operands set the miss.
A factor row's norm is the least over its elements, so its largest element sets the high parts of all of them, and every rotated row takes s times these 16-bit high parts, whose low byte is dropped.
The rows of the linear terms hold the strongest columns, and their elements towards the higher-order terms lie far below the row's largest: on seed 6, factor row 0 holds five elements 38 to 44 dB below its diagonal, whose high parts keep 8 bits of magnitude against the diagonal's 15, and row 1 one element 62 dB below its largest, which keeps 4.
With the factor operands exact and every other stage as built, the worst draw reaches -45.5 dB and the median -49.0 dB.
Back-substitution and the coefficient port add below -70 dB and -80 dB, so the port's 16-bit format does not limit the figure.

``model/solver.py`` has a change that removes the miss, as the option ``factor_norm_mode="element"`` of ``solve`` and ``fold_row``.
The RTL does not have it, so the refit, the stored cases and model/accuracy.py keep the default, ``"row"``, which is the block as built.
With the change, each off-diagonal factor element gives its high and low parts, for s R and for c R, at its own norm rather than its row's, at the exponent E[k] less that norm.
An element's norm is never below its row's, so the bounds E' and F'j and the least combine shift of 7 still hold, and the diagonal, the vectoring and back-substitution keep the row's norm.
The nine draws then give -51.1, -46.9, -45.1, -52.0, -44.3, -55.2, -46.0, -52.1 and -47.5 dB (the workload case, then seeds 1 to 8), so every draw meets the target, the worst by 4.3 dB on seed 4, with a median of -47.5 dB.
The factor operands alone fall to -51.3 dB on their worst draw and -56.5 dB median, below the mantissas and c and s.
On seeds 9 to 68, which model/accuracy.py runs for the block as built only, the block misses on 28 (worst -28.9 dB) and the change on none (worst -41.3 dB, median -48.0 dB); the synthetic rows of model/solver_check.py stay between -57.6 and -63.2 dB.

The RTL change is not small.
In each rotation unit the factor word goes from the bank's read register through the shift by the row's norm straight into the operand registers of the s R products, and that path was the worst setup path of the second routed pass (+0.149 ns at the slow corner, context_1 to operand_b[37]).
The element's norm, a leading-sign count over the top 9 bits of I and Q and the lesser of the two, would sit in front of that shift.
It needs either one more register stage on the factor read, with the bank read issued a cycle earlier and the bank schedule's rule that unit u accesses only in cycles equal to u modulo 3 worked out again, or the norm of every factor element kept from the combine that writes it, 136 norms of 4 bits in 544 flops with a 136-way read multiplexer.
Either way each unit's factor-part fine shifts grow by the element's extra norm d of 0 to 7, carried to the align stage in a 3-bit pipeline: fine_shift(row_lead + d), or 1 + d, for a', and the held factor shift plus d, limited to 31, for R'.
