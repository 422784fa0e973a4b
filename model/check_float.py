#!/usr/bin/env python3
# ============================================================================
# check_float.py : fixed-point kernel build against floating point
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cfr_model as model

SEEDS = (11, 23, 37, 41)
WINDOWS = {"hann": (0x4000, 0x4000), "hamming": (0x451F, 0x3AE1)}

# The sum half rounds half up, so each stage can add half an LSB to every
# output and later averaging keeps it. Ten stages give 5 LSB, and the
# quantized twiddles add about one more at full scale.
IFFT_LIMIT = 6.0
IFFT_RMS_LIMIT = 1.0

# A tap carries the output error shifted by sh, plus its own rounding and
# the window coefficient's quantization.
TAP_EXTRA = 2.0


def random_spectrum(rng, kind):
    if kind == "noise":
        real = rng.integers(-23000, 23001, model.POINTS)
        imag = rng.integers(-23000, 23001, model.POINTS)
        return real, imag

    # Occupied band with a random complex level and ripple
    low = int(rng.integers(-480, 0))
    high = int(rng.integers(1, 480))
    level = rng.uniform(8000, 22000)
    phase = rng.uniform(0, 2 * np.pi)
    bins = np.arange(model.POINTS)
    frequency = np.where(bins < 512, bins, bins - model.POINTS)
    inside = (frequency >= low) & (frequency <= high)
    ripple = 1.0 + 0.05 * rng.standard_normal(model.POINTS)
    value = level * ripple * np.exp(1j * (phase + 0.1 * rng.standard_normal(model.POINTS)))
    value = np.where(inside, value, 0)
    return np.round(value.real).astype(np.int64), np.round(value.imag).astype(np.int64)


def float_kernel(x, a0, a1, sh):
    t = np.arange(1, model.TAPS)
    n = (t - 128) % model.POINTS
    w = (a0 - a1 * np.cos(2 * np.pi * t / 256.0)) / 32768.0
    taps = x[n] * w * (2 ** sh)
    return t, n, taps


def choose_shift(x, a0, a1):
    _, _, taps = float_kernel(x, a0, a1, 0)
    peak = max(np.abs(taps.real).max(), np.abs(taps.imag).max(), 1.0)
    sh = 0
    while sh < 15 and peak * 2 ** (sh + 1) < 29000:
        sh += 1
    return sh


def check_case(seed, kind, window_name, fault):
    rng = np.random.default_rng(seed)
    real, imag = random_spectrum(rng, kind)
    spectrum = [model.pack_complex(int(a), int(b)) for a, b in zip(real, imag)]
    twiddles = model.twiddle_table()
    a0, a1 = WINDOWS[window_name]

    # Floating-point reference
    x = np.fft.ifft(real + 1j * imag)
    sh = choose_shift(x, a0, a1)
    t, n, reference = float_kernel(x, a0, a1, sh)

    # Fixed-point engine
    saturations = []
    buffer_b = model.ifft(spectrum, twiddles, fault, saturations)
    out_real, out_imag = model.ifft_output(buffer_b)
    ifft_error = np.concatenate([out_real - x.real, out_imag - x.imag])

    words = model.kernel_words(model.window_pass(buffer_b, twiddles,
                                                 (a1 << 16) | a0, sh, fault))
    taps = model.kernel_taps(words)
    tap_real = np.array([taps[i][0] for i in t])
    tap_imag = np.array([taps[i][1] for i in t])
    tap_error = np.concatenate([tap_real - reference.real,
                                tap_imag - reference.imag])

    # Limits
    ifft_max = np.abs(ifft_error).max()
    ifft_rms = np.sqrt(np.mean(ifft_error ** 2))
    tap_max = np.abs(tap_error).max()
    tap_limit = IFFT_LIMIT * 2 ** sh + TAP_EXTRA
    passed = (ifft_max <= IFFT_LIMIT and ifft_rms <= IFFT_RMS_LIMIT
              and tap_max <= tap_limit and taps[0] == (0, 0)
              and sum(saturations) == 0)
    centre = abs(complex(*taps[128])) / 32768.0
    print(f"{seed:5d}  {kind:6s}  {window_name:8s}  {sh:2d}  {centre:6.3f}  "
          f"{ifft_max:8.3f}  {ifft_rms:6.3f}  {tap_max:9.3f}  {tap_limit:8.1f}  "
          f"{'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("twiddle", "window"),
                        help="build with a known wrong rule, the check must fail")
    options = parser.parse_args()

    print(f"IFFT limit {IFFT_LIMIT} LSB max, {IFFT_RMS_LIMIT} LSB rms. "
          f"Tap limit {IFFT_LIMIT} x 2^sh + {TAP_EXTRA} LSB.")
    print(" seed  kind    window    sh  centre  ifft max  rms     tap max    limit  result")
    results = []
    for seed in SEEDS:
        for kind in ("noise", "band"):
            for window_name in WINDOWS:
                results.append(check_case(seed, kind, window_name, options.fault))

    if all(results):
        print(f"PASS  {len(results)} kernels within limits")
        return 0
    print(f"FAIL  {results.count(False)} of {len(results)} kernels outside limits")
    return 1


if __name__ == "__main__":
    sys.exit(main())
