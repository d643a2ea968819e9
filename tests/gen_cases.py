#!/usr/bin/env python3
"""Greenstone-CFR testbench cases."""

import argparse
import bisect
import math
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cfr_model.pool  # noqa: E402
import cfr_model.predictor  # noqa: E402
import cfr_model.top  # noqa: E402
from cfr_model.clusterer import WINDOW, Clusterer  # noqa: E402
from cfr_model.fixed import narrow  # noqa: E402
from cfr_model.pool import kernel_arrays  # noqa: E402
from cfr_model.predictor import predict  # noqa: E402
from cfr_model.registers import COUNTER_LIMIT, Counter, EventTrain, WorstLatency, capability, replay  # noqa: E402
from cfr_model.settings import Schedule, Settings, pack_beats, pack_kernel_word, pack_lag  # noqa: E402
from cfr_model.tables import CENTRE, ELUT, TAPS_PER_PHASE  # noqa: E402
from cfr_model.top import run as run_model  # noqa: E402

# Record kinds and flags, as the testbench reads them
OP_HEADER, OP_BEAT, OP_STROBE, OP_DSP_RESET, OP_APB_RESET, OP_APB, OP_APB_IDLE, OP_END = range(8)
APB_WRITE, APB_SLVERR, APB_CHECK, APB_EITHER, APB_SOLVER, APB_FIRST, APB_LAST, APB_POOL, APB_WAIT, APB_TIMED, \
    APB_PART, APB_TOTAL = (1 << bit for bit in range(12))
BEAT_REALIGN = 1

# Register map
CAP, CTRL, STATUS, SOLVER_WORST = 0x000, 0x004, 0x008, 0x00C
THRESH1, THRESH2, LAMBDA = 0x010, 0x014, 0x018
FREQ0, FREQ1, OFFSET0, OFFSET1, SHARE0, SHARE1 = 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034
CNT_PEAKS1, CNT_PEAKS2, CNT_DROPPED, CNT_CADENCE, CNT_REALIGN, CNT_SAT = 0x040, 0x044, 0x048, 0x04C, 0x050, 0x054
LAG_BASE, KERNEL0_BASE, KERNEL1_BASE = 0x400, 0x800, 0xC00

STAGED = {CTRL: 0x1, THRESH1: 0xFFFF, THRESH2: 0xFFFF, LAMBDA: 0x3FFF, FREQ0: 0xFFFFFF, FREQ1: 0xFFFFFF,
          OFFSET0: 0xFFFFFF, OFFSET1: 0xFFFFFF, SHARE0: 0xFFFF, SHARE1: 0xFFFF}
COUNTERS = {CNT_PEAKS1: "peaks1", CNT_PEAKS2: "peaks2", CNT_DROPPED: "dropped", CNT_CADENCE: "cadence",
            CNT_REALIGN: "realign", CNT_SAT: "sat"}

# Block timing that the cases rely on
SAMPLE_CYCLES = 8
RESET_IGNORED_EDGES = 5
HOLD_OFF = 128
STRONG_LAMBDA = 12800
MAX_LAMBDA = 0x3FFF
REALIGN_OFFSETS = tuple(offset for offset in range(1, 16) if offset % SAMPLE_CYCLES)
EVENT_MARGIN = 32
O1, O2 = 39, 78
DRAIN_SAMPLES = 94
REFERENCE = 24000
PASS_TWO_THRESHOLD = 3000
CUT_TONE_SAMPLES = 160

# Carrier plan: two 100 MHz carriers 100 MHz apart, NCO words on the composite rate
COMPOSITE_RATE_MHZ = 983.04
CARRIER_OFFSET_MHZ = (-50.0, 50.0)


def nco_word(offset_mhz):
    return round(offset_mhz / COMPOSITE_RATE_MHZ * (1 << 24)) & 0xFFFFFF


FREQ_WORDS = tuple(nco_word(f) for f in CARRIER_OFFSET_MHZ)


# Tables

def pulse_shape(t, band=0.81, span=16.0):
    """Band-limited pulse in carrier samples, Hann-windowed over +-span."""
    window = np.where(np.abs(t) < span, 0.5 + 0.5 * np.cos(np.pi * t / span), 0.0)
    return band * np.sinc(band * t) * window


def kernel_words(scale, rotation=0.0):
    """One carrier's 8 x 32 kernel, centred on tap 16 plus the phase's eighth of a sample."""
    words = []
    for phase in range(8):
        t = np.arange(32) - 16 - phase / 8.0
        taps = pulse_shape(t) / pulse_shape(np.array([0.0]))[0] * scale * (1 << 14)
        words += [pack_kernel_word(round(v * math.cos(rotation)), round(v * math.sin(rotation))) for v in taps]
    return words


def lag_words(rotation=0.004):
    """Autocorrelation of the pulse on the composite grid, R(0) = 1.0, with a slow rotation."""
    grid = pulse_shape(np.arange(-16 * 8, 16 * 8) / 8.0)
    energy = float(np.dot(grid, grid))
    words = []
    for lag in range(64):
        value = float(np.dot(grid[lag:], grid[:len(grid) - lag])) / energy
        angle = 2 * math.pi * rotation * lag
        re = round(value * math.cos(angle) * 4096)
        im = round(value * math.sin(angle) * 4096)
        words.append(pack_lag(re, im))
    return words


def strained_lag_words():
    """A negative R(0), and lags from the peak spacing on near full scale."""
    words = list(lag_words())
    words[0] = pack_lag(-2048, 0)
    for lag in range(8, 64):
        words[lag] = pack_lag(8000 - 16 * lag, 24 * lag - 8100)
    return words


def heavy_lag_words():
    """R(0) = 1.0, and lags from the peak spacing on near full scale."""
    words = list(lag_words())
    for lag in range(8, 64):
        words[lag] = pack_lag(8100 - 8 * lag, 7900 - 4 * lag)
    return words


KERNELS = (kernel_words(0.95), kernel_words(0.90))
ROTATED_KERNELS = (kernel_words(0.95, 2.2), kernel_words(0.90, -0.7))
LAGS = lag_words()


# Signals

def noise(count, rms, seed, band=0.8):
    """Two band-limited complex noise carriers, shape (count, 2, 2)."""
    rng = np.random.default_rng(seed)
    out = np.zeros((count, 2, 2), dtype=np.int64)
    size = 1 << max(8, (count - 1).bit_length())
    for carrier in range(2):
        spectrum = np.fft.fft(rng.standard_normal(size) + 1j * rng.standard_normal(size))
        freqs = np.fft.fftfreq(size)
        spectrum[np.abs(freqs) > band / 2] = 0
        signal = np.fft.ifft(spectrum)[:count]
        signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
        out[:, carrier, 0] = np.round(signal.real)
        out[:, carrier, 1] = np.round(signal.imag)
    return np.clip(out, -32768, 32767)


def tone_burst(samples, start, length, amplitude, carrier=0, step=0.25, decay=0.93, phase=0.0):
    """Add a decaying complex tone to one carrier from sample start."""
    for k in range(length):
        if 0 <= start + k < len(samples):
            value = amplitude * decay ** k * np.exp(2j * np.pi * (step * k + phase))
            samples[start + k, carrier, 0] += round(value.real)
            samples[start + k, carrier, 1] += round(value.imag)
    np.clip(samples, -32768, 32767, out=samples)


def impulse(samples, k, amplitude, phase=0.0):
    """Add one sample on carrier 0, whose composite peak falls on n = 8k + 48 with phase 0 of the interpolator."""
    tone_burst(samples, k, 1, amplitude, phase=phase)


def band_limited_peak(samples, centre, amplitude, phase=0.0):
    """Add a pulse on carrier 0 whose composite peak falls between two samples, at n = 8 centre + 48."""
    first = int(np.floor(centre)) - 15
    t = np.arange(first, first + 32) - centre
    values = amplitude * pulse_shape(t) / pulse_shape(np.array([0.0]))[0] * np.exp(2j * np.pi * phase)
    samples[first:first + 32, 0, 0] += np.round(values.real).astype(np.int64)
    samples[first:first + 32, 0, 1] += np.round(values.imag).astype(np.int64)


def threshold_of(fraction):
    """THRESH of an amplitude that is a fraction of the reference."""
    return round((fraction * REFERENCE) ** 2 / (1 << 18))


def next_sample(k, residue):
    """First sample at or after k whose index is residue modulo 8."""
    return k + (residue - k) % 8


# Case builder

def register_address(address):
    """Address of the register that an access reaches, because the block ignores apb_paddr[1:0]."""
    return address & ~3


@dataclass
class Access:
    cycle: int
    address: int
    write: bool
    data: int = 0
    expect: object = None
    slverr: bool = False
    either: bool = False
    flags: int = 0
    bounds: tuple = None
    total: int = None
    timed: bool = False

    @property
    def register(self):
        return register_address(self.address)


@dataclass
class Segment:
    start_cycle: int
    initial: Settings
    samples: list = field(default_factory=list)
    marks: list = field(default_factory=list)
    end_cycle: int = None
    end_kind: str = None
    result: object = None


class Case:
    """A run's stimulus on a cycle time line, and what the block must answer."""

    def __init__(self, name, pool_size, phases=range(8)):
        self.name = name
        self.pool_size = pool_size
        self.phases = set(phases)
        self.beats = {}
        self.realign_beats = set()
        self.strobes = {}
        self.dsp_levels = []
        self.apb_levels = []
        self.accesses = []
        self.idle_checks = []
        self.end = None
        self.staged = dict.fromkeys(STAGED, 0)
        self.tables = {}
        self.dsp_in_reset = True
        self.apb_time = 0
        self.apb_free = 0
        self.alternative = None
        self.groups = []
        self.log = []

    # Stimulus

    def stream(self, first_cycle, samples, period=SAMPLE_CYCLES):
        words = pack_beats(samples)
        for index, word in enumerate(words):
            self.beats[first_cycle + period * index] = word
        return first_cycle + period * len(words)

    def beat(self, cycle, word):
        self.beats[cycle] = word

    def strobe(self, cycle, check=True):
        if check:
            if self.apb_free >= cycle - 1:
                raise ValueError(f"{self.name}: accesses run past the strobe at cycle {cycle}")
            self.idle_checks.append(cycle - 1)
        self.strobes[cycle] = (self.staged_settings(), self.staged_settings())

    def dsp_reset(self, cycle, level):
        self.dsp_levels.append((cycle, level))
        self.dsp_in_reset = level == 0
        if level == 0:
            self.staged = dict.fromkeys(STAGED, 0)

    def apb_reset(self, cycle, level):
        self.apb_levels.append((cycle, level))

    def at(self, cycle):
        """Let the next accesses start no earlier than cycle."""
        self.apb_time = max(self.apb_time, cycle)
        return self.apb_time

    def _access(self, access):
        access.cycle = max(access.cycle, self.apb_time)
        access.start = max(access.cycle, self.apb_free)
        access.finish = access.start + APB_CYCLES
        self.apb_free = access.finish
        self.accesses.append(access)
        self.apb_time = access.cycle
        return access

    def idle_after(self):
        """The cycle by which every access so far should have completed."""
        return self.apb_free

    def write(self, address, value, slverr=None, either=False, cycle=0, flags=0):
        register = register_address(address)
        if slverr is None:
            slverr = self.dsp_in_reset or self._error_address(address)
        if not slverr and register in STAGED:
            self.staged[register] = value & STAGED[register]
        if not slverr and register >= LAG_BASE:
            self.tables[register] = value
        return self._access(Access(cycle, address, True, value, None, slverr, either, flags))

    def read(self, address, expect=None, slverr=None, either=False, flags=0, cycle=0):
        register = register_address(address)
        if slverr is None:
            slverr = self.dsp_in_reset or self._error_address(address)
        if expect is None and register in STAGED:
            expect = self.staged[register]
        if expect is None and register >= LAG_BASE:
            expect = self.tables.get(register)
        if slverr:
            expect = 0
        return self._access(Access(cycle, address, False, 0, expect, slverr, either, flags))

    def _error_address(self, address):
        register = register_address(address)
        known = {CAP, CTRL, STATUS, SOLVER_WORST, *STAGED, *COUNTERS}
        return not (register in known or LAG_BASE <= register < LAG_BASE + 0x100 or register >= KERNEL0_BASE)

    def settle(self, cycle):
        """Check that every access so far has completed by cycle."""
        self.idle_checks.append(cycle)

    def load_tables(self, lags=None, kernels=None):
        """Write the lag table and the kernel phases that the case's pulses use."""
        lags = LAGS if lags is None else lags
        kernels = KERNELS if kernels is None else kernels
        for index, word in enumerate(lags):
            self.write(LAG_BASE + 4 * index, word)
        for carrier, base in enumerate((KERNEL0_BASE, KERNEL1_BASE)):
            for index, word in enumerate(kernels[carrier]):
                if index // 32 in self.phases:
                    self.write(base + 4 * index, word)
        self.lags = list(lags)
        self.kernels = [list(k) for k in kernels]

    def settings(self, enable, threshold1, threshold2=0xFFFF, lam=400, freq=FREQ_WORDS, offset=(0, 0),
                 share=(0x6000, 0x6000)):
        self.write(THRESH1, threshold1)
        self.write(THRESH2, threshold2)
        self.write(LAMBDA, lam)
        self.write(FREQ0, freq[0])
        self.write(FREQ1, freq[1])
        self.write(OFFSET0, offset[0])
        self.write(OFFSET1, offset[1])
        self.write(SHARE0, share[0])
        self.write(SHARE1, share[1])
        self.write(CTRL, enable)

    def staged_settings(self):
        s = self.staged
        return Settings(enable=s[CTRL], threshold1=s[THRESH1], threshold2=s[THRESH2], lam=s[LAMBDA],
                        freq=(s[FREQ0], s[FREQ1]), offset=(s[OFFSET0], s[OFFSET1]), share=(s[SHARE0], s[SHARE1]))

    def finish(self, cycle):
        self.end = cycle

    def note(self, text):
        self.log.append(text)


# Input stage rules

