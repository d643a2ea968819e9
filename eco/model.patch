--- a/model/README.rst
+++ b/model/README.rst
@@ -66,6 +66,10 @@
                                              saturation flags and count
 ``run(samples, initial, marks, lag, k)``     ``RunResult``: both passes, both composites,
                                              counters and one record per cluster
+``capability(pool_size)``                    ``CAP`` as it reads after reset
+``replay(register, events, accesses)``       the value of every read of a ``Counter`` or of
+                                             ``WorstLatency``, from events and accesses by
+                                             cycle
 ============================================ ================================================
 
 ``Schedule.from_marks(initial, marks)`` applies the strobe rules of the
@@ -83,6 +87,19 @@
 ``CNT_CADENCE`` and ``CNT_REALIGN`` belong to the input stage, which the
 sample domain does not contain.
 
+Registers
+---------
+
+``registers.py`` holds the register rules of release 1.1. ``CAP`` carries the
+release in bits 31:24 and reads 0x01200C04 with four generators. A read of a
+counter or of ``SOLVER_WORST`` returns its value before the events of its own
+cycle. A clearing write loads the events of its own cycle, or for
+``SOLVER_WORST`` the latency delivered in it (0 if none). A read and a clear in
+the same cycle therefore share the events between them, and no event is lost.
+``replay`` applies these rules to events and accesses that you give by
+``dsp_clk`` cycle, so the case generator takes every expected counter value from
+it.
+
 Segments
 --------
 
--- a/model/cfr_model/__init__.py
+++ b/model/cfr_model/__init__.py
@@ -5,6 +5,7 @@
 from .pool import (SLOT_OFFSET, Booking, BookedPeak, Pulse, add_pulse, book_clusters, pool_output,
                    pulse_contribution, pulse_place)
 from .predictor import Composite, nco_phase, predict
