# Rounding and saturation helpers

import numpy as np

from cfr_model import narrow, rne, sat, satu, saturates, to_signed


def test_rne_ties_go_to_even():
    cases = {(5, 1): 2, (7, 1): 4, (-5, 1): -2, (-7, 1): -4, (6, 2): 2, (-6, 2): -2, (10, 2): 2, (14, 2): 4,
             (9, 2): 2, (-9, 2): -2, (11, 2): 3, (-11, 2): -3, (8, 4): 0, (24, 4): 2, (-8, 4): 0, (-24, 4): -2}
    for (value, shift), expected in cases.items():
        assert rne(value, shift) == expected, (value, shift)


def test_rne_array_matches_scalar():
    rng = np.random.default_rng(7)
    values = rng.integers(-(1 << 40), 1 << 40, 5000)
    values[:200] = (rng.integers(-1000, 1000, 200) * 2 + 1) << 9
    for shift in (0, 1, 4, 10, 11, 14, 15):
        vector = rne(values, shift)
        assert all(int(v) == rne(int(x), shift) for v, x in zip(vector[:600], values[:600]))
        exact = values / float(1 << shift)
        assert np.all(np.abs(vector - exact) <= 0.5)


def test_saturation_bounds():
    assert sat(1 << 20, 18) == (1 << 17) - 1
    assert sat(-(1 << 20), 18) == -(1 << 17)
    assert satu(-3, 16) == 0 and satu(70000, 16) == 65535
    assert narrow(32767, 4, 12) == 2047
    assert narrow(-32768, 4, 12) == -2048
    assert bool(saturates(32760, 4, 12)) and not bool(saturates(32744, 4, 12))
    array = np.array([-(1 << 18), 5, 1 << 18])
    assert list(sat(array, 18)) == [-(1 << 17), 5, (1 << 17) - 1]


def test_two_complement_fields():
    assert to_signed(0x3FFF, 14) == -1
    assert to_signed(0x1FFF, 14) == 8191
    assert list(to_signed(np.array([0x8000, 0x7FFF]), 16)) == [-32768, 32767]