def emulate(case, which=0):
    """Apply the input stage's cycle rules; return the segments and the counted events."""
    levels = sorted(case.dsp_levels)
    segments = []
    events = []
    committed = Settings()
    segment = None
    level = 0
    level_index = 0
    released = None
    lock = None
    produced = 0
    last_mark = 0
    pending_strobe = None
    candidate = None
    run_length = 0
    last_cycle = case.end

    def close(cycle, kind):
        nonlocal segment
        if segment is not None:
            segment.end_cycle = cycle
            segment.end_kind = kind
            segments.append(segment)
        segment = None

    for cycle in range(last_cycle + 1):
        while level_index < len(levels) and levels[level_index][0] <= cycle:
            level = levels[level_index][1]
            level_index += 1
        if level == 0:
            if released is not None or segment is not None:
                close(cycle, "reset")
                events.append((cycle, "reset", 0))
            released = None
            lock = None
            committed = Settings()
            produced = 0
            last_mark = 0
            pending_strobe = None
            candidate = None
            run_length = 0
            continue
        if released is None:
            released = cycle
        if cycle - released < RESET_IGNORED_EDGES:
            continue

        beat = case.beats.get(cycle)
        if cycle in case.strobes and pending_strobe is None:
            pending_strobe = (cycle, case.strobes[cycle][which])

        if lock is None:
            if beat is None:
                continue
            lock = cycle
            segment = Segment(start_cycle=cycle, initial=committed)
        phase = (cycle - lock) % SAMPLE_CYCLES

        if phase != 0 and beat is not None:
            if candidate == phase:
                run_length += 1
            else:
                candidate, run_length = phase, 1
            if run_length == 4:
                if cycle not in case.realign_beats:
                    raise ValueError(f"{case.name}: beat at cycle {cycle} realigns but is not marked")
                close(cycle, "realign")
                events.append((cycle, "realign", 1))
                lock = cycle
                candidate, run_length = None, 0
                segment = Segment(start_cycle=cycle, initial=committed)
                phase = 0
            else:
                events.append((cycle, "cadence", 1))
                continue
        elif cycle in case.realign_beats:
            raise ValueError(f"{case.name}: beat at cycle {cycle} is marked but does not realign")

        if phase != 0:
            continue
        if beat is None:
            events.append((cycle, "cadence", 1))
            word = 0
        else:
            word = beat
            if cycle != lock:
                candidate, run_length = None, 0
        m = len(segment.samples)
        segment.samples.append((cycle, word))
        produced += 1
        if pending_strobe is not None:
            strobe_cycle, staged = pending_strobe
            pending_strobe = None
            if produced - 1 - last_mark >= HOLD_OFF:
                segment.marks.append((m, staged))
                case.note(f"strobe at cycle {strobe_cycle} marks sample {m} of the segment from cycle {segment.start_cycle}")
                last_mark = produced - 1
                committed = commit_settings(committed, staged)
            else:
                case.note(f"strobe at cycle {strobe_cycle} falls in the hold-off and is ignored")
    close(last_cycle + 1, "end")
    return segments, events


def commit_settings(committed, staged):
    from cfr_model.settings import commit
    return commit(committed, staged)


# Model and expected results

def solve_case(case, which=0):
    segments, events = emulate(case, which)
    expected = []
    for segment in segments:
        if not segment.samples:
            continue
        words = [word for _, word in segment.samples]
        result = run_model(words, segment.initial, segment.marks, case.lags, case.kernels, case.pool_size)
        segment.result = result
        outputs = pack_beats(result.pass2)
        for (cycle, _), word in zip(segment.samples, outputs):
            expected.append((cycle, word))
        events += segment_events(segment, result)
    events += [(access.cycle, "clear " + COUNTERS[access.register], 0) for access in case.accesses
               if access.write and access.register in COUNTERS and not access.slverr]
    events.sort(key=lambda item: item[0])
    return segments, events, expected


def segment_events(segment, result):
    """Estimated cycles of the events that the block counts.

    Events near a realignment may or may not happen before the flush, so they are kept as
    ambiguous and a counter read that would include one is refused.
    """
    start = segment.start_cycle
    found = []
    for record in result.records:
        when = start + record.cluster.close_time + 20
        if record.booked:
            found.append((when, f"peaks{record.cluster.pass_index}", len(record.booked)))
        if record.dropped:
            found.append((when, "dropped", len(record.dropped)))
    for m, flags in enumerate(result.saturated1):
        if flags.any():
            found.append((start + SAMPLE_CYCLES * (m + O1) + 6, "sat", int(flags.sum())))
    for m, flags in enumerate(result.saturated2):
        if flags.any():
            found.append((start + SAMPLE_CYCLES * (m + O2) + 6, "sat", int(flags.sum())))
    kept = []
    for when, name, amount in found:
        if when < segment.end_cycle - EVENT_MARGIN:
            kept.append((when, name, amount))
        elif segment.end_kind == "realign" and when < segment.end_cycle + EVENT_MARGIN:
            kept.append((when, "unsure " + name, amount))
    return kept


def counter_values(case, events):
    """Fill in the expected value of every counter read, refusing reads that timing could move."""
    times = [when for when, _, _ in events]
    for access in case.accesses:
        if access.register not in COUNTERS or access.slverr or access.timed:
            continue
        name = COUNTERS[access.register]
        low, high = access.cycle - EVENT_MARGIN, access.start + APB_SAMPLE + EVENT_MARGIN
        for when, what, _ in events[bisect.bisect_left(times, low):bisect.bisect_right(times, high)]:
            if what in (name, "unsure " + name, "reset"):
                raise ValueError(f"{case.name}: {name} access at cycle {access.cycle} meets a {what} event at cycle {when}")
        if access.write:
            continue
        total = 0
        unsure = False
        for when, what, amount in events:
            if when >= access.cycle:
                break
            if what in ("reset", "clear " + name):
                total, unsure = 0, False
            elif what == name:
                total += amount
            elif what == "unsure " + name:
                unsure = True
        if unsure:
            raise ValueError(f"{case.name}: {name} read at cycle {access.cycle} counts events cut by a realignment")
        if access.expect is None:
            access.expect = min(total, 0xFFFF)


# Files

def generated_line():
    """First line of every file, with the dsp_clk period when it is not the default."""
    command = "tests/gen_cases.py"
    if DSP_PERIOD_NS != DEFAULT_DSP_PERIOD_NS:
        command += f" --dsp-period-ns {DSP_PERIOD_NS:g}"
    return f"Generated by {command} from the reference model; do not edit.\n"


def record(cycle, kind, flags=0, argument=0, data=0):
    return (cycle << 128) | (kind << 120) | (flags << 104) | (argument << 64) | data


def write_case(case, folder, segments, expected, alternative=None):
    records = []
    for cycle, word in case.beats.items():
        records.append((cycle, 1, record(cycle, OP_BEAT, BEAT_REALIGN if cycle in case.realign_beats else 0, 0, word)))
    for cycle in case.strobes:
        records.append((cycle, 1, record(cycle, OP_STROBE)))
    for cycle, level in case.dsp_levels:
        records.append((cycle, 0, record(cycle, OP_DSP_RESET, 0, level)))
    for cycle, level in case.apb_levels:
        records.append((cycle, 0, record(cycle, OP_APB_RESET, 0, level)))
    for order, access in enumerate(case.accesses):
        flags = access.flags
        flags |= APB_WRITE if access.write else 0
        flags |= APB_SLVERR if access.slverr else 0
        flags |= APB_EITHER if access.either else 0
        flags |= APB_TIMED if access.timed else 0
        expect = access.expect
        if not access.write and expect is not None:
            flags |= APB_CHECK
        data = ((expect or 0) << 32) | (access.data & 0xFFFFFFFF)
        if access.bounds is not None:
            low, high = access.bounds
            data = ((access.total or 0) << 32) | (high << 16) | low
        records.append((access.cycle, 2, record(access.cycle, OP_APB, flags, access.address, data)))
    for cycle in case.idle_checks:
        records.append((cycle, 3, record(cycle, OP_APB_IDLE)))
    records.append((case.end, 4, record(case.end, OP_END)))
    records.sort(key=lambda item: (item[0], item[1]))
    header_flags = 1 if alternative else 0
    clocks = 0
    if case.groups:
        header_flags |= 2
        clocks = (PCLK_HALF_PS << 48) | (DSP_HALF_PS << 32)
    header = record(len(records), OP_HEADER, header_flags, len(expected), clocks | case.pool_size)

    generated = generated_line()
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "ops.hex", "w") as out:
        out.write("// " + generated)
        out.write(f"{header:040x}\n")
        for _, _, word in records:
            out.write(f"{word:040x}\n")
    for name, items in (("expected.hex", expected), ("alternative.hex", alternative)):
        path = folder / name
        if items is None:
            if path.exists():
                path.unlink()
            continue
        with open(path, "w") as out:
            out.write("// " + generated)
            for cycle, word in items:
                out.write(f"{(cycle << 64) | word:024x}\n")
    with open(folder / "notes.txt", "w") as out:
        out.write(generated)
        for line in case.log:
            out.write(line + "\n")
        for segment in segments:
            counters = segment.result.counters if segment.result else {}
            out.write(f"segment from cycle {segment.start_cycle} to {segment.end_cycle}: {len(segment.samples)} samples, "
                      f"{len(segment.marks)} marks, {counters}\n")


# Runs

FIRST_BEAT = 200
CAP_WORD = capability(0)


def sample_cycle(k):
    return FIRST_BEAT + SAMPLE_CYCLES * k


