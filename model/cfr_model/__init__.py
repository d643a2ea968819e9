"""Greenstone-CFR reference model."""

from .clusterer import Cluster, Clusterer, Peak, cluster
from .fixed import narrow, rne, sat, satu, saturates, to_signed
from .pool import (SLOT_OFFSET, Booking, BookedPeak, Pulse, add_pulse, book_clusters, pool_output,
                   pulse_contribution, pulse_place)
from .predictor import Composite, nco_phase, predict
from .registers import Counter, EventTrain, WorstLatency, capability, replay
from .settings import (Schedule, Settings, commit, pack_beats, pack_kernel_word, pack_lag, unpack_beats,
                       unpack_kernel, unpack_lag)
from .signals import (Stimulus, ideal_pass, make_kernel, make_lag_table, make_stimulus, peak_report,
                      threshold_from_amplitude)
from .solver import SolverResult, exact_weights, solve
from .tables import COS, ELUT, H, SIN, interpolator_peak_error
from .top import ClusterRecord, RunResult, run
