"""Composite predictor, bit-exact."""

from dataclasses import dataclass

import numpy as np

from .fixed import narrow, rne, satu
from .tables import CENTRE, COS_ARRAY, H_ARRAY, PHASES, SIN_ARRAY, TAPS_PER_PHASE

NCO_MASK = (1 << 24) - 1

# row j multiplies sample m - 11 + j
_POLYPHASE = H_ARRAY.reshape(TAPS_PER_PHASE, PHASES)[::-1].copy()


@dataclass
class Composite:
    """Composite samples of one pass, one entry per composite index n.

    ``y`` and ``z`` are the interpolated and rotated carriers, shape
    (len, 2 carriers, 2 for I/Q). ``th`` holds the top 10 NCO bits per
    carrier, ``mark`` flags the composite whose tau is a marked sample.
    """

    n: np.ndarray
    mag: np.ndarray
    re: np.ndarray
    im: np.ndarray
    th: np.ndarray
    mark: np.ndarray
    y: np.ndarray
    z: np.ndarray

    def __len__(self):
        return len(self.n)

    def slice(self, start, stop):
        return Composite(*(getattr(self, name)[start:stop] for name in self.__dataclass_fields__))

    @classmethod
    def concatenate(cls, parts):
        return cls(*(np.concatenate([getattr(p, name) for p in parts])
                     for name in cls.__dataclass_fields__))


def round_input(samples):
    """Round sc16 samples to the predictor's 12 bits."""
    return narrow(np.asarray(samples, dtype=np.int64), 4, 12)


def interpolate(x12, first):
    """Interpolate 12-bit samples by eight.

    ``x12`` holds samples first-11 .. stop-1 (rows before sample 0 omitted).
    Returns shape (stop - first, 8, 2, 2): [m, p, carrier, I/Q], the 12-bit
    value of composite n = 8m + p. Samples before 0 enter as zero.
    """
    history = TAPS_PER_PHASE - 1
    missing = max(history - first, 0)
    padded = np.concatenate([np.zeros((missing, 2, 2), dtype=np.int64), x12])
    windows = np.lib.stride_tricks.sliding_window_view(padded, TAPS_PER_PHASE, axis=0)
    accumulator = np.einsum("mcij,jp->mpci", windows, _POLYPHASE)
    return narrow(accumulator, 11, 12)


def nco_phase(tau, schedule):
    """Return the 24-bit NCO phase per carrier, shape (len(tau), 2).

    Each schedule point loads offset and frequency at tau = 8 m.
    """
    tau = np.asarray(tau, dtype=np.int64)
    loads = np.array([8 * m for m, _ in schedule.points], dtype=np.int64)
    freq = np.array([s.freq for _, s in schedule.points], dtype=np.int64)
    offset = np.array([s.offset for _, s in schedule.points], dtype=np.int64)
    segment = np.clip(np.searchsorted(loads, tau, side="right") - 1, 0, None)
    elapsed = (tau - loads[segment])[:, None]
    theta = (offset[segment] + freq[segment] * elapsed) & NCO_MASK
    theta[tau < 0] = 0
    return theta


def predict(samples, schedule, start=0, stop=None):
    """Run the predictor for samples start..stop-1 of one pass.

    ``samples`` is the pass input, int64 of shape (N, 2, 2) with sample m at
    row m. Rows start-11..stop-1 must be final. Returns the Composite for
    n = 8*start .. 8*stop - 1.
    """
    samples = np.asarray(samples, dtype=np.int64)
    stop = len(samples) if stop is None else stop
    x12 = round_input(samples[max(start - TAPS_PER_PHASE + 1, 0):stop])
    y = interpolate(x12, start).reshape(-1, 2, 2)
    n = np.arange(8 * start, 8 * stop, dtype=np.int64)

    # rotate each carrier to its offset
    theta = nco_phase(n - CENTRE, schedule)
    th10 = theta >> 14
    cosine = COS_ARRAY[th10]
    sine = SIN_ARRAY[th10]
    yr = y[:, :, 0]
    yi = y[:, :, 1]
    z = np.empty_like(y)
    z[:, :, 0] = narrow(yr * cosine - yi * sine, 11, 12)
    z[:, :, 1] = narrow(yr * sine + yi * cosine, 11, 12)

    # sum and magnitude squared
    re = z[:, 0, 0] + z[:, 1, 0]
    im = z[:, 0, 1] + z[:, 1, 1]
    mag = satu(rne(re * re + im * im, 10), 16)

    # sample 0 of a segment carries a mark as well
    marks = np.array([8 * m + CENTRE for m, _ in schedule.points], dtype=np.int64)
    mark = np.isin(n, marks)
    return Composite(n=n, mag=mag, re=re, im=im, th=th10, mark=mark, y=y, z=z)
