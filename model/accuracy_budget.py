#!/usr/bin/env python3
# Coefficient error budget of the fixed-point solve, stage by stage

"""Split the coefficient error of model/accuracy.py by the stage that makes it.

The solver's fold is rebuilt here with every width of solver.py as a
parameter. With the nominal widths it gives the coefficients of solver.py bit
for bit (checked on every draw), and a stage is made exact by giving it so
many more bits that its rounding no longer shows. Each stage is measured two
ways on every draw: alone (every other stage exact, so the error is this
stage's own) and left out (every other stage nominal, so the error is what
remains without it). Back-substitution and the port are measured on the
factor of the nominal fold, in double precision. The script also gives the
figures of the proposed change, off-diagonal factor operands at the element's
own norm (solver.solve with factor_norm_mode "element"), which the RTL does not
have. The metric and the draws are
those of model/accuracy.py: the energy of the coefficient difference against
a double-precision least-squares solve of the same rows, relative to that
solution's energy, on the workload case and on seeds 1 to 8.
"""

import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import refit
import solver
from cases import run_case, workload
from refit import Engine

TARGET_DB = -40.0
ROW_SCALE = 2.0 ** 23
COEFFICIENT_SCALE = 2.0 ** 14
SEEDS = [None] + list(range(1, 9))


@dataclass(frozen=True)
class Widths:
    """Widths of the fold. The defaults are the block's (doc/plan/qr_solver.rst)."""
    mantissa: int = 24          # factor and row element mantissas, the output of combine
    row_operand: int = 16       # multiplier operand taken from a row element (op)
    factor_operand: int = 16    # high part of a factor element or diagonal (split)
    rotation: int = 16          # c and s
    root: str = "table"         # "table": seed and one Newton step to Q2.14; "exact": correctly rounded
    align_guard: int = 0        # extra bits of the aligned operands in the vectoring's power
    factor_norm: str = "row"    # off-diagonal factor operands at the row's norm, or see FACTOR_NORMS
    factor_round: str = "floor" # off-diagonal high parts: "floor", "nearest", or "midpoint" in s R only

    @property
    def norm_limit(self):
        return self.mantissa - 16


# Norm of an off-diagonal factor operand, by factor_norm: "row", the row's; "element", the element's own;
# "order", the least in the row over its term order's columns (ORDER_GROUPS); "higher", that for the cubic and
# quintic columns and the row's for the rest; "nonlinear", the least over the row's columns 3 to 15 for those and
# the row's for the rest; "even" and "quarter", the element's own with its excess over the row's taken down to a
# multiple of 2 or 4
FACTOR_NORMS = ("row", "element", "order", "higher", "nonlinear", "even", "quarter")
ORDER_GROUPS = ((0, 1, 2, 16), (3, 4, 5, 9, 10, 11, 13, 14), (6, 7, 8, 12, 15))
ORDER_OF = {column: group for group, columns in enumerate(ORDER_GROUPS) for column in columns}

NOMINAL = Widths()
PROPOSED = Widths(factor_norm="element")
EXACT = Widths(mantissa=64, row_operand=64, factor_operand=64, rotation=48, root="exact", align_guard=32)


