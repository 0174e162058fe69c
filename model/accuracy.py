#!/usr/bin/env python3
# Refit accuracy against double precision

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import align
from amplifier import fractional_delay, predistort
from cases import run_case, workload
from refit import Engine
from waveform import quantize, to_complex

COEFFICIENT_TARGET_DB = -40.0
OTHER_DRAWS = 68
ROW_SCALE = 2.0 ** 23
COEFFICIENT_SCALE = 2.0 ** 14


def db(numerator, denominator):
    return 10.0 * np.log10(numerator / denominator)


def energy(values):
    return float(np.sum(np.abs(values) ** 2))


def lagrange_point(samples, k, mu):
    before, here, after, later = samples[k - 1:k + 3]
    return (-mu * (mu - 1) * (mu - 2) / 6 * before
            + (mu + 1) * (mu - 1) * (mu - 2) / 2 * here
            - (mu + 1) * mu * (mu - 2) / 2 * after
            + (mu + 1) * mu * (mu - 1) / 6 * later)


def reference_refit(act, obs):
    """Correlation peak, parabolic fraction and least-squares gain in double precision."""
    x = to_complex(act)
    y = to_complex(obs)
    window = np.arange(align.CORRELATION_FIRST, align.CORRELATION_LAST + 1)
    lags = np.arange(align.LAG_MIN, align.LAG_MAX + 1)
    profile = np.array([np.sum(y[window + lag] * np.conj(x[window])) for lag in lags])
    power = np.abs(profile) ** 2
    index = int(np.argmax(power))
    left, centre, right = power[index - 1:index + 2]
    delay = lags[index] + 0.5 * (right - left) / (2 * centre - left - right)

    lag = int(np.floor(delay))
    mu = delay - lag
    first, last = align.aligned_range(lag)
    points = np.array([lagrange_point(y, n + lag, mu) for n in range(first, last + 1)])
    gain = np.vdot(points, x[first:last + 1]) / np.vdot(points, points)
    return delay, gain


def loop_gain(step):
    """Least-squares gain from the clean, exactly delayed observation to the actuator."""
    actuator = to_complex(quantize(step.actuator))
    clean = fractional_delay(step.loop.clean(actuator), -step.loop.delay)
    return np.vdot(clean, actuator) / np.vdot(clean, clean)


def gain_error(output, wanted):
    gain = np.vdot(output, wanted) / np.vdot(output, output)
    return gain * output - wanted, gain


def best_delay(output, wanted):
    """Delay within half a sample that leaves the least error after a complex gain (golden-section search)."""
    def cost(delay):
        return energy(gain_error(fractional_delay(output, delay), wanted)[0])

    low, high = -0.5, 0.5
    ratio = (np.sqrt(5.0) - 1.0) / 2.0
    for _ in range(40):
        left = high - ratio * (high - low)
        right = low + ratio * (high - low)
        if cost(left) < cost(right):
            high = right
        else:
            low = left
    return (low + high) / 2.0


def linearized_residual(step, coefficients):
    """Error of the noiseless loop output against the wanted signal after the best delay and complex gain, and its out-of-band share."""
    wanted = step.actuator
    drive = wanted if coefficients is None else predistort(wanted, coefficients)
    output = fractional_delay(step.loop.clean(to_complex(quantize(drive))), -step.loop.delay)
    output = fractional_delay(output, best_delay(output, wanted))
    error, gain = gain_error(output, wanted)

    # Out-of-band error beyond the occupied carriers
    spectrum = np.abs(np.fft.fft(gain * output)) ** 2
    occupied = np.abs(np.fft.fft(wanted)) ** 2 > 1e-12 * np.max(np.abs(np.fft.fft(wanted)) ** 2)
    return db(energy(error), energy(wanted)), db(np.sum(spectrum[~occupied]), np.sum(spectrum[occupied]))


def coefficient_error(engine):
    """Coefficient error against double precision and the basis condition number."""
    rows = np.array([[complex(*element) for element in row] for row in engine.trace["rows"]]) / ROW_SCALE
    double, *_ = np.linalg.lstsq(rows[:, :16], rows[:, 16], rcond=None)
    fixed = np.array([complex(*value) for value in engine.trace["solution"]["coefficients"]]) / COEFFICIENT_SCALE
    singular = np.linalg.svd(rows[:, :16], compute_uv=False)
    return db(energy(fixed - double), energy(double)), singular[0] / singular[-1]


