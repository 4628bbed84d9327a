"""Bit-exact numerics of the Givens QR array.

Formats (integers, two's complement):

- row element x: complex, 18-bit i and q, LSB 2^-17
- R element and z: complex, 32-bit re and im, LSB 2^-25; a diagonal is
  real and never negative
- rotation c: real, 18-bit, LSB 2^-16 (1.0 is 65536); s: complex, 18-bit
  i and q, LSB 2^-16

The boundary cell and the internal cell compute exactly what boundary()
and rotate() compute.  fold_band() folds the rows of one band in the order
that the array guarantees for every element, and fold_float() is the
float64 reference for the same fold.
"""

import math

from dpd_numerics import rnd, sat

TERMS = 20
COLUMNS = TERMS + 1
ONE = 1 << 16  # c = 1.0
TABLE_BITS = 8  # rsqrt table index, top bits of the normalized sum
TABLE_FIRST = 1 << (TABLE_BITS - 2)  # normalized sum is at least 1/4
# Newton's step for 1/sqrt always lands low.  One LSB added to h cancels
# the mean of that error, which would otherwise shrink R by about 1e-3
# over a 512-row fold.
NEWTON_BIAS = 1


# RECIPROCAL SQUARE ROOT TABLE

def _table_entry(index):
    """Seed for 1/sqrt(m) on m in [index, index + 1) / 256.

    The seed 2 / (sqrt(lo) + sqrt(hi)) has equal relative error at both
    ends of the interval.
    """
    low = index / (1 << TABLE_BITS)
    high = (index + 1) / (1 << TABLE_BITS)
    seed = int(round(2.0 / (math.sqrt(low) + math.sqrt(high)) * ONE))
    return seed, rnd(seed * seed, 14)


RSQRT_SEED = {}
RSQRT_SQUARE = {}
for _index in range(TABLE_FIRST, 1 << TABLE_BITS):
    RSQRT_SEED[_index], RSQRT_SQUARE[_index] = _table_entry(_index)


def leading_zeros(value, bits=64):
    count = 0
    for position in range(bits - 1, -1, -1):
        if (value >> position) & 1:
            break
        count += 1
    return count


# BOUNDARY CELL

def boundary(r, x):
    """One boundary step: (c, s, r_new) for diagonal r and row element x.

    r is the real diagonal (32-bit, LSB 2^-25, >= 0), x = (i, q) with
    LSB 2^-17.  A zero x gives the identity rotation (c = 1, s = 0,
    r_new = r), which also covers r^2 + |x|^2 = 0.
    """
    x_i, x_q = x
    if x_i == 0 and x_q == 0:
        return ONE, (0, 0), r

    # sum of squares with r on the grid of x, LSB 2^-34, below 2^47
    r_coarse = rnd(r, 8)
    total = r_coarse * r_coarse + x_i * x_i + x_q * x_q

    # even normalize to [2^46, 2^48)
    shift = leading_zeros(total, 48) & ~1
    normal = total << shift
    half = shift >> 1

    # table seed y0 (LSB 2^-16) and its square (LSB 2^-18)
    index = normal >> (48 - TABLE_BITS)
    seed = RSQRT_SEED[index]
    square = RSQRT_SQUARE[index]
    mantissa = normal >> 28  # 20 bits, LSB 2^-20 of m in [1/4, 1)

    # operands normalized by the same shift, 20-bit r and 21-bit x
    r_top = rnd(r_coarse << half, 5)
    x_top_i = rnd(x_i << half, 5)
    x_top_q = rnd(x_q << half, 5)

    # Newton factor h = 3 - m y0^2 (LSB 2^-18), seeded products (LSB 2^-18)
    newton = rnd((3 << 38) - mantissa * square, 20) + NEWTON_BIAS
    a = rnd(r_top * seed, 17)
    b_i = rnd(x_top_i * seed, 17)
    b_q = rnd(x_top_q * seed, 17)

    # c = a h / 2, s = b h / 2
    c = sat(rnd(a * newton, 21), 18)
    s_i = sat(rnd(b_i * newton, 21), 18)
    s_q = sat(rnd(b_q * newton, 21), 18)

    # r_new = c r + conj(s) x, real part
    r_new = sat(rnd(c * r + ((s_i * x_i + s_q * x_q) << 8), 16), 32)
    return c, (s_i, s_q), r_new


