"""Pool stimulus and the model's bookings and corrections."""

import random
import sys

import numpy as np

from cfr_model.clusterer import Cluster, Peak
from cfr_model.pool import SLOT_OFFSET, Booking, Pulse, add_pulse

WINDOW = 64
# Cycles from a window's last composite index to its delivery, by pass (slot 0 at cycle 0)
DELIVERY_LAG = {1: 13, 2: 8 * SLOT_OFFSET[1] + 18}
BOOKING_AGE = 5


def make_window(rng, pass_index, w, style, thresholds):
    """Entries of one window of a pass in table order, with holes and their late bits.

    Half the windows hold a mark, and every entry at or after it qualified under
    the late threshold.
    """
    start = 64 * w + (0 if pass_index == 1 else 32)
    count = rng.choice(style["counts"])
    mark = rng.randrange(8, WINDOW - 7) if rng.random() < 0.5 else WINDOW
    positions = []
    while len(positions) < count:
        q = rng.randrange(WINDOW)
        if all(abs(q - other) >= 8 for other in positions):
            positions.append(q)
    slots = rng.sample(range(4), count)
    table = [None] * 4
    late = [0] * 4
    for q, slot in zip(positions, slots):
        mag = rng.choice(style["mags"])
        late[slot] = int(q >= mark)
        table[slot] = Peak(n=start + q, mag=mag, re=rng.randrange(-4096, 4096), im=rng.randrange(-4096, 4096),
                           th=(rng.randrange(1024), rng.randrange(1024)), position=q,
                           threshold=thresholds[late[slot]])
    return table, late, start + 63


def segment_clusters(rng, samples, style):
    """Clusters of both passes that close inside the segment, with their delivery cycles."""
    clusters = []
    for pass_index in (1, 2):
        w = 0
        while True:
            thresholds = (rng.randrange(1 << 16), rng.randrange(1 << 16))
            table, late, close_n = make_window(rng, pass_index, w, style, thresholds)
            cycle = close_n + DELIVERY_LAG[pass_index]
            if cycle >= 8 * samples - 400:
                break
            w += 1
            if any(e is not None for e in table):
                cluster = Cluster(pass_index=pass_index, window=w, close_n=close_n,
                                  entries=[e for e in table if e is not None], lam=rng.randrange(1 << 14),
                                  settings=None)
                clusters.append((cycle, cluster, table, late, thresholds))
    clusters.sort(key=lambda item: item[0])
    return clusters


def weight_value(rng):
    return rng.choice([rng.randrange(-4000, 4000), rng.randrange(-(1 << 17), 1 << 17), (1 << 17) - 1, -(1 << 17)])


