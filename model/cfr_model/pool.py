"""Booking, pulse generation and the corrected streams, bit-exact."""

from dataclasses import dataclass

import numpy as np

from .fixed import narrow, sat
from .settings import unpack_kernel

SLOT_OFFSET = {1: 39, 2: 78}
PULSE_LENGTH = 32
PULSE_LEAD = 16
PEAK_DELAY = 6


@dataclass
class BookedPeak:
    """A peak that holds a generator: its sample M, kernel phase and first slot S."""

    peak: object
    pass_index: int
    generator: int
    sample: int
    phase: int
    start: int


@dataclass
class Pulse:
    """A solved pulse: a booked peak and its per-carrier weights, shape (2, 2)."""

    booked: BookedPeak
    weights: np.ndarray


def pulse_place(n, pass_index):
    """Return (M, p, S) of a peak at composite n of a pass."""
    sample = n // 8 - PEAK_DELAY
    phase = n % 8
    start = sample - PULSE_LEAD + SLOT_OFFSET[pass_index]
    return sample, phase, start


class Booking:
    """Generator occupancy of the shared pool."""

    def __init__(self, pool_size=8):
        if not 1 <= pool_size <= 8:
            raise ValueError("the pool holds one to eight generators")
        self.pool_size = pool_size
        self.last_end = [None] * pool_size

    def book(self, cluster):
        """Book one delivered cluster; return (booked, dropped) in booking order."""
        order = sorted(cluster.entries, key=lambda peak: (-peak.mag, peak.n))
        booked = []
        dropped = []
        for peak in order:
            sample, phase, start = pulse_place(peak.n, cluster.pass_index)
            free = [g for g in range(self.pool_size) if self.last_end[g] is None or self.last_end[g] < start]
            if not free:
                dropped.append(peak)
                continue
            generator = free[0]
            self.last_end[generator] = start + PULSE_LENGTH - 1
            booked.append(BookedPeak(peak=peak, pass_index=cluster.pass_index, generator=generator,
                                     sample=sample, phase=phase, start=start))
        return booked, dropped


def book_clusters(clusters, pool_size=8):
    """Book clusters of both passes in delivery order; return [(cluster, booked, dropped)]."""
    booking = Booking(pool_size)
    ordered = sorted(clusters, key=lambda item: item.close_time)
    return [(item, *booking.book(item)) for item in ordered]


def kernel_arrays(kernel):
    """Accept 256 kernel words or an (re, im) pair of (8, 32) arrays."""
    if isinstance(kernel, tuple):
        return np.asarray(kernel[0], dtype=np.int64), np.asarray(kernel[1], dtype=np.int64)
    return unpack_kernel(kernel)


def pulse_contribution(pulse, kernels):
    """Return the 32 taps of a pulse, shape (32, 2 carriers, 2), in sc16 LSBs."""
    taps = np.zeros((PULSE_LENGTH, 2, 2), dtype=np.int64)
    phase = pulse.booked.phase
    for c in range(2):
        kernel_re, kernel_im = kernels[c]
        kr = kernel_re[phase]
        ki = kernel_im[phase]
        wr = int(pulse.weights[c, 0])
        wi = int(pulse.weights[c, 1])
        taps[:, c, 0] = narrow(wr * kr - wi * ki, 14, 18)
        taps[:, c, 1] = narrow(wr * ki + wi * kr, 14, 18)
    return taps


def add_pulse(correction, pulse, kernels):
    """Add a pulse into a pass's correction (N, 2, 2); taps outside 0..N-1 are discarded."""
    taps = pulse_contribution(pulse, kernels)
    first = pulse.booked.sample - PULSE_LEAD
    low = max(first, 0)
    high = min(first + PULSE_LENGTH, len(correction))
    if high > low:
        correction[low:high] += taps[low - first:high - first]


def subtract(samples, correction):
    """Return (out, saturated): sat16(x - corr) and a per (sample, carrier) flag."""
    difference = np.asarray(samples, dtype=np.int64) - correction
    out = sat(difference, 16)
    saturated = np.any(out != difference, axis=2)
    return out, saturated


def pool_output(samples, pulses, pass_index, kernels):
    """Corrected stream of one pass.

    ``pulses`` may hold both passes; only ``pass_index`` is applied. Returns
    (out, correction, saturated, count) where count is that pass's CNT_SAT share.
    """
    kernels = [kernel_arrays(k) for k in kernels]
    correction = np.zeros((len(samples), 2, 2), dtype=np.int64)
    for pulse in pulses:
        if pulse.booked.pass_index == pass_index:
            add_pulse(correction, pulse, kernels)
    out, saturated = subtract(samples, correction)
    return out, correction, saturated, int(saturated.sum())
