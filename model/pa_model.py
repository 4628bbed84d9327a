import numpy as np

PERIOD = 4096
FB_PERIOD = PERIOD // 2
REF_SCALE = 2.0 ** 15
FB_SCALE = 2.0 ** 13
COEF_SCALE = 2.0 ** 14
GAIN_SCALE = 2.0 ** 14

# STIMULUS

def band_noise(seed, bandwidth=0.35, rms=0.25, period=PERIOD):
    """Periodic complex noise, flat over |f| < bandwidth / 2 (fraction of the
    sample rate), scaled to the given rms magnitude (full scale 1.0)."""
    rng = np.random.default_rng(seed)
    spectrum = rng.standard_normal(period) + 1j * rng.standard_normal(period)
    freqs = np.fft.fftfreq(period)
    spectrum[np.abs(freqs) >= bandwidth / 2] = 0
    spectrum[0] = 0
    signal = np.fft.ifft(spectrum)
    return signal * (rms / np.sqrt(np.mean(np.abs(signal) ** 2)))


def quantize(signal, scale, bits):
    """Round i and q to signed ints of the given width and LSB 1/scale."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    i = np.clip(np.round(signal.real * scale), low, high).astype(np.int64)
    q = np.clip(np.round(signal.imag * scale), low, high).astype(np.int64)
    return i, q


def to_complex(i, q, scale):
    return (np.asarray(i, dtype=float) + 1j * np.asarray(q, dtype=float)) / scale


# BASIS AND ACTUATOR

def delayed(signal, m):
    """signal(n - m), periodic."""
    return np.roll(signal, m)


def basis_float(x, x_other, taps=4):
    """Columns t = 5m + k of the 20-term basis, one row per sample."""
    columns = []
    for m in range(taps):
        xm = delayed(x, m)
        am = np.abs(xm) ** 2
        aom = np.abs(delayed(x_other, m)) ** 2
        columns.extend([xm, xm * am, xm * aom, xm * am * am, xm * am * aom])
    return np.stack(columns, axis=1)


def actuator(coefs, x0, x1):
    """u_b = sum over t of c_t phi_t(x); coefs[b] are 20 complex floats."""
    u0 = basis_float(x0, x1) @ np.asarray(coefs[0])
    u1 = basis_float(x1, x0) @ np.asarray(coefs[1])
    return u0, u1


def coefs_from_ints(coef_ints):
    """coef_ints[b][t] = (i, q), LSB 2^-14 -> complex floats."""
    return [np.array([complex(i, q) for i, q in band]) / COEF_SCALE
            for band in coef_ints]


# AMPLIFIER

# Per band: linear taps h, self third-order taps a3, fifth order a5 (tap 0),
# cross-band third-order taps b3.  Memory reaches back two samples.
AMPLIFIER = (
    {
        "h": (1.0, 0.08 * np.exp(0.6j), -0.03 * np.exp(-0.4j)),
        "a3": (-0.10 * np.exp(0.35j), 0.02 * np.exp(-1.0j), 0.0),
        "a5": -0.03 * np.exp(0.2j),
        "b3": (-0.06 * np.exp(0.2j), 0.015 * np.exp(0.7j), 0.0),
    },
    {
        "h": (1.0, -0.06 * np.exp(0.3j), 0.04 * np.exp(1.1j)),
        "a3": (-0.08 * np.exp(-0.25j), 0.025 * np.exp(0.5j), 0.0),
        "a5": -0.02 * np.exp(-0.3j),
        "b3": (-0.05 * np.exp(-0.4j), 0.01 * np.exp(-0.2j), 0.0),
    },
)

# Observation receiver gain per band, and the GAIN register that undoes it
RECEIVER_GAIN = (0.8 * np.exp(-0.5j), 0.7 * np.exp(0.9j))


def amplifier_band(u, u_other, params):
    y = np.zeros_like(u)
    for m in range(3):
        um = delayed(u, m)
        self_power = np.abs(um) ** 2
        other_power = np.abs(delayed(u_other, m)) ** 2
        y += params["h"][m] * um
        y += params["a3"][m] * um * self_power
        y += params["b3"][m] * um * other_power
    y += params["a5"] * u * np.abs(u) ** 4
    return y


def amplifier(u0, u1, params=AMPLIFIER):
    return (amplifier_band(u0, u1, params[0]),
            amplifier_band(u1, u0, params[1]))


def receiver(y, band):
    """Receiver output at the reference rate, 14-bit i and q."""
    return quantize(y * RECEIVER_GAIN[band], FB_SCALE, 14)


def gain_register(band):
    """GAIN register value that makes y g match the reference."""
    i, q = quantize(np.array([1.0 / RECEIVER_GAIN[band]]), GAIN_SCALE, 16)
    return ((int(i[0]) & 0xFFFF) << 16) | (int(q[0]) & 0xFFFF)


def gain_float(register):
    i = (register >> 16) & 0xFFFF
    q = register & 0xFFFF
    i -= (i >> 15) << 16
    q -= (q >> 15) << 16
    return complex(i, q) / GAIN_SCALE


# STREAMS

def reference_stream(seed, zero_lead=0, silent_band=None):
    """Quantized reference for both bands over one period.

    Returns a list of PERIOD pairs ((i0, q0), (i1, q1)).  The first
    zero_lead samples of both bands are zero, and silent_band, if given,
    is zero throughout.
    """
    bands = []
    for band in range(2):
        signal = band_noise(seed * 2 + band)
        signal[:zero_lead] = 0
        if band == silent_band:
            signal[:] = 0
        bands.append(quantize(signal, REF_SCALE, 16))
    return [((int(bands[0][0][n]), int(bands[0][1][n])),
             (int(bands[1][0][n]), int(bands[1][1][n])))
            for n in range(PERIOD)]


def reference_float(ref):
    """Reference stream of ints -> two complex arrays, full scale 1.0."""
    return [np.array([complex(*sample[band]) for sample in ref]) / REF_SCALE
            for band in range(2)]


def amplifier_output(ref, coefs):
    """Amplifier output at the reference rate for a coefficient set."""
    x0, x1 = reference_float(ref)
    u0, u1 = actuator(coefs, x0, x1)
    return amplifier(u0, u1)


def feedback_stream(ref, coef_ints, tau):
    """Feedback samples j = 0 .. FB_PERIOD - 1 for coefficient set coef_ints.

    Sample j is the receiver output for reference sample 2j - tau.
    """
    outputs = amplifier_output(ref, coefs_from_ints(coef_ints))
    words = [receiver(outputs[band], band) for band in range(2)]
    stream = []
    for j in range(FB_PERIOD):
        n = (2 * j - tau) % PERIOD
        stream.append(((int(words[0][0][n]), int(words[0][1][n])),
                       (int(words[1][0][n]), int(words[1][1][n]))))
    return stream


def feedback_float(ref, coefs, tau):
    """Unquantized receiver output, aligned as feedback_stream, per band."""
    outputs = amplifier_output(ref, coefs)
    positions = (2 * np.arange(FB_PERIOD) - tau) % PERIOD
    return [outputs[band][positions] * RECEIVER_GAIN[band] for band in range(2)]
