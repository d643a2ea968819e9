"""Peak clusterer, bit-exact."""

from dataclasses import dataclass, field

import numpy as np

from .pool import SLOT_OFFSET
from .tables import CENTRE

WINDOW = 64
ENTRIES = 4
SPACING = 8
BOUNDARY_START = WINDOW - SPACING + 1


@dataclass(frozen=True)
class Peak:
    """One clusterer entry: composite index, magnitude, composite value, NCO phases.

    ``threshold`` is the THR under which the sample qualified. The block keeps
    one bit per entry (before or after the window's mark), which selects the
    same value.
    """

    n: int
    mag: int
    re: int
    im: int
    th: tuple
    position: int
    threshold: int = None


@dataclass
class Cluster:
    """A closed window with at least one entry, as the clusterer delivers it.

    ``lam`` and ``settings`` are those that stand for the window's last sample.
    """

    pass_index: int
    window: int
    close_n: int
    entries: list
    lam: int
    settings: object

    @property
    def close_time(self):
        """Delivery time on the common composite time base of pass 1."""
        return self.close_n if self.pass_index == 1 else self.close_n + 8 * SLOT_OFFSET[1]


def switch_points(schedule):
    """Composite index at which each schedule point takes over: 0, then each marked composite."""
    return [0] + [8 * m + CENTRE for m in schedule.mark_samples()]


class Clusterer:
    """Streaming clusterer of one pass.

    Feed it composite blocks in order with ``process``; it returns the clusters
    that closed. ``trace`` collects ``(n, position, action, entry)`` for every
    qualifying sample.
    """

    def __init__(self, pass_index, schedule, window_offset=None):
        self.pass_index = pass_index
        self.offset = (0 if pass_index == 1 else 32) if window_offset is None else window_offset
        self.schedule = schedule
        self.switch_points = np.array(switch_points(schedule), dtype=np.int64)
        self.entries = [None] * ENTRIES
        self.window = None
        self.boundary = None
        self.trace = []

    def settings_at(self, n):
        """Settings that stand for composite n."""
        index = int(np.searchsorted(self.switch_points, n, side="right")) - 1
        return self.schedule.points[index][1]

    def _insert(self, n, position, peak):
        if self.boundary is not None and position < self.boundary - (WINDOW - SPACING):
            self.trace.append((n, position, "blocked", None))
            return

        # spacing first: a close entry is replaced only by a larger sample
        for index, entry in enumerate(self.entries):
            if entry is not None and position - entry.position < SPACING:
                if peak.mag > entry.mag:
                    self.entries[index] = peak
                    self.trace.append((n, position, "replace_near", index))
                else:
                    self.trace.append((n, position, "drop_near", index))
                return

        for index, entry in enumerate(self.entries):
            if entry is None:
                self.entries[index] = peak
                self.trace.append((n, position, "insert", index))
                return

        smallest = min(range(ENTRIES), key=lambda i: (self.entries[i].mag, i))
        if peak.mag > self.entries[smallest].mag:
            self.entries[smallest] = peak
            self.trace.append((n, position, "replace_smallest", smallest))
        else:
            self.trace.append((n, position, "drop_full", smallest))

    def _close(self, close_n):
        kept = [entry for entry in self.entries if entry is not None]
        self.boundary = None
        for entry in kept:
            if entry.position >= BOUNDARY_START:
                self.boundary = entry.position
        self.entries = [None] * ENTRIES
        if not kept:
            return None
        settings = self.settings_at(close_n)
        return Cluster(pass_index=self.pass_index, window=self.window, close_n=close_n, entries=kept,
                       lam=settings.lam, settings=settings)

    def process(self, composite):
        """Process a block of consecutive composites; return the closed clusters."""
        closed = []
        n = composite.n
        if len(n) == 0:
            return closed
        windows = (n - self.offset) // WINDOW
        boundaries = np.flatnonzero(np.diff(windows)) + 1
        starts = np.concatenate(([0], boundaries))
        stops = np.concatenate((boundaries, [len(n)]))
        points = np.searchsorted(self.switch_points, n, side="right") - 1
        enable = np.array([settings.enable for _, settings in self.schedule.points], dtype=bool)[points]
        threshold = np.array([settings.threshold(self.pass_index) for _, settings in self.schedule.points],
                             dtype=np.int64)[points]
        qualifies = enable & (composite.mag > threshold)
        for start, stop in zip(starts, stops):
            self.window = int(windows[start])
            for i in np.flatnonzero(qualifies[start:stop]) + start:
                sample = int(n[i])
                position = (sample - self.offset) % WINDOW
                peak = Peak(n=sample, mag=int(composite.mag[i]), re=int(composite.re[i]),
                            im=int(composite.im[i]), th=(int(composite.th[i, 0]), int(composite.th[i, 1])),
                            position=position, threshold=int(threshold[i]))
                self._insert(sample, position, peak)
            last = int(n[stop - 1])
            if (last - self.offset) % WINDOW == WINDOW - 1:
                cluster = self._close(last)
                if cluster is not None:
                    closed.append(cluster)
        return closed


def cluster(composite, pass_index, schedule, window_offset=None):
    """Cluster a whole composite stream of one pass; return (clusters, trace)."""
    unit = Clusterer(pass_index, schedule, window_offset)
    clusters = unit.process(composite)
    return clusters, unit.trace