def _shift_down(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def _sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


class Fold:
    """solver.fold_row with the widths as parameters."""

    def __init__(self, widths, delta):
        self.w = widths
        diag = (delta & 0xFFFF) << (7 + widths.mantissa - 24)
        self.diag = [diag] * solver.TERMS
        self.exponent = [solver.INITIAL_EXPONENT] * solver.TERMS
        self.norm = [self.element_norm(diag, 0)] * solver.TERMS
        self.element = [[(0, 0)] * solver.COLUMNS for _ in range(solver.TERMS)]

    def sign_bits(self, value):
        magnitude = value if value >= 0 else ~value
        return min(self.w.norm_limit, self.w.mantissa - 1 - magnitude.bit_length())

    def element_norm(self, part_i, part_q):
        return min(self.sign_bits(part_i), self.sign_bits(part_q))

    def operand(self, mantissa, norm):
        drop = self.w.mantissa - self.w.row_operand
        if drop <= 0:
            return (mantissa << norm) << -drop
        return _sat(((mantissa << norm) + (1 << (drop - 1))) >> drop, self.w.row_operand)

    def split(self, mantissa, norm):
        drop = self.w.mantissa - self.w.factor_operand
        shifted = mantissa << norm
        if drop <= 0:
            return shifted << -drop, 0
        return shifted >> drop, shifted & ((1 << drop) - 1)

    def split_part(self, mantissa, norm):
        """High and low parts of an off-diagonal factor element, rounded as factor_round says."""
        high, low = self.split(mantissa, norm)
        drop = self.w.mantissa - self.w.factor_operand
        if self.w.factor_round != "nearest" or drop <= 0:
            return high, low
        if low >= 1 << (drop - 1) and high < (1 << (self.w.factor_operand - 1)) - 1:
            return high + 1, low - (1 << drop)
        return high, low

    def part_norm(self, norms, k, j, factor_norm):
        """Norm at which off-diagonal element (k, j) gives its operands, from the row's norms before the fold."""
        mode = self.w.factor_norm
        if mode == "row":
            return factor_norm
        if mode in ("order", "higher", "nonlinear"):
            group = ORDER_OF[j]
            if mode != "order" and group == 0:
                return factor_norm
            if mode == "nonlinear":
                columns = [column for column in range(k + 1, solver.COLUMNS) if ORDER_OF[column] != 0]
            else:
                columns = [column for column in ORDER_GROUPS[group] if column > k]
            return min(norms[column] for column in columns)
        own = norms[j]
        if mode == "even":
            return factor_norm + ((own - factor_norm) & ~1)
        if mode == "quarter":
            return factor_norm + ((own - factor_norm) & ~3)
        return own

    def combine(self, p, p_exponent, p_fraction, q, q_exponent, q_fraction, exponent):
        """Align two product sums, value v * 2^(exponent - fraction), to a mantissa at exponent."""
        base = exponent - self.w.mantissa
        total = _shift_down(p, base - p_exponent + p_fraction) + _shift_down(q, base - q_exponent + q_fraction)
        return _sat((total + 1) >> 1, self.w.mantissa)

    def root(self, normalized, bits):
        """1/sqrt(normalized / 2^bits) and its fraction bits."""
        if self.w.root == "table":
            # Only the leading 15 bits of the power reach the table and the Newton step
            seed, cube = solver.SEED_TABLE[normalized >> (bits - solver.SEED_INDEX_BITS)]
            power_operand = normalized >> (bits - 15)
            return _sat((3 * seed * 8192 - power_operand * cube + 8192) >> 14, 16), 14
        fraction = 60
        return math.isqrt((1 << (2 * fraction + bits)) // normalized), fraction

    def vectoring(self, diag_high, diag_exponent, x, element_exponent):
        """c, s_i, s_q, S, with c = c / 2^(rotation - 1) and s = s * 2^(S - rotation + 1)."""
        w = self.w
        width = max(w.factor_operand, w.row_operand) + w.align_guard
        r = diag_high << (width - w.factor_operand)
        x_i = x[0] << (width - w.row_operand)
        x_q = x[1] << (width - w.row_operand)
        common = max(diag_exponent, element_exponent)
        limit = width - 1
        rv = r >> min(common - diag_exponent, limit)
        xv_i = x_i >> min(common - element_exponent, limit)
        xv_q = x_q >> min(common - element_exponent, limit)
        power = rv * rv + xv_i * xv_i + xv_q * xv_q
        top = (1 << (w.rotation - 1)) - 1
        if power == 0:
            return top, 0, 0, 0
        half_shift = (2 * width - power.bit_length()) // 2
        normalized = power << (2 * half_shift)
        y, fraction = self.root(normalized, 2 * width)

        base = width + fraction - w.rotation + 1
        c_shift = base - half_shift + common - diag_exponent
        c_rounding = (1 << (c_shift - 1)) if c_shift > 0 else 0
        c = max(0, min(top, _shift_down(r * y + c_rounding, c_shift)))
        s_rounding = (1 << (base - 1)) if base > 0 else 0
        s_i = _shift_down(x_i * y + s_rounding, base)
        s_q = _shift_down(x_q * y + s_rounding, base)
        return c, s_i, s_q, half_shift + element_exponent - common

    def fold_row(self, row):
        w = self.w
        terms, columns = solver.TERMS, solver.COLUMNS
        mantissa = [(i << (w.mantissa - 24), q << (w.mantissa - 24)) for i, q in row]
        exponent = [0] * columns
        norm = [self.element_norm(*element) for element in mantissa]
        # Fractions of the products: c or s times a row operand or a factor high part
        row_fraction = (w.rotation - 1) + (w.row_operand - 1)
        high_fraction = (w.rotation - 1) + (w.factor_operand - 1)
        factor_fraction = max(high_fraction, w.mantissa - 1)
        high_up = factor_fraction - high_fraction
        low_up = factor_fraction - (w.mantissa - 1)

        for k in range(terms):
            factor_exponent = self.exponent[k] - self.norm[k]
            factor_norm = self.norm[k]
            diag_high, diag_low = self.split(self.diag[k], factor_norm)
            element_exponent = exponent[k] - norm[k]
            x_i = self.operand(mantissa[k][0], norm[k])
            x_q = self.operand(mantissa[k][1], norm[k])
            c, s_i, s_q, s_exponent = self.vectoring(diag_high, factor_exponent, (x_i, x_q), element_exponent)

            largest = max(exponent[j] - norm[j] for j in range(k, columns))
            new_exponent = max(factor_exponent, largest + s_exponent + 1) + 1

            diag = self.combine((c * diag_high << high_up) + (diag_low << low_up), factor_exponent, factor_fraction,
                                s_i * x_i + s_q * x_q, element_exponent + s_exponent, row_fraction, new_exponent)
            new_norm = self.element_norm(diag, 0)
            norms = [self.element_norm(*element) for element in self.element[k]]

            for j in range(k + 1, columns):
                part_i, part_q = self.element[k][j]
                part_norm = self.part_norm(norms, k, j, factor_norm)
                part_exponent = self.exponent[k] - part_norm
                high_i, low_i = self.split_part(part_i, part_norm)
                high_q, low_q = self.split_part(part_q, part_norm)
                a_i = self.operand(mantissa[j][0], norm[j])
                a_q = self.operand(mantissa[j][1], norm[j])
                row_exponent = exponent[j] - norm[j]

                updated_i = self.combine((c * high_i << high_up) + (low_i << low_up), part_exponent, factor_fraction,
                                         s_i * a_i + s_q * a_q, row_exponent + s_exponent, row_fraction, new_exponent)
                updated_q = self.combine((c * high_q << high_up) + (low_q << low_up), part_exponent, factor_fraction,
                                         s_i * a_q - s_q * a_i, row_exponent + s_exponent, row_fraction, new_exponent)
                self.element[k][j] = (updated_i, updated_q)
                new_norm = min(new_norm, self.element_norm(updated_i, updated_q))

                row_result = max(row_exponent, factor_exponent + s_exponent + 1) + 1
                rotate_exponent = part_exponent + s_exponent
                if w.factor_round == "midpoint":
                    # Half an LSB above the floor, one more fraction bit
                    rotated_i = self.combine(s_q * (2 * high_q + 1) - s_i * (2 * high_i + 1), rotate_exponent,
                                             high_fraction + 1, c * a_i, row_exponent, row_fraction, row_result)
                    rotated_q = self.combine(-(s_i * (2 * high_q + 1) + s_q * (2 * high_i + 1)), rotate_exponent,
                                             high_fraction + 1, c * a_q, row_exponent, row_fraction, row_result)
                else:
                    rotated_i = self.combine(s_q * high_q - s_i * high_i, rotate_exponent, high_fraction,
                                             c * a_i, row_exponent, row_fraction, row_result)
                    rotated_q = self.combine(-(s_i * high_q + s_q * high_i), rotate_exponent, high_fraction,
                                             c * a_q, row_exponent, row_fraction, row_result)
                mantissa[j] = (rotated_i, rotated_q)
                exponent[j] = row_result
                norm[j] = self.element_norm(rotated_i, rotated_q)

            self.diag[k] = diag
            self.exponent[k] = new_exponent
            self.norm[k] = new_norm

    def matrix(self):
        """The factor in double precision, 16 rows of 17 columns."""
        scale = [2.0 ** (e - self.w.mantissa + 1) for e in self.exponent]
        factor = np.zeros((solver.TERMS, solver.COLUMNS), dtype=complex)
        for k in range(solver.TERMS):
            factor[k, k] = self.diag[k] * scale[k]
            for j in range(k + 1, solver.COLUMNS):
                factor[k, j] = complex(*self.element[k][j]) * scale[k]
        return factor

    def solver_factor(self):
        """The factor as a solver.Factor, for the block's back-substitution (nominal mantissa only)."""
        assert self.w.mantissa == 24
        factor = solver.Factor(0)
        factor.diag, factor.exponent, factor.norm = list(self.diag), list(self.exponent), list(self.norm)
        factor.element = [list(row) for row in self.element]
        return factor


def fold(rows, widths, delta):
    state = Fold(widths, delta)
    for row in rows:
        state.fold_row(row)
    return state


# Back-substitution variants on one factor, in double precision
def back_exact(factor):
    return np.linalg.solve(np.triu(factor[:, :16]), factor[:, 16])


def round_q14(values):
    """Round half away from zero to Q2.14 and limit, as divide_rounded does."""
    scaled = np.asarray(values) * COEFFICIENT_SCALE

    def part(x):
        return np.clip(np.sign(x) * np.floor(np.abs(x) + 0.5), -32768, 32767)
    return (part(scaled.real) + 1j * part(scaled.imag)) / COEFFICIENT_SCALE


def back_rounded_terms(factor):
    """Each coefficient rounded to Q2.14 before the rows above use it, otherwise exact."""
    w = np.zeros(16, dtype=complex)
    for k in reversed(range(16)):
        w[k] = round_q14((factor[k, 16] - factor[k, k + 1:16] @ w[k + 1:]) / factor[k, k])
    return w


def high_parts(state):
    """The factor as back-substitution reads it: 16-bit high parts at the row's norm, in double precision."""
    factor = np.zeros((16, 17), dtype=complex)
    for k in range(16):
        n = state.norm[k]
        scale = 2.0 ** (state.exponent[k] - n - 15)
        factor[k, k] = state.split(state.diag[k], n)[0] * scale
        for j in range(k + 1, 17):
            part_i, part_q = state.element[k][j]
            factor[k, j] = complex(state.split(part_i, n)[0], state.split(part_q, n)[0]) * scale
    return factor


# Stages of the fold, with the widths that make each one exact and what sets its error
FOLD_STAGES = [
    ("row operands", dict(row_operand=64),
     "16-bit multiplier operands rounded from the 24-bit row elements"),
    ("factor operands", dict(factor_operand=64),
     "16-bit high parts (floor) of the factor at its row's norm, in c R, s R and the vectoring"),
    ("c and s", dict(rotation=48),
     "16-bit rotation coefficients"),
    ("rotation norm", dict(root="exact", align_guard=32),
     "seed table and one Newton step to Q2.14, after the floor alignment of r and x"),
    ("mantissas", dict(mantissa=64),
     "24-bit rounding of every combine result, one exponent a factor row"),
]


def db(numerator, denominator):
    return 10.0 * np.log10(numerator / denominator)


def error_db(values, reference):
    return db(np.sum(np.abs(values - reference) ** 2), np.sum(np.abs(reference) ** 2))


def draw(seed):
    """The engine and step of the workload case (seed None) or of another draw, after the refit."""
    if seed is None:
        step, engine, result = next(run_case("workload"))
    else:
        engine = Engine()
        step = next(workload(engine, seed))
        engine.refit(step.act, step.obs, step.config)
    return engine, step


def exact_terms(engine, count):
    """The basis rows in double precision, from the same aligned and actuator samples."""
    first = engine.aligned_first + refit.BASIS_HISTORY
    aligned = np.array([complex(*sample) if sample is not None else 0j for sample in engine.aligned]) / 32768.0
    matrix = []
    for n in range(first, first + count):
        z = [aligned[(n - m) & 511] for m in range(4)]
        p = [abs(value) ** 2 for value in z]
        matrix.append([z[0], z[1], z[2], z[0] * p[0], z[1] * p[1], z[2] * p[2],
                       z[0] * p[0] ** 2, z[1] * p[1] ** 2, z[2] * p[2] ** 2,
                       z[0] * p[1], z[1] * p[2], z[2] * p[3], z[0] * p[1] ** 2,
                       z[1] * p[0], z[2] * p[1], z[1] * p[0] ** 2])
    return np.array(matrix)


def measure(seed):
    engine, step = draw(seed)
    rows = engine.trace["rows"]
    config = step.config
    matrix = np.array([[complex(*element) for element in row] for row in rows]) / ROW_SCALE
    double, *_ = np.linalg.lstsq(matrix[:, :16], matrix[:, 16], rcond=None)
    singular = np.linalg.svd(matrix[:, :16], compute_uv=False)
    result = dict(seed=seed, condition=singular[0] / singular[-1])

    # The nominal fold and the block's back-substitution, checked against solver.py
    nominal = fold(rows, NOMINAL, config.delta)
    coefficients = solver.back_substitute(nominal.solver_factor(), config.diag_threshold)
    fixed = np.array([complex(*value) for value in coefficients]) / COEFFICIENT_SCALE
    result["bit_exact"] = coefficients == engine.trace["solution"]["coefficients"]
    result["total"] = error_db(fixed, double)

    # Basis terms: not in the metric, which solves the same Q1.23 rows
    unquantized, *_ = np.linalg.lstsq(exact_terms(engine, config.rows), matrix[:, 16], rcond=None)
    result["basis"] = error_db(double, unquantized)

    # The fold, then back-substitution and the port on the nominal factor
    factor = nominal.matrix()
    exact = back_exact(factor)
    result["fold"] = error_db(exact, double)
    for name, widths, _ in FOLD_STAGES:
        alone = replace(EXACT, **{key: getattr(NOMINAL, key) for key in widths})
        result[name + " alone"] = error_db(back_exact(fold(rows, alone, config.delta).matrix()), double)
        without = replace(NOMINAL, **widths)
        result[name + " out"] = error_db(back_exact(fold(rows, without, config.delta).matrix()), double)
    result["ridge"] = error_db(back_exact(fold(rows, EXACT, config.delta).matrix()), double)
    result["back"] = error_db(fixed, exact)
    result["back_operands"] = error_db(back_exact(high_parts(nominal)), exact)
    result["back_terms"] = error_db(back_rounded_terms(factor), exact)
    result["port"] = error_db(round_q14(double), double)

    # The proposed change: off-diagonal factor operands at the element's own norm (solver.py, factor_norm_mode)
    proposed = solver.solve(rows, config.delta, config.diag_threshold, "element")["coefficients"]
    changed = fold(rows, PROPOSED, config.delta)
    result["bit_exact"] &= solver.back_substitute(changed.solver_factor(), config.diag_threshold) == proposed
    result["proposed"] = error_db(np.array([complex(*value) for value in proposed]) / COEFFICIENT_SCALE, double)
    result["proposed fold"] = error_db(back_exact(changed.matrix()), double)
    alone = replace(EXACT, factor_operand=NOMINAL.factor_operand, factor_norm="element")
    result["proposed factor alone"] = error_db(back_exact(fold(rows, alone, config.delta).matrix()), double)
    result["proposed back"] = error_db(np.array([complex(*value) for value in proposed]) / COEFFICIENT_SCALE,
                                       back_exact(changed.matrix()))
    return result


def label(seed):
    return "workload" if seed is None else f"seed {seed}"


def main():
    with ProcessPoolExecutor(max_workers=min(len(SEEDS), os.cpu_count() or 1)) as pool:
        results = list(pool.map(measure, SEEDS))

    wrong = [label(result["seed"]) for result in results if not result["bit_exact"]]
    if wrong:
        print(f"FAIL the parametrized fold differs from solver.py on {', '.join(wrong)}")
        return 1

    table = [("total, as model/accuracy.py measures it", "total"),
             ("basis terms, Q1.23 (not in the metric)", "basis"),
             ("fold, with exact back-substitution", "fold")]
    table += [(f"  {name} alone", name + " alone") for name, _, _ in FOLD_STAGES]
    table += [("  initial diagonal (DELTA) alone", "ridge")]
    table += [(f"  fold without {name}", name + " out") for name, _, _ in FOLD_STAGES]
    table += [("back-substitution, on the fold's factor", "back"),
              ("  16-bit high parts alone", "back_operands"),
              ("  Q2.14 coefficients fed back alone", "back_terms"),
              ("port, Q2.14 of the double solution", "port"),
              ("proposed: factor operands at their own norm", "proposed"),
              ("  fold, with exact back-substitution", "proposed fold"),
              ("  factor operands alone", "proposed factor alone"),
              ("  back-substitution, on the fold's factor", "proposed back")]

    print("Coefficient error against a double-precision solve of the same rows, dB")
    print("(alone: every other stage exact; without: that stage exact, every other nominal)")
    print()
    print(f"{'stage':42s}" + "".join(f"{label(result['seed']):>9s}" for result in results) + f"{'median':>9s}")
    print(f"{'basis condition number':42s}" + "".join(f"{result['condition']:9.0f}" for result in results))
    for text, key in table:
        values = [result[key] for result in results]
        print(f"{text:42s}" + "".join(f"{value:9.1f}" for value in values) + f"{np.median(values):9.1f}")

    print()
    for name, _, cause in FOLD_STAGES:
        print(f"{name:16s} {cause}")
    worst = max(results, key=lambda result: result["total"])
    above = sum(result["total"] > TARGET_DB for result in results)
    print()
    print(f"as built, worst draw {label(worst['seed'])}: total {worst['total']:.1f} dB, "
          f"{above} of {len(results)} draws above {TARGET_DB:.0f} dB")
    worst = max(results, key=lambda result: result["proposed"])
    above = sum(result["proposed"] > TARGET_DB for result in results)
    print(f"proposed, worst draw {label(worst['seed'])}: total {worst['proposed']:.1f} dB, "
          f"{above} of {len(results)} draws above {TARGET_DB:.0f} dB")
    print("the parametrized fold and the block's back-substitution match solver.py bit for bit on every draw, "
          "as built and proposed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
