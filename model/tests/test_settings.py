# Settings staging and word formats

import numpy as np
import pytest

from cfr_model import (Schedule, Settings, commit, pack_beats, pack_kernel_word, pack_lag, unpack_beats,
                       unpack_kernel, unpack_lag)


def test_strobe_copies_follow_the_enable_rule():
    staged = Settings(enable=1, threshold1=500, threshold2=600, lam=30, freq=(1, 2), offset=(3, 4), share=(5, 6))
    on = commit(Settings(), staged)
    assert on == staged

    changed = Settings(enable=1, threshold1=700, threshold2=800, lam=40, freq=(9, 9), offset=(9, 9), share=(9, 9))
    still_on = commit(on, changed)
    assert (still_on.threshold1, still_on.threshold2, still_on.lam) == (700, 800, 40)
    assert (still_on.freq, still_on.offset, still_on.share) == ((1, 2), (3, 4), (5, 6))

    off = commit(still_on, Settings(enable=0, freq=(7, 7), offset=(7, 7), share=(7, 7)))
    assert off.enable == 0 and off.freq == (1, 2)
    assert commit(off, changed).freq == (9, 9)


def test_schedule_keeps_the_strobe_spacing():
    staged = Settings(enable=1)
    schedule = Schedule.from_marks(Settings(), [(300, staged), (172, staged)])
    assert schedule.mark_samples() == [172, 300]
    assert schedule.at_sample(299).enable == 1 and schedule.at_sample(171).enable == 0
    with pytest.raises(ValueError):
        Schedule.from_marks(Settings(), [(172, staged), (299, staged)])


def test_word_formats_round_trip():
    rng = np.random.default_rng(1)
    samples = rng.integers(-32768, 32768, (50, 2, 2))
    words = pack_beats(samples)
    assert words[0] & 0xFFFF == samples[0, 0, 0] & 0xFFFF
    assert (words[0] >> 48) & 0xFFFF == samples[0, 1, 1] & 0xFFFF
    assert np.array_equal(unpack_beats(words), samples)
    assert unpack_beats([(1 << 64) - 1, 5, 1 << 63]).tolist() == [
        [[-1, -1], [-1, -1]], [[5, 0], [0, 0]], [[0, 0], [0, -32768]]]

    re, im = unpack_lag([pack_lag(-8192, 8191), pack_lag(4096, -1)] + [0] * 62)
    assert re[:2].tolist() == [-8192, 4096] and im[:2].tolist() == [8191, -1]

    kernel_re, kernel_im = unpack_kernel([pack_kernel_word(-32768, 32767)] + [0] * 255)
    assert kernel_re[0, 0] == -32768 and kernel_im[0, 0] == 32767
