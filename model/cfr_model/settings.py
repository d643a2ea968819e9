"""Settings, strobe marks and the word formats of the ports and tables."""

from dataclasses import dataclass, field, replace

import numpy as np

from .fixed import to_signed


@dataclass(frozen=True)
class Settings:
    """One set of CFR settings, in register units.

    ``freq``, ``offset`` and ``share`` hold one value per carrier. Threshold
    and ``lam`` are in the units of the composite magnitude and of the lag
    table (2^12 = 1.0), shares in 2^15 = 1.0.
    """

    enable: int = 0
    threshold1: int = 0
    threshold2: int = 0
    lam: int = 0
    freq: tuple = (0, 0)
    offset: tuple = (0, 0)
    share: tuple = (0, 0)

    def threshold(self, pass_index):
        return self.threshold1 if pass_index == 1 else self.threshold2


def commit(committed, staged):
    """Apply one accepted strobe and return the new committed settings.

    Enable, thresholds and regularization always copy. Frequency words,
    offsets and shares copy only when the committed set had CFR off before
    this strobe.
    """
    result = replace(committed, enable=staged.enable & 1, threshold1=staged.threshold1 & 0xFFFF,
                     threshold2=staged.threshold2 & 0xFFFF, lam=staged.lam & 0x3FFF)
    if committed.enable == 0:
        result = replace(result, freq=tuple(f & 0xFFFFFF for f in staged.freq),
                         offset=tuple(o & 0xFFFFFF for o in staged.offset),
                         share=tuple(s & 0xFFFF for s in staged.share))
    return result


@dataclass
class Schedule:
    """Committed settings over one segment.

    ``points`` is a list of ``(m, settings)`` sorted by sample index. The first
    point is ``(0, initial)``. Each later point is a marked sample and the
    committed settings that its strobe produced.
    """

    points: list = field(default_factory=list)

    @classmethod
    def from_marks(cls, initial, marks, spacing=128):
        """Build the schedule from staged snapshots ``[(m, staged), ...]``.

        The input stage accepts a strobe only 128 samples after the previous
        one, so marks closer than ``spacing`` raise.
        """
        points = [(0, initial)]
        committed = initial
        previous = None
        for m, staged in sorted(marks, key=lambda item: item[0]):
            if m < 0 or (previous is not None and m - previous < spacing):
                raise ValueError(f"mark at sample {m} breaks the strobe spacing")
            committed = commit(committed, staged)
            points.append((m, committed))
            previous = m
        return cls(points)

    def mark_samples(self):
        return [m for m, _ in self.points[1:]]

    def at_sample(self, m):
        """Committed settings in force for a unit that switches at sample m."""
        current = self.points[0][1]
        for start, settings in self.points:
            if start <= m:
                current = settings
        return current


# Port and table words

def unpack_beats(words):
    """Split 64-bit beats into an int64 array of shape (N, 2, 2): [m, carrier, I/Q]."""
    words = [int(w) for w in words]
    out = np.zeros((len(words), 2, 2), dtype=np.int64)
    for carrier in range(2):
        for part in range(2):
            shift = 32 * carrier + 16 * part
            field = np.array([(w >> shift) & 0xFFFF for w in words], dtype=np.int64)
            out[:, carrier, part] = to_signed(field, 16)
    return out


def pack_beats(samples):
    """Join an (N, 2, 2) sample array into 64-bit beat words (Python ints)."""
    samples = np.asarray(samples, dtype=np.int64)
    words = []
    for row in samples:
        word = 0
        for carrier in range(2):
            for part in range(2):
                word |= (int(row[carrier, part]) & 0xFFFF) << (32 * carrier + 16 * part)
        words.append(word)
    return words


def pack_lag(re, im):
    """Lag table word: Re in bits 13:0, Im in bits 27:14."""
    return (int(re) & 0x3FFF) | ((int(im) & 0x3FFF) << 14)


def unpack_lag(words):
    """Return (re, im) int64 arrays of the 64 lag table words."""
    words = np.asarray([int(w) for w in words], dtype=np.int64)
    return to_signed(words, 14), to_signed(words >> 14, 14)


def pack_kernel_word(re, im):
    """Kernel word: I in bits 15:0, Q in bits 31:16."""
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


def unpack_kernel(words):
    """Return (re, im) int64 arrays of shape (8, 32) from 256 kernel words."""
    words = np.asarray([int(w) for w in words], dtype=np.int64)
    return to_signed(words, 16).reshape(8, 32), to_signed(words >> 16, 16).reshape(8, 32)