def main():
    seed = int(sys.argv[1])
    stem = sys.argv[2]
    pool_size = int(sys.argv[3])
    rng = random.Random(seed)
    styles = [dict(counts=[0, 1, 2, 3, 4], mags=[1000, 2000, 3000, 3000]),
              dict(counts=[3, 4], mags=[5000, 5000, 7000]),
              dict(counts=[0, 0, 1], mags=list(range(1000, 1100)))]

    kernels = []
    kernel_words = []
    for _ in range(2):
        re = np.array([[rng.choice([rng.randrange(-3000, 3000), rng.randrange(-32768, 32768), 32767, -32768])
                        for _ in range(32)] for _ in range(8)], dtype=np.int64)
        im = np.array([[rng.choice([rng.randrange(-3000, 3000), rng.randrange(-32768, 32768), 32767, -32768])
                        for _ in range(32)] for _ in range(8)], dtype=np.int64)
        kernels.append((re, im))
        kernel_words.append([(int(re[p, t]) & 0xFFFF) | ((int(im[p, t]) & 0xFFFF) << 16)
                             for p in range(8) for t in range(32)])

    lengths = [rng.randrange(1500, 2500), rng.randrange(300, 700), rng.randrange(1500, 2500)]
    base = 0
    segment_lines = []
    cluster_lines = []
    weight_lines = []
    booking_lines = []
    corr_lines = []
    totals = [0, 0, 0]
    reordered = 0
    for number, samples in enumerate(lengths):
        style = styles[number % len(styles)]
        booking = Booking(pool_size)
        pulses = []
        write_cycles = set()
        segment_lines.append("%x %x" % (base, samples))
        for cycle, cluster, table, late, thresholds in segment_clusters(rng, samples, style):
            words = ["%x" % (base + cycle), "%x" % (cluster.pass_index - 1), "%x" % thresholds[0],
                     "%x" % thresholds[1], "%x" % cluster.lam]
            for e, bit in zip(table, late):
                if e is None:
                    words += ["0"] * 8
                else:
                    words += ["1", "%x" % e.mag, "%x" % (e.re & 0x1FFF), "%x" % (e.im & 0x1FFF), "%x" % e.n,
                              "%x" % e.th[0], "%x" % e.th[1], "%x" % bit]
            cluster_lines.append(" ".join(words))

            booked, dropped = booking.book(cluster)

            # Count bookings that put a late peak ahead of an early one
            late_of = {e.n: bit for e, bit in zip(table, late) if e is not None}
            kinds = [late_of[item.peak.n] for item in booked]
            if any(kinds[i] and not kinds[j] for i in range(len(kinds)) for j in range(i + 1, len(kinds))):
                reordered += 1
            totals[cluster.pass_index - 1] += len(booked)
            totals[2] += len(dropped)
            words = ["%x" % (base + cycle + BOOKING_AGE), "%x" % (cluster.pass_index - 1), "%x" % len(booked),
                     "%x" % len(dropped), "%x" % cluster.lam]
            for item in booked:
                p = item.peak
                words += ["%x" % p.mag, "%x" % (p.re & 0x1FFF), "%x" % (p.im & 0x1FFF), "%x" % p.n, "%x" % p.th[0],
                          "%x" % p.th[1], "%x" % item.generator, "%x" % p.threshold]
            booking_lines.append(" ".join(words))

            # Weights come back within 40 cycles of the delivery, one generator a cycle
            for item in booked:
                weights = np.array([[weight_value(rng), weight_value(rng)] for _ in range(2)], dtype=np.int64)
                while True:
                    when = cycle + BOOKING_AGE + 1 + rng.randrange(34)
                    if when not in write_cycles:
                        break
                write_cycles.add(when)
                weight_lines.append((base + when, "%x %x %x %x %x %x" % (
                    base + when, item.generator, weights[0, 0] & 0x3FFFF, weights[0, 1] & 0x3FFFF,
                    weights[1, 0] & 0x3FFFF, weights[1, 1] & 0x3FFFF)))
                pulses.append(Pulse(booked=item, weights=weights))

        # Corrections per slot of the segment
        corrections = {}
        for pass_index in (1, 2):
            correction = np.zeros((samples, 2, 2), dtype=np.int64)
            for pulse in pulses:
                if pulse.booked.pass_index == pass_index:
                    add_pulse(correction, pulse, kernels)
            corrections[pass_index] = correction
        for u in range(1, samples):
            words = ["%x" % (base + 8 * u + 4)]
            for pass_index in (1, 2):
                m = u - SLOT_OFFSET[pass_index]
                for c in range(2):
                    for part in range(2):
                        value = int(corrections[pass_index][m, c, part]) if m >= 0 else 0
                        words.append("%x" % (value & 0x1FFFFF))
            corr_lines.append(" ".join(words))
        base += 8 * samples

    weight_lines.sort()
    with open(stem + ".seg", "w") as f:
        f.write("\n".join(segment_lines) + "\n")
    with open(stem + ".clu", "w") as f:
        f.write("\n".join(cluster_lines) + "\n")
    with open(stem + ".wgt", "w") as f:
        f.write("\n".join(line for _, line in weight_lines) + "\n")
    with open(stem + ".bk", "w") as f:
        f.write("\n".join(booking_lines) + "\n")
    with open(stem + ".cor", "w") as f:
        f.write("\n".join(corr_lines) + "\n")
    with open(stem + ".krn", "w") as f:
        f.write("\n".join("%08x" % w for w in kernel_words[0] + kernel_words[1]) + "\n")
    print("seed %d pool size %d: %d segments, %d clusters, %d peaks booked in pass 1, %d in pass 2, %d dropped, "
          "%d bookings with a late peak ahead of an early one"
          % (seed, pool_size, len(lengths), len(cluster_lines), totals[0], totals[1], totals[2], reordered))
    if reordered == 0:
        sys.exit("no booking puts a late peak ahead of an early one")


if __name__ == "__main__":
    main()
