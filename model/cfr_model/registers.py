"""Register file: capability word, event counters and the worst solver latency."""

from bisect import bisect_left
from itertools import accumulate

from .pool import PULSE_LENGTH
from .tables import TAPS_PER_PHASE

RELEASE = 3
COUNTER_LIMIT = 0xFFFF
WORST_LIMIT = 0xFF


def capability(pool_size):
    """CAP as it reads after reset: release, kernel taps, interpolator taps per phase and pool size."""
    return (RELEASE << 24) | (PULSE_LENGTH << 16) | (TAPS_PER_PHASE << 8) | pool_size


class Counter:
    """One saturating event counter.

    A read returns the count before the events of its own cycle. A clearing
    write loads the events of its own cycle, so a read and a clear performed
    in the same cycle split the events between them and none is lost.
    """

    NO_EVENT = 0

    def __init__(self):
        self.value = 0

    def read(self):
        return self.value

    def step(self, amount=0, clear=False):
        """Advance one cycle with its events and an optional clear."""
        base = 0 if clear else self.value
        self.value = min(base + amount, COUNTER_LIMIT)

    def absorb(self, train, first, last):
        """Count the events first to last - 1 of a train, none of them met by an access."""
        self.value = min(self.value + train.sums[last] - train.sums[first], COUNTER_LIMIT)


class WorstLatency:
    """SOLVER_WORST: the largest solver latency since reset or the last write.

    A clearing write loads the latency delivered in its own cycle, or 0 if
    none is delivered then.
    """

    NO_EVENT = None

    def __init__(self):
        self.value = 0

    def read(self):
        return self.value

    def step(self, latency=None, clear=False):
        """Advance one cycle with the latency delivered in it, if any, and an optional clear."""
        if clear:
            self.value = 0 if latency is None else min(latency, WORST_LIMIT)
        elif latency is not None:
            self.value = max(self.value, min(latency, WORST_LIMIT))

    def absorb(self, train, first, last):
        """Take the deliveries first to last - 1 of a train, none of them met by an access."""
        for latency in train.amounts[first:last]:
            self.step(latency)


class EventTrain:
    """Events by cycle, sorted once so that many replays can share them."""

    def __init__(self, events):
        self.cycles = sorted(events)
        self.amounts = [events[cycle] for cycle in self.cycles]
        self.sums = list(accumulate(self.amounts, initial=0))


def replay(register, events, accesses):
    """Play events and accesses on one register and return the value of every read.

    ``events`` maps a cycle to the amount counted in it (or to the latency
    delivered in it), or is an ``EventTrain`` of such a map. ``accesses``
    lists ``(cycle, "read")`` and ``(cycle, "clear")`` in the cycles in which
    they are performed, and the reads are answered in time order.
    """
    train = events if isinstance(events, EventTrain) else EventTrain(events)
    kinds = {}
    for cycle, kind in accesses:
        kinds.setdefault(cycle, set()).add(kind)
    values = []
    done = 0
    for cycle in sorted(kinds):
        here = bisect_left(train.cycles, cycle)
        register.absorb(train, done, here)
        if "read" in kinds[cycle]:
            values.append(register.read())
        own = here < len(train.cycles) and train.cycles[here] == cycle
        register.step(train.amounts[here] if own else register.NO_EVENT, "clear" in kinds[cycle])
        done = here + own
    return values
