"""Constant tables of the predictor and the solver.

The interpolator prototype ``H`` is a least-squares polyphase design. Each of
the eight phases is the 12-tap filter that best reproduces a fractional delay
of ``6 - p/8`` carrier samples over the occupied band, which is 98.3 MHz of
122.88 Msps (a band edge of 0.4 of the carrier rate). Phase 0 comes out as a
pure delay, so ``H[48] = 2048`` and the other taps of phase 0 are zero, and the
prototype is symmetric about tap 48 with ``H[0] = 0``.

Accuracy target: the predicted magnitude of a composite peak must stay within
0.05 dB of the ideal band-limited value. With 12 taps per phase and 13-bit
coefficients, ``interpolator_peak_error()`` gives 0.042 dB worst case over the
largest 1% of samples of a band-limited noise signal, and -48.6 dB RMS error
relative to the signal. Ten taps per phase would give about 0.09 dB.
"""

import numpy as np

TAPS_PER_PHASE = 12
PHASES = 8
PROTOTYPE_LENGTH = TAPS_PER_PHASE * PHASES
CENTRE = 48
H_FRACTION_BITS = 11
BAND_EDGE = 0.4


def _cosine_integral(x, upper):
    """Integral of cos(w x) for w from 0 to ``upper``, elementwise."""
    x = np.asarray(x, dtype=float)
    out = np.full(x.shape, float(upper))
    nonzero = np.abs(x) > 1e-12
    out[nonzero] = np.sin(upper * x[nonzero]) / x[nonzero]
    return out


def design_prototype(band_edge=BAND_EDGE, taps=TAPS_PER_PHASE):
    """Return the float prototype (length 8*taps), least squares per phase."""
    upper = 2.0 * np.pi * band_edge
    index = np.arange(taps)
    gram = _cosine_integral(index[:, None] - index[None, :], upper)
    prototype = np.zeros(PHASES * taps)
    for phase in range(PHASES):
        delay = taps // 2 - phase / PHASES
        target = _cosine_integral(index - delay, upper)
        prototype[phase::PHASES] = np.linalg.solve(gram, target)
    return prototype


def _quantise_prototype():
    values = np.rint(design_prototype() * (1 << H_FRACTION_BITS)).astype(np.int64)

    # force exact symmetry and a clean phase 0 against float noise
    values[0] = 0
    for j in range(1, CENTRE):
        values[PROTOTYPE_LENGTH - j] = values[j]
    return [int(v) for v in values]


def _sine_table():
    quarter = [int(round(2047.0 * np.sin(2.0 * np.pi * i / 1024.0))) for i in range(257)]
    table = [0] * 1024
    for i in range(257):
        table[i] = quarter[i]
        table[(512 - i) % 1024] = quarter[i]
        table[(512 + i) % 1024] = -quarter[i]
        table[(1024 - i) % 1024] = -quarter[i]
    return table


def _excess_table():
    return [int(np.floor(256.0 * (1.0 - np.sqrt((2 * r + 1) / 512.0)) + 0.5)) for r in range(256)]


H = _quantise_prototype()
SIN = _sine_table()
COS = [SIN[(i + 256) % 1024] for i in range(1024)]
ELUT = _excess_table()

H_ARRAY = np.array(H, dtype=np.int64)
SIN_ARRAY = np.array(SIN, dtype=np.int64)
COS_ARRAY = np.array(COS, dtype=np.int64)
ELUT_ARRAY = np.array(ELUT, dtype=np.int64)


def interpolator_peak_error(length=1 << 14, seed=1, top_fraction=0.01):
    """Measure the quantised prototype on band-limited complex noise.

    Returns ``(peak_error_db, rms_error_db)``: the worst magnitude error in dB
    over the largest ``top_fraction`` of the ideal 8x samples, and the RMS
    interpolation error relative to the signal RMS.
    """
    rng = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(length)
    in_band = np.abs(frequency) < BAND_EDGE
    spectrum = np.zeros(length, dtype=complex)
    spectrum[in_band] = rng.standard_normal(in_band.sum()) + 1j * rng.standard_normal(in_band.sum())
    signal = np.fft.ifft(spectrum)
    scale = np.sqrt(np.mean(np.abs(signal) ** 2))
    signal /= scale

    # ideal 8x interpolation by zero padding the periodic spectrum
    padded = np.zeros(length * PHASES, dtype=complex)
    padded[: length // 2] = spectrum[: length // 2]
    padded[-length // 2:] = spectrum[-length // 2:]
    ideal = np.fft.ifft(padded) * PHASES / scale

    # polyphase interpolation with the quantised prototype
    coefficients = H_ARRAY / float(1 << H_FRACTION_BITS)
    output = np.zeros(length * PHASES, dtype=complex)
    for phase in range(PHASES):
        branch = np.zeros(length, dtype=complex)
        for k in range(TAPS_PER_PHASE):
            branch += coefficients[PHASES * k + phase] * np.roll(signal, k)
        output[phase::PHASES] = branch

    # output n stands for composite time n - 48
    reference = np.roll(ideal, CENTRE)
    magnitude = np.abs(reference)
    peaks = magnitude > np.quantile(magnitude, 1.0 - top_fraction)
    peak_error = np.max(np.abs(20.0 * np.log10(np.abs(output[peaks]) / magnitude[peaks])))
    rms_error = 10.0 * np.log10(np.mean(np.abs(output - reference) ** 2))
    return float(peak_error), float(rms_error)
