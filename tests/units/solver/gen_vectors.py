"""Random clusters for the solver bench, with the model's intermediates and weights.

Usage: gen_vectors.py SEED CLUSTERS FOLDER. The lag table is realistic, random
or full scale by seed, so that saturation at every narrowing is reached. Every
fourth seed takes lags near full scale, which reach the largest shift s = 4.
"""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from cfr_model.clusterer import Peak  # noqa: E402
from cfr_model.solver import solve  # noqa: E402


def lag_table(rng, mode):
    words = []
    for lag in range(64):
        if mode == "real":
            x = math.pi * lag / 6
            amplitude = 4096 * (1.0 if lag == 0 else math.sin(x) / x) * math.exp(-lag / 40)
            re = int(amplitude * math.cos(0.3 * lag)) + rng.randint(-20, 20)
            im = 0 if lag == 0 else int(amplitude * math.sin(0.3 * lag)) + rng.randint(-20, 20)
        elif mode == "random":
            re = rng.randint(-8192, 8191)
            im = rng.randint(-8192, 8191)
        elif mode == "full":
            re = rng.choice([-8192, 8191, -8191, 0, 4096])
            im = rng.choice([-8192, 8191, 0, -1])
        else:
            re = 8191 if lag == 0 else rng.choice([-8192, -8191, -8190, -8189, 8188, 8189, 8190, 8191])
            im = rng.choice([-8192, -8191, -8190, -8189, 8188, 8189, 8190, 8191])
        re = max(-8192, min(8191, re))
        im = max(-8192, min(8191, im))
        words.append((re & 0x3FFF) | ((im & 0x3FFF) << 14))
    return words


def pick_threshold(rng):
    return rng.choice([rng.randint(0, 65534), rng.randint(0, 2000), 65534, 0])


def cluster(rng):
    """One booked cluster whose rows share a threshold, take one of two as a mark gives, or have one each."""
    count = rng.choice([1, 2, 3, 4, 4, 4])
    kind = rng.choice(["one", "two", "four"])
    if kind == "one":
        thresholds = [pick_threshold(rng)] * 4
    elif kind == "two":
        pair = (pick_threshold(rng), pick_threshold(rng))
        thresholds = [rng.choice(pair) for _ in range(4)]
    else:
        thresholds = [pick_threshold(rng) for _ in range(4)]
    lam = rng.choice([0, 16383, rng.randint(0, 16383), rng.randint(0, 2000)])
    base = rng.randint(0, 65535)
    positions = rng.sample(range(64), count)
    entries = []
    peaks = []
    for i in range(4):
        threshold = thresholds[i]
        mag = rng.choice([rng.randint(threshold + 1, 65535), min(65535, threshold + rng.randint(1, 50))])
        re = rng.choice([rng.randint(-4096, 4095), rng.choice([-4096, 4095])])
        im = rng.randint(-4096, 4095)
        th = (rng.randint(0, 1023), rng.randint(0, 1023))
        generator = rng.randint(0, 7)
        if i < count:
            n = (base + positions[i]) & 0xFFFF
            peaks.append(Peak(n=n, mag=mag, re=re, im=im, th=th, position=positions[i], threshold=threshold))
        else:
            n = rng.randint(0, 65535)
            mag = rng.randint(0, 65535)
            threshold = rng.randint(0, 65535)
        entries.append((mag, re, im, n, th[0], th[1], generator, threshold))
    return count, lam, entries, peaks


def main(seed, clusters, folder):
    rng = random.Random(seed)
    words = lag_table(rng, "large" if seed % 4 == 0 else ["real", "random", "full"][seed % 3])
    shares = [rng.choice([0, 32768, 65535, rng.randint(0, 65535), rng.randint(10000, 40000)]) for _ in range(2)]
    with open(f"{folder}/lag.txt", "w") as handle:
        handle.write(" ".join(str(w) for w in words) + "\n")
        handle.write(f"{shares[0]} {shares[1]}\n")
    mixed = 0
    with open(f"{folder}/stim.txt", "w") as stim, open(f"{folder}/expect.txt", "w") as expect:
        stim.write(f"{clusters}\n")
        for _ in range(clusters):
            count, lam, entries, peaks = cluster(rng)
            if len({peak.threshold for peak in peaks}) > 1:
                mixed += 1
            age = rng.randint(0, 6)
            gap = rng.choice([20, 20, 21, 24, rng.randint(20, 40), rng.randint(30, 60)])
            fields = [count, rng.randint(0, 1), age, lam]
            for entry in entries:
                fields += list(entry)
            stim.write(" ".join(str(x) for x in fields + [gap]) + "\n")

            result = solve(peaks, words, None, lam, shares)
            fields = [result.s]
            for values in [result.a] + list(result.v) + [result.w]:
                for i in range(4):
                    fields += [int(values[i, 0]), int(values[i, 1])]
            for i in range(4):
                if i < count:
                    weights = result.weights[i]
                    fields += [entries[i][6], int(weights[0, 0]), int(weights[0, 1]),
                               int(weights[1, 0]), int(weights[1, 1])]
                else:
                    fields += [0, 0, 0, 0, 0]
            fields.append(age + 28 + count - 1)
            expect.write(" ".join(str(x) for x in fields) + "\n")
    print(f"{clusters} clusters, {mixed} with more than one threshold among their peaks")


if __name__ == "__main__":
    main(int(sys.argv[1]), int(sys.argv[2]), sys.argv[3])
