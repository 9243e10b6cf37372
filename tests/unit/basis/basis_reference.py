#!/usr/bin/env python3
"""Basis and regressor reference, after the specification's "Basis"."""

import argparse
import random
from pathlib import Path

SAMPLES = 4096
TAPS = 5


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def terms(sample, order_shift):
    """t1, t3, t5 and t7 of one aligned sample, each a (real, imaginary) pair."""
    real, imag = sample
    power = rnd(real * real + imag * imag, 15)
    v = [(real, imag)]
    for _ in range(3):
        r, i = v[-1]
        v.append((rnd(r * power, 15), rnd(i * power, 15)))
    out = []
    for order, (r, i) in enumerate(v):
        shift = (order_shift >> (4 * order)) & 0xF
        out.append((sat(r << shift, 16), sat(i << shift, 16)))
    return out


def word(pair):
    r, i = pair
    return ((i & 0xFFFF) << 16) | (r & 0xFFFF)


def regressors(samples, order_shift, first, count):
    """Regressor after each shift of samples first to first + count - 1, from a cleared one."""
    history = []
    out = []
    for n in range(first, first + count):
        history.insert(0, terms(samples[n], order_shift))
        del history[TAPS:]
        value = 0
        for order in range(4):
            for tap, past in enumerate(history):
                entry = 5 * order + tap + 1
                value |= word(past[order]) << (32 * (entry - 1))
        out.append(value)
    return out


def make_samples(rng):
    extremes = [-32768, -32767, -1, 0, 1, 32767]
    samples = []
    for n in range(SAMPLES):
        kind = rng.randrange(8)
        if kind == 0:
            samples.append((rng.choice(extremes), rng.choice(extremes)))
        elif kind == 1:
            samples.append((rng.randint(-64, 64), rng.randint(-64, 64)))
        else:
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    samples[0] = (-32768, -32768)
    samples[1] = (32767, -32768)
    return samples


# order shift, first sample, samples shifted
PASSES = [(0x0000, 0, SAMPLES), (0xF3A1, 1024, 1024), (0x1111, 3584, 512)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    samples = make_samples(rng)
    (out / "y.hex").write_text("".join(f"{word(s):08x}\n" for s in samples))
    lines = []
    for number, (order_shift, first, count) in enumerate(PASSES):
        lines.append(f"{number} {order_shift} {first} {count}\n")
        values = regressors(samples, order_shift, first, count)
        (out / f"regressor_{number}.hex").write_text("".join(f"{v:0160x}\n" for v in values))
    (out / "passes.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
