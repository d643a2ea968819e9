"""Clusterer stimulus and the model's clusters, one line per cycle."""

import random
import sys
from types import SimpleNamespace

import numpy as np

from cfr_model.clusterer import Clusterer
from cfr_model.settings import Schedule, Settings

WINDOW = 64
CENTRE = 48
LEAD = 20


class Segment:
    """Composites from n = 0 after a reset or flush, with marks and committed settings."""

    def __init__(self, rng, initial):
        self.rng = rng
        self.initial = initial
        self.mags = []
        self.marks = []

    @property
    def n(self):
        return len(self.mags)

    def add(self, mag):
        self.mags.append(int(mag))

    def mark(self, settings):
        """Mark the next composite, which must start a sample and be at least 48."""
        while self.n % 8 or self.n < CENTRE:
            self.add(0)
        self.marks.append((self.n, settings))

    def mark_here(self, settings):
        """Mark the next composite wherever it lies."""
        self.marks.append((self.n, settings))


def settings_at(segment, n):
    """Committed settings seen by the clusterer in the cycle of composite n."""
    current = segment.initial
    for n_mark, settings in segment.marks:
        if n >= n_mark - LEAD:
            current = settings
    return current


def build(segments, offset, pass_index):
    cycles = []
    expected = []
    for number, segment in enumerate(segments):
        gap = 3
        start = len(cycles) + gap
        for k in range(gap):
            flush = 1 if number > 0 and k == 1 else 0
            cycles.append((flush, 0, 0, 0, 0, 0, 0, 0, 0, segment.initial))
        count = segment.n
        rng = segment.rng
        re = [rng.randrange(-4096, 4096) for _ in range(count)]
        im = [rng.randrange(-4096, 4096) for _ in range(count)]
        th = [(rng.randrange(1024), rng.randrange(1024)) for _ in range(count)]
        marked = {n for n, _ in segment.marks}
        for n in range(count):
            cycles.append((0, 1, n & 0xFFFF, segment.mags[n], re[n], im[n], th[n][0], th[n][1],
                           1 if n in marked else 0, settings_at(segment, n)))

        # Run the model over this segment
        # Set the switch points to the marked composites, because the bench can also mark
        # composites that start no sample.
        points = [(0, segment.initial)] + [((n - CENTRE) // 8, s) for n, s in segment.marks]
        unit = Clusterer(pass_index, Schedule(points), window_offset=offset)
        unit.switch_points = np.array([0] + [n for n, _ in segment.marks], dtype=np.int64)
        composite = SimpleNamespace(n=np.arange(count, dtype=np.int64), mag=np.array(segment.mags, dtype=np.int64),
                                    re=np.array(re, dtype=np.int64), im=np.array(im, dtype=np.int64),
                                    th=np.array(th, dtype=np.int64).reshape(count, 2))
        for cluster in unit.process(composite):
            expected.append((start + cluster.close_n + 2, cluster))
    cycles += [(0, 0, 0, 0, 0, 0, 0, 0, 0, segments[-1].initial)] * 4
    return cycles, expected


def directed(rng, offset):
    """R2, R3, spacing, smallest entry and settings cases."""
    on = Settings(enable=1, threshold1=1000, threshold2=1000, lam=1234)
    segment = Segment(rng, Settings())
    segment.mark(on)

    def window(peaks, threshold=1000):
        while (segment.n - offset) % WINDOW:
            segment.add(rng.randrange(threshold))
        values = dict(peaks)
        for q in range(WINDOW):
            segment.add(values.get(q, rng.randrange(threshold + 1)))

    # R2: one peak on three consecutive samples
    window([(20, 1500), (21, 1600), (22, 1550)])
    window([(20, 1700), (21, 1600), (22, 1650)])
    # Spacing: an equal sample within eight is dropped
    window([(10, 2000), (14, 2000), (17, 2001), (30, 1200), (37, 1300), (50, 1100)])
    # Full table: smallest replaced, ties to the lowest index
    window([(0, 1500), (10, 1200), (20, 1200), (30, 1800), (40, 1300), (50, 1201), (60, 1199)])
    window([(0, 1500), (10, 1500), (20, 1500), (30, 1500), (40, 1500), (50, 1501), (63, 2000)])
    # R3: a peak across a window boundary, then boundary entries at 57 and 56
    window([(60, 1100), (61, 1300), (62, 1500), (63, 1400)])
    window([(0, 1600), (1, 1300), (2, 1100), (20, 1700), (57, 1400)])
    window([(0, 1600), (5, 1700), (6, 1800), (7, 1900), (20, 1500), (63, 1200)])
    window([(0, 1600), (1, 1300), (6, 1200), (7, 1300), (56, 1400)])
    window([(0, 1600), (6, 1200), (7, 1300)])
    # A magnitude equal to the threshold does not qualify
    window([(5, 1000), (15, 1001)])
    # Switch off by a mark in mid-window, then on again with a lower threshold
    window([(3, 5000)])
    segment.mark(Settings(enable=0, threshold1=1000, threshold2=1000, lam=99))
    window([(40, 2000)])
    window([(3, 5000)])
    for _ in range(20):
        window([(9, 5000)])
    low = Settings(enable=1, threshold1=500, threshold2=500, lam=77)
    while (segment.n - offset) % WINDOW or (segment.n - CENTRE) % 8 or segment.n < CENTRE:
        segment.add(0)
    segment.mark(low)
    window([(9, 700), (63, 900)], 500)
    window([(0, 950), (1, 800)], 500)
    window([(30, 2000)], 500)

    # Flush in mid-window, then a partial first window
    second = Segment(rng, low)
    for _ in range(3 * WINDOW):
        second.add(rng.choice([0, 0, 0, 600, 900, 1500]))
    while (second.n - offset) % WINDOW:
        second.add(rng.choice([0, 1500]))
    return [segment, second, marked(rng, offset)]


def marked(rng, offset):
    """Windows in which a mark moves the threshold or the enable between entries."""

    def settings(threshold, lam, enable=1):
        return Settings(enable=enable, threshold1=threshold, threshold2=threshold, lam=lam)

    segment = Segment(rng, settings(1000, 100))

    def window(peaks, quiet, mark=None):
        while (segment.n - offset) % WINDOW:
            segment.add(rng.randrange(quiet))
        values = dict(peaks)
        for q in range(WINDOW):
            if mark is not None and q == mark[0]:
                segment.mark_here(mark[1])
            segment.add(values.get(q, rng.randrange(quiet + 1)))

    # Raised threshold at q = 24
    window([(5, 1500), (15, 1800), (30, 1900), (40, 2500), (50, 2100)], 1000, (24, settings(2000, 200)))
    window([(20, 2100)], 2000)

    # Lowered threshold at q = 32, with a late sample replacing a near early entry
    window([(3, 1500), (10, 2500), (20, 2200), (29, 2100), (33, 2300), (45, 900), (58, 1200)], 800,
           (32, settings(800, 300)))
    window([(1, 1000), (12, 900)], 800)

    # CFR off at q = 40, then a whole window off
    window([(8, 1500), (30, 1200), (45, 3000), (60, 5000)], 800, (40, settings(1000, 400, enable=0)))
    window([(10, 5000)], 800)

    # CFR on at q = 16
    window([(4, 3000), (12, 5000), (20, 1500), (60, 1700)], 1200, (16, settings(1200, 500)))
    window([(30, 1300)], 1200)

    # Mark at q = 0, behind an entry of the old threshold in the previous window
    window([(50, 1300)], 1200)
    window([(0, 1600), (10, 1400), (30, 2000)], 1200, (0, settings(1500, 600)))
    window([(30, 1600)], 1500)

    # Mark at q = 63, which no strobe can give, on an entry that then blocks the next window
    window([(20, 2000), (40, 1200), (63, 1000)], 900, (63, settings(900, 700)))
    window([(3, 950), (10, 1000)], 900)

    # Mark at q = 56, the last position that a strobe can give
    window([(20, 1000), (56, 1050), (60, 1200)], 900, (56, settings(1100, 800)))
    window([(40, 1200)], 1100)
    return segment


def random_segments(rng, offset, length):
    """Bursts over threshold and random settings at marks, with flushes."""
    segments = []
    settings = Settings(enable=1, threshold1=3000, threshold2=3000, lam=rng.randrange(1 << 14))
    segment = Segment(rng, Settings())
    segment.mark(settings)
    burst = 0
    level = 0
    since_mark = 0
    for _ in range(length):
        threshold = settings.threshold1
        if burst == 0 and rng.random() < 0.12:
            burst = rng.randrange(1, 7)
            level = rng.randrange(max(0, threshold - 200), threshold + 3000)
        if burst:
            burst -= 1
            mag = max(0, min(0xFFFF, level + rng.randrange(-400, 400)))
        else:
            mag = rng.randrange(max(1, threshold))
        if rng.random() < 0.02:
            mag = rng.choice([threshold, threshold + 1, 0xFFFF])
        since_mark += 1
        if since_mark > 1100 and rng.random() < 0.01:
            value = rng.randrange(1000, 6000)
            settings = Settings(enable=int(rng.random() < 0.85), threshold1=value, threshold2=value,
                                lam=rng.randrange(1 << 14))
            segment.mark(settings)
            since_mark = 0
        segment.add(mag)
        if rng.random() < 0.0015:
            segments.append(segment)
            segment = Segment(rng, settings)
            since_mark = 0
    while (segment.n - offset) % WINDOW:
        segment.add(rng.randrange(settings.threshold1 + 2000))
    segments.append(segment)
    return segments


def write(cycles, expected, stem, pass_index):
    with open(stem + ".stim", "w") as f:
        for flush, valid, n, mag, re, im, th0, th1, mark, settings in cycles:
            f.write("%x %x %x %x %x %x %x %x %x %x %x %x\n" % (
                flush, valid, n, mag, re & 0x1FFF, im & 0x1FFF, th0, th1, mark, settings.enable,
                settings.threshold(pass_index), settings.lam))
    with open(stem + ".exp", "w") as f:
        for t, cluster in expected:
            words = ["%x" % t, "%x" % cluster.lam, "%x" % len(cluster.entries)]
            for peak in cluster.entries:
                words += ["%x" % peak.mag, "%x" % (peak.re & 0x1FFF), "%x" % (peak.im & 0x1FFF), "%x" % peak.n,
                          "%x" % peak.th[0], "%x" % peak.th[1], "%x" % peak.threshold]
            f.write(" ".join(words) + "\n")


def main():
    offset = int(sys.argv[1])
    kind = sys.argv[2]
    seed = int(sys.argv[3])
    stem = sys.argv[4]
    pass_index = 1 if offset == 0 else 2
    rng = random.Random(seed)
    if kind == "directed":
        segments = directed(rng, offset)
    else:
        segments = random_segments(rng, offset, 20000)
    cycles, expected = build(segments, offset, pass_index)
    write(cycles, expected, stem, pass_index)
    print("%s pass %d seed %d: %d cycles, %d segments, %d clusters from the model"
          % (kind, pass_index, seed, len(cycles), len(segments), len(expected)))


if __name__ == "__main__":
    main()
