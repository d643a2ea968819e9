# Predictor against a scalar reference

import numpy as np

from cfr_model import COS, H, SIN, Schedule, Settings, nco_phase, predict, rne, sat, satu


def reference_composite(samples, freq, offset, n):
    """Composite n straight from the formulas, one sample at a time."""
    m, p = divmod(n, 8)
    tau = n - 48
    theta = [0, 0] if tau < 0 else [(offset[c] + freq[c] * tau) % (1 << 24) for c in range(2)]
    rotated = []
    for c in range(2):
        acc = [0, 0]
        for k in range(12):
            if m - k >= 0:
                for part in range(2):
                    acc[part] += H[8 * k + p] * sat(rne(int(samples[m - k, c, part]), 4), 12)
        yr, yi = (sat(rne(value, 11), 12) for value in acc)
        th10 = theta[c] >> 14
        zr = sat(rne(yr * COS[th10] - yi * SIN[th10], 11), 12)
        zi = sat(rne(yr * SIN[th10] + yi * COS[th10], 11), 12)
        rotated.append((zr, zi))
    sr = rotated[0][0] + rotated[1][0]
    si = rotated[0][1] + rotated[1][1]
    return satu(rne(sr * sr + si * si, 10), 16), sr, si


def test_matches_scalar_reference_with_saturation():
    rng = np.random.default_rng(11)
    samples = rng.integers(-32768, 32768, (40, 2, 2))
    samples[10:22] = np.where(rng.random((12, 2, 2)) < 0.5, -32768, 32767)
    freq = (853333, (1 << 24) - 853333)
    offset = (0x200000, 0x7FFFFF)
    settings = Settings(freq=freq, offset=offset)
    composite = predict(samples, Schedule([(0, settings)]))
    saturated = 0
    for n in range(len(composite)):
        mag, sr, si = reference_composite(samples, freq, offset, n)
        assert (int(composite.mag[n]), int(composite.re[n]), int(composite.im[n])) == (mag, sr, si), n
        saturated += int(np.any(np.abs(composite.y[n]) >= 2047))
    print("composites checked", len(composite), "at the 12-bit limit", saturated)
    assert saturated > 0


def test_phase_zero_is_a_pure_delay():
    rng = np.random.default_rng(2)
    samples = rng.integers(-30000, 30000, (64, 2, 2))
    composite = predict(samples, Schedule([(0, Settings())]))
    x12 = sat(rne(samples, 4), 12)
    for m in range(6, 64):
        assert np.array_equal(composite.y[8 * m], x12[m - 6])


def test_input_rounding_ties():
    samples = np.zeros((20, 2, 2), dtype=np.int64)
    samples[0] = [[8, 24], [32767, -32768]]
    composite = predict(samples, Schedule([(0, Settings())]))
    assert composite.y[48].tolist() == [[0, 2], [2047, -2048]]


def test_nco_loads_at_marks_and_blocks_agree():
    first = Settings(freq=(1000, 2000), offset=(5, 7))
    later = Settings(freq=(3000, 4000), offset=(0xFFFFF0, 9))
    schedule = Schedule([(0, first), (10, later)])
    theta = nco_phase(np.array([-1, 0, 1, 79, 80, 81]), schedule)
    assert theta[:, 0].tolist() == [0, 5, 1005, 79005, 0xFFFFF0, (0xFFFFF0 + 3000) % (1 << 24)]
    assert theta[:, 1].tolist() == [0, 7, 2007, 158007, 9, 4009]

    rng = np.random.default_rng(5)
    samples = rng.integers(-20000, 20000, (60, 2, 2))
    whole = predict(samples, schedule)
    assert np.flatnonzero(whole.mark).tolist() == [48, 8 * 10 + 48]
    parts = [predict(samples, schedule, low, min(low + 8, 60)) for low in range(0, 60, 8)]
    for name in ("mag", "re", "im", "th", "mark"):
        assert np.array_equal(np.concatenate([getattr(p, name) for p in parts]), getattr(whole, name))
