# Clusterer insertion, spacing and boundary rules

import numpy as np
from conftest import composite_from, enabled_schedule

from cfr_model import SLOT_OFFSET, Booking, Clusterer, Schedule, Settings, cluster, make_kernel, make_lag_table, solve


def run_pass(peaks, length=256, pass_index=1, threshold=100):
    magnitudes = np.zeros(length, dtype=np.int64)
    for n, value in peaks.items():
        magnitudes[n] = value
    clusters, trace = cluster(composite_from(magnitudes), pass_index, enabled_schedule(threshold))
    return clusters, trace


def test_consecutive_samples_take_one_entry():
    clusters, trace = run_pass({20: 150, 21: 180, 22: 170})
    assert len(clusters) == 1
    entries = clusters[0].entries
    assert [(e.n, e.mag) for e in entries] == [(21, 180)]
    assert [action for _, _, action, _ in trace] == ["insert", "replace_near", "drop_near"]


def test_spacing_of_eight_keeps_both():
    clusters, _ = run_pass({20: 150, 28: 140})
    assert [e.n for e in clusters[0].entries] == [20, 28]
    clusters, _ = run_pass({20: 150, 27: 140})
    assert [e.n for e in clusters[0].entries] == [20]


def test_equal_sample_is_dropped_and_threshold_is_strict():
    clusters, trace = run_pass({10: 150, 12: 150, 40: 100})
    assert [e.n for e in clusters[0].entries] == [10]
    assert trace[-1][2] == "drop_near"
    assert all(n != 40 for n, _, _, _ in trace)


def test_full_table_replaces_the_smallest():
    peaks = {2: 300, 12: 200, 22: 200, 32: 400, 42: 250, 52: 150}
    clusters, trace = run_pass(peaks)
    assert [(e.n, e.mag) for e in clusters[0].entries] == [(2, 300), (42, 250), (22, 200), (32, 400)]
    actions = [(n, action, entry) for n, _, action, entry in trace]
    assert actions[-2:] == [(42, "replace_smallest", 1), (52, "drop_full", 2)]


def test_peak_across_a_window_boundary_gets_one_entry():
    clusters, trace = run_pass({62: 150, 63: 190, 64: 170, 65: 160, 66: 120, 70: 300, 71: 310})
    assert [e.n for e in clusters[0].entries] == [63]
    assert [e.n for e in clusters[1].entries] == [71]
    blocked = [n for n, _, action, _ in trace if action == "blocked"]
    assert blocked == [64, 65, 66, 70]


def test_boundary_block_ends_eight_after_the_entry():
    clusters, _ = run_pass({59: 200, 64: 150, 66: 150, 67: 150})
    assert [e.n for e in clusters[1].entries] == [67]


def test_pass_two_windows_are_offset():
    clusters, _ = run_pass({5: 150, 30: 150, 33: 150, 40: 150, 100: 150}, pass_index=2)
    assert [(c.window, c.close_n, [e.n for e in c.entries]) for c in clusters] == [
        (-1, 31, [5, 30]), (0, 95, [40]), (1, 159, [100])]
    assert clusters[0].close_time == 31 + 8 * SLOT_OFFSET[1]


def test_settings_switch_at_the_marked_composite():
    off = Settings()
    on = Settings(enable=1, threshold1=100, threshold2=100)
    schedule = Schedule([(0, off), (5, on)])
    magnitudes = np.full(192, 150, dtype=np.int64)
    clusters = Clusterer(1, schedule).process(composite_from(magnitudes))
    assert [c.window for c in clusters] == [1, 2]
    assert clusters[0].entries[0].n == 8 * 5 + 48


# Marks inside a window
# The mark of sample 7 falls on composite 104, which is position 40 of pass one's
# window 1 and position 8 of pass two's window 1. Magnitudes are fractions of a
# reference of 10000, squared, so a threshold amplitude of 0.50 reads 2500.

MARK_SAMPLE = 7
MARK_COMPOSITE = 8 * MARK_SAMPLE + 48


def amplitude(fraction):
    return round(10000 * fraction * fraction)


def marked_run(peaks, before, after, pass_index=1, length=256):
    magnitudes = np.zeros(length, dtype=np.int64)
    for n, fraction in peaks.items():
        magnitudes[n] = amplitude(fraction)
    schedule = Schedule([(0, before), (MARK_SAMPLE, after)])
    return Clusterer(pass_index, schedule).process(composite_from(magnitudes))


def threshold_settings(fraction, enable=1, lam=100):
    value = amplitude(fraction)
    return Settings(enable=enable, threshold1=value, threshold2=value, lam=lam, share=(16384, 16384))


def solve_alone(cluster_found):
    booked, dropped = Booking(4).book(cluster_found)
    assert not dropped
    lag = make_lag_table([make_kernel()] * 2, (0, 0), (16384, 16384))
    peaks = [item.peak for item in booked]
    return peaks, solve(peaks, lag, None, cluster_found.lam, cluster_found.settings.share)


