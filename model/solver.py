"""QR solver model"""

import math

TERMS = 16
COLUMNS = 17
NORM_LIMIT = 8
INITIAL_EXPONENT = -4
EXPONENT_MIN = -128
EXPONENT_MAX = 127
SEED_INDEX_BITS = 8


def _clamp(value, low, high):
    return max(low, min(high, value))


def _sat(value, bits):
    return _clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _redundant_sign_bits(value):
    # Left shifts that keep a 24-bit value inside 24 bits, up to the limit
    magnitude = value if value >= 0 else ~value
    return min(NORM_LIMIT, 23 - magnitude.bit_length())


def element_norm(part_i, part_q):
    return min(_redundant_sign_bits(part_i), _redundant_sign_bits(part_q))


def operand(mantissa, norm):
    """16 leading bits of a row element shifted left by norm, rounded."""
    return _sat(((mantissa << norm) + 128) >> 8, 16)


def split(mantissa, norm):
    """High 16 bits (floor) and low 8 bits of a factor mantissa shifted left by norm."""
    shifted = mantissa << norm
    return shifted >> 8, shifted & 0xFF


def _seed_table():
    table = {}
    low = 1 << (SEED_INDEX_BITS - 2)
    high = 1 << SEED_INDEX_BITS
    for index in range(low, high):
        middle = (index + 0.5) / high
        seed = round(16384.0 / math.sqrt(middle))
        cube = round(4096.0 * (seed / 16384.0) ** 3)
        table[index] = (seed, cube)
    return table


SEED_TABLE = _seed_table()


def vectoring(diag_high, diag_exponent, element_operand, element_exponent):
    """Rotation coefficients of one vectoring step.

    Returns (c, s_i, s_q, s exponent). c is Q1.15, and s is
    s_m * 2^(s exponent - 15).
    """
    common = max(diag_exponent, element_exponent)
    r = diag_high >> min(common - diag_exponent, 15)
    x_i = element_operand[0] >> min(common - element_exponent, 15)
    x_q = element_operand[1] >> min(common - element_exponent, 15)

    power = r * r + x_i * x_i + x_q * x_q
    if power == 0:
        return 32767, 0, 0, 0

    # Normalize by an even shift into [2^30, 2^32)
    half_shift = (32 - power.bit_length()) // 2
    normalized = power << (2 * half_shift)

    # Reciprocal square root: seed table and one Newton step
    seed, cube = SEED_TABLE[normalized >> (32 - SEED_INDEX_BITS)]
    power_operand = normalized >> 17
    newton = _sat((3 * seed * 8192 - power_operand * cube + 8192) >> 14, 16)

    c_shift = 15 - half_shift + common - diag_exponent
    c_rounding = (1 << (c_shift - 1)) if c_shift > 0 else 0
    c = _clamp((diag_high * newton + c_rounding) >> c_shift, 0, 32767)
    s_i = (element_operand[0] * newton + 16384) >> 15
    s_q = (element_operand[1] * newton + 16384) >> 15
    s_exponent = half_shift + element_exponent - common
    return c, s_i, s_q, s_exponent


def combine(factor_product, factor_exponent, row_product, row_exponent, result_exponent):
    """Align two product sums to a result exponent and round to 24 bits."""
    factor_shift = result_exponent - factor_exponent + 6
    row_shift = result_exponent - row_exponent + 6
    assert factor_shift >= 7 and row_shift >= 7
    total = (factor_product >> factor_shift) + (row_product >> row_shift)
    return _sat((total + 1) >> 1, 24)


class Factor:
    """Augmented triangular factor: diagonal, row exponents, row norms, elements."""

    def __init__(self, delta):
        diag = (delta & 0xFFFF) << 7
        self.diag = [diag] * TERMS
        self.exponent = [INITIAL_EXPONENT] * TERMS
        self.norm = [element_norm(diag, 0)] * TERMS
        self.element = [[(0, 0)] * COLUMNS for _ in range(TERMS)]


# Norm at which an off-diagonal factor element gives its operands: "row", the factor row's norm, as the RTL
# does; or "element", the element's own norm, a change that the RTL does not have (specification, Reference
# model, Accuracy).
FACTOR_NORMS = ("row", "element")


