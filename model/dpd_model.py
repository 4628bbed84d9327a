from dataclasses import dataclass, field

import numpy as np

import dpd_numerics as num
import pa_model as pa
import qr_numerics

WINDOW_REF = 1024
WINDOW_FB = 512
SEARCH_REF = 144


@dataclass
class Config:
    rows: int = 512
    lam: int = 0x400  # LAMBDA register, before the clamp
    mu: int = 0x4000
    gains: tuple = (0x40000000, 0x40000000)


@dataclass
class Iteration:
    delay: int
    metrics: list
    coefs: list  # coefs[b][t] after the update
    steps: list  # d[b][t]
    resid: list  # residual energy per band
    zero_diag: list
    lambda_clamped: bool
    writes: list = field(default_factory=list)
    errors: list = field(default_factory=list)


# CAPTURES
#
# Counts follow the specification: feedback count f is feedback stream sample
# f and reference count r is reference stream sample r + offset, so a stream
# with feedback j at reference 2j - tau shows delay d = tau + offset.

def stream_ref(ref, count, offset):
    return ref[(count + offset) % pa.PERIOD]


def stream_fb(fb, count):
    return fb[count % pa.FB_PERIOD]


def capture_search(ref, fb, f0, offset):
    """Search capture opened at feedback count f0; per-band lists."""
    search_ref = [[], []]
    search_fb = [[], []]
    for p in range(SEARCH_REF):
        sample = stream_ref(ref, 2 * f0 - num.SEARCH_REF_OFFSET + p, offset)
        for band in range(2):
            search_ref[band].append(sample[band])
    for i in range(num.SEARCH_ROWS):
        sample = stream_fb(fb, f0 + i)
        for band in range(2):
            search_fb[band].append(sample[band])
    return search_ref, search_fb


def capture_window(ref, fb, f1, delay, offset):
    """Window capture opened at feedback count f1 with delay D.

    Returns (ref_windows, prologues, fb_windows), each per band, in the
    layout that dpd_numerics.row takes.
    """
    if not 0 <= delay < num.SEARCH_DELAYS:
        raise AssertionError("delay %d outside 0..15" % delay)
    base = 2 * f1 - delay
    ref_windows = [[], []]
    prologues = [[], []]
    fb_windows = [[], []]
    for p in range(WINDOW_REF):
        sample = stream_ref(ref, base + p, offset)
        for band in range(2):
            ref_windows[band].append(sample[band])
    for k in range(1, 4):
        sample = stream_ref(ref, base - k, offset)
        for band in range(2):
            prologues[band].append(sample[band])
    for n in range(WINDOW_FB):
        sample = stream_fb(fb, f1 + n)
        for band in range(2):
            fb_windows[band].append(sample[band])
    return ref_windows, prologues, fb_windows


def check_rows(rows):
    if not num.MIN_ROWS <= rows <= num.MAX_ROWS or rows % 2:
        raise AssertionError("ROWS %d outside 64..512 or odd" % rows)


def tap_positions(rows):
    """Every reference position that rows 0 .. rows-1 read."""
    return [2 * n - m for n in range(rows) for m in range(num.TAPS)]


# BIT-ACCURATE ITERATION

def data_rows(windows, gains, rows):
    """Rows and errors of both bands, each band in fold order."""
    ref_windows, prologues, fb_windows = windows
    band_rows = [[], []]
    errors = [[], []]
    for n in range(rows):
        for band in range(2):
            values = num.row(ref_windows, prologues, fb_windows,
                             gains[band], band, n)
            band_rows[band].append(values)
            errors[band].append(values[num.TERMS])
    return band_rows, errors


def iterate(ref, fb, coefs, config, f0, f1, offset, delay=None):
    """One iteration as the block runs it.

    ref and fb are the periodic streams, coefs[b][t] the current set, f0 and
    f1 the feedback counts at which the search and the window open.  With
    delay given the search is skipped (reuse_delay).
    """
    gains = [num.gain_from_register(word) for word in config.gains]
    metrics = []
    if delay is None:
        search_ref, search_fb = capture_search(ref, fb, f0, offset)
        metrics = num.search_metrics(search_ref, search_fb, gains)
        delay = num.choose_delay(metrics)

    check_rows(config.rows)
    windows = capture_window(ref, fb, f1, delay, offset)
    band_rows, errors = data_rows(windows, gains, config.rows)

    lam, clamped = num.clamp_lambda(config.lam)
    new_coefs = []
    steps = []
    zero_diag = []
    for band in range(2):
        r = qr_numerics.fold_band(band_rows[band], lam)
        d, zero = num.back_substitute(r)
        steps.append(d)
        zero_diag.append(zero)
        new_coefs.append(num.update(coefs[band], d, config.mu))

    return Iteration(
        delay=delay,
        metrics=metrics,
        coefs=new_coefs,
        steps=steps,
        resid=[num.residual_energy(errors[band]) for band in range(2)],
        zero_diag=zero_diag,
        lambda_clamped=clamped,
        writes=num.coefficient_writes(new_coefs),
        errors=errors,
    )


def identity_coefs():
    return [num.identity_set(), num.identity_set()]


# FLOAT REFERENCE

def float_iteration(x, y, coefs, config, j1, tau):
    """One damped Gauss-Newton step in float64.

    x[b] is the reference (complex, full scale 1.0, PERIOD samples), y[b]
    the feedback aligned as in pa_model.feedback_stream, coefs[b] complex
    arrays.  Rows start at feedback sample j1.  Returns (coefs, errors).
    """
    lam = max(config.lam, num.MIN_LAMBDA) / 2.0 ** 15
    mu = config.mu / 2.0 ** 15
    n = np.arange(config.rows)
    fb_positions = (j1 + n) % pa.FB_PERIOD
    ref_positions = (2 * fb_positions - tau) % pa.PERIOD
    new_coefs = []
    errors = []
    for band in range(2):
        phi = pa.basis_float(x[band], x[1 - band])[ref_positions]
        gain = pa.gain_float(config.gains[band])
        e = y[band][fb_positions] * gain - x[band][ref_positions]
        matrix = np.vstack([phi, lam * np.eye(num.TERMS)])
        target = np.concatenate([e, np.zeros(num.TERMS)])
        d = np.linalg.lstsq(matrix, target, rcond=None)[0]
        new_coefs.append(np.asarray(coefs[band]) - mu * d)
        errors.append(e)
    return new_coefs, errors
