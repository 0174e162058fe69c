#!/usr/bin/env python3
# Coefficient error of the candidate accuracy fixes

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver
from accuracy_budget import COEFFICIENT_SCALE, NOMINAL, ROW_SCALE, SEEDS, TARGET_DB, draw, error_db, fold, label

WORKERS = 4

CANDIDATES = [
    ("as built", NOMINAL),
    ("element norms", replace(NOMINAL, factor_norm="element")),
    ("element norms, even excess", replace(NOMINAL, factor_norm="even")),
    ("term order norms", replace(NOMINAL, factor_norm="order")),
    ("term order norms, rounded", replace(NOMINAL, factor_norm="order", factor_round="nearest")),
    ("higher order norms", replace(NOMINAL, factor_norm="higher")),
    ("nonlinear norm", replace(NOMINAL, factor_norm="nonlinear")),
    ("element norms, excess by 4", replace(NOMINAL, factor_norm="quarter")),
    ("rounded high parts", replace(NOMINAL, factor_round="nearest")),
    ("midpoint high parts in s R", replace(NOMINAL, factor_round="midpoint")),
    ("17-bit high parts", replace(NOMINAL, factor_operand=17)),
    ("18-bit high parts", replace(NOMINAL, factor_operand=18)),
    ("20-bit high parts", replace(NOMINAL, factor_operand=20)),
    ("exact reciprocal square root", replace(NOMINAL, root="exact", align_guard=32)),
]


def measure(seed):
    engine, step = draw(seed)
    rows = engine.trace["rows"]
    config = step.config
    matrix = np.array([[complex(*element) for element in row] for row in rows]) / ROW_SCALE
    double, *_ = np.linalg.lstsq(matrix[:, :16], matrix[:, 16], rcond=None)

    errors = []
    matches = []
    for name, widths in CANDIDATES:
        coefficients = solver.back_substitute(fold(rows, widths, config.delta).solver_factor(), config.diag_threshold)
        if coefficients is None:
            errors.append(float("nan"))
        else:
            errors.append(error_db(np.array([complex(*value) for value in coefficients]) / COEFFICIENT_SCALE, double))

        # Hold the two modes that solver.py has to it bit for bit
        if widths == NOMINAL:
            matches.append(coefficients == engine.trace["solution"]["coefficients"])
        elif widths == replace(NOMINAL, factor_norm="element"):
            matches.append(coefficients == solver.solve(rows, config.delta, config.diag_threshold, "element")["coefficients"])
    return seed, errors, all(matches)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="further draws to fold in place of the nine of model/accuracy.py")
    arguments = parser.parse_args()
    seeds = list(range(arguments.seeds[0], arguments.seeds[1] + 1)) if arguments.seeds else SEEDS

    print(f"folding {len(CANDIDATES)} candidates on {len(seeds)} draws, {WORKERS} workers", flush=True)
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        results = list(pool.map(measure, seeds))

    wrong = [label(seed) for seed, _, match in results if not match]
    if wrong:
        print(f"FAIL the parametrized fold differs from solver.py on {', '.join(wrong)}")
        return 1

    print()
    print("Coefficient error against a double-precision solve of the same rows, dB")
    shown = results if len(results) <= 9 else []
    print(f"{'candidate':32s}" + "".join(f"{label(seed):>9s}" for seed, _, _ in shown)
          + f"{'worst':>8s}{'mean':>8s}{'median':>8s}{'above':>7s}")
    failed = 0
    for index, (name, _) in enumerate(CANDIDATES):
        values = np.array([errors[index] for _, errors, _ in results])
        if np.any(np.isnan(values)):
            print(f"FAIL {name}: back-substitution found the factor ill-conditioned on some draw")
            failed = 1
            continue
        above = int(np.sum(values > TARGET_DB))
        print(f"{name:32s}" + "".join(f"{value:9.1f}" for value in values[:len(shown)])
              + f"{values.max():8.1f}{values.mean():8.1f}{np.median(values):8.1f}{above:7d}")
    print()
    print(f"mean and median are those of the {len(results)} dB figures; above counts draws over {TARGET_DB:.0f} dB")
    print("as built and element norms match solver.py bit for bit on every draw")
    return failed


if __name__ == "__main__":
    sys.exit(main())