def main():
    print("running the workload case through the bit-exact model", flush=True)
    step, engine, result = next(run_case("workload"))
    if result != 1:
        print(f"FAIL workload refit ended with result {result}")
        return 1

    rows = np.array([[complex(*element) for element in row] for row in engine.trace["rows"]]) / ROW_SCALE
    basis, desired = rows[:, :16], rows[:, 16]
    fixed = np.array([complex(*value) for value in engine.trace["solution"]["coefficients"]]) / COEFFICIENT_SCALE

    # Solve the same rows in double precision
    print("solving the same rows in double precision", flush=True)
    double, *_ = np.linalg.lstsq(basis, desired, rcond=None)
    singular = np.linalg.svd(basis, compute_uv=False)

    # Solve again with the solver's initial diagonal as a ridge term
    ridge = (step.config.delta / 2.0 ** 20) ** 2
    gram = basis.conj().T @ basis + ridge * np.eye(16)
    regularized = np.linalg.solve(gram, basis.conj().T @ desired)

    workload_error = db(energy(fixed - double), energy(double))
    fixed_nmse = db(energy(basis @ fixed - desired), energy(desired))
    double_nmse = db(energy(basis @ double - desired), energy(desired))
    output_difference = db(energy(basis @ (fixed - double)), energy(basis @ double))

    print()
    print(f"rows {len(rows)}, basis condition number {singular[0] / singular[-1]:.0f}")
    print(f"coefficient error, fixed against double      {workload_error:7.1f} dB (target {COEFFICIENT_TARGET_DB:.0f} dB)")
    print(f"largest coefficient error                    {np.max(np.abs(fixed - double)):.5f}")
    print(f"coefficient error, fixed against ridge solve {db(energy(fixed - regularized), energy(regularized)):7.1f} dB")
    print(f"coefficient error, ridge against double      {db(energy(regularized - double), energy(double)):7.1f} dB")
    print(f"predistorter output NMSE, fixed-point solve  {fixed_nmse:7.1f} dB")
    print(f"predistorter output NMSE, double solve       {double_nmse:7.1f} dB")
    print(f"predistorter output, fixed against double    {output_difference:7.1f} dB")

    # Linearize the model amplifier
    print()
    print("linearizing the noiseless model amplifier over one period", flush=True)
    plain, plain_band = linearized_residual(step, None)
    with_fixed, fixed_band = linearized_residual(step, fixed)
    with_double, double_band = linearized_residual(step, double)
    print(f"{'predistorter':20s} {'residual':>9s} {'out of band':>12s}")
    print(f"{'none':20s} {plain:6.1f} dB {plain_band:9.1f} dB")
    print(f"{'fixed-point solve':20s} {with_fixed:6.1f} dB {fixed_band:9.1f} dB")
    print(f"{'double solve':20s} {with_double:6.1f} dB {double_band:9.1f} dB")
    print(f"gain of the fit                              {plain - with_fixed:7.1f} dB")

    # Compare the alignment with double precision
    print()
    print("aligning in double precision", flush=True)
    delay, gain = reference_refit(step.act, step.obs)
    fixed_delay = engine.peak_lag + engine.peak_fraction / 65536.0
    fixed_gain = complex(*engine.gain) / 4096.0
    true_gain = loop_gain(step)
    print(f"{'quantity':10s} {'fixed point':>18s} {'double':>18s} {'model loop':>18s}")
    print(f"{'delay':10s} {fixed_delay:18.5f} {delay:18.5f} {step.loop.delay:18.5f}")
    print(f"{'gain':10s} {fixed_gain:18.5f} {gain:18.5f} {true_gain:18.5f}")
    print(f"delay difference, fixed against double   {abs(fixed_delay - delay):.6f} samples")
    print(f"gain difference, fixed against double    {db(abs(fixed_gain - gain) ** 2, abs(gain) ** 2):6.1f} dB")

    # Repeat the solve on other draws of the workload signal and noise
    print()
    print("solving other draws of the workload signal and noise", flush=True)
    spread = []
    for seed in range(1, OTHER_DRAWS + 1):
        engine = Engine()
        other = next(workload(engine, seed))
        engine.refit(other.act, other.obs, other.config)
        error, condition = coefficient_error(engine)
        spread.append(error)
        print(f"seed {seed}: coefficient error {error:6.1f} dB, condition number {condition:5.0f}", flush=True)

    above = [error for error in spread if error > COEFFICIENT_TARGET_DB]
    print(f"worst {max(spread):.1f} dB, best {min(spread):.1f} dB, {len(above)} of {len(spread)} above the target")

    # Judge the workload case and every other draw
    print()
    verdict = 0
    if workload_error > COEFFICIENT_TARGET_DB:
        print(f"FAIL workload case coefficient error {workload_error:.1f} dB is above {COEFFICIENT_TARGET_DB:.0f} dB")
        verdict = 1
    else:
        print(f"PASS workload case coefficient error {workload_error:.1f} dB")
    if above:
        print(f"FAIL {len(above)} of {len(spread)} other draws above {COEFFICIENT_TARGET_DB:.0f} dB, worst {max(spread):.1f} dB")
        verdict = 1
    else:
        print(f"PASS every other draw, worst {max(spread):.1f} dB")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