+from .registers import Counter, EventTrain, WorstLatency, capability, replay
 from .settings import (Schedule, Settings, commit, pack_beats, pack_kernel_word, pack_lag, unpack_beats,
                        unpack_kernel, unpack_lag)
 from .signals import (Stimulus, ideal_pass, make_kernel, make_lag_table, make_stimulus, peak_report,
--- /dev/null
+++ b/model/cfr_model/registers.py
@@ -0,0 +1,104 @@
+"""Register file: capability word, event counters and the worst solver latency."""
+
+from bisect import bisect_left
+from itertools import accumulate
+
+from .pool import PULSE_LENGTH
+from .tables import TAPS_PER_PHASE
+
+RELEASE = 1
+COUNTER_LIMIT = 0xFFFF
+WORST_LIMIT = 0xFF
+
+
+def capability(pool_size):
+    """CAP as it reads after reset: release, kernel taps, interpolator taps per phase and pool size."""
+    return (RELEASE << 24) | (PULSE_LENGTH << 16) | (TAPS_PER_PHASE << 8) | pool_size
+
+
+class Counter:
+    """One saturating event counter.
+
+    A read returns the count before the events of its own cycle. A clearing
+    write loads the events of its own cycle, so a read and a clear performed
+    in the same cycle split the events between them and none is lost.
+    """
+
+    NO_EVENT = 0
+
+    def __init__(self):
+        self.value = 0
+
+    def read(self):
+        return self.value
+
+    def step(self, amount=0, clear=False):
+        """Advance one cycle with its events and an optional clear."""
+        base = 0 if clear else self.value
+        self.value = min(base + amount, COUNTER_LIMIT)
+
+    def absorb(self, train, first, last):
+        """Count the events first to last - 1 of a train, none of them met by an access."""
+        self.value = min(self.value + train.sums[last] - train.sums[first], COUNTER_LIMIT)
+
+
+class WorstLatency:
+    """SOLVER_WORST: the largest solver latency since reset or the last write.
+
+    A clearing write loads the latency delivered in its own cycle, or 0 if
+    none is delivered then.
+    """
+
+    NO_EVENT = None
+
+    def __init__(self):
+        self.value = 0
+
+    def read(self):
+        return self.value
+
+    def step(self, latency=None, clear=False):
+        """Advance one cycle with the latency delivered in it, if any, and an optional clear."""
+        if clear:
+            self.value = 0 if latency is None else min(latency, WORST_LIMIT)
+        elif latency is not None:
+            self.value = max(self.value, min(latency, WORST_LIMIT))
+
+    def absorb(self, train, first, last):
+        """Take the deliveries first to last - 1 of a train, none of them met by an access."""
+        for latency in train.amounts[first:last]:
+            self.step(latency)
+
+
+class EventTrain:
+    """Events by cycle, sorted once so that many replays can share them."""
+
+    def __init__(self, events):
+        self.cycles = sorted(events)
+        self.amounts = [events[cycle] for cycle in self.cycles]
+        self.sums = list(accumulate(self.amounts, initial=0))
+
+
+def replay(register, events, accesses):
+    """Play events and accesses on one register and return the value of every read.
+
+    ``events`` maps a cycle to the amount counted in it (or to the latency
+    delivered in it), or is an ``EventTrain`` of such a map. ``accesses``
+    lists ``(cycle, "read")`` and ``(cycle, "clear")`` in the cycles in which
+    they are performed, and the reads are answered in time order.
+    """
+    train = events if isinstance(events, EventTrain) else EventTrain(events)
+    kinds = {}
+    for cycle, kind in accesses:
+        kinds.setdefault(cycle, set()).add(kind)
+    values = []
+    done = 0
+    for cycle in sorted(kinds):
+        here = bisect_left(train.cycles, cycle)
+        register.absorb(train, done, here)
+        if "read" in kinds[cycle]:
+            values.append(register.read())
+        own = here < len(train.cycles) and train.cycles[here] == cycle
+        register.step(train.amounts[here] if own else register.NO_EVENT, "clear" in kinds[cycle])
+        done = here + own
+    return values
--- /dev/null
+++ b/model/tests/test_registers.py
@@ -0,0 +1,36 @@
+# Register file rules
+
+from cfr_model import Counter, WorstLatency, capability, replay
+
+
+def test_capability_carries_the_release():
+    assert capability(4) == 0x01200C04
+    assert capability(8) >> 24 == 1
+
+
+def test_clear_keeps_the_events_of_its_cycle():
+    events = {10: 1, 11: 4, 12: 1}
+    values = replay(Counter(), events, [(11, "clear"), (20, "read")])
+    assert values == [5]
+
+
+def test_read_and_clear_in_one_cycle_split_the_events():
+    events = {cycle: 3 for cycle in range(0, 200, 7)}
+    for cut in range(30, 60):
+        before = replay(Counter(), events, [(0, "clear"), (cut, "read")])[0]
+        after = replay(Counter(), events, [(cut, "clear"), (300, "read")])[0]
+        assert before + after == sum(events.values())
+
+
+def test_clear_after_saturation_loads_the_cycle():
+    events = {cycle: 1 for cycle in range(70000)}
+    values = replay(Counter(), events, [(0, "clear"), (65535, "read"), (65535, "clear"), (65540, "read")])
+    assert values == [0xFFFF, 5]
+    assert replay(Counter(), events, [(0, "clear"), (66000, "read")]) == [0xFFFF]
+
+
+def test_worst_latency_clear_loads_the_delivery_of_its_cycle():
+    deliveries = {100: 33, 228: 35}
+    assert replay(WorstLatency(), deliveries, [(100, "clear"), (150, "read")]) == [33]
+    assert replay(WorstLatency(), deliveries, [(101, "clear"), (150, "read")]) == [0]
+    assert replay(WorstLatency(), deliveries, [(100, "read"), (101, "read"), (300, "read")]) == [0, 33, 35]
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -2,7 +2,9 @@
 """Greenstone-CFR testbench cases."""
 
 import argparse
+import bisect
 import math
+import random
 import sys
 from dataclasses import dataclass, field, replace
 from pathlib import Path
@@ -17,14 +19,15 @@
 from cfr_model.clusterer import WINDOW, Clusterer  # noqa: E402
 from cfr_model.fixed import narrow  # noqa: E402
 from cfr_model.predictor import predict  # noqa: E402
+from cfr_model.registers import COUNTER_LIMIT, Counter, EventTrain, WorstLatency, capability, replay  # noqa: E402
 from cfr_model.settings import Schedule, Settings, pack_beats, pack_kernel_word, pack_lag  # noqa: E402
 from cfr_model.tables import ELUT, TAPS_PER_PHASE  # noqa: E402
 from cfr_model.top import run as run_model  # noqa: E402
 
 # Record kinds and flags, as the testbench reads them
 OP_HEADER, OP_BEAT, OP_STROBE, OP_DSP_RESET, OP_APB_RESET, OP_APB, OP_APB_IDLE, OP_END = range(8)
-APB_WRITE, APB_SLVERR, APB_CHECK, APB_EITHER, APB_SOLVER, APB_FIRST, APB_LAST, APB_POOL, APB_WAIT = (
-    1 << bit for bit in range(9))
+APB_WRITE, APB_SLVERR, APB_CHECK, APB_EITHER, APB_SOLVER, APB_FIRST, APB_LAST, APB_POOL, APB_WAIT, APB_TIMED, \
+    APB_PART, APB_TOTAL = (1 << bit for bit in range(12))
 BEAT_REALIGN = 1
 
 # Register map
@@ -156,6 +159,11 @@
 
 # Case builder
 
+def register_address(address):
+    """Address of the register that an access reaches, because the block ignores apb_paddr[1:0]."""
+    return address & ~3
+
+
 @dataclass
 class Access:
     cycle: int
@@ -166,6 +174,13 @@
     slverr: bool = False
     either: bool = False
     flags: int = 0
+    bounds: tuple = None
+    total: int = None
+    timed: bool = False
+
+    @property
+    def register(self):
+        return register_address(self.address)
 
 
 @dataclass
@@ -200,6 +215,7 @@
         self.apb_time = 0
         self.apb_free = 0
         self.alternative = None
+        self.groups = []
         self.log = []
 
     # Stimulus
@@ -248,28 +264,31 @@
         return self.apb_free
 
     def write(self, address, value, slverr=None, either=False, cycle=0, flags=0):
+        register = register_address(address)
         if slverr is None:
             slverr = self.dsp_in_reset or self._error_address(address)
-        if not slverr and address in STAGED:
-            self.staged[address] = value & STAGED[address]
-        if not slverr and address >= LAG_BASE:
-            self.tables[address] = value
+        if not slverr and register in STAGED:
+            self.staged[register] = value & STAGED[register]
+        if not slverr and register >= LAG_BASE:
+            self.tables[register] = value
         return self._access(Access(cycle, address, True, value, None, slverr, either, flags))
 
     def read(self, address, expect=None, slverr=None, either=False, flags=0, cycle=0):
+        register = register_address(address)
         if slverr is None:
             slverr = self.dsp_in_reset or self._error_address(address)
-        if expect is None and address in STAGED:
-            expect = self.staged[address]
-        if expect is None and address >= LAG_BASE:
-            expect = self.tables.get(address)
+        if expect is None and register in STAGED:
+            expect = self.staged[register]
+        if expect is None and register >= LAG_BASE:
+            expect = self.tables.get(register)
         if slverr:
             expect = 0
         return self._access(Access(cycle, address, False, 0, expect, slverr, either, flags))
 
     def _error_address(self, address):
+        register = register_address(address)
         known = {CAP, CTRL, STATUS, SOLVER_WORST, *STAGED, *COUNTERS}
-        return not (address in known or LAG_BASE <= address < LAG_BASE + 0x100 or address >= KERNEL0_BASE) or address % 4 != 0
+        return not (register in known or LAG_BASE <= register < LAG_BASE + 0x100 or register >= KERNEL0_BASE)
 
     def settle(self, cycle):
         """Check that every access so far has completed by cycle."""
@@ -440,8 +459,8 @@
         for (cycle, _), word in zip(segment.samples, outputs):
             expected.append((cycle, word))
         events += segment_events(segment, result)
-    events += [(access.cycle, "clear " + COUNTERS[access.address], 0) for access in case.accesses
-               if access.write and access.address in COUNTERS and not access.slverr]
+    events += [(access.cycle, "clear " + COUNTERS[access.register], 0) for access in case.accesses
+               if access.write and access.register in COUNTERS and not access.slverr]
     events.sort(key=lambda item: item[0])
     return segments, events, expected
 
@@ -477,13 +496,14 @@
 
 def counter_values(case, events):
     """Fill in the expected value of every counter read, refusing reads that timing could move."""
+    times = [when for when, _, _ in events]
     for access in case.accesses:
-        if access.address not in COUNTERS or access.slverr:
+        if access.register not in COUNTERS or access.slverr or access.timed:
             continue
-        name = COUNTERS[access.address]
+        name = COUNTERS[access.register]
         low, high = access.cycle - EVENT_MARGIN, access.start + APB_SAMPLE + EVENT_MARGIN
-        for when, what, _ in events:
-            if what in (name, "unsure " + name, "reset") and low <= when <= high:
+        for when, what, _ in events[bisect.bisect_left(times, low):bisect.bisect_right(times, high)]:
+            if what in (name, "unsure " + name, "reset"):
                 raise ValueError(f"{case.name}: {name} access at cycle {access.cycle} meets a {what} event at cycle {when}")
         if access.write:
             continue
@@ -528,16 +548,25 @@
         flags |= APB_WRITE if access.write else 0
         flags |= APB_SLVERR if access.slverr else 0
         flags |= APB_EITHER if access.either else 0
+        flags |= APB_TIMED if access.timed else 0
         expect = access.expect
         if not access.write and expect is not None:
             flags |= APB_CHECK
         data = ((expect or 0) << 32) | (access.data & 0xFFFFFFFF)
+        if access.bounds is not None:
+            low, high = access.bounds
+            data = ((access.total or 0) << 32) | (high << 16) | low
         records.append((access.cycle, 2, record(access.cycle, OP_APB, flags, access.address, data)))
     for cycle in case.idle_checks:
         records.append((cycle, 3, record(cycle, OP_APB_IDLE)))
     records.append((case.end, 4, record(case.end, OP_END)))
     records.sort(key=lambda item: (item[0], item[1]))
-    header = record(len(records), OP_HEADER, 1 if alternative else 0, len(expected), case.pool_size)
+    header_flags = 1 if alternative else 0
+    clocks = 0
+    if case.groups:
+        header_flags |= 2
+        clocks = (PCLK_HALF_PS << 48) | (DSP_HALF_PS << 32)
+    header = record(len(records), OP_HEADER, header_flags, len(expected), clocks | case.pool_size)
 
     folder.mkdir(parents=True, exist_ok=True)
     with open(folder / "ops.hex", "w") as out:
@@ -568,7 +597,7 @@
 # Runs
 
 FIRST_BEAT = 200
-CAP_WORD = (32 << 16) | (12 << 8)
+CAP_WORD = capability(0)
 
 
 def sample_cycle(k):
@@ -1449,9 +1478,464 @@
     return segment.start_cycle + SAMPLE_CYCLES * m
 
 
+# Testbench clocks
+
+# The testbench generates both clocks at fixed phases, so the pclk edge at which it starts a transfer is
+# known to the picosecond. DSP_PERIOD_NS is the period that sign-off passes to every run.
+DSP_PERIOD_NS = 1.01725
+PCLK_PERIOD_NS = 8.0
+PCLK_DELAY_PS = 251
+
+
+def half_period_ps(period_ns):
+    return math.floor(period_ns * 500.0 + 0.5)
+
+
+DSP_HALF_PS = half_period_ps(DSP_PERIOD_NS)
+PCLK_HALF_PS = half_period_ps(PCLK_PERIOD_NS)
+DSP_CYCLE_PS = 2 * DSP_HALF_PS
+PCLK_CYCLE_PS = 2 * PCLK_HALF_PS
+PHASE_EDGES = DSP_CYCLE_PS // math.gcd(DSP_CYCLE_PS, PCLK_CYCLE_PS)
+PHASE_CYCLES = PCLK_CYCLE_PS // math.gcd(DSP_CYCLE_PS, PCLK_CYCLE_PS)
+
+# A transfer crosses into dsp_clk from one of the first pclk edges after its setup edge, the first that
+# sees the setup phase at the earliest. Which one belongs to the bridge, so timed accesses are planned to
+# give the same answers for each of the first three.
+LAUNCH_EDGES = range(1, 4)
+
+
+def dsp_edge_ps(cycle):
+    return DSP_HALF_PS + DSP_CYCLE_PS * cycle
+
+
+def pclk_edge_ps(edge):
+    return PCLK_DELAY_PS + PCLK_HALF_PS + PCLK_CYCLE_PS * edge
+
+
+def bench_cycle(ps):
+    """The testbench's cycle count at time ps, from the dsp_clk edges before it."""
+    return (ps - DSP_HALF_PS - 1) // DSP_CYCLE_PS
+
+
+def pclk_edge_at(cycle):
+    """First pclk edge at which the testbench's cycle count has reached cycle."""
+    return (dsp_edge_ps(cycle) - PCLK_DELAY_PS - PCLK_HALF_PS) // PCLK_CYCLE_PS + 1
+
+
+def performed(edge, launch):
+    """dsp_clk cycle of an access set up at a pclk edge, up to the bridge's own constant."""
+    return (pclk_edge_ps(edge + launch) - DSP_HALF_PS) // DSP_CYCLE_PS + 1
+
+
+def clean_edge(edge):
+    """True when no dsp_clk edge falls on the setup edge or on any edge that may launch the transfer."""
+    return all((pclk_edge_ps(edge + step) - DSP_HALF_PS) % DSP_CYCLE_PS for step in range(LAUNCH_EDGES.stop))
+
+
+def robust_span(first, second):
+    """Cycles between two accesses if the bridge's choice of launch edge cannot change it, else None."""
+    spans = {performed(second, launch) - performed(first, launch) for launch in LAUNCH_EDGES}
+    return spans.pop() if len(spans) == 1 else None
+
+
+# Timed accesses
+
+# A chain alternates clears and reads on one register while its events repeat with a fixed period. Its
+# accesses take the same pclk edges in two spans that both clocks repeat in, with clears and reads swapped
+# in the second. The reads therefore see every event of one span exactly once, whatever the latencies of
+# the bridge and of the events. The clears fall on every cycle of the event period, so that a clear that
+# lost the events of its own cycle makes the sum short.
+CHAIN_GAPS = (8, 9, 10)
+
+
+@dataclass
+class TimedGroup:
+    """Timed clears and reads of one register, answered by the model for every latency they could see."""
+
+    address: int
+    edges: list
+    kinds: list
+    period: int
+    chain: bool
+    shifts: range
+    accesses: list = field(default_factory=list)
+    train: EventTrain = None
+
+
+def chain_layout(first_edge, period):
+    """Setup edges of one span of a chain: an odd count, each cycle of the period cleared for every launch."""
+    layout = PHASE_EDGES * (period // math.gcd(period, PHASE_CYCLES))
+    rng = random.Random(period)
+    for _ in range(500):
+        edges = [first_edge]
+        covered = {launch: {performed(first_edge, launch) % period} for launch in LAUNCH_EDGES}
+        while True:
+            choices = [edges[-1] + gap for gap in CHAIN_GAPS if clean_edge(edges[-1] + gap)
+                       and edges[-1] + gap + CHAIN_GAPS[0] <= first_edge + layout]
+            if not choices:
+                break
+
+            def gain(edge):
+                return sum(performed(edge, launch) % period not in covered[launch] for launch in LAUNCH_EDGES)
+
+            best = max(gain(edge) for edge in choices)
+            edge = rng.choice([edge for edge in choices if gain(edge) == best])
+            edges.append(edge)
+            for launch in LAUNCH_EDGES:
+                covered[launch].add(performed(edge, launch) % period)
+        wrap = first_edge + layout - edges[-1]
+        complete = all(len(cycles) == period for cycles in covered.values())
+        if len(edges) % 2 and CHAIN_GAPS[0] <= wrap < 2 * CHAIN_GAPS[0] and complete:
+            return edges, layout
+    raise ValueError(f"no chain layout covers a period of {period} cycles")
+
+
+def add_group(case, group, flags=0):
+    """Put a group's accesses on the time line; the bridge must be free before the first."""
+    first = bench_cycle(pclk_edge_ps(group.edges[0]))
+    if case.apb_free > first - 2 * SAMPLE_CYCLES:
+        raise ValueError(f"{case.name}: accesses run into the timed group at cycle {first}")
+    for edge, kind in zip(group.edges, group.kinds):
+        if not clean_edge(edge):
+            raise ValueError(f"{case.name}: timed access at pclk edge {edge} meets a dsp_clk edge")
+        cycle = bench_cycle(pclk_edge_ps(edge))
+        access = Access(cycle, group.address, kind == "clear", 0, None, False, False,
+                        0 if kind == "clear" else flags, timed=True)
+        access.start = cycle
+        access.finish = cycle + APB_CYCLES
+        group.accesses.append(access)
+        case.accesses.append(access)
+    case.apb_free = group.accesses[-1].finish
+    case.apb_time = max(case.apb_time, group.accesses[-1].cycle)
+    case.groups.append(group)
+    return group
+
+
+def add_chain(case, address, period, cycle):
+    """A chain on one register from the first clean pclk edge at or after cycle; return its last cycle."""
+    first = pclk_edge_at(cycle)
+    while not clean_edge(first):
+        first += 1
+    layout_edges, layout = chain_layout(first, period)
+    count = len(layout_edges)
+    edges = [layout_edges[step % count] + layout * (step // count) for step in range(2 * count)]
+    kinds = ["clear" if step % 2 == 0 else "read" for step in range(2 * count)]
+    flags = APB_SOLVER if address == SOLVER_WORST else 0
+    add_group(case, TimedGroup(address, edges, kinds, period, True, range(period)), flags)
+    case.note(f"chain on 0x{address:03x}: {2 * count} accesses over {2 * layout} pclk cycles, period {period}")
+    return bench_cycle(pclk_edge_ps(edges[-1]))
+
+
+def group_events(group, segments, events):
+    """The model's events of a group's register, by cycle, around the group."""
+    if group.address == SOLVER_WORST:
+        found = [(segment.start_cycle + record.cluster.close_time + 20, 1) for segment in segments
+                 if segment.result for record in segment.result.records if record.booked]
+    else:
+        name = COUNTERS[group.address]
+        found = [(when, amount) for when, what, amount in events if what == name]
+    reach = 2 * group.period + 64 + max(abs(group.shifts[0]), abs(group.shifts[-1]))
+    low = group.accesses[0].cycle - reach
+    high = group.accesses[-1].cycle + reach
+    table = {}
+    for when, amount in found:
+        if low <= when <= high:
+            table[when] = table.get(when, 0) + amount
+    return table, low, high
+
+
+def fill_groups(case, segments, events):
+    """Give every timed read its expected value, or every chain its expected total and bounds."""
+    for group in case.groups:
+        table, low, high = group_events(group, segments, events)
+        group.train = EventTrain(table)
+        register = WorstLatency if group.address == SOLVER_WORST else Counter
+        answers = []
+        for launch in LAUNCH_EDGES:
+            for shift in group.shifts:
+                accesses = [(performed(edge, launch) + shift, kind) for edge, kind in zip(group.edges, group.kinds)]
+                answers.append(replay(register(), group.train, accesses))
+        reads = [access for access in group.accesses if not access.write]
+        where = f"{case.name}: group on 0x{group.address:03x} from cycle {group.accesses[0].cycle}"
+        if not group.chain:
+            for index, access in enumerate(reads):
+                values = {answer[index] for answer in answers}
+                if len(values) != 1:
+                    raise ValueError(f"{where}: read at cycle {access.cycle} depends on the latencies: "
+                                     f"{sorted(values)}")
+                access.expect = values.pop()
+            continue
+
+        # The events must repeat with the period over the whole chain
+        period = group.period
+        for when in range(low, high - period):
+            if table.get(when, 0) != table.get(when + period, 0):
+                raise ValueError(f"{where}: the events do not repeat every {period} cycles near cycle {when}")
+        per_period = sum(table.get(when, 0) for when in range(low, low + period))
+        if not per_period:
+            raise ValueError(f"{where}: no event to count")
+        totals = {sum(answer) for answer in answers}
+        if len(totals) != 1:
+            raise ValueError(f"{where}: the reads add up to {sorted(totals)} depending on the latencies")
+        total = totals.pop()
+        for index, (edge, kind) in enumerate(zip(group.edges, group.kinds)):
+            if kind == "clear":
+                clear_edge = edge
+                continue
+            spans = [performed(edge, launch) - performed(clear_edge, launch) for launch in LAUNCH_EDGES]
+            bounds = (per_period * (min(spans) // period), per_period * -(-max(spans) // period))
+            if group.address == SOLVER_WORST:
+                if max(spans) >= period:
+                    raise ValueError(f"{where}: a read can see two solver deliveries")
+                bounds = (0, 1)
+            access = group.accesses[index]
+            access.bounds = bounds
+            access.flags |= APB_PART
+        reads[-1].flags = (reads[-1].flags & ~APB_PART) | APB_TOTAL
+        reads[-1].total = total
+        case.note(f"chain on 0x{group.address:03x}: {per_period} counted in every {period} cycles, "
+                  f"{len(reads)} reads add up to {total}")
+
+
+# Runs of release 1.1
+
+# Carrier NCOs at 3/64 of the composite rate, so that the phase at a peak repeats in every window and the
+# corrections, the saturation and the solver repeat with the peaks
+PERIODIC_FREQ = (3 << 18, (-3 << 18) & 0xFFFFFF)
+CLEAR_THRESHOLD = 1231
+WINDOW_SAMPLES = WINDOW // SAMPLE_CYCLES
+
+# One pass one window: a booked peak at sample 3 whose pulse drives the near full-scale samples at 1
+# (both carriers) and 5 (carrier 0) into saturation, with two more entries that find no generator
+SATURATING_WINDOW = (((0, 0), (0, 0)), ((31610, -3861), (30968, 1844)), ((0, 0), (0, 0)),
+                     ((24386, -25135), (25196, 25075)), ((0, 0), (0, 0)), ((32632, -5363), (0, 0)),
+                     ((0, 0), (0, 0)), ((0, 0), (0, 0)))
+
+
+def window_train(samples, first_window, last_window, every, fill):
+    """Write fill(window) into the samples of every window from first_window, each every-th."""
+    for window in range(first_window, last_window, every):
+        samples[WINDOW_SAMPLES * window:WINDOW_SAMPLES * (window + 1)] = fill(window)
+
+
+def peak_pair(amplitudes):
+    """Impulses on carrier 0 at samples 3 and 5 of a block, in one window of either pass."""
+    block = np.zeros((WINDOW_SAMPLES, 2, 2), dtype=np.int64)
+    for offset, amplitude in zip((3, 5), amplitudes):
+        tone_burst(block, offset, 1, amplitude, phase=0.13 * offset)
+    return block
+
+
+def regime(case, samples, window, every, fill, ramp, chains, gap_windows=8):
+    """Steady peaks from a window on, with chains once they have settled; return the window after them."""
+    settle = window + ramp + 10
+    cycle = sample_cycle(WINDOW_SAMPLES * settle)
+    for address, period in chains:
+        cycle = add_chain(case, address, period, cycle + 2 * APB_CYCLES) + APB_CYCLES
+    end = sample_at(cycle) // WINDOW_SAMPLES + 4
+    window_train(samples, window, window + ramp, every, lambda w: fill(w, True))
+    window_train(samples, window + ramp, end, every, lambda w: fill(w, False))
+    return end + gap_windows
+
+
+def clear_datapath(case):
+    """Clears that meet booked and dropped peaks, saturated samples and solver deliveries."""
+    start(case)
+    case.settings(1, threshold1=CLEAR_THRESHOLD, threshold2=0xFFFF, lam=200, freq=PERIODIC_FREQ,
+                  share=(0x7FFF, 0x7FFF))
+    mark = strobe_after_accesses(case, HOLD_OFF)
+    samples = np.zeros((70000, 2, 2), dtype=np.int64)
+
+    # Pass one: one booked peak, two dropped and three saturated samples in every window. The pool is
+    # filled one peak a window first, so that it settles at one free generator a window.
+    saturating = np.array(SATURATING_WINDOW, dtype=np.int64)
+    alone = np.zeros_like(saturating)
+    alone[3] = saturating[3]
+    window = regime(case, samples, mark // WINDOW_SAMPLES + 4, 1, lambda w, ramp: alone if ramp else saturating,
+                    5, ((CNT_PEAKS1, 64), (CNT_DROPPED, 64), (CNT_SAT, 64)))
+
+    # Pass one: two peaks booked together every other window, each pair solved as one cluster
+    window += window % 2
+    window = regime(case, samples, window, 2, lambda w, ramp: peak_pair((25000, 22000)), 0,
+                    ((CNT_PEAKS1, 128), (SOLVER_WORST, 128)))
+
+    # Pass two alone from here
+    switch = WINDOW_SAMPLES * window
+    case.at(sample_cycle(switch - 60))
+    case.write(THRESH1, 0xFFFF)
+    case.write(THRESH2, CLEAR_THRESHOLD)
+    case.strobe(sample_cycle(switch))
+    window += 6 + window % 2
+    window = regime(case, samples, window, 2, lambda w, ramp: peak_pair((25000, 22000)), 0, ((CNT_PEAKS2, 128),))
+
+    # Pass two: two peaks a window, one booked and one dropped
+    window = regime(case, samples, window, 1, lambda w, ramp: peak_pair((25000,) if ramp else (25000, 22000)), 5,
+                    ((CNT_PEAKS2, 64), (CNT_DROPPED, 64)))
+
+    # Clear the chained counters where nothing happens, then the closing reads
+    total = WINDOW_SAMPLES * window + 120
+    samples = samples[:total]
+    case.stream(FIRST_BEAT, samples)
+    case.at(sample_cycle(total - 100))
+    for address in (CNT_PEAKS1, CNT_PEAKS2, CNT_DROPPED, CNT_SAT):
+        case.write(address, 0)
+    end = closing_reads(case, sample_cycle(total - 60))
+    case.finish(max(end, sample_cycle(total - 1)) + 8)
+    return case
+
+
+# From the edge that samples dsp_rst_n high to the first setup edge that the bridge must serve
+SERVED_AFTER_RESET_PS = 5 * PCLK_CYCLE_PS
+REALIGN_PERIOD = 3 * SAMPLE_CYCLES + 1
+DENSE_MARGIN = 2000
+
+
+def first_served_edge(release):
+    """First pclk edge that begins a transfer 5 pclk cycles or more after dsp_rst_n is sampled high."""
+    edge = pclk_edge_at(release)
+    while pclk_edge_ps(edge) < dsp_edge_ps(release) + SERVED_AFTER_RESET_PS or not clean_edge(edge):
+        edge += 1
+    return edge
+
+
+def timed_read(case, edge, address, expect, flags=0):
+    cycle = bench_cycle(pclk_edge_ps(edge))
+    case.at(cycle)
+    access = case.read(address, expect=expect, flags=flags)
+    if access.cycle != cycle:
+        raise ValueError(f"{case.name}: the timed read at cycle {cycle} is held back to cycle {access.cycle}")
+    access.timed = True
+    return access
+
+
+def robust_edge(first, after):
+    """First clean pclk edge from edge first whose distance from edge after does not depend on the bridge."""
+    edge = first
+    while not clean_edge(edge) or robust_span(after, edge) is None:
+        edge += 1
+    return edge
+
+
+def clear_input(case):
+    """CAP after every reset, and clears that meet cadence events, a saturated count and realignments."""
+    cap = CAP_WORD | case.pool_size
+    case.lags = list(LAGS)
+    case.kernels = [list(k) for k in KERNELS]
+
+    # Leave the pclk side in reset first, so that the bridge refuses at once until the dsp_clk side is out,
+    # then read CAP in the first transfer that must be served
+    case.apb_reset(20, 1)
+    released = 120
+    case.dsp_reset(released, 1)
+    timed_read(case, first_served_edge(released), CAP, cap, APB_POOL)
+
+    # dsp_rst_n alone, with CAP read in the first pclk cycle after it ends
+    low = released + 200
+    case.dsp_reset(low, 0)
+    released = low + 400
+    case.dsp_reset(released, 1)
+    case.at(released)
+    case.read(CAP, expect=cap, either=True)
+
+    # dsp_rst_n alone again, with CAP read in the first transfer that must be served
+    low = released + 200
+    case.dsp_reset(low, 0)
+    released = low + 400
+    case.dsp_reset(released, 1)
+    timed_read(case, first_served_edge(released), CAP, cap, APB_POOL)
+
+    # presetn alone, with a CAP read that waits for the bridge and is served first
+    low = released + 200
+    case.apb_reset(low, 0)
+    released = low + 60 * PCLK_CYCLES
+    case.apb_reset(released, 1)
+    case.at(low + 10 * PCLK_CYCLES)
+    case.read(CAP, expect=cap, flags=APB_WAIT)
+    case.apb_free = max(case.apb_free, released + APB_CYCLES)
+
+    # Lock on one beat, then beats at every other phase and none at phase 0: every cycle is a cadence event
+    lock = released + 400
+    word = 0x0123_4567_89AB_CDEF
+    case.beat(lock, word)
+
+    # Clears and reads in the stream: one pair, then a count that reaches 0xFFFF and is cleared in the
+    # cycle after its last event
+    first = robust_edge(pclk_edge_at(lock + DENSE_MARGIN), pclk_edge_at(lock + DENSE_MARGIN))
+    second = robust_edge(first + CHAIN_GAPS[0], first)
+    counting = robust_edge(second + CHAIN_GAPS[0], second)
+    saturated = pclk_edge_at(performed(counting, 0) + COUNTER_LIMIT)
+    while not clean_edge(saturated) or (robust_span(counting, saturated) or 0) < COUNTER_LIMIT:
+        saturated += 1
+    before = saturated - 2 * CHAIN_GAPS[-1]
+    while not clean_edge(before) or robust_span(counting, before) is None:
+        before -= 1
+    after = robust_edge(saturated + CHAIN_GAPS[0], saturated)
+    edges = [first, second, counting, before, saturated, after]
+    add_group(case, TimedGroup(CNT_CADENCE, edges, ["clear", "read", "clear", "read", "clear", "read"], 1,
+                               False, range(-64, 65)))
+
+    # Keep phase 0 beats where the count is far from every access, one for each cycle of distance beyond
+    # the full count, so that the count reaches 0xFFFF exactly in the cycle before the clear
+    extra = robust_span(counting, saturated) - COUNTER_LIMIT
+    middle = (performed(counting, 0) + performed(saturated, 0)) // 2
+    middle = lock + SAMPLE_CYCLES * ((middle - lock) // SAMPLE_CYCLES)
+    kept = {middle + SAMPLE_CYCLES * 16 * index for index in range(extra)}
+    dense_end = bench_cycle(pclk_edge_ps(after)) + DENSE_MARGIN
+    for cycle in range(lock + 1, dense_end):
+        if (cycle - lock) % SAMPLE_CYCLES or cycle in kept:
+            case.beat(cycle, word)
+    case.note(f"clear_input: {extra} phase 0 beats kept in the stream of cadence events")
+
+    # Steady beats, then realignments every 25 cycles with a chain on CNT_REALIGN
+    steady = dense_end + (lock - dense_end) % SAMPLE_CYCLES
+    trains = case.stream(steady, noise(200, 250, seed=121))
+    realigned = trains - SAMPLE_CYCLES
+    last = add_chain(case, CNT_REALIGN, REALIGN_PERIOD, realigned + DENSE_MARGIN)
+    while realigned < last + DENSE_MARGIN:
+        for beat in range(1, 4):
+            case.beat(realigned + beat * SAMPLE_CYCLES - 7, word)
+        realigned += REALIGN_PERIOD
+        case.beat(realigned, word)
+        case.realign_beats.add(realigned)
+
+    # Steady beats on the last alignment, quiet clears and the closing reads
+    total = 300
+    case.stream(realigned + SAMPLE_CYCLES, noise(total, 250, seed=122))
+    end_cycle = realigned + SAMPLE_CYCLES * total
+    case.at(end_cycle - SAMPLE_CYCLES * 120)
+    case.write(CNT_CADENCE, 0)
+    case.write(CNT_REALIGN, 0)
+
+    # Read CNT_CADENCE at 0x04E after one dropped beat, then clear it at 0x04D before two more, so that the
+    # closing read counts only those two
+    for sample, phase in ((100, 3), (70, 3), (68, 5)):
+        case.beat(end_cycle - SAMPLE_CYCLES * sample + phase, word)
+    case.at(end_cycle - SAMPLE_CYCLES * 90)
+    case.read(CNT_CADENCE + 2)
+    case.write(CNT_CADENCE + 1, 0)
+    end = closing_reads(case, end_cycle - SAMPLE_CYCLES * 60)
+    case.finish(max(end, end_cycle) + 8)
+    case.check = check_clear_input
+    return case
+
+
+def check_clear_input(case, segments):
+    """Make sure that the full count is cleared in the first cycle that holds 0xFFFF, for every latency."""
+    group = next(group for group in case.groups if group.address == CNT_CADENCE)
+    counting, saturated = group.edges[2], group.edges[4]
+    for launch in LAUNCH_EDGES:
+        for shift in group.shifts:
+            start = performed(counting, launch) + shift
+            clear = performed(saturated, launch) + shift
+            values = replay(Counter(), group.train, [(start, "clear"), (clear - 1, "read"), (clear, "read")])
+            if values != [COUNTER_LIMIT - 1, COUNTER_LIMIT]:
+                raise ValueError(f"clear_input: the count reads {values} in the two cycles before the clear")
+    case.note("clear_input: CNT_CADENCE is cleared in the first cycle that holds 0xFFFF")
+
+
 RUNS = {"workload": workload, "dsp_reset": dsp_reset, "apb_reset": apb_reset, "strobe": strobe_run,
         "tables": tables, "cadence": cadence, "fullscale": fullscale, "clusters": clusters, "realign": realign,
-        "pass_two": pass_two}
+        "pass_two": pass_two, "clear_datapath": clear_datapath, "clear_input": clear_input}
 
 
 def used_phases(segments):
@@ -1477,6 +1961,7 @@
             for address in (CNT_PEAKS1, CNT_PEAKS2):
                 reads.append(Access(cycle, address, False, flags=flag))
         insert_accesses(case, reads)
+    fill_groups(case, segments, events)
     if getattr(case, "check", None):
         case.check(case, segments)
     counter_values(case, events)
