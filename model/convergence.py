#!/usr/bin/env python3
import argparse
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpd_model import TERMS, DpdModel, beat_value, to_signed, training_config  # noqa: E402
from float_rls import FloatRls, least_squares  # noqa: E402
import gen_cases  # noqa: E402


def relative_error(value, reference):
    return np.linalg.norm(value - reference) / np.linalg.norm(reference)


def decibels(ratio):
    return 10 * np.log10(ratio) if ratio > 0 else float("-inf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--updates", type=int, default=4000)
    parser.add_argument("--block", type=int, default=250)
    parser.add_argument("--delay", type=int, default=37)
    arguments = parser.parse_args()

    tx, fb = gen_cases.capture(arguments.seed, arguments.delay)
    regs = gen_cases.registers(
        DELAY_CFG=8,
        CORR_LEN=256,
        LAMBDA_ISQRT=gen_cases.LAMBDA_0995,
        UPDATE_COUNT=arguments.updates,
        SNAP_INTERVAL=arguments.block,
    )

    # fixed point
    model = DpdModel()
    start = time.time()
    result = model.run(tx, fb, regs, record=True)
    fixed_seconds = time.time() - start
    updates = result.updates
    print(f"delay {result.delay}, updates {updates}, discards {result.discards}, "
          f"row shifts {result.exponent_changes}, overflow {int(result.overflow)}, "
          f"fixed-point model {fixed_seconds:.1f} s")

    # float on the same regressors
    terms = DpdModel.basis(fb, result.delay, training_config(regs))
    scale = 1.0 / 32768.0
    regressors = []
    desired = []
    for k in range(updates):
        n = 4 + k
        regressors.append([complex(r, i) * scale for r, i in DpdModel.regressor(terms, n)])
        desired.append(complex(*tx[n]) * scale)
    mantissa = to_signed(regs["INIT_FACTOR"], 16)
    exponent = to_signed(regs["INIT_FACTOR"] >> 16, 6)
    initial_factor = mantissa * 2.0 ** (exponent - 12)
    lambda_isqrt = regs["LAMBDA_ISQRT"] / float(1 << 17)
    reference = FloatRls(initial_factor, lambda_isqrt)
    float_errors = []
    float_sets = []
    for k in range(updates):
        float_errors.append(reference.update(regressors[k], desired[k]))
        if (k + 1) % arguments.block == 0 or k + 1 == updates:
            float_sets.append(reference.coefficients())

    fixed_errors = np.array([complex(r, i) * scale for r, i in result.errors])
    float_errors = np.array(float_errors)
    desired = np.array(desired)
    fixed_sets = [np.array([beat_value(beat) for beat in beats]) for _, beats in result.coefficient_sets]

    print()
    print("a-priori error (NMSE, dB) and coefficient error (relative, dB) over blocks of updates")
    print("updates      NMSE fixed  NMSE float  coef fixed-float  coef fixed-LS  coef float-LS")
    for index, first in enumerate(range(0, updates, arguments.block)):
        last = min(first + arguments.block, updates)
        power = np.sum(np.abs(desired[first:last]) ** 2)
        fixed_nmse = decibels(np.sum(np.abs(fixed_errors[first:last]) ** 2) / power)
        float_nmse = decibels(np.sum(np.abs(float_errors[first:last]) ** 2) / power)
        fixed_coefficients = fixed_sets[index]
        float_coefficients = float_sets[index]
        batch = np.conj(least_squares(regressors[:last], desired[:last], lambda_isqrt ** -2, initial_factor))
        print(f"{first:5d}-{last - 1:<5d}  {fixed_nmse:9.1f}  {float_nmse:10.1f}"
              f"  {decibels(relative_error(fixed_coefficients, float_coefficients) ** 2):16.1f}"
              f"  {decibels(relative_error(fixed_coefficients, batch) ** 2):13.1f}"
              f"  {decibels(relative_error(float_coefficients, batch) ** 2):13.1f}")

    print()
    print("final coefficients (fixed, float)")
    for k in range(TERMS):
        print(f"{k:2d}  {fixed_sets[-1][k]:.6f}  {float_sets[-1][k]:.6f}")


if __name__ == "__main__":
    main()
