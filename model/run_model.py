#!/usr/bin/env python3
"""Peak reduction of the model on a two-carrier stimulus."""

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from cfr_model import (Settings, ideal_pass, interpolator_peak_error, make_kernel, make_lag_table,  # noqa: E402
                       make_stimulus, peak_report, run)


def show(label, report):
    print(f"{label}: PAPR {report['papr_before_db']:.2f} -> {report['papr_after_db']:.2f} dB, "
          f"99.99% level {report['p9999_before_db']:.2f} -> {report['p9999_after_db']:.2f} dB, "
          f"EVM {report['evm0_percent']:.2f} % and {report['evm1_percent']:.2f} %")


def main():
    parser = argparse.ArgumentParser(description="Measure the model's peak reduction.")
    parser.add_argument("--samples", type=int, default=30000)
    parser.add_argument("--seed", type=int, default=9)
    parser.add_argument("--exceed", type=float, default=0.02, help="fraction of composite samples over threshold")
    parser.add_argument("--lam", type=int, default=200, help="regularization, 2^12 = 1.0")
    parser.add_argument("--pool-size", type=int, default=8)
    args = parser.parse_args()

    peak_error, rms_error = interpolator_peak_error()
    print(f"interpolator peak error {peak_error:.3f} dB at 12 taps per phase (RMS error {rms_error:.1f} dB)")

    # build the stimulus and tables
    stimulus = make_stimulus(args.samples, seed=args.seed, exceed_fraction=args.exceed)
    kernel = make_kernel()
    kernels = [kernel, kernel]
    lag = make_lag_table(kernels, stimulus.freq, stimulus.share)
    print(f"stimulus: {args.samples} samples, threshold {stimulus.threshold}, "
          f"frequency words {stimulus.freq[0]:#08x} {stimulus.freq[1]:#08x}")

    # one pass with ideal arithmetic
    amplitude = np.sqrt(stimulus.threshold * 1024.0) * 16.0 / stimulus.rms
    start = time.time()
    corrected = ideal_pass(stimulus.carriers, stimulus.freq, stimulus.share, amplitude)
    print(f"ideal pass done in {time.time() - start:.1f} s")
    skip = 300
    show("ideal, one pass", peak_report(stimulus.carriers, corrected, stimulus.freq, skip=skip))

    # bit-exact run of both passes
    settings = Settings(enable=1, threshold1=stimulus.threshold, threshold2=stimulus.threshold, lam=args.lam,
                        freq=stimulus.freq, offset=stimulus.offset, share=stimulus.share)
    start = time.time()
    result = run(stimulus.samples, settings, [], lag, kernels, pool_size=args.pool_size)
    print(f"bit-exact run done in {time.time() - start:.1f} s, counters {result.counters}")
    show("bit-exact, pass 1", peak_report(stimulus.samples, result.pass1, stimulus.freq, skip=skip))
    show("bit-exact, pass 2", peak_report(stimulus.samples, result.pass2, stimulus.freq, skip=skip))


if __name__ == "__main__":
    main()
