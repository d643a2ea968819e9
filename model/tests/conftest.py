# Model test helpers

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from cfr_model import Composite, Schedule, Settings  # noqa: E402


def composite_from(magnitudes, first=0):
    """Composite block with the given magnitudes and a distinct value per sample."""
    magnitudes = np.asarray(magnitudes, dtype=np.int64)
    count = len(magnitudes)
    n = np.arange(first, first + count, dtype=np.int64)
    zeros = np.zeros(count, dtype=np.int64)
    return Composite(n=n, mag=magnitudes, re=n % 4096, im=-(n % 4096), th=np.zeros((count, 2), dtype=np.int64),
                     mark=np.zeros(count, dtype=bool), y=np.zeros((count, 2, 2), dtype=np.int64),
                     z=np.zeros((count, 2, 2), dtype=np.int64))


def enabled_schedule(threshold=100, lam=0):
    settings = Settings(enable=1, threshold1=threshold, threshold2=threshold, lam=lam, share=(16384, 16384))
    return Schedule([(0, settings)])


@pytest.fixture(scope="session")
def scenario():
    """A short two-carrier run shared by the top-level tests."""
    from cfr_model import make_kernel, make_lag_table, make_stimulus, run

    stimulus = make_stimulus(6000, seed=3, exceed_fraction=0.02)
    kernel = make_kernel()
    kernels = [kernel, kernel]
    lag = make_lag_table(kernels, stimulus.freq, stimulus.share)
    initial = Settings()
    staged_on = Settings(enable=1, threshold1=stimulus.threshold, threshold2=stimulus.threshold, lam=100,
                         freq=stimulus.freq, offset=(0x123456, 0xFEDCBA), share=stimulus.share)
    marks = [(200, staged_on), (2000, staged_on)]
    result = run(stimulus.samples, initial, marks, lag, kernels)
    return {"stimulus": stimulus, "kernels": kernels, "lag": lag, "marks": marks, "initial": initial,
            "result": result}