# INTERNAL CELL

def rotate(c, s, r, x):
    """r' = c r + conj(s) x and x' = c x - s r for one column.

    r = (re, im) with LSB 2^-25, x = (i, q) with LSB 2^-17.  r' is formed
    with LSB 2^-41.  x' uses r rounded to LSB 2^-19 (27 bits) and is formed
    with LSB 2^-35, which moves x' by at most 1/8 of its LSB.
    """
    s_i, s_q = s
    r_re, r_im = r
    x_i, x_q = x

    r_new_re = c * r_re + ((s_i * x_i + s_q * x_q) << 8)
    r_new_im = c * r_im + ((s_i * x_q - s_q * x_i) << 8)

    short_re = rnd(r_re, 6)
    short_im = rnd(r_im, 6)
    x_new_i = ((c * x_i) << 2) - (s_i * short_re - s_q * short_im)
    x_new_q = ((c * x_q) << 2) - (s_i * short_im + s_q * short_re)

    r_new = (sat(rnd(r_new_re, 16), 32), sat(rnd(r_new_im, 16), 32))
    x_new = (sat(rnd(x_new_i, 18), 18), sat(rnd(x_new_q, 18), 18))
    return r_new, x_new


# FOLDS

def damping_value(lam):
    """4 LAMBDA as an 18-bit row element (LSB 2^-17), saturated."""
    return sat(4 * lam, 18)


def damping_rows(lam):
    rows = []
    for k in range(TERMS):
        row = [(0, 0)] * COLUMNS
        row[k] = (damping_value(lam), 0)
        rows.append(row)
    return rows


def fold_row(r, row, first_step=0):
    """Fold one row into r in place, from first_step on.

    Steps before first_step are skipped; that is exact when the row is zero
    in those columns, because a zero x is the identity rotation.
    """
    x = list(row)
    for k in range(first_step, TERMS):
        c, s, diagonal = boundary(r[k][k][0], x[k])
        r[k][k] = (diagonal, 0)
        for j in range(k + 1, COLUMNS):
            r[k][j], x[j] = rotate(c, s, r[k][j], x[j])


def zero_r():
    return [[(0, 0)] * COLUMNS for _ in range(TERMS)]


def fold_band(rows, lam):
    """R of one band (r[k][j], j = k .. 20, z in column 20) after the
    data rows and the 20 damping rows, from a zero start."""
    r = zero_r()
    for row in rows:
        fold_row(r, row)
    for k, row in enumerate(damping_rows(lam)):
        fold_row(r, row, k)
    return r


def fold_float(rows, lam):
    """float64 reference of fold_band, as complex numbers in real units."""
    r = [[0j] * COLUMNS for _ in range(TERMS)]
    scaled = [[complex(i, q) / (1 << 17) for i, q in row] for row in rows]
    scaled += [[complex(i, q) / (1 << 17) for i, q in row]
               for row in damping_rows(lam)]
    for row in scaled:
        x = list(row)
        for k in range(TERMS):
            diagonal = r[k][k].real
            norm = math.sqrt(diagonal * diagonal + abs(x[k]) ** 2)
            if norm == 0.0:
                continue
            c = diagonal / norm
            s = x[k] / norm
            r[k][k] = complex(norm, 0.0)
            for j in range(k + 1, COLUMNS):
                r_old = r[k][j]
                r[k][j] = c * r_old + s.conjugate() * x[j]
                x[j] = c * x[j] - s * r_old
    return r


def relative_error(r_int, r_ref):
    """Frobenius norm of the difference of the upper part, relative."""
    difference = 0.0
    reference = 0.0
    for k in range(TERMS):
        for j in range(k, COLUMNS):
            value = complex(*r_int[k][j]) / (1 << 25)
            difference += abs(value - r_ref[k][j]) ** 2
            reference += abs(r_ref[k][j]) ** 2
    return math.sqrt(difference / reference)


def element_word(value):
    """64-bit RAM word {re[31:0], im[31:0]} of an R element."""
    re, im = value
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)
