# Whole-block runs

import time

import numpy as np

from cfr_model import (Settings, book_clusters, cluster, ideal_pass, make_kernel, make_lag_table, make_stimulus,
                       peak_report, pool_output, run, solve)
from cfr_model.pool import Pulse


def test_both_passes_see_the_same_nco_phase(scenario):
    result = scenario["result"]
    first = result.composite1
    second = result.composite2
    assert len(first) == len(second)
    assert np.array_equal(first.n, second.n)
    assert np.array_equal(first.th, second.th)
    assert np.array_equal(np.flatnonzero(first.mark), np.flatnonzero(second.mark))
    assert np.flatnonzero(first.mark).tolist() == [48, 8 * 200 + 48, 8 * 2000 + 48]
    assert first.th[8 * 2000 + 48].tolist() == [0x123456 >> 14, 0xFEDCBA >> 14]


def test_cfr_starts_at_the_marked_composite(scenario):
    records = scenario["result"].records
    first = {1: None, 2: None}
    for record in records:
        index = record.cluster.pass_index
        if first[index] is None:
            first[index] = min(p.n for p in record.cluster.entries)
    print("first peaks", first)
    mark = 8 * 200 + 48
    assert first[1] >= mark and first[2] >= mark

    # the window that holds the mark already qualifies the samples after it
    assert first[1] // 64 == mark // 64
    assert all(p.threshold == scenario["stimulus"].threshold for r in records for p in r.cluster.entries)


def test_units_reproduce_the_top_level(scenario):
    result = scenario["result"]
    samples = scenario["stimulus"].samples
    kernels = scenario["kernels"]
    clusters1, _ = cluster(result.composite1, 1, result.schedule)
    clusters2, _ = cluster(result.composite2, 2, result.schedule)
    assert [c.entries for c in clusters1] == [r.cluster.entries for r in result.records if r.cluster.pass_index == 1]
    assert [c.entries for c in clusters2] == [r.cluster.entries for r in result.records if r.cluster.pass_index == 2]

    pulses = []
    for (item, booked, dropped), record in zip(book_clusters(clusters1 + clusters2), result.records):
        assert item.close_n == record.cluster.close_n and item.pass_index == record.cluster.pass_index
        assert [(b.peak.n, b.generator) for b in booked] == [(b.peak.n, b.generator) for b in record.booked]
        assert dropped == record.dropped
        if booked:
            solution = solve([b.peak for b in booked], scenario["lag"], None, item.lam, item.settings.share)
            assert np.array_equal(solution.weights, record.solution.weights)
            pulses += [Pulse(b, solution.weights[i]) for i, b in enumerate(booked)]

    pass1, _, _, saturated1 = pool_output(samples, pulses, 1, kernels)
    pass2, _, _, saturated2 = pool_output(pass1, pulses, 2, kernels)
    assert np.array_equal(pass1, result.pass1) and np.array_equal(pass2, result.pass2)

    counters = result.counters
    assert counters["CNT_PEAKS1"] == sum(len(r.booked) for r in result.records if r.cluster.pass_index == 1)
    assert counters["CNT_PEAKS2"] == sum(len(r.booked) for r in result.records if r.cluster.pass_index == 2)
    assert counters["CNT_DROPPED"] == sum(len(r.dropped) for r in result.records)
    assert counters["CNT_SAT"] == saturated1 + saturated2
    times = [r.cluster.close_time for r in result.records]
    assert times == sorted(times)
    print("counters", counters)


def test_small_pool_drops_and_books_largest_first(scenario):
    stimulus = scenario["stimulus"]
    result = run(stimulus.samples, scenario["initial"], scenario["marks"], scenario["lag"], scenario["kernels"],
                 pool_size=1)
    assert result.counters["CNT_DROPPED"] > 0
    for record in result.records:
        if record.booked and record.dropped:
            assert record.booked[0].peak.mag >= max(p.mag for p in record.dropped) or len(record.booked) == 1
        assert all(b.generator == 0 for b in record.booked)
        if record.solution is not None:
            assert record.solution.count == len(record.booked)
    print("pool of one", result.counters)


def test_one_pass_reduces_peaks(scenario):
    stimulus = scenario["stimulus"]
    result = scenario["result"]
    skip = 300
    first = peak_report(stimulus.samples, result.pass1, stimulus.freq, skip=skip)
    second = peak_report(stimulus.samples, result.pass2, stimulus.freq, skip=skip)
    print("pass 1", {k: round(v, 2) for k, v in first.items()})
    print("pass 2", {k: round(v, 2) for k, v in second.items()})
    assert first["p9999_after_db"] < first["p9999_before_db"] - 1.0
    assert second["p9999_after_db"] < first["p9999_after_db"]


def test_ideal_arithmetic_reduces_peaks():
    stimulus = make_stimulus(8000, seed=5, exceed_fraction=0.02)
    amplitude = np.sqrt(stimulus.threshold * 1024.0) * 16.0 / stimulus.rms
    corrected = ideal_pass(stimulus.carriers, stimulus.freq, stimulus.share, amplitude)
    report = peak_report(stimulus.carriers, corrected, stimulus.freq)
    print("ideal pass", {k: round(v, 2) for k, v in report.items()})
    assert report["papr_after_db"] < report["papr_before_db"] - 1.0


def test_thirty_thousand_samples_run_quickly():
    stimulus = make_stimulus(30000, seed=9, exceed_fraction=0.02)
    kernel = make_kernel()
    lag = make_lag_table([kernel, kernel], stimulus.freq, stimulus.share)
    settings = Settings(enable=1, threshold1=stimulus.threshold, threshold2=stimulus.threshold, lam=200,
                        freq=stimulus.freq, share=stimulus.share)
    start = time.time()
    result = run(stimulus.samples, settings, [], lag, [kernel, kernel])
    elapsed = time.time() - start
    print(f"30000 samples in {elapsed:.1f} s, {result.counters}")
    assert elapsed < 60


def test_lag_table_matches_the_corrected_composite(scenario):
    result = scenario["result"]
    threshold = scenario["stimulus"].threshold
    records = [r for r in result.records if r.cluster.pass_index == 1 and r.booked and not r.dropped]
    ratios = {1: [], 2: []}
    for record in records:
        own = [b.peak.n for b in record.booked]
        others = [b.peak.n for r in records if r is not record for b in r.booked]
        isolated = all(abs(n - other) > 136 for n in own for other in others)
        if isolated and len(own) in ratios:
            ratios[len(own)] += [result.composite2.mag[n] / threshold for n in own]
    for size, values in ratios.items():
        print(f"clusters of {size}: {len(values)} peaks, corrected magnitude over threshold "
              f"median {np.median(values):.3f}")
        assert len(values) > 5
        assert 0.97 < np.median(values) < 1.06
