"""Cluster solver, bit-exact.

The weights solve G w = a with a truncated Neumann series after a
power-of-two normalization, following the method of "Design and Execution of
an MMSE MIMO Detector for High-Speed Wireless Communication Using a
Low-Complexity Neumann-Series" (sections III and IV). Complex values are int64
arrays whose last axis holds (re, im).
"""

from dataclasses import dataclass

import numpy as np

from .fixed import narrow
from .settings import unpack_lag
from .tables import COS, ELUT, SIN

SIZE = 4
TERMS = 3
UNITY_GRAM = 1 << 12
UNITY_B = 1 << 15
MAX_SHIFT = 7
ACCUMULATOR_BITS = 40


@dataclass
class SolverResult:
    """Intermediates and weights of one solved cluster (K booked peaks).

    ``a`` (4, 2), ``G`` and ``B`` (4, 4, 2), ``v`` the list [v1, v2, v3],
    ``w`` (4, 2) the peak weights, ``u`` and ``weights`` (4, 2 carriers, 2)
    the shared and rotated per-carrier weights. Rows K..3 are padding.
    """

    count: int
    r8: list
    e8: list
    a: np.ndarray
    G: np.ndarray
    row_sum: int
    s: int
    B: np.ndarray
    v: list
    w: np.ndarray
    u: np.ndarray
    weights: np.ndarray
    generators: list


def excess(peak, threshold):
    """Return (r8, e8, a) of one peak: a in sc16 LSBs, shape (2,)."""
    r8 = min(255, (256 * threshold) // peak.mag)
    e8 = ELUT[r8]
    a = np.array([narrow(peak.re * e8, 4, 18), narrow(peak.im * e8, 4, 18)], dtype=np.int64)
    return r8, e8, a


def lag_value(lag_re, lag_im, difference):
    """R at a 16-bit wrapping index difference, with R(-l) = conj(R(l))."""
    lag = ((difference + (1 << 15)) & 0xFFFF) - (1 << 15)
    if abs(lag) > 63:
        raise ValueError(f"lag {lag} outside the table")
    if lag >= 0:
        return int(lag_re[lag]), int(lag_im[lag])
    return int(lag_re[-lag]), -int(lag_im[-lag])


def gram(indices, lag_re, lag_im, lam):
    """Regularized Gram matrix of the booked peaks, padded with identity rows."""
    G = np.zeros((SIZE, SIZE, 2), dtype=np.int64)
    count = len(indices)
    for i in range(SIZE):
        for j in range(SIZE):
            if i >= count or j >= count:
                G[i, j, 0] = UNITY_GRAM if i == j else 0
            elif i == j:
                G[i, j, 0] = int(lag_re[0]) + lam
            else:
                G[i, j] = lag_value(lag_re, lag_im, indices[i] - indices[j])
    return G


def normalize(G):
    """Return (g, s, B): largest row sum, shift, and B = I - 2^-s G at 2^15 = 1.0."""
    g = int(np.max(np.sum(np.abs(G[:, :, 0]) + np.abs(G[:, :, 1]), axis=1)))
    s = 0 if g < UNITY_GRAM else min(max(g.bit_length() - 1 - 12, 0), MAX_SHIFT)
    identity = np.eye(SIZE, dtype=np.int64) << (12 + s)
    B = np.empty_like(G)
    B[:, :, 0] = narrow((identity - G[:, :, 0]) * 8, s, 18)
    B[:, :, 1] = narrow(-G[:, :, 1] * 8, s, 18)
    return g, s, B


def neumann(B, a, terms=TERMS):
    """Return [v1 .. v_terms] with v_k = a + B v_(k-1) and v_0 = a."""
    v = a
    steps = []
    for _ in range(terms):
        acc_re = a[:, 0] * UNITY_B + B[:, :, 0] @ v[:, 0] - B[:, :, 1] @ v[:, 1]
        acc_im = a[:, 1] * UNITY_B + B[:, :, 0] @ v[:, 1] + B[:, :, 1] @ v[:, 0]
        limit = 1 << (ACCUMULATOR_BITS - 1)
        if np.any(np.abs(acc_re) >= limit) or np.any(np.abs(acc_im) >= limit):
            raise OverflowError("Neumann accumulator exceeds 40 bits")
        v = np.stack([narrow(acc_re, 15, 18), narrow(acc_im, 15, 18)], axis=1)
        steps.append(v)
    return steps


def carrier_weights(w, shares, phases):
    """Share each peak weight between the carriers and rotate it back by -theta."""
    u = np.zeros((SIZE, 2, 2), dtype=np.int64)
    weights = np.zeros((SIZE, 2, 2), dtype=np.int64)
    for i in range(len(phases)):
        for c in range(2):
            ur = narrow(int(w[i, 0]) * shares[c], 15, 18)
            ui = narrow(int(w[i, 1]) * shares[c], 15, 18)
            cosine = COS[phases[i][c]]
            sine = SIN[phases[i][c]]
            u[i, c] = (ur, ui)
            weights[i, c, 0] = narrow(ur * cosine + ui * sine, 11, 18)
            weights[i, c, 1] = narrow(ui * cosine - ur * sine, 11, 18)
    return u, weights


def solve(peaks, lag_table, threshold, lam, shares, generators=None):
    """Solve one booked cluster.

    ``peaks`` are the booked Peak records in booking order (1 to 4),
    ``lag_table`` the 64 lag words or a (re, im) pair of arrays, ``shares``
    the two committed shares. ``threshold`` is one THR for every peak, or
    None to cut each peak to the THR under which it qualified. Returns a
    SolverResult.
    """
    if isinstance(lag_table, tuple):
        lag_re, lag_im = lag_table
    else:
        lag_re, lag_im = unpack_lag(lag_table)
    count = len(peaks)
    if not 1 <= count <= SIZE:
        raise ValueError("a cluster has one to four booked peaks")

    # excess vector
    a = np.zeros((SIZE, 2), dtype=np.int64)
    r8 = []
    e8 = []
    for i, peak in enumerate(peaks):
        ratio, fraction, a[i] = excess(peak, peak.threshold if threshold is None else threshold)
        r8.append(ratio)
        e8.append(fraction)

    # Gram matrix, normalization and series
    G = gram([peak.n for peak in peaks], lag_re, lag_im, lam)
    g, s, B = normalize(G)
    v = neumann(B, a)
    w = np.stack([narrow(v[-1][:, 0], s, 18), narrow(v[-1][:, 1], s, 18)], axis=1)

    u, weights = carrier_weights(w, shares, [peak.th for peak in peaks])
    return SolverResult(count=count, r8=r8, e8=e8, a=a, G=G, row_sum=g, s=s, B=B, v=v, w=w, u=u,
                        weights=weights, generators=list(generators) if generators is not None else [])


def exact_weights(result):
    """Float G^-1 a of the booked rows, for comparison with the series."""
    count = result.count
    G = result.G[:count, :count, 0] + 1j * result.G[:count, :count, 1]
    a = result.a[:count, 0] + 1j * result.a[:count, 1]
    return np.linalg.solve(G / UNITY_GRAM, a)
