# Booking, solver and pulse arithmetic

import numpy as np

from cfr_model import (COS, ELUT, SIN, SLOT_OFFSET, BookedPeak, Booking, Cluster, Peak, Pulse, Settings,
                       exact_weights, make_kernel, make_lag_table, pool_output, pulse_contribution, rne, sat, solve,
                       unpack_lag)
from cfr_model.pool import kernel_arrays
from cfr_model.solver import neumann, normalize

FREQ = (15923883, 853333)
SHARE = (16384, 16384)


def lag_table():
    kernel = make_kernel()
    return make_lag_table([kernel, kernel], FREQ, SHARE)


def peak(n, mag, re=1500, im=-900, th=(0, 0)):
    return Peak(n=n, mag=mag, re=re, im=im, th=th, position=n % 64)


def make_cluster(peaks, pass_index=1, threshold=1000, lam=100):
    settings = Settings(enable=1, threshold1=threshold, threshold2=threshold, lam=lam, freq=FREQ, share=SHARE)
    return Cluster(pass_index=pass_index, window=peaks[0].n // 64, close_n=(peaks[0].n // 64) * 64 + 63,
                   entries=peaks, lam=lam, settings=settings)


def test_one_free_generator_books_and_solves_the_largest_alone():
    booking = Booking(8)
    for generator in range(7):
        booking.last_end[generator] = 10_000
    cluster = make_cluster([peak(1000, 1300), peak(1016, 1900), peak(1040, 1600)])
    booked, dropped = booking.book(cluster)
    assert [(b.peak.n, b.generator) for b in booked] == [(1016, 7)]
    assert sorted(p.n for p in dropped) == [1000, 1040]

    lag = lag_table()
    result = solve([b.peak for b in booked], lag, cluster.settings.threshold1, cluster.lam, SHARE, [7])
    alone = solve([peak(1016, 1900)], lag, cluster.settings.threshold1, cluster.lam, SHARE)
    assert result.count == 1 and np.array_equal(result.w, alone.w)
    re0 = int(unpack_lag(lag)[0][0])
    assert result.G[0, 0].tolist() == [re0 + cluster.lam, 0]
    assert np.array_equal(result.G[1:, 1:, 0], 4096 * np.eye(3, dtype=np.int64))
    assert not result.G[0, 1:].any() and not result.w[1:].any()
    expected = result.a[0] * 4096 / (re0 + cluster.lam)
    assert np.all(np.abs(result.w[0] - expected) <= 0.01 * np.abs(expected).max() + 2)


