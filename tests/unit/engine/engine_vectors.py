#!/usr/bin/env python3
"""Stimulus and expected coefficient sets for the engine testbench.

The basis terms, desired samples and coefficient beats come from the
reference model in model/dpd_model.py, run over the same capture.
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import dpd_model  # noqa: E402

DELAY = 3
GAIN = 0x4000


def capture(seed):
    """Transmit samples with a level step, and a mildly compressive feedback path."""
    rng = random.Random(seed)
    tx = []
    for n in range(dpd_model.SAMPLES):
        level = 0.08 if n < 300 else 0.35
        real = rng.gauss(0.0, level)
        imag = rng.gauss(0.0, level)
        tx.append((real, imag))
    fb = [(0, 0)] * dpd_model.SAMPLES
    previous = (0.0, 0.0)
    for n in range(dpd_model.SAMPLES - DELAY):
        real, imag = tx[n]
        power = real * real + imag * imag
        gain = 0.9 * (1.0 - 0.25 * power)
        out_real = gain * real + 0.05 * previous[0] - 0.03 * imag * power
        out_imag = gain * imag + 0.05 * previous[1] + 0.03 * real * power
        previous = (real, imag)
        fb[n + DELAY] = (quantize(out_real), quantize(out_imag))
    return [(quantize(r), quantize(i)) for r, i in tx], fb


def quantize(value):
    return max(-32768, min(32767, int(math.floor(value * 32768.0 + 0.5))))


def word(value, bits):
    return value & ((1 << bits) - 1)


RUNS = (
    # fresh start at a large initial factor, so the first updates saturate
    dict(CTRL=1, UPDATE_COUNT=600, SNAP_INTERVAL=97, LAMBDA_ISQRT=0x20293,
         INIT_FACTOR=(9 << 16) | 0x0800),
    dict(CTRL=3, UPDATE_COUNT=180, SNAP_INTERVAL=0, LAMBDA_ISQRT=0x20000,
         INIT_FACTOR=0x0800),
    dict(CTRL=3, UPDATE_COUNT=0, SNAP_INTERVAL=0, LAMBDA_ISQRT=0x20293,
         INIT_FACTOR=0x0800),
    dict(CTRL=1, UPDATE_COUNT=40, SNAP_INTERVAL=7, LAMBDA_ISQRT=0x20a00,
         INIT_FACTOR=(0x3f << 16) | 0x7fff),
    # silent capture from a factor at the top exponent, whose mantissas grow into saturation
    dict(CTRL=1, UPDATE_COUNT=60, SNAP_INTERVAL=0, LAMBDA_ISQRT=0x20a00,
         INIT_FACTOR=(31 << 16) | 0x4000, silent=True),
    # a set after every update over a slow link, so that the weight slots wait for the snapshot buffer
    dict(CTRL=1, UPDATE_COUNT=30, SNAP_INTERVAL=1, LAMBDA_ISQRT=0x20293,
         INIT_FACTOR=0x0800, slow_link=True),
)


def stored_state(model):
    """Bank words and row state after a run: the entries of each row from
    column 1 up, then the row's exponent, pending shift and weight."""
    values = []
    for row in range(dpd_model.TERMS):
        for column in range(row + 1):
            values.append(dpd_model.pack_sample((model.mant_real[row][column], model.mant_imag[row][column])))
        values.append(word(model.exponent[row], 6))
        values.append(word(model.pending[row], 5))
        values.append(word(model.weight_real[row], 32))
        values.append(word(model.weight_imag[row], 32))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    tx, fb = capture(args.seed)
    quiet = [(0, 0)] * dpd_model.SAMPLES
    model = dpd_model.DpdModel()
    common = dict(DELAY_CFG=(1 << 16) | DELAY, CORR_LEN=1024, FB_GAIN=GAIN, ORDER_SHIFT=0)
    config = dpd_model.training_config(common)
    terms = model.basis(fb, DELAY, config)

    with open(args.out / "terms.hex", "w") as handle:
        for sample in terms:
            for real, imag in sample:
                handle.write(f"{dpd_model.pack_sample((real, imag)):08x}\n")
    with open(args.out / "tx.hex", "w") as handle:
        for sample in tx:
            handle.write(f"{dpd_model.pack_sample(sample):08x}\n")

    beats = []
    states = []
    with open(args.out / "runs.hex", "w") as handle:
        handle.write(f"{len(RUNS):08x}\n")
        for run in RUNS:
            regs = {name: value for name, value in run.items() if name not in ("silent", "slow_link")}
            silent = run.get("silent", False)
            slow_link = run.get("slow_link", False)
            if silent:
                result = model.run(quiet, quiet, dict(common, **regs), record=True)
            else:
                result = model.run(tx, fb, dict(common, **regs), record=True)
            if result.status != "OK":
                raise SystemExit(f"model refused run {regs}: {result.status}")
            run_beats = [beat for _, set_beats in result.coefficient_sets for beat in set_beats]
            beats.extend(run_beats)
            states.append(stored_state(model))
            fields = (
                1 - ((regs["CTRL"] >> 1) & 1), result.updates, regs["SNAP_INTERVAL"], regs["LAMBDA_ISQRT"],
                word(regs["INIT_FACTOR"], 16), (regs["INIT_FACTOR"] >> 16) & 0x3F,
                result.discards, result.sets, int(result.overflow), len(run_beats),
                int(silent) | (int(slow_link) << 1),
            )
            for value in fields:
                handle.write(f"{value:08x}\n")
            print(f"run {run}: updates {result.updates}, discards {result.discards}, "
                  f"sets {result.sets}, exponent shifts {result.exponent_changes}, "
                  f"overflow {result.overflow}")
    with open(args.out / "state.hex", "w") as handle:
        for state in states:
            for value in state:
                handle.write(f"{value:08x}\n")
    with open(args.out / "beats.hex", "w") as handle:
        for beat in beats:
            handle.write(f"{beat:016x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
