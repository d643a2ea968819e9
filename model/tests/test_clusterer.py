# Clusterer insertion, spacing and boundary rules

import numpy as np
from conftest import composite_from, enabled_schedule

from cfr_model import SLOT_OFFSET, Clusterer, Schedule, Settings, cluster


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


def test_settings_switch_at_the_first_window_after_the_mark():
    off = Settings()
    on = Settings(enable=1, threshold1=100, threshold2=100)
    schedule = Schedule([(0, off), (2, on)])
    magnitudes = np.full(192, 150, dtype=np.int64)
    unit = Clusterer(1, schedule)
    clusters = unit.process(composite_from(magnitudes))
    assert [c.window for c in clusters] == [1, 2]
    assert clusters[0].entries[0].n == 64