def test_raised_threshold_keeps_each_peak_on_its_own_threshold():
    assert MARK_COMPOSITE % 64 == 40
    clusters = marked_run({64 + 10: 0.55, 64 + 50: 0.65}, threshold_settings(0.50), threshold_settings(0.60))
    assert len(clusters) == 1
    entries = clusters[0].entries
    assert [(e.n, e.threshold) for e in entries] == [(74, amplitude(0.50)), (114, amplitude(0.60))]

    # booking puts the later, larger peak first, and its threshold goes with it
    peaks, result = solve_alone(clusters[0])
    assert [p.n for p in peaks] == [114, 74]
    assert result.r8 == [256 * p.threshold // p.mag for p in peaks]
    assert all(0 < r < 255 for r in result.r8) and all(e > 0 for e in result.e8)
    for row, peak in enumerate(peaks):
        assert np.sign(result.a[row, 0]) == np.sign(peak.re) and np.sign(result.a[row, 1]) == np.sign(peak.im)

    # the window's single threshold of either side would leave the earlier peak uncut
    assert 256 * amplitude(0.60) // amplitude(0.55) > 255


def test_lowered_threshold_keeps_each_peak_on_its_own_threshold():
    peaks = {64 + 10: 0.65, 64 + 30: 0.55, 64 + 50: 0.55}
    clusters = marked_run(peaks, threshold_settings(0.60), threshold_settings(0.50))
    entries = clusters[0].entries
    assert [(e.n, e.threshold) for e in entries] == [(74, amplitude(0.60)), (114, amplitude(0.50))]
    booked, result = solve_alone(clusters[0])
    assert [p.n for p in booked] == [74, 114]
    assert result.r8 == [256 * p.threshold // p.mag for p in booked]
    assert all(0 < r < 255 for r in result.r8)


def test_both_passes_switch_at_the_same_composite():
    peaks = {64 + 10: 0.55, MARK_COMPOSITE - 4: 0.55, 64 + 50: 0.65}
    first = marked_run(peaks, threshold_settings(0.50), threshold_settings(0.60), pass_index=1)
    second = marked_run(peaks, threshold_settings(0.50), threshold_settings(0.60), pass_index=2)
    judged = {e.n: e.threshold for c in first for e in c.entries}
    assert judged == {e.n: e.threshold for c in second for e in c.entries}
    assert judged == {74: amplitude(0.50), 100: amplitude(0.50), 114: amplitude(0.60)}
    assert [c.window for c in second] == [0, 1]
    assert [e.n for e in second[1].entries] == [100, 114]


def test_disabling_mark_inside_a_window_delivers_the_earlier_entry():
    clusters = marked_run({64 + 10: 0.55, 64 + 50: 0.65, 180: 0.65}, threshold_settings(0.50),
                          threshold_settings(0.50, enable=0))
    assert len(clusters) == 1 and [e.n for e in clusters[0].entries] == [74]
    assert clusters[0].settings.enable == 0
    _, result = solve_alone(clusters[0])
    assert result.count == 1 and np.any(result.w[0] != 0)


def test_enabling_mark_inside_a_window_qualifies_from_the_mark_on():
    magnitudes = np.full(192, amplitude(0.55), dtype=np.int64)
    schedule = Schedule([(0, threshold_settings(0.50, enable=0)), (MARK_SAMPLE, threshold_settings(0.50))])
    clusters = Clusterer(1, schedule).process(composite_from(magnitudes))
    assert [c.window for c in clusters] == [1, 2]
    assert clusters[0].entries[0].n == MARK_COMPOSITE
    assert min(e.n for c in clusters for e in c.entries) == MARK_COMPOSITE


def test_cluster_takes_lambda_at_its_last_sample():
    peaks = {20: 0.65, 64 + 10: 0.65, 64 + 50: 0.65, 150: 0.65}
    before = threshold_settings(0.50, lam=100)
    after = threshold_settings(0.50, lam=900)
    first = marked_run(peaks, before, after, pass_index=1)
    assert [(c.window, c.lam) for c in first] == [(0, 100), (1, 900), (2, 900)]
    second = marked_run(peaks, before, after, pass_index=2)
    assert [(c.window, c.lam) for c in second] == [(-1, 100), (0, 100), (1, 900)]

    # a mark at the last position a mark can take still sets the cluster's LAMBDA
    schedule = Schedule([(0, before), (9, after)])
    assert (8 * 9 + 48) % 64 == 56
    magnitudes = np.zeros(192, dtype=np.int64)
    magnitudes[[70, 100]] = amplitude(0.65)
    late = Clusterer(1, schedule).process(composite_from(magnitudes))
    assert [(c.window, c.lam, [e.n for e in c.entries]) for c in late] == [(1, 900, [70, 100])]
