"""Stimulus, kernels, lag table and the floating-point measurements."""

from dataclasses import dataclass

import numpy as np

from .fixed import narrow, rne, sat
from .pool import PULSE_LEAD, PULSE_LENGTH
from .settings import pack_kernel_word, pack_lag

CARRIER_RATE = 122.88e6
COMPOSITE_RATE = 8 * CARRIER_RATE
FFT_SIZE = 4096
SUBCARRIERS = 3276
CYCLIC_PREFIX = 288
OCCUPIED = SUBCARRIERS / FFT_SIZE
KERNEL_HALF_SPAN = 17.0
KERNEL_BETA = 6.0


# Stimulus

def frequency_word(offset_hz):
    """NCO frequency word of a carrier offset, 24 bits at the composite rate."""
    return int(round(offset_hz / COMPOSITE_RATE * (1 << 24))) & 0xFFFFFF


def ofdm_carrier(count, rng, bits_per_symbol=4):
    """One band-limited OFDM-like carrier: QAM on 3276 of 4096 subcarriers, unit RMS."""
    levels = 1 << (bits_per_symbol // 2)
    amplitude = np.arange(levels) * 2 - (levels - 1)
    symbols = []
    total = 0
    while total < count:
        bins = np.zeros(FFT_SIZE, dtype=complex)
        data = rng.choice(amplitude, SUBCARRIERS) + 1j * rng.choice(amplitude, SUBCARRIERS)
        used = np.r_[np.arange(1, SUBCARRIERS // 2 + 1), np.arange(FFT_SIZE - SUBCARRIERS // 2, FFT_SIZE)]
        bins[used] = data
        body = np.fft.ifft(bins)
        symbols.append(np.r_[body[-CYCLIC_PREFIX:], body])
        total += FFT_SIZE + CYCLIC_PREFIX
    signal = np.concatenate(symbols)[:count]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


def to_sc16(carriers, scale):
    """Quantize float carriers (N, 2) to an (N, 2, 2) int64 sample array."""
    values = np.stack([carriers.real, carriers.imag], axis=2) * scale
    return np.clip(np.rint(values), -32768, 32767).astype(np.int64)


def from_sc16(samples):
    samples = np.asarray(samples, dtype=float)
    return samples[:, :, 0] + 1j * samples[:, :, 1]


@dataclass
class Stimulus:
    """A two-carrier test signal and the settings that go with it."""

    samples: np.ndarray
    carriers: np.ndarray
    freq: tuple
    offset: tuple
    share: tuple
    threshold: int
    rms: float


def make_stimulus(count, seed=1, offsets_hz=(-50e6, 50e6), rms_dbfs=-15.0, exceed_fraction=0.02,
                  share=(16384, 16384)):
    """Build two 100 MHz NR-like carriers in sc16 and a threshold.

    The threshold is set so that about ``exceed_fraction`` of the bit-exact
    composite magnitudes lie above it.
    """
    from .predictor import predict
    from .settings import Schedule, Settings

    rng = np.random.default_rng(seed)
    carriers = np.stack([ofdm_carrier(count, rng), ofdm_carrier(count, rng)], axis=1)
    scale = 32768.0 * 10.0 ** (rms_dbfs / 20.0)
    samples = to_sc16(carriers, scale)
    freq = tuple(frequency_word(f) for f in offsets_hz)
    offset = (0, 0)
    settings = Settings(enable=1, freq=freq, offset=offset, share=share)
    magnitude = predict(samples, Schedule([(0, settings)])).mag[8 * 64:]
    threshold = int(np.quantile(magnitude, 1.0 - exceed_fraction))
    return Stimulus(samples=samples, carriers=from_sc16(samples) / scale, freq=freq, offset=offset,
                    share=share, threshold=threshold, rms=scale)


def threshold_from_amplitude(amplitude_sc16):
    """Magnitude threshold of a composite amplitude given in sc16 LSBs."""
    return int(round((amplitude_sc16 / 16.0) ** 2 / 1024.0))


# Kernels and lag table

def kernel_shape(tau, band=OCCUPIED):
    """Continuous pulse: a Kaiser-windowed sinc over the occupied band, 1.0 at tau = 0."""
    tau = np.asarray(tau, dtype=float)
    inside = np.abs(tau) < KERNEL_HALF_SPAN
    window = np.zeros_like(tau)
    window[inside] = np.i0(KERNEL_BETA * np.sqrt(1.0 - (tau[inside] / KERNEL_HALF_SPAN) ** 2)) / np.i0(KERNEL_BETA)
    return np.sinc(band * tau) * window


def kernel_float(band=OCCUPIED):
    """Float kernel of shape (8, 32): phase p, tap t at tau = t - 16 - p/8."""
    taps = np.arange(PULSE_LENGTH) - PULSE_LEAD
    return np.stack([kernel_shape(taps - p / 8.0, band) for p in range(8)])


def make_kernel(band=OCCUPIED):
    """256 kernel words (sc16, 2^14 = 1.0), tap 16 of phase 0 exactly 1.0."""
    values = np.rint(kernel_float(band) * (1 << 14)).astype(np.int64)
    values = np.clip(values, -32768, 32767)
    return [pack_kernel_word(v, 0) for v in values.reshape(-1)]


def kernel_at_lag(kernel_re, kernel_im, lag):
    """Kernel value at a composite lag 0..63, read from the phase that holds it."""
    whole, fraction = divmod(lag, 8)
    if fraction == 0:
        return complex(kernel_re[0, PULSE_LEAD + whole], kernel_im[0, PULSE_LEAD + whole])
    return complex(kernel_re[8 - fraction, PULSE_LEAD + 1 + whole], kernel_im[8 - fraction, PULSE_LEAD + 1 + whole])


def make_lag_table(kernels, freq, share):
    """64 lag words: R(l) = sum_c share_c k_c(l/8) exp(j 2 pi FREQ_c l / 2^24), 2^12 = 1.0."""
    from .pool import kernel_arrays

    arrays = [kernel_arrays(k) for k in kernels]
    words = []
    for lag in range(64):
        value = 0j
        for c in range(2):
            kernel = kernel_at_lag(*arrays[c], lag) / (1 << 14)
            rotation = np.exp(2j * np.pi * freq[c] * lag / (1 << 24))
            value += share[c] / (1 << 15) * kernel * rotation
        re = sat(int(np.rint(value.real * (1 << 12))), 14)
        im = sat(int(np.rint(value.imag * (1 << 12))), 14)
        words.append(pack_lag(re, im))
    return words


# Floating-point measurements

def composite_float(carriers, freq, offset=(0, 0)):
    """Ideal 8x composite of float carriers (N, 2): FFT interpolation, then rotation."""
    count = len(carriers)
    tau = np.arange(8 * count)
    total = np.zeros(8 * count, dtype=complex)
    for c in range(2):
        spectrum = np.fft.fft(carriers[:, c])
        padded = np.zeros(8 * count, dtype=complex)
        padded[: count // 2] = spectrum[: count // 2]
        padded[-(count - count // 2):] = spectrum[count // 2:]
        upsampled = np.fft.ifft(padded) * 8
        phase = 2 * np.pi * ((offset[c] + freq[c] * tau) % (1 << 24)) / (1 << 24)
        total += upsampled * np.exp(1j * phase)
    return total


def peak_report(before, after, freq, offset=(0, 0), skip=0):
    """Peak reduction and EVM of float carriers (N, 2) or sc16 arrays (N, 2, 2).

    Returns a dict with PAPR (peak over mean power of the composite, in dB),
    the 99.99th percentile of composite power over its mean, and the EVM of
    each carrier (RMS error over RMS signal, in dB and percent). ``skip``
    samples at the start are left out.
    """
    before = from_sc16(before) if np.asarray(before).ndim == 3 else np.asarray(before)
    after = from_sc16(after) if np.asarray(after).ndim == 3 else np.asarray(after)
    before = before[skip:]
    after = after[skip:]
    report = {}
    for name, signal in (("before", before), ("after", after)):
        power = np.abs(composite_float(signal, freq, offset)) ** 2
        mean = np.mean(power)
        report[f"papr_{name}_db"] = float(10 * np.log10(power.max() / mean))
        report[f"p9999_{name}_db"] = float(10 * np.log10(np.quantile(power, 0.9999) / mean))
    for c in range(2):
        error = np.mean(np.abs(after[:, c] - before[:, c]) ** 2) / np.mean(np.abs(before[:, c]) ** 2)
        report[f"evm{c}_db"] = float(10 * np.log10(error)) if error > 0 else float("-inf")
        report[f"evm{c}_percent"] = float(100 * np.sqrt(error))
    return report


def ideal_pass(carriers, freq, share, amplitude, offset=(0, 0), band=OCCUPIED):
    """One CFR pass in floating point with exact solves and no pool limit.

    Peaks are taken per 64-sample composite window, up to four, at least
    eight apart, largest first, above ``amplitude`` (same units as the
    carriers). Each cluster is solved exactly (w = G^-1 a) and its pulses are
    subtracted with the continuous kernel. Returns the corrected carriers.
    """
    composite = composite_float(carriers, freq, offset)
    magnitude = np.abs(composite)
    shares = np.array(share, dtype=float) / (1 << 15)
    corrected = carriers.copy()
    count = len(carriers)
    sample_time = np.arange(count)

    def gram_value(lag):
        value = 0j
        for c in range(2):
            value += shares[c] * kernel_shape(lag / 8.0, band) * np.exp(2j * np.pi * freq[c] * lag / (1 << 24))
        return value

    for start in range(0, len(composite), 64):
        window = magnitude[start:start + 64]
        chosen = []
        for index in np.argsort(-window):
            if window[index] <= amplitude or len(chosen) == 4:
                break
            if all(abs(int(index) - other) >= 8 for other in chosen):
                chosen.append(int(index))
        if not chosen:
            continue
        peaks = [start + i for i in chosen]
        excess = np.array([composite[n] * (1 - amplitude / magnitude[n]) for n in peaks])
        G = np.array([[gram_value(ni - nj) for nj in peaks] for ni in peaks])
        weights = np.linalg.solve(G, excess)
        for n, weight in zip(peaks, weights):
            for c in range(2):
                theta = 2 * np.pi * ((offset[c] + freq[c] * n) % (1 << 24)) / (1 << 24)
                low = max(int(n // 8) - 18, 0)
                high = min(int(n // 8) + 19, count)
                pulse = kernel_shape(sample_time[low:high] - n / 8.0, band)
                corrected[low:high, c] -= shares[c] * weight * np.exp(-1j * theta) * pulse
    return corrected
