TERMS = 20
TAPS = 4
ENVELOPES = 5  # (0,0), (1,0), (0,1), (2,0), (1,1)
COLUMNS = TERMS + 1
SEARCH_ROWS = 64
SEARCH_DELAYS = 16
SEARCH_REF_OFFSET = 16
MIN_ROWS = 64
MAX_ROWS = 512
FIRST_TAP_POSITION = -3
LAST_TAP_POSITION = 1022
MIN_LAMBDA = 64


# ROUNDING AND CLAMPING

def rnd(value, shift):
    """Add half the dropped weight, then shift right arithmetically."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to the signed range of a bits-wide field."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    """Clamp to 0 .. 2^bits - 1."""
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    """Read the low bits of value as a two's-complement field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits):
    """Two's-complement bit pattern of value in a bits-wide field."""
    return value & ((1 << bits) - 1)


def trunc_div(numerator, denominator):
    """Integer division rounded toward zero."""
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


# WORD FORMATS

def pack_iq(value, bits=16):
    """{i[bits-1:0], q[bits-1:0]} of a complex value."""
    i, q = value
    return (to_field(i, bits) << bits) | to_field(q, bits)


def unpack_iq(word, bits=16):
    return (to_signed(word >> bits, bits), to_signed(word, bits))


def unpack_ref_word(word):
    """tx_ref_data[63:0] -> (band 0, band 1), 16-bit i and q each."""
    return (unpack_iq(word & 0xFFFFFFFF), unpack_iq(word >> 32))


def pack_ref_word(band0, band1):
    return (pack_iq(band1) << 32) | pack_iq(band0)


def unpack_fb_word(word):
    """56-bit feedback word -> (band 0, band 1), 14-bit i and q each."""
    return (unpack_iq(word & 0xFFFFFFF, 14), unpack_iq(word >> 28, 14))


def pack_fb_word(band0, band1):
    return (pack_iq(band1, 14) << 28) | pack_iq(band0, 14)


def ref_ram_words(samples):
    """Reference RAM words (128 bits, four samples) for positions 0 .. len-1."""
    words = []
    for start in range(0, len(samples), 4):
        word = 0
        for slot, sample in enumerate(samples[start:start + 4]):
            word |= pack_iq(sample) << (32 * slot)
        words.append(word)
    return words


def fb_ram_words(samples):
    """Feedback RAM words (64 bits, two samples, each part sign-extended)."""
    words = []
    for start in range(0, len(samples), 2):
        word = 0
        for slot, sample in enumerate(samples[start:start + 2]):
            word |= pack_iq(sample) << (32 * slot)
        words.append(word)
    return words


def row_word(value):
    """Row element {i[17:0], q[17:0]} as sent on row_data."""
    return pack_iq(value, 18)


def r_word(value):
    """R element {re[31:0], im[31:0]} as held in the R RAMs."""
    return pack_iq(value, 32)


def coef_addr(band, term):
    """Actuator port address: addr[5] band, addr[4:0] term."""
    return (band << 5) | term


# ENVELOPE AND BASIS

def envelope(x):
    """a = usat(rnd(i^2 + q^2, 13), 18), unsigned, LSB 2^-17."""
    i, q = x
    return usat(rnd(i * i + q * q, 13), 18)


def envelopes(x, x_other):
    """E(p,q) for k = 1 .. 4 in term order; index 0 is unused."""
    a = envelope(x)
    a_other = envelope(x_other)
    return (None,
            a,
            a_other,
            usat(rnd(a * a, 17), 18),
            usat(rnd(a * a_other, 17), 18))


def tap_terms(x, x_other):
    """The five terms of one tap (k = 0 .. 4), 18-bit complex, LSB 2^-17.

    x is the band's 16-bit reference sample at the tap position and x_other
    the other band's sample at the same position.
    """
    big_i = 4 * x[0]
    big_q = 4 * x[1]
    env = envelopes(x, x_other)
    terms = [(big_i, big_q)]
    for k in range(1, ENVELOPES):
        terms.append((sat(rnd(big_i * env[k], 17), 18),
                      sat(rnd(big_q * env[k], 17), 18)))
    return terms


def basis_terms(taps, taps_other):
    """The 20 terms of one row, term t = 5m + k.

    taps[m] is the band's reference sample at position 2n - m (m = 0 .. 3),
    taps_other[m] the other band's sample at the same position.
    """
    terms = []
    for m in range(TAPS):
        terms.extend(tap_terms(taps[m], taps_other[m]))
    return terms


def check_tap_position(position):
    if not FIRST_TAP_POSITION <= position <= LAST_TAP_POSITION:
        raise AssertionError(
            "tap position %d outside %d..%d"
            % (position, FIRST_TAP_POSITION, LAST_TAP_POSITION))


def window_sample(ref_window, prologue, position):
    """Reference sample of one band at window position -3 .. 1023.

    ref_window[p] holds positions 0 .. 1023 and prologue[0], [1], [2] hold
    positions -1, -2, -3 (the order of prologue_b[31:0], [63:32], [95:64]).
    """
    if position < 0:
        return prologue[-position - 1]
    return ref_window[position]


