"""Sample-domain model of the whole block."""

from dataclasses import dataclass, field

import numpy as np

from .clusterer import Clusterer, WINDOW
from .pool import PULSE_LEAD, SLOT_OFFSET, Booking, Pulse, add_pulse, kernel_arrays, subtract
from .predictor import Composite, predict
from .settings import Schedule, unpack_beats
from .solver import solve

COUNTER_LIMIT = 0xFFFF


@dataclass
class ClusterRecord:
    """One delivered cluster, its booking and its solution (None if nothing was booked)."""

    cluster: object
    booked: list
    dropped: list
    solution: object
    pulses: list


@dataclass
class RunResult:
    """Outputs of one segment.

    ``pass1`` and ``pass2`` are (N, 2, 2) int64 sample arrays (pass2 is what
    leaves on m_axis), ``composite1`` and ``composite2`` the predictor outputs,
    ``correction1`` and ``correction2`` the pool's corrections per sample,
    ``counters`` the register values, ``records`` every cluster in delivery order.
    """

    pass1: np.ndarray
    pass2: np.ndarray
    composite1: Composite
    composite2: Composite
    correction1: np.ndarray
    correction2: np.ndarray
    saturated1: np.ndarray
    saturated2: np.ndarray
    counters: dict
    records: list = field(default_factory=list)
    schedule: Schedule = None


def _as_samples(samples):
    if isinstance(samples, np.ndarray) and samples.ndim == 3:
        return samples.astype(np.int64)
    if isinstance(samples, np.ndarray) and samples.ndim == 2:
        return samples.astype(np.int64).reshape(-1, 2, 2)
    return unpack_beats(samples)


def run(samples, initial, marks, lag_table, kernels, pool_size=8):
    """Run one segment from sample m = 0 with flushed state.

    ``samples``: the accepted samples, (N, 2, 2) int or N 64-bit beats.
    ``initial``: committed Settings at the segment start.
    ``marks``: [(m, staged Settings)] of the accepted strobes.
    ``lag_table``: 64 lag words. ``kernels``: two lists of 256 kernel words
    (or (re, im) arrays of shape (8, 32)).
    """
    samples = _as_samples(samples)
    count = len(samples)
    schedule = Schedule.from_marks(initial, marks)
    kernels = [kernel_arrays(k) for k in kernels]

    # pass 1 prediction and clusters depend on the input alone
    composite1 = predict(samples, schedule)
    clusters1 = Clusterer(1, schedule).process(composite1)

    booking = Booking(pool_size)
    correction = {1: np.zeros((count, 2, 2), dtype=np.int64), 2: np.zeros((count, 2, 2), dtype=np.int64)}
    final_until = {1: 0, 2: 0}
    records = []
    counts = {"peaks1": 0, "peaks2": 0, "dropped": 0}

    def deliver(cluster):
        booked, dropped = booking.book(cluster)
        counts["dropped"] += len(dropped)
        counts["peaks1" if cluster.pass_index == 1 else "peaks2"] += len(booked)
        solution = None
        pulses = []
        if booked:
            solution = solve([b.peak for b in booked], lag_table, None, cluster.lam, cluster.settings.share,
                             [b.generator for b in booked])
            for i, item in enumerate(booked):
                pulse = Pulse(booked=item, weights=solution.weights[i].copy())
                if max(item.sample - PULSE_LEAD, 0) < final_until[cluster.pass_index]:
                    raise RuntimeError("a pulse reaches a sample that has already left its pass")
                add_pulse(correction[cluster.pass_index], pulse, kernels)
                pulses.append(pulse)
        records.append(ClusterRecord(cluster, booked, dropped, solution, pulses))

    # pass 2 runs window by window, so pass 1's bookings come first in time
    pass1 = np.zeros_like(samples)
    saturated1 = np.zeros((count, 2), dtype=bool)
    clusterer2 = Clusterer(2, schedule)
    parts2 = []
    pending1 = list(clusters1)
    chunk_edges = [0] + list(range(4, count, WINDOW // 8)) + [count]
    for low, high in zip(chunk_edges[:-1], chunk_edges[1:]):
        if high <= low:
            continue
        close_time = 8 * high - 1 + 8 * SLOT_OFFSET[1]
        while pending1 and pending1[0].close_time < close_time:
            deliver(pending1.pop(0))
        pass1[final_until[1]:high], saturated1[final_until[1]:high] = subtract(
            samples[final_until[1]:high], correction[1][final_until[1]:high])
        final_until[1] = high
        part = predict(pass1, schedule, low, high)
        parts2.append(part)
        for item in clusterer2.process(part):
            deliver(item)
    for item in pending1:
        deliver(item)

    pass2, saturated2 = subtract(pass1, correction[2])
    counters = {
        "CNT_PEAKS1": min(counts["peaks1"], COUNTER_LIMIT),
        "CNT_PEAKS2": min(counts["peaks2"], COUNTER_LIMIT),
        "CNT_DROPPED": min(counts["dropped"], COUNTER_LIMIT),
        "CNT_SAT": min(int(saturated1.sum() + saturated2.sum()), COUNTER_LIMIT),
    }
    composite2 = Composite.concatenate(parts2) if parts2 else predict(pass1, schedule, 0, 0)
    return RunResult(pass1=pass1, pass2=pass2, composite1=composite1, composite2=composite2,
                     correction1=correction[1], correction2=correction[2], saturated1=saturated1,
                     saturated2=saturated2, counters=counters, records=records, schedule=schedule)
