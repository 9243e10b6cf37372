#!/usr/bin/env python3
"""Capture and alignment reference, after the specification's "Capture and alignment"."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "basis"))
import basis_reference as basis  # noqa: E402

SAMPLES = 4096
LAGS = 64


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def correlation(tx, fb, lag, length):
    real = 0
    imag = 0
    for k in range(length):
        fr, fi = fb[k + lag]
        tr, ti = tx[k]
        real += fr * tr + fi * ti
        imag += fi * tr - fr * ti
    return real, imag


def energy(samples, first, length):
    return sum(r * r + i * i for r, i in samples[first:first + length])


def align(tx, fb, first_lag, force, length):
    """Return delay, metric at the delay (0 when forced) and both energies."""
    if force:
        delay = first_lag
        metric = 0
    else:
        delay = first_lag
        metric = -1
        for lag in range(first_lag, first_lag + LAGS):
            real, imag = correlation(tx, fb, lag, length)
            value = abs(real) + abs(imag)
            if value > metric:
                metric = value
                delay = lag
    return delay, metric, energy(tx, 0, length), energy(fb, delay, length)


def aligned_feedback(fb, delay, gain):
    out = []
    for n in range(SAMPLES):
        if n + delay > SAMPLES - 1:
            out.append((0, 0))
        else:
            r, i = fb[n + delay]
            out.append((sat(rnd(r * gain, 14), 16), sat(rnd(i * gain, 14), 16)))
    return out


def pack(sample):
    r, i = sample
    return ((i & 0xFFFF) << 16) | (r & 0xFFFF)


def write_samples(path, samples):
    path.write_text("".join(f"{pack(s):08x}\n" for s in samples))


def random_sample(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def make_streams(rng, true_delay):
    """Transmit noise and a delayed, scaled, noisy copy as feedback."""
    tx = [random_sample(rng, 12000) for _ in range(SAMPLES)]
    for k in rng.sample(range(SAMPLES), 40):
        tx[k] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    fb = []
    for k in range(SAMPLES):
        nr, ni = random_sample(rng, 1500)
        if k >= true_delay:
            r, i = tx[k - true_delay]
            fb.append((sat((r * 7) // 10 + nr, 16), sat((i * 7) // 10 + ni, 16)))
        else:
            fb.append((nr, ni))
    for k in rng.sample(range(SAMPLES), 40):
        fb[k] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return tx, fb


# basis blocks generated from the stream of case 0, and their order shift
BASIS_BLOCKS = [0, 7]
BASIS_ORDER_SHIFT = 0x2101

# capture, first lag, force, correlation length, gain
CASES = [
    ("main", 0, 0, 256, 0x4000),
    ("main", 10, 0, 512, 0xFFFF),
    ("main", 38, 0, 64, 0x1234),
    ("main", 5, 1, 4032, 0x2345),
    ("main", 1023, 0, 2, 0x4000),
    ("main", 1001, 0, 3032, 0x3FFF),
    ("silent", 3, 0, 100, 0x4000),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    tx, fb = make_streams(rng, 37)
    captures = {"main": (tx, fb), "silent": (tx, [(0, 0)] * SAMPLES)}
    write_samples(out / "main_tx.hex", tx)
    write_samples(out / "main_fb.hex", fb)
    write_samples(out / "silent_tx.hex", tx)
    write_samples(out / "silent_fb.hex", captures["silent"][1])

    lines = []
    for number, (capture, first_lag, force, length, gain) in enumerate(CASES):
        ctx, cfb = captures[capture]
        delay, metric, tx_power, fb_power = align(ctx, cfb, first_lag, force, length)
        y = aligned_feedback(cfb, delay, gain)
        write_samples(out / f"y_{number}.hex", y)
        if number == 0:
            for block in BASIS_BLOCKS:
                values = basis.regressors(y, BASIS_ORDER_SHIFT, 512 * block, 512)
                (out / f"regressor_{block}.hex").write_text("".join(f"{v:0160x}\n" for v in values))
        peak = (metric >> 13) & 0xFFFFFFFF
        lines.append(
            f"{number} {1 if capture == 'silent' else 0} {first_lag} {force} {length} {gain} "
            f"{delay} {peak} {(tx_power >> 12) & 0xFFFFFFFF} {(fb_power >> 12) & 0xFFFFFFFF}\n"
        )
    (out / "cases.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