def basis_row(ref_windows, prologues, band, n):
    """The 20 terms of row n of band from the window capture.

    ref_windows[b] and prologues[b] are the two bands' windows as taken by
    window_sample.  Every tap position is checked against -3 .. 1022.
    """
    other = 1 - band
    taps = []
    taps_other = []
    for m in range(TAPS):
        position = 2 * n - m
        check_tap_position(position)
        taps.append(window_sample(ref_windows[band], prologues[band], position))
        taps_other.append(window_sample(ref_windows[other], prologues[other], position))
    return basis_terms(taps, taps_other)


# ERROR

def error(y, g, x):
    """Error of feedback y (14-bit) with gain g (16-bit, LSB 2^-14) against
    reference x (16-bit); 18-bit complex, LSB 2^-17."""
    y_i, y_q = y
    g_i, g_q = g
    e_i = sat(rnd(y_i * g_i - y_q * g_q, 10) - 4 * x[0], 18)
    e_q = sat(rnd(y_i * g_q + y_q * g_i, 10) - 4 * x[1], 18)
    return (e_i, e_q)


def gain_from_register(word):
    """GAIN0/GAIN1 register value -> (g_i, g_q)."""
    return unpack_iq(word)


def row(ref_windows, prologues, fb_window, gain, band, n):
    """Row n of band: 20 terms and the error as column 20."""
    terms = basis_row(ref_windows, prologues, band, n)
    x = window_sample(ref_windows[band], prologues[band], 2 * n)
    terms.append(error(fb_window[band][n], gain, x))
    return terms


# DELAY SEARCH

def search_metrics(search_ref, search_fb, gains):
    """E(d) for d = 0 .. 15.

    search_ref[b][p] is the reference capture of band b at positions
    0 .. 143, search_fb[b][i] the feedback capture at positions 0 .. 63,
    gains[b] the band's gain.
    """
    metrics = []
    for d in range(SEARCH_DELAYS):
        total = 0
        for band in range(2):
            for i in range(SEARCH_ROWS):
                x = search_ref[band][2 * i - d + SEARCH_REF_OFFSET]
                e_i, e_q = error(search_fb[band][i], gains[band], x)
                total += abs(e_i) + abs(e_q)
        metrics.append(total)
    return metrics


def choose_delay(metrics):
    """Least E(d), the smaller d on a tie."""
    return min(range(len(metrics)), key=lambda d: (metrics[d], d))


# RESIDUALS

def residual_word(e):
    """{e_i[17:2], e_q[17:2]}, 32 bits."""
    return (to_field(e[0] >> 2, 16) << 16) | to_field(e[1] >> 2, 16)


def residual_ram_words(errors):
    """Residual RAM contents; errors[b][n] is the error of row n of band b.

    Index 2n + b sits in word index / 4 at bits 32 (index mod 4) upwards.
    """
    rows = len(errors[0])
    words = [0] * ((2 * rows + 3) // 4)
    for n in range(rows):
        for band in range(2):
            index = 2 * n + band
            words[index // 4] |= residual_word(errors[band][n]) << (32 * (index % 4))
    return words


def residual_energy(errors):
    """usat((sum of e_i^2 + e_q^2) >> 16, 32) over one band's rows."""
    total = 0
    for e_i, e_q in errors:
        total += e_i * e_i + e_q * e_q
    return usat(total >> 16, 32)


# DAMPING

def clamp_lambda(value):
    """LAMBDA as used by the array; returns (value, clamped)."""
    if value < MIN_LAMBDA:
        return MIN_LAMBDA, True
    return value, False


# BACK-SUBSTITUTION AND UPDATE

def back_substitute(r):
    """Solve R d = z for one band; returns (d, zero_diag).

    r[k][j] is element (k, j) for j = k .. 20 as (re, im) ints, LSB 2^-25,
    with z in column 20.  d is 20 complex values, 32-bit, LSB 2^-24.  Only
    the real part of a diagonal is used.  A zero diagonal gives a zero step
    for that term and sets zero_diag.
    """
    d = [(0, 0)] * TERMS
    zero_diag = False
    for k in range(TERMS - 1, -1, -1):
        num_re = r[k][TERMS][0] << 24
        num_im = r[k][TERMS][1] << 24
        for j in range(k + 1, TERMS):
            r_re, r_im = r[k][j]
            d_re, d_im = d[j]
            num_re -= r_re * d_re - r_im * d_im
            num_im -= r_re * d_im + r_im * d_re
        diag = r[k][k][0]
        if diag == 0:
            zero_diag = True
            d[k] = (0, 0)
            continue
        d[k] = (sat(trunc_div(num_re, diag), 32),
                sat(trunc_div(num_im, diag), 32))
    return d, zero_diag


def update(c, d, mu):
    """c' = sat(c - rnd(MU d, 25), 16) for each term, i and q."""
    result = []
    for (c_i, c_q), (d_i, d_q) in zip(c, d):
        result.append((sat(c_i - rnd(mu * d_i, 25), 16),
                       sat(c_q - rnd(mu * d_q, 25), 16)))
    return result


def identity_set():
    """Term 0 is 1.0 (16384), every other term 0."""
    return [(16384, 0)] + [(0, 0)] * (TERMS - 1)


def coefficient_writes(coefs):
    """The 40 actuator writes (addr, data) in port order.

    coefs[b][t] is term t of band b.
    """
    writes = []
    for band in range(2):
        for term in range(TERMS):
            writes.append((coef_addr(band, term), pack_iq(coefs[band][term])))
    return writes