def test_booking_order_and_generator_reuse():
    booking = Booking(2)
    cluster = make_cluster([peak(200, 1500), peak(216, 1500), peak(240, 1700)])
    booked, dropped = booking.book(cluster)
    assert [(b.peak.n, b.generator) for b in booked] == [(240, 0), (200, 1)]
    assert [p.n for p in dropped] == [216]
    first = booked[1]
    assert (first.sample, first.phase, first.start) == (200 // 8 - 6, 0, 200 // 8 - 6 - 16 + SLOT_OFFSET[1])

    # a generator is free only when its pulse ended before the new start
    end = booking.last_end[1]
    busy = make_cluster([peak(8 * (end - SLOT_OFFSET[1] + 16 + 6), 1200)])
    assert booking.book(busy)[0] == []
    free = make_cluster([peak(8 * (end - SLOT_OFFSET[1] + 16 + 6 + 1), 1200)])
    assert [b.generator for b in booking.book(free)[0]] == [1]


def test_excess_from_the_table():
    lag = lag_table()
    result = solve([peak(300, 2000, re=1001, im=-3)], lag, 1000, 0, SHARE)
    assert result.r8 == [128] and result.e8 == [ELUT[128]]
    assert result.a[0].tolist() == [rne(1001 * ELUT[128], 4), rne(-3 * ELUT[128], 4)]


def test_series_saturates_at_18_bits():
    zero_lag = [0] * 64
    result = solve([peak(300, 60000, re=4000, im=-4000)], zero_lag, 1, 0, SHARE)
    a = rne(4000 * 245, 4)
    assert result.s == 0 and result.B[0, 0].tolist() == [1 << 15, 0]
    assert result.v[0][0].tolist() == [2 * a, -2 * a]
    assert result.v[1][0].tolist() == [(1 << 17) - 1, -(1 << 17)]
    assert result.v[2][0].tolist() == [(1 << 17) - 1, -(1 << 17)]


def test_normalization_shift_and_ties():
    G = np.zeros((4, 4, 2), dtype=np.int64)
    G[0, 0, 0] = 65539
    G[1, 1, 0] = G[2, 2, 0] = G[3, 3, 0] = 4096
    g, s, B = normalize(G)
    assert (g, s) == (65539, 4)
    assert B[0, 0, 0] == -2 and B[1, 1, 0] == 30720
    G[0, 0, 0] = 65537
    assert normalize(G)[2][0, 0, 0] == 0
    G[0, 0, 0] = 1 << 22
    assert normalize(G)[1] == 7
    G[0, 0, 0] = 100
    G[1:, 1:, 0] = 100 * np.eye(3, dtype=np.int64)
    assert normalize(G)[1] == 0


def test_carrier_weights_rotate_back():
    lag = lag_table()
    result = solve([peak(300, 2000, th=(256, 100))], lag, 1000, 0, (32767, 8192))
    w = result.w[0]
    for c, share in enumerate((32767, 8192)):
        ur, ui = (sat(rne(int(v) * share, 15), 18) for v in w)
        assert result.u[0, c].tolist() == [ur, ui]
        th = (256, 100)[c]
        expected = [sat(rne(ur * COS[th] + ui * SIN[th], 11), 18), sat(rne(ui * COS[th] - ur * SIN[th], 11), 18)]
        assert result.weights[0, c].tolist() == expected
    assert result.weights[0, 0].tolist() == [rne(int(result.u[0, 0, 1]) * 2047, 11),
                                             -rne(int(result.u[0, 0, 0]) * 2047, 11)]


def test_neumann_approaches_the_exact_solve():
    lag = lag_table()
    rng = np.random.default_rng(4)
    checked = 0
    worst = 0.0
    for _ in range(300):
        positions = np.sort(rng.choice(np.arange(0, 64, 16), size=rng.integers(2, 5), replace=False)) + 640
        peaks = [peak(int(n), int(rng.integers(1200, 4000)), re=int(rng.integers(-2000, 2000)),
                      im=int(rng.integers(-2000, 2000))) for n in positions]
        result = solve(peaks, lag, 1000, 410, SHARE)
        G = result.G[:, :, 0] + 1j * result.G[:, :, 1]
        B = np.eye(4) - G / (4096 << result.s)
        radius = max(abs(np.linalg.eigvals(B)))
        if radius > 0.35:
            continue
        exact = exact_weights(result)
        series = result.w[:result.count, 0] + 1j * result.w[:result.count, 1]
        error = np.max(np.abs(series - exact)) / np.max(np.abs(exact))
        worst = max(worst, error)
        assert error <= 1.2 * radius ** 4 / (1 - radius) + 3e-4
        checked += 1
    print(f"clusters checked {checked}, worst relative error {worst:.4f}")
    assert checked > 50

    # more terms close the remaining gap
    peaks = [peak(640, 3000), peak(656, 2500, re=-800), peak(680, 2000, im=1200)]
    result = solve(peaks, lag, 1000, 410, SHARE)
    long = neumann(result.B, result.a, terms=12)[-1]
    long = np.stack([rne(long[:, 0], result.s), rne(long[:, 1], result.s)], axis=1)
    exact = exact_weights(result)
    assert np.max(np.abs(long[:3, 0] + 1j * long[:3, 1] - exact)) < 2.0


def test_pulse_taps_and_output_saturate():
    kernel = make_kernel()
    kernels = [kernel_arrays(kernel), kernel_arrays(kernel)]
    booked = BookedPeak(peak=peak(8 * 40, 5000), pass_index=1, generator=0, sample=34, phase=0, start=58)
    weights = np.array([[(1 << 17) - 1, 0], [-3, 5]], dtype=np.int64)
    taps = pulse_contribution(Pulse(booked, weights), kernels)
    assert taps[16, 0].tolist() == [(1 << 17) - 1, 0]
    kr, ki = kernels[1]
    assert taps[20, 1].tolist() == [sat(rne(-3 * int(kr[0, 20]) - 5 * int(ki[0, 20]), 14), 18),
                                    sat(rne(-3 * int(ki[0, 20]) + 5 * int(kr[0, 20]), 14), 18)]

    samples = np.zeros((80, 2, 2), dtype=np.int64)
    samples[34, 0, 0] = 100
    out, correction, saturated, count = pool_output(samples, [Pulse(booked, weights)], 1, [kernel, kernel])
    assert correction[34, 0, 0] == (1 << 17) - 1
    assert out[34, 0, 0] == -32768 and saturated[34, 0] and not saturated[34, 1]
    assert count == int(saturated.sum()) >= 1
    assert not correction[:18].any() and not correction[50:].any()


def test_weights_round_by_the_shift():
    lag = lag_table()
    peaks = [peak(640, 3000), peak(656, 2500, re=-800), peak(680, 2000, im=1200)]
    result = solve(peaks, lag, 1000, 16383, SHARE)
    assert result.s >= 1
    v3 = result.v[-1]
    assert result.w.tolist() == [[sat(rne(int(v), result.s), 18) for v in row] for row in v3]