def fold_row(factor, row, factor_norm_mode="row"):
    """Fold one basis row (17 complex Q1.23 elements) into the factor."""
    assert factor_norm_mode in FACTOR_NORMS
    mantissa = [(element[0], element[1]) for element in row]
    exponent = [0] * COLUMNS
    norm = [element_norm(*element) for element in mantissa]

    for k in range(TERMS):
        factor_exponent = factor.exponent[k] - factor.norm[k]
        factor_norm = factor.norm[k]
        diag_high, diag_low = split(factor.diag[k], factor_norm)
        element_exponent = exponent[k] - norm[k]
        x_i = operand(mantissa[k][0], norm[k])
        x_q = operand(mantissa[k][1], norm[k])
        c, s_i, s_q, s_exponent = vectoring(diag_high, factor_exponent, (x_i, x_q), element_exponent)

        largest = max(exponent[j] - norm[j] for j in range(k, COLUMNS))
        new_exponent = max(factor_exponent, largest + s_exponent + 1) + 1
        assert EXPONENT_MIN <= new_exponent <= EXPONENT_MAX

        # Diagonal: c r + Re(conj(s) x)
        diag = combine(c * diag_high + (diag_low << 7), factor_exponent,
                       s_i * x_i + s_q * x_q, element_exponent + s_exponent, new_exponent)
        new_norm = element_norm(diag, 0)

        for j in range(k + 1, COLUMNS):
            part_i, part_q = factor.element[k][j]
            # The element's own norm is never below the row's, so the row's bounds still hold
            part_norm = element_norm(part_i, part_q) if factor_norm_mode == "element" else factor_norm
            part_exponent = factor.exponent[k] - part_norm
            high_i, low_i = split(part_i, part_norm)
            high_q, low_q = split(part_q, part_norm)
            a_i = operand(mantissa[j][0], norm[j])
            a_q = operand(mantissa[j][1], norm[j])
            row_exponent = exponent[j] - norm[j]

            # Factor element: c R + conj(s) a
            updated_i = combine(c * high_i + (low_i << 7), part_exponent,
                                s_i * a_i + s_q * a_q, row_exponent + s_exponent, new_exponent)
            updated_q = combine(c * high_q + (low_q << 7), part_exponent,
                                s_i * a_q - s_q * a_i, row_exponent + s_exponent, new_exponent)
            factor.element[k][j] = (updated_i, updated_q)
            new_norm = min(new_norm, element_norm(updated_i, updated_q))

            # Row element: c a - s R
            row_result = max(row_exponent, factor_exponent + s_exponent + 1) + 1
            assert EXPONENT_MIN <= row_result <= EXPONENT_MAX
            rotated_i = combine(s_q * high_q - s_i * high_i, part_exponent + s_exponent,
                                c * a_i, row_exponent, row_result)
            rotated_q = combine(-(s_i * high_q + s_q * high_i), part_exponent + s_exponent,
                                c * a_q, row_exponent, row_result)
            mantissa[j] = (rotated_i, rotated_q)
            exponent[j] = row_result
            norm[j] = element_norm(rotated_i, rotated_q)

        factor.diag[k] = diag
        factor.exponent[k] = new_exponent
        factor.norm[k] = new_norm


def diagonal_below(diag, exponent, threshold):
    """True when diag * 2^(exponent - 23) is below threshold * 2^-20."""
    shift = exponent - 3
    if shift >= 0:
        return (diag << shift) < threshold
    return diag < (threshold << -shift)


def divide_rounded(numerator, divisor):
    """Quotient rounded half away from zero, saturated to 16 bits."""
    magnitude = (2 * abs(numerator) + divisor) // (2 * divisor)
    if numerator < 0:
        return max(-magnitude, -32768)
    return min(magnitude, 32767)


def back_substitute(factor, diag_threshold):
    for k in range(TERMS):
        if diagonal_below(factor.diag[k], factor.exponent[k], diag_threshold & 0xFFFF):
            return None
        if split(factor.diag[k], factor.norm[k])[0] <= 0:
            return None

    coefficients = [(0, 0)] * TERMS
    for k in reversed(range(TERMS)):
        norm = factor.norm[k]
        desired = factor.element[k][TERMS]
        total_i = split(desired[0], norm)[0] << 14
        total_q = split(desired[1], norm)[0] << 14
        for j in range(k + 1, TERMS):
            m_i = split(factor.element[k][j][0], norm)[0]
            m_q = split(factor.element[k][j][1], norm)[0]
            w_i, w_q = coefficients[j]
            total_i -= m_i * w_i - m_q * w_q
            total_q -= m_i * w_q + m_q * w_i
        divisor = split(factor.diag[k], norm)[0]
        coefficients[k] = (divide_rounded(total_i, divisor), divide_rounded(total_q, divisor))
    return coefficients


def solve(rows, delta, diag_threshold, factor_norm_mode="row"):
    factor = Factor(delta)
    for row in rows:
        fold_row(factor, row, factor_norm_mode)
    coefficients = back_substitute(factor, diag_threshold)
    if coefficients is None:
        return dict(result='ill_conditioned', coefficients=[(0, 0)] * TERMS)
    return dict(result='ok', coefficients=coefficients)


def reference_solve(rows):
    """Double-precision least-squares solution of the same rows."""
    import numpy

    matrix = numpy.array([[complex(i, q) for i, q in row] for row in rows]) / 2.0 ** 23
    solution, *_ = numpy.linalg.lstsq(matrix[:, :TERMS], matrix[:, TERMS], rcond=None)
    return solution