def sample_at(cycle):
    """Index of the first sample at or after cycle, on the starting alignment."""
    return max(0, -(-(cycle - FIRST_BEAT) // SAMPLE_CYCLES))


def start(case, tables=True, lags=None, kernels=None):
    case.apb_reset(20, 1)
    case.dsp_reset(20, 1)
    case.at(120)
    case.read(CAP, expect=CAP_WORD | case.pool_size, flags=APB_POOL)
    if tables:
        case.load_tables(lags=lags, kernels=kernels)
    else:
        case.lags = list(LAGS)
        case.kernels = [list(k) for k in KERNELS]


def closing_reads(case, cycle):
    case.at(cycle)
    for address in (CNT_PEAKS1, CNT_PEAKS2, CNT_DROPPED, CNT_CADENCE, CNT_REALIGN, CNT_SAT):
        case.read(address)
    case.read(SOLVER_WORST, flags=APB_SOLVER)
    case.read(CAP, expect=CAP_WORD | case.pool_size, flags=APB_POOL)
    return case.idle_after()


def strobe_after_accesses(case, earliest_sample=0, multiple=1):
    k = max(sample_at(case.idle_after() + 16), earliest_sample)
    k += -k % multiple
    case.strobe(sample_cycle(k))
    return k


def burst_train(samples, first, count, amplitude, length=8, decay=0.85, every=8, seed=0):
    rng = np.random.default_rng(seed)
    for index in range(count):
        tone_burst(samples, first + every * index, length, amplitude, decay=decay, phase=rng.random())


def workload(case):
    """Noise-like carriers with a decaying peak burst in every pass-1 window."""
    start(case)
    case.settings(1, threshold1=176, threshold2=0xFFFF, lam=300)
    enable = strobe_after_accesses(case, HOLD_OFF)

    # Bursts start at sample 3 of a window, so each window keeps four peaks at
    # consecutive samples, largest first, and the pool books them back to back.
    first = (enable + 16) // 8 * 8 + 3
    bursts = 200
    total = first + 8 * bursts + 200
    samples = noise(total, 250, seed=11)
    burst_train(samples, first, bursts, 24000, length=5, decay=0.7, seed=12)
    case.stream(FIRST_BEAT, samples)

    # Read the peak counters twice, 16 booking periods apart, in a gap between bookings
    case.peak_reads = (sample_cycle(first + 8 * 60), 16 * 256)
    case.reads_at_gap = True

    # Start the closing reads five transfers before the last beat, so that CNT_CADENCE is read before the
    # missing beats after it are counted
    end = closing_reads(case, sample_cycle(total) - 5 * APB_CYCLES)
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    return case


def retime(case, first_cycle, samples, period=SAMPLE_CYCLES):
    """Replace the beats from first_cycle on with a new stream."""
    for cycle in [cycle for cycle in case.beats if cycle >= first_cycle]:
        del case.beats[cycle]
    return case.stream(first_cycle, samples, period)


READ_FALL_FIRST_PS = 8000
READ_FALL_STEPS = 56
ALIVE_FALL_OFFSETS_PS = (2000, 3500, 5000)


def dsp_reset(case):
    """dsp_rst_n alone in mid-traffic, then new NCO words at the first strobe after it."""
    start(case)
    case.settings(1, threshold1=300, threshold2=320, lam=400, offset=(0x100000, 0x200000))
    enable = strobe_after_accesses(case, HOLD_OFF)
    samples = noise(enable + 400, 3000, seed=21)
    case.stream(FIRST_BEAT, samples)

    # Assert the reset between two beats, with an access during it
    low = sample_cycle(enable + 300) + 3
    case.dsp_reset(low, 0)
    case.at(low + 16)
    case.write(THRESH1, 0x1234)
    case.read(CTRL)
    high = low + 400
    case.dsp_reset(high, 1)

    # Beats at edges 0 and 4 are ignored, the beat at edge 5 locks the phase
    after = noise(1000, 3000, seed=22)
    tone_burst(after, 300, 5, 20000)
    retime(case, high, after[:0])
    case.beat(high, 0x1111_2222_3333_4444)
    case.beat(high + 4, 0x5555_6666_7777_8888)
    tail = 140
    after[-tail:] = noise(tail, 250, seed=23)
    case.stream(high + 5, after)

    # Access in the first pclk cycle after the reset, then the new settings
    case.at(high)
    case.read(THRESH1, either=True)
    case.read(CAP, expect=CAP_WORD | case.pool_size, flags=APB_POOL)
    case.write(THRESH1, 0x0100)
    case.read(THRESH1)
    freq = (nco_word(-41.3), nco_word(47.9))
    case.settings(1, threshold1=280, threshold2=300, lam=350, freq=freq, offset=(0x345678, 0xABCDEF))

    # Strobe once the settings have crossed, and no earlier than the first strobe that the hold-off accepts
    crossed = -(-(case.idle_after() + 16 - high - 5) // SAMPLE_CYCLES)
    case.strobe(high + 5 + SAMPLE_CYCLES * max(HOLD_OFF + 8, crossed))
    end = closing_reads(case, high + 5 + SAMPLE_CYCLES * (1000 - 60))
    end = max(end, high + 5 + SAMPLE_CYCLES * 999)

    # Pulse dsp_rst_n for three cycles between two pclk edges while a read waits for its
    # answer. The pclk side never sees the domain go down and keeps the request, so the
    # bridge must answer it with an error once it leaves reset, before a timed read.
    edge = robust_edge(pclk_edge_at(end + 64), 0)
    cycle = bench_cycle(pclk_edge_ps(edge))
    case.at(cycle)
    access = case.read(CAP, either=True)
    access.timed = True
    # Start the internal reset at the first dsp_clk edge after the request rises, which is
    # the second pclk edge after the setup edge, and end it three cycles later
    first = (pclk_edge_ps(edge + 2) - DSP_HALF_PS) // DSP_CYCLE_PS + 1
    case.dsp_reset(first - 3, 0)
    case.dsp_reset(first, 1)
    timed_read(case, first_served_edge(first + 1), CAP, CAP_WORD | case.pool_size, flags=APB_POOL)

    # Drop dsp_rst_n for 12 cycles at every half nanosecond across a read of CAP. Wherever the fall
    # meets the handshake, the read completes with pslverr and read data 0, or normally with CAP's word
    # if the dsp_clk domain had answered it before the reset took effect.
    edge = first_served_edge(first + 1) + 8
    for step in range(READ_FALL_STEPS):
        edge = robust_edge(edge, 0)
        start_ps = pclk_edge_ps(edge)
        fall = -(-(start_ps + READ_FALL_FIRST_PS + 500 * step - DSP_HALF_PS) // DSP_CYCLE_PS) + 1
        case.at(bench_cycle(start_ps))
        access = case.read(CAP, expect=CAP_WORD | case.pool_size, either=True)
        access.timed = True
        case.dsp_reset(fall, 0)
        case.dsp_reset(fall + 12, 1)
        edge = first_served_edge(fall + 12)
    case.note(f"dsp_reset: {READ_FALL_STEPS} reads of CAP, each met by a 12-cycle reset from "
              f"{READ_FALL_FIRST_PS / 1000:g} ns after its first edge on, half a nanosecond later each time")

    # Drop dsp_rst_n for 8 cycles so that the dsp_clk domain's alive flag falls 2 to 5 ns after a write's
    # first pclk edge. The pclk side samples the flag high there and launches the write at its access
    # edge; it learns of the fall one edge later, while the write is still crossing. The dsp_clk domain
    # has left reset and armed before the request reaches it, so it performs the write, and the write
    # must complete without an error. Reads of LAMBDA after the reset show that it took effect.
    for index, offset_ps in enumerate(ALIVE_FALL_OFFSETS_PS):
        edge = robust_edge(edge, 0)
        start_ps = pclk_edge_ps(edge)
        # The flag falls at the fourth edge after the one that first samples dsp_rst_n low
        fall = -(-(start_ps + offset_ps - DSP_HALF_PS) // DSP_CYCLE_PS) - 4
        case.dsp_reset(fall, 0)
        case.dsp_reset(fall + 8, 1)
        case.at(bench_cycle(start_ps))
        access = case.write(LAMBDA, 0x116 + index, slverr=False)
        access.timed = True
        case.at(bench_cycle(pclk_edge_ps(first_served_edge(fall + 8))))
        case.read(LAMBDA, expect=0x116 + index)
        edge = pclk_edge_at(case.idle_after()) + 2
    case.note(f"dsp_reset: {len(ALIVE_FALL_OFFSETS_PS)} writes of LAMBDA launched as an 8-cycle reset's alive flag "
              f"falls {', '.join(f'{o / 1000:g}' for o in ALIVE_FALL_OFFSETS_PS)} ns after their first edge")
    case.settle(case.idle_after() + 16)
    case.finish(case.idle_after() + 64)
    return case


def apb_reset(case):
    """presetn alone in mid-traffic, with a transfer in flight, one right after it and one that waits for it."""
    start(case)
    case.settings(1, threshold1=300, threshold2=320, lam=400, offset=(0x040000, 0x0C0000))
    enable = strobe_after_accesses(case, HOLD_OFF)
    total = enable + 700
    samples = noise(total, 3000, seed=31)
    samples[-140:] = noise(140, 250, seed=32)
    case.stream(FIRST_BEAT, samples)

    low = sample_cycle(enable + 300) + 5
    case.at(low - 12)
    case.read(LAMBDA)
    case.apb_reset(low, 0)
    high = low + 120
    case.apb_reset(high, 1)
    case.at(high)
    case.read(THRESH1)
    case.write(LAMBDA, 0x0777)
    case.read(LAMBDA)
    case.read(CTRL)

    # A write started while presetn is low waits until the bridge leaves reset
    low = sample_cycle(enable + 450) + 5
    case.apb_reset(low, 0)
    high = low + 60 * PCLK_CYCLES
    case.apb_reset(high, 1)
    case.at(low + 10 * PCLK_CYCLES)
    case.write(LAMBDA, 0x0555, flags=APB_WAIT)
    case.apb_free = max(case.apb_free, high + APB_CYCLES)
    case.at(high)
    case.read(LAMBDA)
    case.read(THRESH1)
    end = closing_reads(case, sample_cycle(total - 60))
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    return case


def strobe_run(case):
    """Threshold changes at strobes, a strobe against a staged write, a strobe in the hold-off, shares with CFR on."""
    start(case)
    case.settings(1, threshold1=300, threshold2=320, lam=400, offset=(0x080000, 0x180000))
    mark = strobe_after_accesses(case, HOLD_OFF)

    # Two marks at position 40 of a pass one window, which is position 8 of pass two's
    raised = next_sample(mark + 5 * 170 + 1 + 170, 7)
    lowered = raised + HOLD_OFF + 8
    total = lowered + 200
    samples = noise(total, 3000, seed=41)
    samples[raised - 120:] = noise(total - raised + 120, 250, seed=42)

    # Fill all four entries of pass one's table in one window before the quiet part, so
    # that every entry holds a peak from before a mark when pass two's marked windows close
    case.full_window = (raised - 160) // 8 * 8 + 2
    for index in range(4):
        impulse(samples, case.full_window + 1 + 2 * index, 16000, phase=0.27 * index)
    case.stream(FIRST_BEAT, samples)

    # Change both thresholds at a strobe mid-traffic, and raise LAMBDA so that every Gram
    # row sum reaches 2^14 and the solver normalizes by a shift of two
    case.at(sample_cycle(mark + 20))
    case.write(THRESH1, 260)
    case.write(THRESH2, 280)
    case.write(LAMBDA, STRONG_LAMBDA)
    mark += 170
    case.strobe(sample_cycle(mark) - 3)

    # Strobe while a staged write crosses the bridge: the block may take either value
    mark += 170
    before = case.staged_settings()
    case.at(sample_cycle(mark) - 24)
    case.write(THRESH1, 340)
    cycle = sample_cycle(mark)
    case.strobes[cycle] = (case.staged_settings(), before)
    case.alternative = True
    case.at(cycle + 8)
    case.read(THRESH1)

    # A strobe in the hold-off is ignored
    case.write(THRESH2, 200)
    case.strobe(sample_cycle(mark + 50) + 2)
    case.at(sample_cycle(mark + 60))
    case.read(STATUS, expect=0x6)

    # Share written with CFR on waits for a strobe that finds CFR off. The three transfers start after the
    # hold-off, early enough to end before that strobe.
    case.at(min(sample_cycle(mark + 140), sample_cycle(mark + 170) - 3 * APB_CYCLES - 16))
    case.read(STATUS, expect=0x2)
    case.write(SHARE0, 0x3000)
    case.write(FREQ1, nco_word(44.0))
    mark += 170
    case.strobe(sample_cycle(mark))
    case.at(sample_cycle(mark + 10))
    case.read(SHARE0)
    case.write(CTRL, 0)
    case.write(LAMBDA, 400)
    mark += 170
    case.strobe(sample_cycle(mark))
    case.at(sample_cycle(mark + 10))
    case.write(CTRL, 1)
    low = (threshold_of(0.50), threshold_of(0.40))
    high = (threshold_of(0.60), threshold_of(0.48))
    case.write(THRESH1, low[0])
    case.write(THRESH2, low[1])
    mark += 170
    case.strobe(sample_cycle(mark) + 1)

    # Raise both thresholds and LAMBDA at a mark inside a window. Pass one finds a peak
    # between the two thresholds before the mark and a larger one after it. Pass two
    # finds one of its own before the mark, the rest of pass one's later peak, and one
    # after the mark that pass one leaves alone.
    case.at(sample_cycle(raised - 100))
    case.write(THRESH1, high[0])
    case.write(THRESH2, high[1])
    case.write(LAMBDA, 1200)
    place_split_window(samples, raised, (0.55, 0.45, 0.65, 0.55))
    case.strobe(sample_cycle(raised))

    # Lower them again at the next such mark
    case.at(sample_cycle(raised + 40))
    case.write(THRESH1, low[0])
    case.write(THRESH2, low[1])
    place_split_window(samples, lowered, (0.65, 0.53, 0.55, 0.44))
    case.strobe(sample_cycle(lowered))
    case.stream(FIRST_BEAT, samples)
    case.window_marks = ((raised, high, low), (lowered, low, high))
    end = closing_reads(case, sample_cycle(total - 60))
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    case.check = check_strobe
    return case


def place_split_window(samples, mark, fractions):
    """Peaks around a mark at position 40 of pass one's window and 8 of pass two's.

    Pass one's peaks lie at positions 8 and 56. Pass two's own peaks lie at its
    positions 4 and 40, below pass one's threshold. The one at 4 falls between two
    samples and is turned by a quarter cycle, so that the others' tails change its
    magnitude the least.
    """
    first, own_before, second, own_after = (fraction * REFERENCE for fraction in fractions)
    impulse(samples, mark - 4, first)
    band_limited_peak(samples, mark - 0.5, own_before, phase=0.25)
    impulse(samples, mark + 2, second)
    impulse(samples, mark + 4, own_after)


def check_strobe(case, segments):
    """Make sure that the large LAMBDA gave clusters of several peaks at a shift of two."""
    shifted = [record for record in segments[0].result.records
               if record.solution is not None and record.solution.s == 2 and record.solution.count >= 2]
    if len(shifted) < 4:
        raise ValueError(f"strobe: only {len(shifted)} clusters of several peaks at a shift of two")
    case.note(f"strobe: {len(shifted)} clusters of several peaks solved at a shift of two")
    full = [record for record in segments[0].result.records if record.cluster.pass_index == 1
            and any(abs(entry.n // 8 - 6 - case.full_window) <= 4 for entry in record.cluster.entries)]
    if len(full) != 1 or len(full[0].cluster.entries) != 4 or len(full[0].booked) != 4:
        raise ValueError("strobe: the burst before the quiet part did not fill pass one's table")
    case.note(f"strobe: pass one books four peaks in the window of sample {case.full_window}")
    check_marks_inside_windows(case, segments[0])


class WindowStartClusterer(Clusterer):
    """Clusterer that takes every setting at the first window start from the marked composite on."""

    def __init__(self, pass_index, schedule, window_offset=None):
        super().__init__(pass_index, schedule, window_offset)
        points = self.switch_points
        points[1:] += (self.offset - points[1:]) % WINDOW


def run_segment(case, segment, marks=None, clusterer=Clusterer):
    """Run the model on a segment again, with other strobe contents or another clusterer."""
    words = [word for _, word in segment.samples]
    marks = segment.marks if marks is None else marks
    cfr_model.top.Clusterer = clusterer
    try:
        return run_model(words, segment.initial, marks, case.lags, case.kernels, case.pool_size)
    finally:
        cfr_model.top.Clusterer = Clusterer


def window_record(result, pass_index, n):
    offset = 0 if pass_index == 1 else WINDOW // 2
    found = [record for record in result.records
             if record.cluster.pass_index == pass_index and record.cluster.window == (n - offset) // WINDOW]
    return found[0] if len(found) == 1 else None


def check_marks_inside_windows(case, segment):
    """Make sure that each pass mixes two thresholds in the window of each mark, as intended."""
    result = segment.result
    wrong = run_segment(case, segment, clusterer=WindowStartClusterer)
    reordered = 0
    for mark, new, old in case.window_marks:
        marked = 8 * mark + 48
        for pass_index in (1, 2):
            record = window_record(result, pass_index, marked)
            where = f"strobe: pass {pass_index} at the mark of sample {mark}"
            if record is None or record.dropped or len(record.booked) != len(record.cluster.entries):
                raise ValueError(f"{where}: no cluster with every entry booked")
            entries = record.cluster.entries
            before = [entry for entry in entries if entry.n < marked]
            after = [entry for entry in entries if entry.n >= marked]
            which = pass_index - 1
            if {e.threshold for e in before} != {old[which]} or {e.threshold for e in after} != {new[which]}:
                raise ValueError(f"{where}: the entries do not hold one old and one new threshold")
            between = [e for e in entries if min(old[which], new[which]) < e.mag <= max(old[which], new[which])]
            if not between:
                raise ValueError(f"{where}: no entry lies between the two thresholds")
            reordered += [b.peak.n for b in record.booked] != [e.n for e in entries]
            other = window_record(wrong, pass_index, marked)
            if other is not None and [(e.n, e.threshold) for e in other.cluster.entries] == [
                    (e.n, e.threshold) for e in entries]:
                raise ValueError(f"{where}: the window start rule gives the same cluster")
        if np.array_equal(result.pass2[mark - 40:mark + 40], wrong.pass2[mark - 40:mark + 40]):
            raise ValueError(f"strobe: the window start rule gives the same output around sample {mark}")
        case.note(f"strobe: mark of sample {mark} splits the windows of both passes between two thresholds")
    if not reordered:
        raise ValueError("strobe: no mixed cluster is booked out of entry order")
    case.note(f"strobe: {reordered} mixed clusters booked out of entry order")


def tables(case):
    """Table accesses while busy, right after a disabling strobe, and once idle."""
    start(case)
    case.settings(1, threshold1=300, threshold2=320, lam=400)
    mark = strobe_after_accesses(case, HOLD_OFF)
    total = mark + 1500
    samples = noise(total, 3000, seed=51)
    case.stream(FIRST_BEAT, samples)

    # Busy: every table access fails and changes nothing
    case.at(sample_cycle(mark + 100))
    case.read(LAG_BASE + 4 * 5, slverr=True)
    case.write(LAG_BASE + 4 * 5, 0x0ABCDEF, slverr=True)
    case.write(KERNEL1_BASE + 4 * 17, 0x12345678, slverr=True)
    case.read(KERNEL0_BASE + 4 * 40, slverr=True)

    # Disabling strobe with a cluster in flight, and accesses right after it
    case.write(CTRL, 0)
    mark += 200
    tone_burst(samples, mark - 6, 5, 22000)
    case.stream(FIRST_BEAT, samples)
    cycle = sample_cycle(mark)
    case.strobe(cycle)
    case.at(cycle + 1)
    case.write(LAG_BASE + 4 * 7, 0x0123456, slverr=True)
    case.read(KERNEL0_BASE, slverr=True)
    case.write(KERNEL0_BASE, 0x7FFF7FFF, slverr=True)

    # Idle: accesses succeed and read back
    case.at(sample_cycle(mark + 200))
    case.read(STATUS, expect=0x3)
    for address, value in ((LAG_BASE + 4 * 5, 0x0ABCDEF), (KERNEL0_BASE + 4 * 40, 0x8001_7FFF),
                           (KERNEL1_BASE + 4 * 17, 0x1234_5678), (LAG_BASE + 4 * 63, 0xFFFFFFF)):
        original = case.tables.get(address)
        case.read(address)
        case.write(address, value)
        case.read(address)
        if original is not None:
            case.write(address, original)
            case.read(address)
    case.read(0x500, slverr=True)
    case.write(0x060, 0x1, slverr=True)
    case.read(0x03C, slverr=True)
    case.write(CTRL, 1)

    # Turn CFR on with thresholds T1, and stage T2 with CFR off right after the strobe.
    # Both passes must keep T1 for the whole slot.
    first_threshold = (threshold_of(0.45), threshold_of(0.38))
    second_threshold = threshold_of(0.58)
    case.write(THRESH1, first_threshold[0])
    case.write(THRESH2, first_threshold[1])
    enabled = max(mark + HOLD_OFF + 8, sample_at(case.idle_after() + 16))
    samples[enabled - 20:] = noise(len(samples) - enabled + 20, 250, seed=52)
    cycle = sample_cycle(enabled)
    case.strobe(cycle)
    case.at(cycle + 16)
    case.staging_writes = [case.write(THRESH1, second_threshold), case.write(THRESH2, second_threshold),
                           case.write(CTRL, 0)]

    # Peaks that only T1 lets pass one take, that only T1 lets pass two take, and above T2
    disabled = next_sample(enabled + 500, 7)
    levels = (0.52, 0.42, 0.66)
    for index, k in enumerate(range(enabled + 20, disabled - 60, 24)):
        impulse(samples, k, levels[index % 3] * REFERENCE, phase=0.37 * index)

    # Disable at a mark in position 8 of pass two's window. Pass two's peak just before
    # the mark ends the last pulse as late as the drain allows, and the peak after the
    # mark must not be taken.
    band_limited_peak(samples, disabled - 0.625, 0.42 * REFERENCE)
    impulse(samples, disabled + 6, 0.42 * REFERENCE)
    case.strobe(sample_cycle(disabled))
    case.idle_reads = []
    for offset in (DRAIN_SAMPLES - 10, DRAIN_SAMPLES):
        case.at(sample_cycle(disabled + offset))
        case.idle_reads.append(case.read(STATUS))
        if case.idle_reads[-1].start != case.idle_reads[-1].cycle:
            raise ValueError("tables: a STATUS read after the disabling strobe waits for another access")

    # Turn CFR on again, which takes T2 at last
    case.write(CTRL, 1)
    reenabled = disabled + HOLD_OFF + 8
    for index, k in enumerate(range(reenabled + 20, reenabled + 90, 24)):
        impulse(samples, k, (0.52, 0.66)[index % 2] * REFERENCE, phase=0.29 * index)
    case.strobe(sample_cycle(reenabled))
    case.stream(FIRST_BEAT, samples)
    case.staging_marks = (enabled, disabled, reenabled, first_threshold, second_threshold)
    total = reenabled + 200
    for cycle in [cycle for cycle in case.beats if cycle >= sample_cycle(total)]:
        del case.beats[cycle]
    end = closing_reads(case, sample_cycle(total - 60))
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    case.check = check_tables
    return case


def check_tables(case, segments):
    """Make sure that the staged writes after a strobe show, and decide STATUS after the disabling strobe."""
    segment = segments[0]
    result = segment.result
    enabled, disabled, reenabled, first_threshold, second_threshold = case.staging_marks
    slot = slice(enabled, disabled)

    def entries(records, pass_index, low, high):
        return [(entry.n, entry.threshold) for record in records if record.cluster.pass_index == pass_index
                for entry in record.cluster.entries if low <= entry.n < high]

    # The slot runs on T1 in both passes, and pass two takes peaks after a window start that follows the writes
    low, high = 8 * enabled + 48, 8 * disabled + 48
    for pass_index in (1, 2):
        found = entries(result.records, pass_index, low, high)
        if len(found) < 4 or {threshold for _, threshold in found} != {first_threshold[pass_index - 1]}:
            raise ValueError(f"tables: pass {pass_index} did not run the slot on T1")
    written = max(access.start for access in case.staging_writes) + APB_SAMPLE
    composite = written - segment.start_cycle - 8 * O1
    window_start = composite + (WINDOW // 2 - composite) % WINDOW
    later = [n for n, _ in entries(result.records, 2, window_start, high)]
    if len(later) < 4:
        raise ValueError("tables: pass two took too few peaks after the writes had reached the block")

    # Taking the staged values at the strobe would change both passes in the slot
    for change in ({"threshold1": second_threshold, "threshold2": second_threshold}, {"enable": 0}):
        marks = [(m, replace(staged, **change) if m == enabled else staged) for m, staged in segment.marks]
        other = run_segment(case, segment, marks)
        if np.array_equal(other.pass1[slot], result.pass1[slot]) or \
                entries(other.records, 2, low, high) == entries(result.records, 2, low, high):
            raise ValueError(f"tables: staging {change} at the strobe would not change both passes")

    # CFR off from the mark: the peak after it is left alone, which the window start rule would take
    wrong = run_segment(case, segment, clusterer=WindowStartClusterer)
    if entries(result.records, 2, high, 8 * reenabled + 48) or np.array_equal(wrong.pass2, result.pass2):
        raise ValueError("tables: switching CFR off at the mark shows no difference")

    # The next strobe takes T2, and T1 there would give other outputs
    marks = [(m, replace(staged, threshold1=first_threshold[0], threshold2=first_threshold[1])
              if m == reenabled else staged) for m, staged in segment.marks]
    other = run_segment(case, segment, marks)
    if np.array_equal(other.pass2[reenabled:], result.pass2[reenabled:]):
        raise ValueError("tables: T2 after the last strobe gives the same output as T1")

    # IDLE may rise in the slot after the last pulse ends, and the drain bound allows no later
    last = max(pulse.booked.start + 31 for record in result.records for pulse in record.pulses
               if pulse.booked.start < disabled + DRAIN_SAMPLES)
    if last != disabled + DRAIN_SAMPLES - 2:
        raise ValueError(f"tables: the last pulse ends in slot {last}, not at the drain bound")
    for access in case.idle_reads:
        earliest = (access.start - segment.start_cycle) // SAMPLE_CYCLES
        latest = (access.start + APB_SAMPLE - segment.start_cycle) // SAMPLE_CYCLES
        if latest <= last:
            idle = 0
        elif earliest >= last + 2:
            idle = 1
        else:
            raise ValueError(f"tables: the STATUS read at cycle {access.cycle} may see IDLE either way")
        access.expect = 0x6 | idle
        after = (access.cycle - segment.start_cycle) // SAMPLE_CYCLES - disabled
        case.note(f"tables: STATUS read {after} samples after the disabling mark expects IDLE {idle}, "
                  f"the last pulse ends in slot {last}")
    case.note("tables: the slot after the enabling strobe ran on T1 in both passes, T2 came at the next strobe")


def cadence(case):
    """Dropped and missing beats, a run that a phase 0 beat ends, and a realignment."""
    start(case, lags=strained_lag_words())
    case.settings(1, threshold1=300, threshold2=320, lam=400)
    mark = strobe_after_accesses(case, HOLD_OFF)
    total = mark + 900
    samples = noise(total, 3000, seed=61)
    quiet = noise(total, 250, seed=62)
    samples[mark + 250:mark + 560] = quiet[mark + 250:mark + 560]
    samples[-140:] = quiet[-140:]
    case.stream(FIRST_BEAT, samples)

    # Dropped beats at phases 3 and 5, and two missing beats
    k = mark + 300
    case.beat(sample_cycle(k) + 3, 0xDEAD_BEEF_0000_0001)
    case.beat(sample_cycle(k) + 5, 0xDEAD_BEEF_0000_0002)
    del case.beats[sample_cycle(k + 4)]
    del case.beats[sample_cycle(k + 9)]

    # Three beats at phase 2, a phase 0 beat, three more at phase 2: no realignment
    k = mark + 320
    for index in list(range(3)) + list(range(4, 7)):
        word = case.beats.pop(sample_cycle(k + index))
        case.beat(sample_cycle(k + index) + 2, word)

    # Counters at a quiet point, then clear the cadence count
    case.at(sample_cycle(mark + 360))
    case.read(CNT_CADENCE)
    case.read(CNT_REALIGN)
    case.write(CNT_CADENCE, 0)

    # Phase moves to 5, with one beat missing in the run, then the stream stays there
    k = mark + 400
    shifted = sample_cycle(k) + 5
    for cycle in [cycle for cycle in case.beats if cycle >= sample_cycle(k)]:
        del case.beats[cycle]
    for index in range(total - k):
        if index != 2:
            case.beat(shifted + SAMPLE_CYCLES * index, pack_beats(samples[k + index:k + index + 1])[0])
    case.realign_beats.add(shifted + SAMPLE_CYCLES * 4)
    realigned = shifted + SAMPLE_CYCLES * 4

    case.at(realigned + SAMPLE_CYCLES * 100)
    case.read(CNT_REALIGN)
    case.read(CNT_CADENCE)
    case.read(STATUS, expect=0x2)
    for address in (CNT_PEAKS1, CNT_PEAKS2, CNT_DROPPED, CNT_SAT):
        case.write(address, 0)
    end = closing_reads(case, shifted + SAMPLE_CYCLES * (total - k - 60))
    case.finish(max(end, shifted + SAMPLE_CYCLES * (total - k - 1)) + 8)
    case.check = check_cadence
    return case


def check_cadence(case, segments):
    """Make sure that clusters meet a negative Gram diagonal without a shift and with a shift of 2."""
    shifts = {record.solution.s for segment in segments if segment.result for record in segment.result.records
              if record.solution is not None and record.solution.G[0, 0, 0] < 0}
    if not {0, 2} <= shifts:
        raise ValueError(f"cadence: clusters with a negative diagonal take the shifts {sorted(shifts)}, not 0 and 2")
    case.note(f"cadence: clusters with a negative diagonal take the shifts {sorted(shifts)}")


def realign_run(case, segment_cycle, samples, realign_cycle):
    """Stream a segment's samples, then three beats at the new phase and the realigning fourth."""
    words = pack_beats(samples)
    run_start = realign_cycle - 3 * SAMPLE_CYCLES
    index = 0
    while segment_cycle + SAMPLE_CYCLES * index < run_start:
        case.beat(segment_cycle + SAMPLE_CYCLES * index, words[index])
        index += 1
    for beat in range(4):
        case.beat(run_start + SAMPLE_CYCLES * beat, words[index + beat])
    case.realign_beats.add(realign_cycle)


def realign(case):
    """Realignments at every phase, each cutting a pass 1 cluster at a different cycle of its booking."""
    start(case)
    case.settings(1, threshold1=600, threshold2=0xFFFF, lam=400)
    enable = strobe_after_accesses(case, HOLD_OFF)
    rng = np.random.default_rng(92)

    # The first segment runs until the settings are committed and in use
    segment_cycle = FIRST_BEAT
    first_peak = (enable + 16) // 8 * 8 + 3
    for offset in REALIGN_OFFSETS:
        length = first_peak + 24
        samples = noise(length, 250, seed=int(rng.integers(1 << 30)))
        tone_burst(samples, first_peak, 1, 20000, phase=rng.random())

        # Cut the last segment in the middle of a burst, so that pass one's predictor holds
        # composites above THRESH1 when the flush clears its valid flags
        if offset == REALIGN_OFFSETS[-1]:
            tone_burst(samples, first_peak + 8, 3, 20000, decay=1.0)

        realign_cycle = segment_cycle + SAMPLE_CYCLES * (first_peak + 14) + offset
        realign_run(case, segment_cycle, samples, realign_cycle)
        segment_cycle = realign_cycle
        first_peak = 11

    # Quiet segment: no cut cluster may have been solved
    samples = noise(300, 250, seed=93)
    samples[200:] = 0
    case.at(segment_cycle + SAMPLE_CYCLES * 100)
    case.write(CNT_PEAKS1, 0)
    case.read(SOLVER_WORST, expect=0)
    case.read(CNT_REALIGN, expect=len(REALIGN_OFFSETS))

    # Lower THRESH1 to 0 once the input is zero, then realign
    case.write(THRESH1, 0)
    case.strobe(segment_cycle + SAMPLE_CYCLES * 220)
    realign_cycle = segment_cycle + SAMPLE_CYCLES * 280 + 3
    realign_run(case, segment_cycle, samples, realign_cycle)

    # Two full-scale samples on carrier 0 start the new alignment. The interpolator's tail gives
    # a composite of magnitude 1 at position 3 of pass one's first window and the second sample
    # keeps the next seven at or below it, so the window's cluster must keep that entry.
    samples = np.zeros((244, 2, 2), dtype=np.int64)
    samples[:2, 0] = 32767
    segment_cycle = realign_cycle

    # Raise THRESH1 above pass two's next peak at a strobe, then stage a lower THRESH2
    case.at(segment_cycle + SAMPLE_CYCLES * 30)
    case.write(THRESH1, 2500)
    case.write(THRESH2, 1000)
    case.strobe(segment_cycle + SAMPLE_CYCLES * 100)
    case.at(segment_cycle + SAMPLE_CYCLES * 110)
    case.write(THRESH2, 400)
    realign_cycle = segment_cycle + SAMPLE_CYCLES * 240 + 5
    realign_run(case, segment_cycle, samples, realign_cycle)

    # Mark sample 10 of the new alignment, which lowers THRESH2. Pass two's peak at sample 4
    # lies between tau = 0 and the marked composite, so it must be booked under 1000.
    segment_cycle = realign_cycle
    samples = noise(204, 250, seed=94)
    tone_burst(samples, 4, 1, 20000)
    case.strobe(segment_cycle + SAMPLE_CYCLES * 10)
    case.at(segment_cycle + SAMPLE_CYCLES * 30)
    case.write(THRESH1, 1500)
    realign_cycle = segment_cycle + SAMPLE_CYCLES * 200 + 6
    realign_run(case, segment_cycle, samples, realign_cycle)

    # Mark sample 3 of the next alignment, which lowers THRESH1, with pass one's peak at sample 1
    segment_cycle = realign_cycle
    samples = noise(204, 250, seed=95)
    tone_burst(samples, 1, 1, 30000)
    case.strobe(segment_cycle + SAMPLE_CYCLES * 3)
    realign_cycle = segment_cycle + SAMPLE_CYCLES * 200 + 5
    realign_run(case, segment_cycle, samples, realign_cycle)

    # Commit both thresholds at 0xFFFF at sample g0, then realign at phase 1 about 20 samples later,
    # with no beat at the last three old phase 0s
    segment_cycle = realign_cycle
    case.at(segment_cycle + SAMPLE_CYCLES * 20)
    case.write(THRESH1, 0xFFFF)
    case.write(THRESH2, 0xFFFF)
    g0 = 60
    case.strobe(segment_cycle + SAMPLE_CYCLES * g0)
    case.at(segment_cycle + SAMPLE_CYCLES * (g0 + 4))
    case.write(THRESH1, 150)
    slots = g0 + 21
    samples = noise(slots + 3, 250, seed=96)
    realign_cycle = segment_cycle + SAMPLE_CYCLES * (slots - 1) + 1
    realign_run(case, segment_cycle, samples, realign_cycle)

    # Strobe with the sample 128 samples after g0, counting each old phase 0 and the realigning beat as
    # one sample, which lowers THRESH1 to 150 ahead of a peak
    segment_cycle = realign_cycle
    marked = HOLD_OFF - (slots - g0)
    case.holdoff_strobe = (g0, slots, marked)
    case.strobe(segment_cycle + SAMPLE_CYCLES * marked)
    samples = noise(marked + 170, 250, seed=97)
    tone_burst(samples, marked + 10, 3, 20000)

    # Stage THRESH1 0xFFFF and THRESH2 150, and strobe in the last old phase 0 of a realignment at
    # phase 1 that carries a peak on its realigning beat. The strobe copies the staged set there, so
    # both passes run the new alignment under it from its first composite.
    case.at(segment_cycle + SAMPLE_CYCLES * (marked + 20))
    case.write(THRESH1, 0xFFFF)
    case.write(THRESH2, 150)
    slots = len(samples) - 3
    last_phase0 = segment_cycle + SAMPLE_CYCLES * (slots - 1)
    case.strobe(last_phase0)
    realign_cycle = last_phase0 + 1
    realign_run(case, segment_cycle, samples, realign_cycle)
    segment_cycle = realign_cycle
    samples = noise(204, 250, seed=98)
    tone_burst(samples, 0, 1, 20000)
    total = len(samples)
    case.stream(segment_cycle, samples)
    end = closing_reads(case, segment_cycle + SAMPLE_CYCLES * (total - 60))
    case.finish(max(end, segment_cycle + SAMPLE_CYCLES * (total - 1)) + 8)
    case.check = check_realign
    return case


class StaleBoundaryClusterer(Clusterer):
    """Pass one's clusterer as if the flush had kept an entry of the window before it at position 63."""

    def __init__(self, pass_index, schedule, window_offset=None):
        super().__init__(pass_index, schedule, window_offset)
        if pass_index == 1:
            self.boundary = WINDOW - 1


def check_realign(case, segments):
    """Check the cut clusters, the quiet segment, the window after its realignment and the early marks."""
    check_phase_one_strobes(case, segments[-3:])
    segments = segments[:-3]
    check_early_marks(case, segments[-2:])
    segments = segments[:-2]
    for segment in segments[:-2]:
        booked = [record for record in segment.result.records if record.booked]
        if segment.end_kind != "realign" or len(booked) != 1:
            raise ValueError(f"realign: the segment from cycle {segment.start_cycle} did not end on one booked cluster")
    if segments[-2].result.records:
        raise ValueError("realign: the quiet segment delivered a cluster")
    case.note(f"realign: {len(segments) - 2} realignments, each after one booked cluster")

    # Check that the first window after the quiet segment keeps its entry at position 3,
    # and that an entry kept from before the flush would block it
    last = segments[-1]
    record = window_record(last.result, 1, 0)
    if record is None or record.cluster.entries[0].position != 3 or len(record.booked) != len(record.cluster.entries):
        raise ValueError("realign: the first window after the quiet segment has no booked entry at position 3")
    stale = run_segment(case, last, clusterer=StaleBoundaryClusterer)
    changed = np.flatnonzero(np.any(stale.pass2 != last.result.pass2, axis=(1, 2)))
    if not len(changed):
        raise ValueError("realign: a boundary kept through the flush gives the same output")
    case.note(f"realign: a boundary kept through the quiet segment's flush changes {len(changed)} output samples")

    # Check that the fourteenth realignment cuts pass one's composites above the threshold
    cut = segments[-3].result.composite1.mag[-8:]
    if (cut <= 600).any():
        raise ValueError(f"realign: the fourteenth realignment cuts composites {list(cut)}, not all above THRESH1")
    case.note(f"realign: the fourteenth realignment cuts pass one's composites at {min(cut)} to {max(cut)}")


def check_phase_one_strobes(case, segments):
    """Check the strobes around the two realignments at phase 1."""
    before, between, after = segments
    g0, slots, marked = case.holdoff_strobe
    if [m for m, _ in before.marks] != [g0] or len(before.samples) != slots or before.end_kind != "realign":
        raise ValueError("realign: the segment before the first realignment at phase 1 is not as planned")
    if [m for m, _ in between.marks] != [marked, len(between.samples) - 1] or between.end_kind != "realign":
        raise ValueError("realign: the strobes 128 samples after g0 and in the last old phase 0 are not both taken")
    if len(before.samples) - g0 + marked != HOLD_OFF:
        raise ValueError("realign: the strobe after the first realignment at phase 1 is not 128 samples after g0")

    # Ignoring the strobe at 128 samples must change the output that leaves before the next flush
    kept = len(between.samples) - (O2 + 2)
    ignored = run_segment(case, between, marks=between.marks[1:])
    changed = np.flatnonzero(np.any(ignored.pass2[:kept] != between.result.pass2[:kept], axis=(1, 2)))
    if not len(changed):
        raise ValueError("realign: ignoring the strobe 128 samples after g0 gives the same output")
    case.note(f"realign: the strobe at sample {marked} after a realignment at phase 1, 128 samples after g0, "
              f"changes {len(changed)} output samples")

    # Starting the alignment after the second one under the old set, with the strobe's set from tau = 0
    # as if it marked sample 0, must change the output
    if after.marks or after.initial != commit_settings(commit_settings(between.initial, between.marks[0][1]),
                                                        between.marks[1][1]):
        raise ValueError("realign: the alignment after the strobe in the last old phase 0 does not start "
                         "from the set it copied")
    late = replace(after, initial=commit_settings(between.initial, between.marks[0][1]))
    delayed = run_segment(case, late, marks=[(0, between.marks[1][1])])
    changed = np.flatnonzero(np.any(delayed.pass2 != after.result.pass2, axis=(1, 2)))
    if not len(changed) or delayed.counters == after.result.counters:
        raise ValueError("realign: taking the strobe in the last old phase 0 at sample 0 gives the same output "
                         "or the same counts")
    case.note(f"realign: in the model, taking the strobe in the last old phase 0 at sample 0 instead changes "
              f"{len(changed)} output samples, from sample {changed[0]}, and the counts from "
              f"{after.result.counters} to {delayed.counters}")


class FlushLoadClusterer(Clusterer):
    """Clusterer that loads the set committed at the segment's first mark already at tau = 0."""

    def __init__(self, pass_index, schedule, window_offset=None):
        super().__init__(pass_index, schedule, window_offset)
        self.switch_points[1:2] = CENTRE


def check_early_marks(case, segments):
    """Check that each segment books a peak between tau = 0 and its mark under the old threshold alone."""
    for segment, pass_index in zip(segments, (2, 1)):
        result = segment.result
        old, new = (settings.threshold(pass_index) for _, settings in result.schedule.points[:2])
        marked = CENTRE + 8 * result.schedule.mark_samples()[0]
        early = [item.peak for record in result.records if record.cluster.pass_index == pass_index
                 for item in record.booked if CENTRE <= item.peak.n < marked]
        where = f"realign: pass {pass_index} in the segment from cycle {segment.start_cycle}"
        if len(segment.marks) != 1 or not early or any(peak.threshold != old for peak in early) or not any(
                ELUT[excess_ratio(old, peak.mag)] != ELUT[excess_ratio(new, peak.mag)] for peak in early):
            raise ValueError(f"{where} books no peak between tau = 0 and its mark under THRESH{pass_index} "
                             f"{old} alone")

        # Compare only the outputs that leave before the next flush
        reloaded = run_segment(case, segment, clusterer=FlushLoadClusterer)
        kept = len(segment.samples) - (O2 + 2 if segment.end_kind == "realign" else 0)
        changed = np.flatnonzero(np.any(reloaded.pass2[:kept] != result.pass2[:kept], axis=(1, 2)))
        if not len(changed):
            raise ValueError(f"{where}: loading THRESH{pass_index} {new} at tau = 0 gives the same output")
        case.note(f"{where}: the peak at n = {early[0].n} before the mark at n = {marked} is booked under "
                  f"{old}, and loading {new} at tau = 0 changes {len(changed)} output samples")


def fullscale(case):
    """Full-scale and clipping inputs on both carriers, with saturating corrections."""
    start(case, kernels=ROTATED_KERNELS)
    case.settings(1, threshold1=1500, threshold2=1500, lam=200, share=(0x7FFF, 0x7FFF))
    mark = strobe_after_accesses(case, HOLD_OFF)
    bursts = 300
    total = mark + 660 + 8 * bursts
    samples = noise(total, 250, seed=71)
    rng = np.random.default_rng(72)
    k = mark + 20
    samples[k:k + 100] = rng.integers(-32768, 32768, size=(100, 2, 2))
    k += 150
    square = np.where((np.arange(100) // 3) % 2 == 0, 32767, -32768)
    samples[k:k + 100, :, 0] = square[:, None]
    samples[k:k + 100, :, 1] = -square[:, None] - 1
    k += 150
    angle = 2 * np.pi * 0.11 * np.arange(100)
    samples[k:k + 100, 0, 0] = np.clip(np.round(40000 * np.cos(angle)), -32768, 32767)
    samples[k:k + 100, 0, 1] = np.clip(np.round(40000 * np.sin(angle)), -32768, 32767)
    samples[k:k + 100, 1, 0] = -32768
    samples[k:k + 100, 1, 1] = 32767

    # Place three peaks of one window on both carriers, the smallest with bit 14 of its
    # magnitude set and within THRESH1 of 2^14, so that that bit alone decides its excess ratio
    schedule = Schedule.from_marks(Settings(), [(mark, case.strobes[sample_cycle(mark)][0])])
    case.large_peaks = place_large_peaks(samples, schedule, k + 150, 1500)

    # Add bursts that stay in range, so that the low bits of the tap products reach the output
    burst_train(samples, k + 200, bursts, 20000, length=3, seed=73)
    case.stream(FIRST_BEAT, samples)
    end = closing_reads(case, sample_cycle(total - 60))
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    case.check = check_fullscale
    return case


def place_large_peaks(samples, schedule, first, threshold):
    """Place three peaks in one pass one window whose third largest magnitude lies in 2^14 + [0, threshold]."""
    def peak(trial, k, amplitude):
        best = None
        for step in range(16):
            candidate = trial.copy()
            for carrier, phase in ((0, 0.0), (1, step / 16)):
                tone_burst(candidate, k, 1, amplitude, carrier=carrier, step=0.0, phase=phase + 0.125)
            found = pass1_clusters(candidate, schedule, k)
            height = max((entry.mag for cluster in found for entry in cluster.entries), default=0)
            if best is None or height > best[0]:
                best = (height, candidate)
        return best[1]

    for start in range(first, first + 8):
        base = peak(peak(samples, start, 46000), start + 2, 45000)
        for amplitude in range(32000, 40000, 40):
            trial = peak(base, start + 4, amplitude)
            found = pass1_clusters(trial, schedule, start)
            if len(found) != 1 or len(found[0].entries) != 3:
                continue
            third = sorted(entry.mag for entry in found[0].entries)[0]
            if 1 << 14 <= third <= (1 << 14) + threshold:
                samples[:] = trial
                print(f"gen_cases: fullscale: large peaks from sample {start}, the third at amplitude {amplitude}",
                      flush=True)
                return start
    raise ValueError("fullscale: no window of three peaks with the third just above 2^14")


def run_offset_taps(case, segment, carrier, offset):
    """Run a segment again with one carrier's tap products offset before their rounding."""
    exact = cfr_model.pool.pulse_contribution

    def offset_contribution(pulse, kernels):
        taps = exact(pulse, kernels)
        kernel_re, kernel_im = kernels[carrier]
        phase = pulse.booked.phase
        weight_re, weight_im = (int(part) for part in pulse.weights[carrier])
        product_re = weight_re * kernel_re[phase] - weight_im * kernel_im[phase]
        product_im = weight_re * kernel_im[phase] + weight_im * kernel_re[phase]
        taps[:, carrier, 0] = narrow(product_re + offset, 14, 18)
        taps[:, carrier, 1] = narrow(product_im + offset, 14, 18)
        return taps

    cfr_model.pool.pulse_contribution = offset_contribution
    try:
        return run_segment(case, segment)
    finally:
        cfr_model.pool.pulse_contribution = exact


def check_fullscale(case, segments):
    """Make sure that the complex kernels drive both parts and that a small product offset shows."""
    result = segments[0].result
    large = [record for record in result.records if record.cluster.pass_index == 1
             and any(abs(entry.n // 8 - 6 - case.large_peaks - 2) <= 3 for entry in record.cluster.entries)]
    if len(large) != 1 or len(large[0].booked) != 3 or not \
            1 << 14 <= large[0].booked[2].peak.mag <= (1 << 14) + large[0].booked[2].peak.threshold:
        raise ValueError("fullscale: the three large peaks are not booked with the third just above 2^14")
    case.note(f"fullscale: three large peaks booked at magnitudes {[item.peak.mag for item in large[0].booked]}")
    for carrier in range(2):
        kernel_re, kernel_im = kernel_arrays(case.kernels[carrier])
        if not (kernel_re < 0).any() or not (kernel_im < 0).any() or not (kernel_im > 0).any():
            raise ValueError(f"fullscale: carrier {carrier}'s kernel does not have taps of both signs in both parts")
        for offset in (8, -8):
            other = run_offset_taps(case, segments[0], carrier, offset)
            if np.array_equal(other.pass2, result.pass2):
                raise ValueError(f"fullscale: an offset of {offset} in carrier {carrier}'s tap products "
                                 "does not change the output")
    case.note("fullscale: an offset of 8 either way in either carrier's tap products changes the output")


def clusters(case):
    """Consecutive samples over threshold, a peak across a window boundary, one free generator, four-peak clusters."""
    threshold = 600
    start(case, lags=heavy_lag_words())
    case.settings(1, threshold1=threshold, threshold2=0xFFFF, lam=MAX_LAMBDA)
    mark = strobe_after_accesses(case, HOLD_OFF)
    total = mark + 700
    samples = noise(total, 250, seed=81)

    # One peak wide enough to cross the threshold on several consecutive composites
    k = (mark + 20) // 8 * 8 + 5
    tone_burst(samples, k, 1, 16000)
    case.wide_peak = k

    # A peak whose composite maximum falls on the first sample of a pass 1 window
    k = (mark + 60) // 8 * 8 + 10
    tone_burst(samples, k, 1, 20000)
    case.boundary_peak = k

    # Fill all generators but one, then a window of several peaks
    k = (mark + 120) // 8 * 8 + 3
    if case.pool_size == 8:
        tone_burst(samples, k, 5, 30000, decay=0.8)
        tone_burst(samples, k + 8, 5, 30000, decay=0.75)
        case.one_free = k + 16
    else:
        tone_burst(samples, k, 3, 30000, decay=0.8)
        case.one_free = k + 8
    tone_burst(samples, case.one_free, 3, 30000, decay=0.6)

    # Four-peak clusters on a free pool, each with one peak whose magnitude has bit 1 clear
    # where that bit changes the excess ratio, for every row of the solver in turn
    schedule = Schedule.from_marks(Settings(), [(mark, case.strobes[sample_cycle(mark)][0])])
    case.four_peaks = []
    for index in range(8):
        k = (mark + 200 + 48 * index) // 8 * 8 + 3
        row = index % 4
        for amplitude in range(22000, 26000, 23):
            trial = samples.copy()
            tone_burst(trial, k, 6, amplitude, decay=0.92)
            found = pass1_clusters(trial, schedule, k)
            if len(found) == 1 and len(found[0].entries) == 4:
                order = sorted(found[0].entries, key=lambda peak: (-peak.mag, peak.n))
                if ratio_needs_bit1(threshold, order[row].mag):
                    samples[:] = trial
                    case.four_peaks.append((k, row))
                    break
        else:
            raise ValueError(f"clusters: no four-peak burst found for row {row}")
    samples[-140:] = noise(140, 250, seed=82)

    # One peak whose carrier 0 real part lies less than 1/128 of a 12-bit step above a
    # rounding boundary, with the NCO in its first two quadrants and bit 4 of the table's
    # sine set. The rotator adds that sine back there for the operand that it negates.
    def near_boundary(composite, n):
        from cfr_model.tables import COS_ARRAY, SIN_ARRAY
        index = int(np.flatnonzero(composite.n == n)[0])
        angle = int(composite.th[index, 0])
        real, imaginary = (int(part) for part in composite.y[index, 0])
        product = real * int(COS_ARRAY[angle]) - imaginary * int(SIN_ARRAY[angle])
        edge = angle < 512 and SIN_ARRAY[angle % 256] & 16
        return bool(edge) and narrow(product, 11, 12) != narrow(product - 16, 11, 12)

    case.rounding_peak = None
    for k in range(mark + 588, mark + 596):
        for amplitude in range(20000, 24000, 7):
            trial = samples.copy()
            tone_burst(trial, k, 1, amplitude, phase=0.1)
            found = pass1_clusters(trial, schedule, k)
            first = (k - 16) // 8 * 8
            composite = predict(trial, schedule, first, first + 48)
            if len(found) == 1 and len(found[0].entries) == 1 and near_boundary(composite, found[0].entries[0].n):
                samples[:] = trial
                case.rounding_peak = k
                break
        if case.rounding_peak is not None:
            break
    else:
        raise ValueError("clusters: no peak found near a rounding boundary of carrier 0's rotation")

    # Lower pass two's threshold below pass one's, so that both passes deliver clusters
    # in turn at the smallest spacing
    spaced = mark + 620
    case.at(sample_cycle(spaced - 40))
    case.write(THRESH2, 300)
    case.strobe(sample_cycle(spaced))
    case.at(sample_cycle(spaced + 8))
    case.write(SOLVER_WORST, 0)
    first_window = -(-(spaced + 49) // 8)
    total = 8 * first_window + 300
    samples = np.concatenate((samples, noise(total - len(samples), 250, seed=83)))
    case.spaced_windows = place_spaced_bursts(samples, first_window)
    case.at(sample_cycle(8 * first_window + 140))
    case.read(SOLVER_WORST, flags=APB_SOLVER)

    case.stream(FIRST_BEAT, samples)
    end = closing_reads(case, sample_cycle(total - 60))
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    case.check = check_clusters
    return case


def place_spaced_bursts(samples, window):
    """Peaks that make both passes deliver a booked cluster in four windows out of six.

    Pass one takes one peak in windows W, W + 1, W + 4, W + 5, W + 8 and W + 9, at
    position 16. What it leaves of each reaches pass two's window four and a half
    windows later, and pass two's own peaks below pass one's threshold pair with
    the first two. The pool of four is then full for two windows and free again
    when the next two begin.
    """
    taken = [window + step for step in (0, 1, 4, 5, 8, 9)]
    for index, w in enumerate(taken):
        impulse(samples, 8 * w - 4, 16000, phase=0.31 * index)
    for index, w in enumerate((window - 5, window - 4)):
        impulse(samples, 8 * w + 1, 10500, phase=0.5 + 0.31 * index)
    return taken


def pass1_clusters(samples, schedule, k):
    """Pass 1 clusters of the windows around a burst that starts at sample k."""
    first = (k - 16) // 8 * 8
    return Clusterer(1, schedule).process(predict(samples, schedule, first, first + 48))


def excess_ratio(threshold, mag):
    return min(255, (256 * threshold) // mag)


def ratio_needs_bit1(threshold, mag):
    """True when mag has bit 1 clear and setting it would change the excess fraction."""
    other = excess_ratio(threshold, mag | 2)
    return not mag & 2 and ELUT[other] != ELUT[excess_ratio(threshold, mag)]


def check_clusters(case, segments):
    """Make sure that the model saw each directed case as intended."""
    records = [record for record in segments[0].result.records if record.cluster.pass_index == 1]

    def near(sample):
        return [record for record in records if any(abs(entry.n // 8 - 6 - sample) <= 1 for entry in record.cluster.entries)]

    wide = near(case.wide_peak)
    if len(wide) != 1 or len(wide[0].cluster.entries) != 1:
        raise ValueError("clusters: the wide peak did not give exactly one entry")
    boundary = near(case.boundary_peak)
    if len(boundary) != 1 or boundary[0].cluster.entries[0].position < 57:
        raise ValueError("clusters: the boundary peak did not end a window")
    following = [record for record in records if record.cluster.window == boundary[0].cluster.window + 1]
    if following:
        raise ValueError("clusters: the window after the boundary peak booked a second pulse")
    single = near(case.one_free)
    if not single or len(single[0].booked) != 1 or not single[0].dropped:
        raise ValueError("clusters: the last window did not meet exactly one free generator")
    for k, row in case.four_peaks:
        found = [record for record in near(k) if len(record.booked) == 4]
        if len(found) != 1 or not ratio_needs_bit1(found[0].booked[row].peak.threshold, found[0].booked[row].peak.mag):
            raise ValueError(f"clusters: the burst at sample {k} did not give row {row} the intended magnitude")
    rounding = near(case.rounding_peak)
    if len(rounding) != 1 or len(rounding[0].booked) != 1 or rounding[0].dropped:
        raise ValueError("clusters: the peak near a rounding boundary was not booked alone")
    case.note("clusters: wide peak, boundary peak, one free generator, four-peak clusters and the peak near a "
              "rounding boundary seen as intended")
    largest = [record for record in records if record.solution is not None and record.solution.s == 4]
    if len(largest) < 4:
        raise ValueError(f"clusters: {len(largest)} clusters are solved at a shift of 4, fewer than four")
    case.note(f"clusters: {len(largest)} clusters are solved at a shift of 4")

    # Both passes deliver booked clusters at the smallest spacing, 24 and 40 composites
    # on the model's time base, which the block's later entry of pass two makes 29 and 35 cycles
    spacing = {(1, 2): [], (2, 1): []}
    ordered = segments[0].result.records
    for earlier, later in zip(ordered, ordered[1:]):
        key = (earlier.cluster.pass_index, later.cluster.pass_index)
        step = later.cluster.close_time - earlier.cluster.close_time
        if key in spacing and step == {(1, 2): 24, (2, 1): 40}[key] and earlier.booked and later.booked:
            spacing[key].append(later)
            if earlier.cluster.window < case.spaced_windows[0] - 5:
                raise ValueError("clusters: a pair at the smallest spacing lies outside the spaced bursts")
    if len(spacing[(1, 2)]) < 4 or len(spacing[(2, 1)]) < 2:
        raise ValueError(f"clusters: only {len(spacing[(1, 2)])} pass one to pass two and {len(spacing[(2, 1)])} "
                         "pass two to pass one deliveries at the smallest spacing")
    for record in spacing[(1, 2)] + spacing[(2, 1)]:
        if not record.solution.weights[:len(record.booked)].any(axis=(1, 2)).all():
            raise ValueError("clusters: a cluster at the smallest spacing has a zero weight")
    case.note(f"clusters: {len(spacing[(1, 2)])} pass one to pass two and {len(spacing[(2, 1)])} pass two to "
              "pass one deliveries at the smallest spacing, every one booked")


def pass_two(case):
    """Pass two alone, on samples whose interpolated values round from exact ties, then directed clusters."""
    start(case)
    case.settings(1, threshold1=0xFFFF, threshold2=PASS_TWO_THRESHOLD, lam=400)
    mark = strobe_after_accesses(case, HOLD_OFF)

    # Bursts of three samples at half of full scale in every part, on a zero background.
    # Each 12-bit part is 1024 or -1024, so an interpolated value rounds from a tie
    # whenever the coefficients under the burst sum to an odd number.
    case.bursts = list(range(mark + 24, mark + 440, 16))

    # Lower THRESH2 and raise LAMBDA to 1745, so that the largest Gram row sum of each
    # directed cluster below reaches 2^13 only with every pair of its row
    case.at(sample_cycle(case.bursts[-1] + 16))
    case.write(THRESH2, 500)
    case.write(LAMBDA, 1745)
    first = strobe_after_accesses(case, mark + HOLD_OFF)
    row_sum_window = (first + 24) // 8
    case.row_sum_windows = (row_sum_window, row_sum_window + 6)

    # Raise THRESH2 at a mark at position 56 of a pass two window
    late_window = max(row_sum_window + 12, (first + HOLD_OFF) // 8 + 1)
    case.at(sample_cycle(8 * late_window - 40))
    case.write(THRESH2, 700)
    second = 8 * late_window + 5
    case.strobe(sample_cycle(second))
    case.late_window = (late_window, second)

    tone = 8 * late_window + 140
    total = tone + CUT_TONE_SAMPLES
    samples = np.zeros((total, 2, 2), dtype=np.int64)
    rng = np.random.default_rng(91)
    for k in case.bursts:
        samples[k:k + 3] = rng.choice((-16384, 16384), size=(3, 2, 2))

    # Put peaks on carrier 0 at sample-aligned positions of a pass two window. Each is a
    # quarter turn from the one before, so that its composite peak stays on its sample.
    def place(window, positions, amplitudes):
        for index, (position, amplitude) in enumerate(zip(positions, amplitudes)):
            impulse(samples, 8 * window - 2 + position // 8, amplitude, phase=0.25 * index)

    # Book the middle one of three peaks second, then the middle two of four last
    place(row_sum_window, (8, 16, 24), (24000, 21000, 18000))
    place(row_sum_window + 6, (8, 24, 32, 48), (24000, 18000, 15000, 21000))

    # Find four peaks before the mark, so that the last entry keeps the old threshold
    place(late_window, (8, 24, 32, 48), (24000, 21000, 18000, 15000))

    # Cut a steady tone with a realignment, so that pass two's predictor holds composites
    # above THRESH2 when the flush clears the clusterer. A zero input follows.
    tone_burst(samples, tone, CUT_TONE_SAMPLES, 16000, decay=1.0)
    realign_cycle = sample_cycle(total - 8) + 3
    realign_run(case, FIRST_BEAT, samples, realign_cycle)
    case.cut_tone = (tone, total - 8)
    quiet = 200
    case.stream(realign_cycle, np.zeros((quiet, 2, 2), dtype=np.int64))

    # Clear the counts of the cut segment before pass two's first window after the flush closes
    case.at(realign_cycle + SAMPLE_CYCLES * 8)
    for address in (CNT_PEAKS2, SOLVER_WORST, CNT_PEAKS1, CNT_DROPPED, CNT_SAT):
        case.write(address, 0)
    end = closing_reads(case, realign_cycle + SAMPLE_CYCLES * (quiet - 60))
    case.finish(max(end, realign_cycle + SAMPLE_CYCLES * (quiet - 1)) + 8)
    case.check = check_pass_two
    return case


def biased_interpolate(carrier, part):
    """Pass two's interpolator with one part rounded from 1/256 of a 12-bit step higher."""
    polyphase = cfr_model.predictor._POLYPHASE

    def interpolate(x12, first):
        history = TAPS_PER_PHASE - 1
        missing = max(history - first, 0)
        padded = np.concatenate([np.zeros((missing, 2, 2), dtype=np.int64), x12])
        windows = np.lib.stride_tricks.sliding_window_view(padded, TAPS_PER_PHASE, axis=0)
        accumulator = np.einsum("mcij,jp->mpci", windows, polyphase)
        accumulator[:, :, carrier, part] += 8
        return narrow(accumulator, 11, 12)

    return interpolate


def run_biased(case, segment, carrier, part):
    """Run a segment again with pass two's interpolator biased on one part."""
    unbiased_predict = cfr_model.top.predict
    unbiased_interpolate = cfr_model.predictor.interpolate

    def predict_biased(samples, schedule, low=0, high=None):
        if high is None:
            return unbiased_predict(samples, schedule)
        cfr_model.predictor.interpolate = biased_interpolate(carrier, part)
        try:
            return unbiased_predict(samples, schedule, low, high)
        finally:
            cfr_model.predictor.interpolate = unbiased_interpolate

    cfr_model.top.predict = predict_biased
    try:
        return run_segment(case, segment)
    finally:
        cfr_model.top.predict = unbiased_predict


def check_pass_two(case, segments):
    """Make sure that pass two books its peaks alone and that a rounding bias in any part shows."""
    result = segments[0].result
    counters = result.counters
    if counters["CNT_PEAKS1"] or counters["CNT_PEAKS2"] < len(case.bursts):
        raise ValueError(f"pass_two: counters {counters} do not show pass two taking the bursts alone")
    for carrier in range(2):
        for part in range(2):
            biased = run_biased(case, segments[0], carrier, part)
            differing = np.flatnonzero((biased.pass2 != result.pass2).any(axis=(1, 2)))
            if len(differing) < 8:
                raise ValueError(f"pass_two: a bias in carrier {carrier} part {part} changes only "
                                 f"{len(differing)} output samples")
            case.note(f"pass_two: a bias of 1/256 in carrier {carrier} part {part} of pass two's interpolator "
                      f"changes {len(differing)} output samples")
    case.note(f"pass_two: {counters['CNT_PEAKS2']} pass two peaks, {counters['CNT_DROPPED']} dropped")

    # Check that each directed cluster needs every pair of its largest row for its shift
    def shift(gram, left_out):
        size = np.abs(gram[:, :, 0]) + np.abs(gram[:, :, 1])
        largest = max(sum(int(size[i, j]) for j in range(4) if (i, j) not in left_out) for i in range(4))
        return 0 if largest < 4096 else min(largest.bit_length() - 13, 7)

    records = {record.cluster.window: record for record in result.records if record.cluster.pass_index == 2}
    directed = ((case.row_sum_windows[0], 3, {(1, 0), (1, 2), (1, 3)}, "row 1"),
                (case.row_sum_windows[1], 4, {(2, 3), (3, 2)}, "the pair of rows 2 and 3"))
    for window, count, left_out, part in directed:
        record = records.get(window)
        if not record or len(record.booked) != count or record.solution.s != 1 or shift(record.solution.G, left_out):
            raise ValueError(f"pass_two: the cluster of window {window} does not need {part} to reach a shift of 1")
        case.note(f"pass_two: the {count}-peak cluster of window {window} has a shift of 1, and 0 without {part}")

    # Check that the last entry of the marked window holds a peak found before the mark
    window, _ = case.late_window
    record = records.get(window)
    entries = record.cluster.entries if record else []
    early = entries[-1].threshold if entries else None
    late = record.cluster.settings.threshold(2) if record else None
    if len(entries) != 4 or any(entry.threshold != early for entry in entries) or early == late \
            or ELUT[excess_ratio(early, entries[3].mag)] == ELUT[excess_ratio(late, entries[3].mag)]:
        raise ValueError(f"pass_two: the marked window {window} does not end with four peaks from before its mark")
    case.note(f"pass_two: the marked window {window} holds four peaks found under THRESH2 {early}, "
              f"which is {late} at its close")

    # Check that the realignment cuts pass two's composites above THRESH2 and that nothing follows
    first, cut = case.cut_tone
    composite = result.composite2
    held = composite.mag[(composite.n // 8 >= first + 24) & (composite.n // 8 < cut)]
    if len(held) < 8 * (cut - first - 24) or (held <= late).any() or segments[0].end_kind != "realign":
        raise ValueError("pass_two: the realignment does not cut pass two's composites above THRESH2")
    if len(segments) != 2 or segments[1].result.records:
        raise ValueError("pass_two: the segment after the realignment delivers a cluster")
    case.note(f"pass_two: the realignment cuts pass two's composites at {held.min()} to {held.max()}, "
              f"above THRESH2 {late}")


def place_peak_reads(case, events):
    """Put the two peak-count reads of the workload in the middle of a gap between bookings."""
    around, distance = case.peak_reads
    bookings = sorted(when for when, what, _ in events if what.startswith("peaks"))
    best = None
    for before, after in zip(bookings, bookings[1:]):
        if before >= around and after - before > 2 * EVENT_MARGIN + APB_SAMPLE + 8:
            best = (before + after - APB_SAMPLE) // 2
            break
    if best is None:
        raise ValueError("workload: no gap between bookings for the counter reads")
    return best, best + distance


def cycle_of_sample(segment, m):
    return segment.start_cycle + SAMPLE_CYCLES * m


# Testbench clocks

# The testbench generates both clocks at fixed phases, so the pclk edge at which it starts a transfer is
# known to the picosecond. The dsp_clk period must be the one that sign-off passes to every run with
# +period_ns, and each half period is rounded to whole picoseconds as the testbench rounds it.
DEFAULT_DSP_PERIOD_NS = 1.01725
PCLK_PERIOD_NS = 8.0
PCLK_DELAY_PS = 251


def half_period_ps(period_ns):
    return math.floor(period_ns * 500.0 + 0.5)


def set_clocks(dsp_period_ns=DEFAULT_DSP_PERIOD_NS):
    """Derive every clock figure of the cases from the dsp_clk period."""
    global DSP_PERIOD_NS, DSP_HALF_PS, PCLK_HALF_PS, DSP_CYCLE_PS, PCLK_CYCLE_PS, PHASE_EDGES, PHASE_CYCLES
    global PCLK_CYCLES, APB_CYCLES, APB_SAMPLE, SERVED_AFTER_RESET_PS
    DSP_PERIOD_NS = dsp_period_ns
    DSP_HALF_PS = half_period_ps(dsp_period_ns)
    PCLK_HALF_PS = half_period_ps(PCLK_PERIOD_NS)
    DSP_CYCLE_PS = 2 * DSP_HALF_PS
    PCLK_CYCLE_PS = 2 * PCLK_HALF_PS

    # Both clocks repeat their relative phase every PHASE_EDGES pclk edges, or PHASE_CYCLES dsp_clk cycles
    PHASE_EDGES = DSP_CYCLE_PS // math.gcd(DSP_CYCLE_PS, PCLK_CYCLE_PS)
    PHASE_CYCLES = PCLK_CYCLE_PS // math.gcd(DSP_CYCLE_PS, PCLK_CYCLE_PS)

    # Plan each untimed transfer as 8 pclk cycles in whole dsp_clk cycles, with its register reached up to
    # 5 pclk cycles after its planned start. The testbench starts transfers back to back 7 pclk cycles apart.
    PCLK_CYCLES = -(-PCLK_CYCLE_PS // DSP_CYCLE_PS)
    APB_CYCLES = 8 * PCLK_CYCLES
    APB_SAMPLE = 5 * PCLK_CYCLES

    # From the edge that samples dsp_rst_n high to the first setup edge that the bridge must serve
    SERVED_AFTER_RESET_PS = 5 * PCLK_CYCLE_PS


set_clocks()

# A transfer crosses into dsp_clk from one of the first pclk edges after its setup edge, the first that
# sees the setup phase at the earliest. Which one belongs to the bridge, so timed accesses are planned to
# give the same answers for each of the first three.
LAUNCH_EDGES = range(1, 4)


def dsp_edge_ps(cycle):
    return DSP_HALF_PS + DSP_CYCLE_PS * cycle


def pclk_edge_ps(edge):
    return PCLK_DELAY_PS + PCLK_HALF_PS + PCLK_CYCLE_PS * edge


def bench_cycle(ps):
    """The testbench's cycle count at time ps, from the dsp_clk edges before it."""
    return (ps - DSP_HALF_PS - 1) // DSP_CYCLE_PS


def pclk_edge_at(cycle):
    """First pclk edge at which the testbench's cycle count has reached cycle."""
    return (dsp_edge_ps(cycle) - PCLK_DELAY_PS - PCLK_HALF_PS) // PCLK_CYCLE_PS + 1


def performed(edge, launch):
    """dsp_clk cycle of an access set up at a pclk edge, up to the bridge's own constant."""
    return (pclk_edge_ps(edge + launch) - DSP_HALF_PS) // DSP_CYCLE_PS + 1


def clean_edge(edge):
    """True when no dsp_clk edge falls on the setup edge or on any edge that may launch the transfer."""
    return all((pclk_edge_ps(edge + step) - DSP_HALF_PS) % DSP_CYCLE_PS for step in range(LAUNCH_EDGES.stop))


def robust_span(first, second):
    """Cycles between two accesses if the bridge's choice of launch edge cannot change it, else None."""
    spans = {performed(second, launch) - performed(first, launch) for launch in LAUNCH_EDGES}
    return spans.pop() if len(spans) == 1 else None


# Timed accesses

# A chain alternates clears and reads on one register while its events repeat with a fixed period. Its
# accesses take the same pclk edges in two spans that both clocks repeat in, with clears and reads swapped
# in the second. The reads therefore see every event of one span exactly once, whatever the latencies of
# the bridge and of the events. The clears fall on every cycle of the event period, so that a clear that
# lost the events of its own cycle makes the sum short.
CHAIN_GAPS = (8, 9, 10)


@dataclass
class TimedGroup:
    """Timed clears and reads of one register, answered by the model for every latency they could see."""

    address: int
    edges: list
    kinds: list
    period: int
    chain: bool
    shifts: range
    accesses: list = field(default_factory=list)
    train: EventTrain = None
    per_period: int = None


# Each try takes, edge by edge, one that clears the most cycles not cleared yet, at random among equals.
# A faster dsp_clk leaves fewer pclk edges in a span for the same period, and then few such tries succeed,
# so the tries after the first PLAIN_LAYOUT_TRIES also weigh the best edge that could follow.
PLAIN_LAYOUT_TRIES = 500
LAYOUT_TRIES = 20000


def chain_layout(first_edge, period, within_period=False):
    """Setup edges of one span of a chain: an odd count, each cycle of the period cleared for every launch.

    With within_period, every read also comes less than a period after its clear, across the wrap too.
    """
    layout = PHASE_EDGES * (period // math.gcd(period, PHASE_CYCLES))
    rng = random.Random(period)
    for attempt in range(LAYOUT_TRIES):
        edges = [first_edge]
        covered = {launch: {performed(first_edge, launch) % period} for launch in LAUNCH_EDGES}
        while True:
            choices = [edges[-1] + gap for gap in CHAIN_GAPS if clean_edge(edges[-1] + gap)
                       and edges[-1] + gap + CHAIN_GAPS[0] <= first_edge + layout]
            if not choices:
                break

            def gain(edge, before=None):
                new = 0
                for launch in LAUNCH_EDGES:
                    cycle = performed(edge, launch) % period
                    new += cycle not in covered[launch] and (before is None
                                                             or cycle != performed(before, launch) % period)
                return new

            def score(edge):
                if attempt < PLAIN_LAYOUT_TRIES:
                    return gain(edge)
                following = [gain(edge + gap, edge) for gap in CHAIN_GAPS if clean_edge(edge + gap)]
                return 4 * gain(edge) + max(following, default=0)

            scores = {edge: score(edge) for edge in choices}
            best = max(scores.values())
            edge = rng.choice([edge for edge in choices if scores[edge] == best])
            edges.append(edge)
            for launch in LAUNCH_EDGES:
                covered[launch].add(performed(edge, launch) % period)
        wrap = first_edge + layout - edges[-1]
        complete = all(len(cycles) == period for cycles in covered.values())
        wrapped_read = first_edge + layout
        short = not within_period or all(performed(wrapped_read, launch) - performed(edges[-1], launch) < period
                                         for launch in LAUNCH_EDGES)
        if len(edges) % 2 and CHAIN_GAPS[0] <= wrap < 2 * CHAIN_GAPS[0] and complete and short:
            return edges, layout
    raise ValueError(f"no chain layout covers a period of {period} cycles")


def add_group(case, group, flags=0):
    """Put a group's accesses on the time line; the bridge must be free before the first."""
    first = bench_cycle(pclk_edge_ps(group.edges[0]))
    if case.apb_free > first - 2 * SAMPLE_CYCLES:
        raise ValueError(f"{case.name}: accesses run into the timed group at cycle {first}")
    for edge, kind in zip(group.edges, group.kinds):
        if not clean_edge(edge):
            raise ValueError(f"{case.name}: timed access at pclk edge {edge} meets a dsp_clk edge")
        cycle = bench_cycle(pclk_edge_ps(edge))
        access = Access(cycle, group.address, kind == "clear", 0, None, False, False,
                        0 if kind == "clear" else flags, timed=True)
        access.start = cycle
        access.finish = cycle + APB_CYCLES
        group.accesses.append(access)
        case.accesses.append(access)
    case.apb_free = group.accesses[-1].finish
    case.apb_time = max(case.apb_time, group.accesses[-1].cycle)
    case.groups.append(group)
    return group


def add_chain(case, address, period, cycle):
    """A chain on one register from the first clean pclk edge at or after cycle; return its last cycle."""
    first = pclk_edge_at(cycle)
    while not clean_edge(first):
        first += 1
    layout_edges, layout = chain_layout(first, period, address == SOLVER_WORST)
    count = len(layout_edges)
    edges = [layout_edges[step % count] + layout * (step // count) for step in range(2 * count)]
    kinds = ["clear" if step % 2 == 0 else "read" for step in range(2 * count)]
    flags = APB_SOLVER if address == SOLVER_WORST else 0
    add_group(case, TimedGroup(address, edges, kinds, period, True, range(period)), flags)
    case.note(f"chain on 0x{address:03x}: {2 * count} accesses over {2 * layout} pclk cycles, period {period}")
    return bench_cycle(pclk_edge_ps(edges[-1]))


def group_events(group, segments, events):
    """The model's events of a group's register, by cycle, around the group."""
    if group.address == SOLVER_WORST:
        found = [(segment.start_cycle + record.cluster.close_time + 20, 1) for segment in segments
                 if segment.result for record in segment.result.records if record.booked]
    else:
        name = COUNTERS[group.address]
        found = [(when, amount) for when, what, amount in events if what == name]
    reach = 2 * group.period + 64 + max(abs(group.shifts[0]), abs(group.shifts[-1]))
    low = group.accesses[0].cycle - reach
    high = group.accesses[-1].cycle + reach
    table = {}
    for when, amount in found:
        if low <= when <= high:
            table[when] = table.get(when, 0) + amount
    return table, low, high


def fill_groups(case, segments, events):
    """Give every timed read its expected value, or every chain its expected total and bounds."""
    for group in case.groups:
        table, low, high = group_events(group, segments, events)
        group.train = EventTrain(table)
        register = WorstLatency if group.address == SOLVER_WORST else Counter
        answers = []
        for launch in LAUNCH_EDGES:
            for shift in group.shifts:
                accesses = [(performed(edge, launch) + shift, kind) for edge, kind in zip(group.edges, group.kinds)]
                answers.append(replay(register(), group.train, accesses))
        reads = [access for access in group.accesses if not access.write]
        where = f"{case.name}: group on 0x{group.address:03x} from cycle {group.accesses[0].cycle}"
        if not group.chain:
            for index, access in enumerate(reads):
                values = {answer[index] for answer in answers}
                if len(values) != 1:
                    raise ValueError(f"{where}: read at cycle {access.cycle} depends on the latencies: "
                                     f"{sorted(values)}")
                access.expect = values.pop()
            continue

        # The events must repeat with the period over the whole chain
        period = group.period
        for when in range(low, high - period):
            if table.get(when, 0) != table.get(when + period, 0):
                raise ValueError(f"{where}: the events do not repeat every {period} cycles near cycle {when}")
        per_period = sum(table.get(when, 0) for when in range(low, low + period))
        if not per_period:
            raise ValueError(f"{where}: no event to count")
        group.per_period = per_period
        totals = {sum(answer) for answer in answers}
        if len(totals) != 1:
            raise ValueError(f"{where}: the reads add up to {sorted(totals)} depending on the latencies")
        total = totals.pop()
        for index, (edge, kind) in enumerate(zip(group.edges, group.kinds)):
            if kind == "clear":
                clear_edge = edge
                continue
            spans = [performed(edge, launch) - performed(clear_edge, launch) for launch in LAUNCH_EDGES]
            bounds = (per_period * (min(spans) // period), per_period * -(-max(spans) // period))
            if group.address == SOLVER_WORST:
                if max(spans) >= period:
                    raise ValueError(f"{where}: a read can see two solver deliveries")
                bounds = (0, 1)
            access = group.accesses[index]
            access.bounds = bounds
            access.flags |= APB_PART
        reads[-1].flags = (reads[-1].flags & ~APB_PART) | APB_TOTAL
        reads[-1].total = total
        case.note(f"chain on 0x{group.address:03x}: {per_period} counted in every {period} cycles, "
                  f"{len(reads)} reads add up to {total}")


# Runs of release 1.1

# Carrier NCOs at 3/64 of the composite rate, so that the phase at a peak repeats in every window and the
# corrections, the saturation and the solver repeat with the peaks
PERIODIC_FREQ = (3 << 18, (-3 << 18) & 0xFFFFFF)
CLEAR_THRESHOLD = 1231
WINDOW_SAMPLES = WINDOW // SAMPLE_CYCLES

# One pass one window: a booked peak at sample 3 whose pulse drives the near full-scale samples at 1
# (both carriers) and 5 (carrier 0) into saturation, with two more entries that find no generator
SATURATING_WINDOW = (((0, 0), (0, 0)), ((31610, -3861), (30968, 1844)), ((0, 0), (0, 0)),
                     ((24386, -25135), (25196, 25075)), ((0, 0), (0, 0)), ((32632, -5363), (0, 0)),
                     ((0, 0), (0, 0)), ((0, 0), (0, 0)))

# Sample 7 of that window for eight generators, near full scale on both carriers so that the pulses on
# either side of it drive it into saturation while its own peak finds no generator
SATURATING_SEVENTH = ((31200, -2400), (30800, 2100))


def window_train(samples, first_window, last_window, every, fill):
    """Write fill(window) into the samples of every window from first_window, each every-th."""
    for window in range(first_window, last_window, every):
        samples[WINDOW_SAMPLES * window:WINDOW_SAMPLES * (window + 1)] = fill(window)


def peak_pair(amplitudes):
    """Impulses on carrier 0 at samples 3 and 5 of a block, in one window of either pass."""
    block = np.zeros((WINDOW_SAMPLES, 2, 2), dtype=np.int64)
    for offset, amplitude in zip((3, 5), amplitudes):
        tone_burst(block, offset, 1, amplitude, phase=0.13 * offset)
    return block


def peak_triple():
    """A peak pair with a smaller third impulse at sample 7, of which eight generators book two a window."""
    block = peak_pair((25000, 22000))
    tone_burst(block, 7, 1, 20000, phase=0.13 * 7)
    return block


def regime(case, samples, window, every, fill, ramp, chains, gap_windows=8):
    """Steady peaks from a window on, with chains once they have settled; return the window after them."""
    settle = window + ramp + 10
    cycle = sample_cycle(WINDOW_SAMPLES * settle)
    for address, period in chains:
        cycle = add_chain(case, address, period, cycle + 2 * APB_CYCLES) + APB_CYCLES
    end = sample_at(cycle) // WINDOW_SAMPLES + 4
    window_train(samples, window, window + ramp, every, lambda w: fill(w, True))
    window_train(samples, window + ramp, end, every, lambda w: fill(w, False))
    return end + gap_windows


def clear_datapath(case):
    """Clears that meet booked and dropped peaks, saturated samples and solver deliveries."""
    start(case)
    case.settings(1, threshold1=CLEAR_THRESHOLD, threshold2=0xFFFF, lam=200, freq=PERIODIC_FREQ,
                  share=(0x7FFF, 0x7FFF))

    # Mark the first sample of a window, because the NCOs turn from the mark and the trains below hold
    # peaks placed for the phases that this gives
    mark = strobe_after_accesses(case, HOLD_OFF, WINDOW_SAMPLES)
    samples = np.zeros((70000, 2, 2), dtype=np.int64)

    # Pass one: one booked peak, two dropped and three saturated samples in every window. The pool is
    # filled one peak a window first, so that it settles at one free generator a window.
    saturating = np.array(SATURATING_WINDOW, dtype=np.int64)
    alone = np.zeros_like(saturating)
    alone[3] = saturating[3]
    ramp_windows = 5

    # Eight generators free two a window, so they book the peak at sample 3 and the next block's at sample 1,
    # which corrects sample 1 out of saturation. A fourth entry at sample 7 brings the count back to three
    # saturated samples and two dropped peaks a window. They settle there only when that pair fills them
    # first, and any other start repeats every four windows.
    if case.pool_size == 8:
        saturating[7] = SATURATING_SEVENTH
        alone[1] = saturating[1]
        ramp_windows = 4
    window = regime(case, samples, mark // WINDOW_SAMPLES + 4, 1, lambda w, ramp: alone if ramp else saturating,
                    ramp_windows, ((CNT_PEAKS1, 64), (CNT_DROPPED, 64), (CNT_SAT, 64)))

    # Pass one: two peaks booked together every other window, each pair solved as one cluster
    window += window % 2
    window = regime(case, samples, window, 2, lambda w, ramp: peak_pair((25000, 22000)), 0,
                    ((CNT_PEAKS1, 128), (SOLVER_WORST, 128)))

    # Pass two alone from here
    switch = WINDOW_SAMPLES * window
    case.at(sample_cycle(switch - 60))
    case.write(THRESH1, 0xFFFF)
    case.write(THRESH2, CLEAR_THRESHOLD)
    case.strobe(sample_cycle(switch))
    window += 6 + window % 2
    window = regime(case, samples, window, 2, lambda w, ramp: peak_pair((25000, 22000)), 0, ((CNT_PEAKS2, 128),))

    # Pass two: one peak a window more than the pool frees, so one is dropped
    if case.pool_size == 8:
        window = regime(case, samples, window, 1,
                        lambda w, ramp: peak_pair((25000, 22000)) if ramp else peak_triple(), 4,
                        ((CNT_PEAKS2, 64), (CNT_DROPPED, 64)))
    else:
        window = regime(case, samples, window, 1, lambda w, ramp: peak_pair((25000,) if ramp else (25000, 22000)), 5,
                        ((CNT_PEAKS2, 64), (CNT_DROPPED, 64)))

    # Clear the chained counters where nothing happens, then the closing reads
    total = WINDOW_SAMPLES * window + 120
    samples = samples[:total]
    case.stream(FIRST_BEAT, samples)
    case.at(sample_cycle(total - 100))
    for address in (CNT_PEAKS1, CNT_PEAKS2, CNT_DROPPED, CNT_SAT):
        case.write(address, 0)
    end = closing_reads(case, sample_cycle(total - 60))
    case.finish(max(end, sample_cycle(total - 1)) + 8)
    case.check = check_clear_datapath
    return case


def check_clear_datapath(case, segments):
    """Hold every cell's chain on CNT_SAT to three saturated samples a window, two of them in one cycle."""
    chains = [group for group in case.groups if group.address == CNT_SAT]
    if not chains:
        raise ValueError(f"{case.name}: no chain on 0x{CNT_SAT:03x}")
    for group in chains:
        where = f"{case.name}: chain on 0x{CNT_SAT:03x} from cycle {group.accesses[0].cycle}"
        if group.per_period * WINDOW < 3 * group.period:
            raise ValueError(f"{where} counts {group.per_period} in every {group.period} cycles, "
                             f"fewer than 3 a window")
        if max(group.train.amounts) < 2:
            raise ValueError(f"{where}: no cycle holds two saturated samples")


REALIGN_PERIOD = 3 * SAMPLE_CYCLES + 1
DENSE_MARGIN = 2000


def first_served_edge(release):
    """First pclk edge that begins a transfer 5 pclk cycles or more after dsp_rst_n is sampled high."""
    edge = pclk_edge_at(release)
    while pclk_edge_ps(edge) < dsp_edge_ps(release) + SERVED_AFTER_RESET_PS or not clean_edge(edge):
        edge += 1
    return edge


def timed_read(case, edge, address, expect, flags=0):
    cycle = bench_cycle(pclk_edge_ps(edge))
    case.at(cycle)
    access = case.read(address, expect=expect, flags=flags)
    if access.cycle != cycle:
        raise ValueError(f"{case.name}: the timed read at cycle {cycle} is held back to cycle {access.cycle}")
    access.timed = True
    return access


def robust_edge(first, after):
    """First clean pclk edge from edge first whose distance from edge after does not depend on the bridge."""
    edge = first
    while not clean_edge(edge) or robust_span(after, edge) is None:
        edge += 1
    return edge


def clear_input(case):
    """CAP after every reset, and clears that meet cadence events, a saturated count and realignments."""
    cap = CAP_WORD | case.pool_size
    case.lags = list(LAGS)
    case.kernels = [list(k) for k in KERNELS]

    # Leave the pclk side in reset first, so that the bridge refuses at once until the dsp_clk side is out,
    # then read CAP in the first transfer that must be served
    case.apb_reset(20, 1)
    released = 120
    case.dsp_reset(released, 1)
    timed_read(case, first_served_edge(released), CAP, cap, APB_POOL)

    # dsp_rst_n alone, with CAP read in the first pclk cycle after it ends
    low = released + 200
    case.dsp_reset(low, 0)
    released = low + 400
    case.dsp_reset(released, 1)
    case.at(released)
    case.read(CAP, expect=cap, either=True)

    # dsp_rst_n alone again, with CAP read in the first transfer that must be served
    low = released + 200
    case.dsp_reset(low, 0)
    released = low + 400
    case.dsp_reset(released, 1)
    timed_read(case, first_served_edge(released), CAP, cap, APB_POOL)

    # presetn alone, with a CAP read that waits for the bridge and is served first
    low = released + 200
    case.apb_reset(low, 0)
    released = low + 60 * PCLK_CYCLES
    case.apb_reset(released, 1)
    case.at(low + 10 * PCLK_CYCLES)
    case.read(CAP, expect=cap, flags=APB_WAIT)
    case.apb_free = max(case.apb_free, released + APB_CYCLES)

    # Lock on one beat, then beats at every other phase and none at phase 0: every cycle is a cadence event
    lock = released + 400
    word = 0x0123_4567_89AB_CDEF
    case.beat(lock, word)

    # Clears and reads in the stream: one pair, then a count that reaches 0xFFFF and is cleared in the
    # cycle after its last event
    first = robust_edge(pclk_edge_at(lock + DENSE_MARGIN), pclk_edge_at(lock + DENSE_MARGIN))
    second = robust_edge(first + CHAIN_GAPS[0], first)
    counting = robust_edge(second + CHAIN_GAPS[0], second)
    saturated = pclk_edge_at(performed(counting, 0) + COUNTER_LIMIT)
    while not clean_edge(saturated) or (robust_span(counting, saturated) or 0) < COUNTER_LIMIT:
        saturated += 1
    before = saturated - 2 * CHAIN_GAPS[-1]
    while not clean_edge(before) or robust_span(counting, before) is None:
        before -= 1
    after = robust_edge(saturated + CHAIN_GAPS[0], saturated)
    edges = [first, second, counting, before, saturated, after]
    add_group(case, TimedGroup(CNT_CADENCE, edges, ["clear", "read", "clear", "read", "clear", "read"], 1,
                               False, range(-64, 65)))

    # Keep phase 0 beats where the count is far from every access, one for each cycle of distance beyond
    # the full count, so that the count reaches 0xFFFF exactly in the cycle before the clear
    extra = robust_span(counting, saturated) - COUNTER_LIMIT
    middle = (performed(counting, 0) + performed(saturated, 0)) // 2
    middle = lock + SAMPLE_CYCLES * ((middle - lock) // SAMPLE_CYCLES)
    kept = {middle + SAMPLE_CYCLES * 16 * index for index in range(extra)}
    dense_end = bench_cycle(pclk_edge_ps(after)) + DENSE_MARGIN
    for cycle in range(lock + 1, dense_end):
        if (cycle - lock) % SAMPLE_CYCLES or cycle in kept:
            case.beat(cycle, word)
    case.note(f"clear_input: {extra} phase 0 beats kept in the stream of cadence events")

    # Steady beats, then realignments every 25 cycles with a chain on CNT_REALIGN
    steady = dense_end + (lock - dense_end) % SAMPLE_CYCLES
    trains = case.stream(steady, noise(200, 250, seed=121))
    realigned = trains - SAMPLE_CYCLES
    last = add_chain(case, CNT_REALIGN, REALIGN_PERIOD, realigned + DENSE_MARGIN)
    while realigned < last + DENSE_MARGIN:
        for beat in range(1, 4):
            case.beat(realigned + beat * SAMPLE_CYCLES - 7, word)
        realigned += REALIGN_PERIOD
        case.beat(realigned, word)
        case.realign_beats.add(realigned)

    # Steady beats on the last alignment, quiet clears and the closing reads
    total = 300
    case.stream(realigned + SAMPLE_CYCLES, noise(total, 250, seed=122))
    end_cycle = realigned + SAMPLE_CYCLES * total
    case.at(end_cycle - SAMPLE_CYCLES * 120)
    case.write(CNT_CADENCE, 0)
    case.write(CNT_REALIGN, 0)

    # Read CNT_CADENCE at 0x04E after one dropped beat, then clear it at 0x04D before two more, so that the
    # closing read counts only those two
    for sample, phase in ((100, 3), (70, 3), (68, 5)):
        case.beat(end_cycle - SAMPLE_CYCLES * sample + phase, word)
    case.at(end_cycle - SAMPLE_CYCLES * 90)
    case.read(CNT_CADENCE + 2)
    case.write(CNT_CADENCE + 1, 0)
    end = closing_reads(case, end_cycle - SAMPLE_CYCLES * 60)
    case.finish(max(end, end_cycle) + 8)
    case.check = check_clear_input
    return case


def check_clear_input(case, segments):
    """Make sure that the full count is cleared in the first cycle that holds 0xFFFF, for every latency."""
    group = next(group for group in case.groups if group.address == CNT_CADENCE)
    counting, saturated = group.edges[2], group.edges[4]
    for launch in LAUNCH_EDGES:
        for shift in group.shifts:
            start = performed(counting, launch) + shift
            clear = performed(saturated, launch) + shift
            values = replay(Counter(), group.train, [(start, "clear"), (clear - 1, "read"), (clear, "read")])
            if values != [COUNTER_LIMIT - 1, COUNTER_LIMIT]:
                raise ValueError(f"clear_input: the count reads {values} in the two cycles before the clear")
    case.note("clear_input: CNT_CADENCE is cleared in the first cycle that holds 0xFFFF")


RUNS = {"workload": workload, "dsp_reset": dsp_reset, "apb_reset": apb_reset, "strobe": strobe_run,
        "tables": tables, "cadence": cadence, "fullscale": fullscale, "clusters": clusters, "realign": realign,
        "pass_two": pass_two, "clear_datapath": clear_datapath, "clear_input": clear_input}


def used_phases(segments):
    return {item.phase for segment in segments if segment.result
            for record in segment.result.records for item in record.booked}


def build(name, pool_size):
    # Load only the kernel phases that pulses read, when the shorter load leaves them the same
    case = RUNS[name](Case(name, pool_size))
    segments, events, expected = solve_case(case)
    phases = used_phases(segments)
    if phases and len(phases) < 8:
        shorter = RUNS[name](Case(name, pool_size, phases))
        results = solve_case(shorter)
        if used_phases(results[0]) <= phases:
            case, (segments, events, expected) = shorter, results
            case.note(f"kernel phases loaded: {sorted(phases)}")
    if getattr(case, "peak_reads", None):
        first, second = place_peak_reads(case, events)
        reads = []
        for cycle, flag in ((first, APB_FIRST), (second, APB_LAST)):
            for address in (CNT_PEAKS1, CNT_PEAKS2):
                reads.append(Access(cycle, address, False, flags=flag))
        insert_accesses(case, reads)
    fill_groups(case, segments, events)
    if getattr(case, "check", None):
        case.check(case, segments)
    counter_values(case, events)
    alternative = None
    if case.alternative:
        _, _, alternative = solve_case(case, 1)
    return case, segments, expected, alternative


def insert_accesses(case, extra):
    """Add accesses at their cycles into the time-ordered list and plan them again."""
    merged = sorted(case.accesses + extra, key=lambda access: access.cycle)
    free = 0
    for access in merged:
        access.start = max(access.cycle, free)
        access.finish = access.start + APB_CYCLES
        free = access.finish
    case.accesses = merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pool-size", type=int, default=4)
    parser.add_argument("--dsp-period-ns", type=float, default=DEFAULT_DSP_PERIOD_NS,
                        help="dsp_clk period that sign-off passes to the testbench as +period_ns")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    set_clocks(args.dsp_period_ns)
    print(f"gen_cases: dsp_clk half period {DSP_HALF_PS} ps, pclk half period {PCLK_HALF_PS} ps", flush=True)
    for name in args.runs:
        print(f"gen_cases: building {name}", flush=True)
        case, segments, expected, alternative = build(name, args.pool_size)
        write_case(case, args.out / name, segments, expected, alternative)
        counts = [segment.result.counters for segment in segments if segment.result]
        print(f"gen_cases: {name}: {len(case.accesses)} accesses, {len(expected)} output samples, "
              f"{case.end} cycles, counters {counts}", flush=True)
        for line in case.log:
            print(f"gen_cases: {name}: {line}")


if __name__ == "__main__":
    main()
