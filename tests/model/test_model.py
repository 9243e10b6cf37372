import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from dpd_model import (  # noqa: E402
    BLOCK_ID,
    PROLOGUE_ROW,
    REGISTER_ORDER,
    SAMPLES,
    STATUS_CODES,
    TERMS,
    DpdModel,
    basis_terms,
    beat_value,
    coefficient_beat,
    rnd,
    sat,
    unpack_sample,
)
from float_rls import FloatRls, least_squares  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = [name for name, _, _ in gen_cases.CASES]


def silent():
    return [(0, 0)] * SAMPLES


def regs(**values):
    base = {
        "DELAY_CFG": 1 << 16,
        "CORR_LEN": 64,
        "FB_GAIN": 0x4000,
        "ORDER_SHIFT": 0,
        "LAMBDA_ISQRT": 1 << 17,
        "UPDATE_COUNT": 1,
        "SNAP_INTERVAL": 0,
        "INIT_FACTOR": 0x800,
        "CTRL": 1,
    }
    base.update(values)
    return base


# rounding and saturation

def test_rnd_rounds_half_up():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-1, 1) == 0
    assert rnd(-2, 1) == -1
    assert rnd(-5, 2) == -1
    assert rnd(-6, 2) == -1
    assert rnd(-10, 2) == -2
    assert rnd(-11, 2) == -3


def test_sat_limits():
    assert sat(32768, 16) == 32767
    assert sat(-32769, 16) == -32768
    assert sat(-32768, 16) == -32768
    assert sat(1 << 40, 32) == (1 << 31) - 1


# basis

def test_basis_orders_and_shifts():
    assert basis_terms((16384, 0), (0, 1, 2, 3)) == [(16384, 0), (8192, 0), (4096, 0), (2048, 0)]
    assert basis_terms((0, -16384), (0, 0, 0, 0)) == [(0, -16384), (0, -4096), (0, -1024), (0, -256)]


def test_basis_saturates_terms():
    terms = basis_terms((-32768, -32768), (0, 0, 0, 0))
    assert terms[0] == (-32768, -32768)
    assert terms[1] == (-32768, -32768)
    assert basis_terms((127, 0), (0, 0, 0, 0))[1] == (0, 0)


# one update by hand

def test_single_term_update_by_hand():
    model = DpdModel()
    model.fresh_factor(0x800)
    regressor = [(16384, 0)] + [(0, 0)] * (TERMS - 1)
    proj_real, proj_imag, flagged, error, overflow, _ = model.rotation_pass(
        [PROLOGUE_ROW] * TERMS, (0, 0), regressor, (8192, 0)
    )
    assert proj_real[0] == 1 << 22
    assert error == (8192, 0)

    table, r1, saturated = DpdModel.parameters(proj_real, proj_imag, flagged, 1 << 17)
    assert not saturated
    assert r1 == 127160
    assert table[0] == (127160, 127160, 15895, 0, 15895, 0)
    assert table[1] == (1 << 17, 1 << 17, 0, 0, 0, 0)

    eps = (sat(rnd(error[0] * r1, 17), 18), sat(rnd(-error[1] * r1, 17), 18))
    assert eps == (7948, 0)
    model.rotation_pass(table, eps, None, (0, 0))
    assert model.mant_real[0][0] == 1987
    assert model.mant_imag[0][0] == 0
    assert model.weight_real[0] == 493521
    assert model.weight_imag[0] == 0
    assert model.pending[0] == -1
    assert model.pending[1:] == [0] * (TERMS - 1)
    assert coefficient_beat((model.weight_real[0], model.weight_imag[0]), 0, 0) == 30845


def test_run_of_one_update_matches_hand_values():
    fb = silent()
    tx = silent()
    fb[4] = (100, 0)
    tx[4] = (50, 0)
    model = DpdModel()
    result = model.run(tx, fb, regs(INIT_FACTOR=(12 << 16) | 0x800))
    assert result.status == "OK"
    assert result.updates == 1
    assert result.sets == 1
    # P = 2048 and u = 100/2^15 give a = 6.25, r1 = 20708, s = 64713 and eps = 8
    assert model.mant_real[0][0] == 324
    assert model.exponent[0] == 12
    assert model.pending[0] == -3
    assert model.weight_real[0] == 32357 * 8 << 5
    beat = result.coefficient_sets[0][1][0]
    assert beat == 517712
    assert abs(beat_value(beat) - 0.5 * 39.0625 / 40.0625) < 0.01


# saturated update

def test_saturated_update_halves_factor():
    fb = silent()
    fb[4] = (16384, 0)
    model = DpdModel()
    result = model.run(silent(), fb, regs(INIT_FACTOR=(12 << 16) | 0x800))
    assert result.discards == 1
    assert all(model.mant_real[row][row] == 1024 for row in range(TERMS))
    assert model.pending == [-1] * TERMS
    assert model.weight_real == [0] * TERMS
    assert model.weight_imag == [0] * TERMS
    assert not result.overflow


# pending shift timing across runs

def test_pending_shift_applied_by_next_prologue():
    model = DpdModel()
    model.run(silent(), silent(), regs(UPDATE_COUNT=0, INIT_FACTOR=(5 << 16) | 4096))
    assert model.mant_real[3][3] == 4096
    assert model.exponent[3] == 5
    assert model.pending[3] == 1
    result = model.run(silent(), silent(), regs(UPDATE_COUNT=0, CTRL=3))
    assert result.exponent_changes == TERMS
    assert model.mant_real[3][3] == 2048
    assert model.exponent[3] == 6
    assert model.pending[3] == 0


def test_exponent_limit_holds_pending_shift():
    model = DpdModel()
    model.run(silent(), silent(), regs(UPDATE_COUNT=0, INIT_FACTOR=(31 << 16) | 8192))
    assert model.pending == [0] * TERMS
    model.run(silent(), silent(), regs(UPDATE_COUNT=0, INIT_FACTOR=((-32) & 0x3F) << 16 | 16))
    assert model.pending == [0] * TERMS
    assert model.exponent == [-32] * TERMS


def test_silence_overflows_at_exponent_limit():
    model = DpdModel()
    result = model.run(
        silent(), silent(), regs(UPDATE_COUNT=8, INIT_FACTOR=(31 << 16) | 0x800, LAMBDA_ISQRT=0x3FFFF)
    )
    assert result.overflow
    assert result.status_bits == 1 << 10
    assert model.mant_real[0][0] == 32767


# coefficient conjugation

def test_conjugated_coefficient_for_single_term():
    fb = silent()
    tx = silent()
    for n in range(0, SAMPLES, 5):
        fb[n] = (100, 0)
        tx[n] = (0, 100)
    model = DpdModel()
    result = model.run(tx, fb, regs(UPDATE_COUNT=200, INIT_FACTOR=(12 << 16) | 0x800))
    assert result.discards == 0
    coefficients = [beat_value(beat) for beat in result.coefficient_sets[-1][1]]
    assert abs(coefficients[0] - 1j) < 0.01
    assert all(abs(value) < 0.01 for value in coefficients[1:])
    beat = result.coefficient_sets[-1][1][0]
    assert (beat >> 48) & 0x1F == 0


def test_beat_fields():
    beat = coefficient_beat((-(1 << 24), 1 << 23), 7, 2049)
    assert beat >> 53 == 1
    assert (beat >> 48) & 0x1F == 7
    assert beat_value(beat) == complex(-1.0, -0.5)


# alignment

def test_alignment_by_hand():
    tx = silent()
    fb = silent()
    tx[3] = (1000, 0)
    fb[23] = (0, 2000)
    fb[43] = (2000, 0)
    model = DpdModel()
    result = model.run(tx, fb, regs(DELAY_CFG=10, CORR_LEN=64, UPDATE_COUNT=0))
    assert result.delay == 20
    assert result.metrics[10] == 2_000_000
    assert result.metrics[30] == 2_000_000
    assert result.peak == 2_000_000 >> 13
    assert result.tx_power == 1_000_000 >> 12
    assert result.fb_power == 8_000_000 >> 12


def test_forced_delay_has_no_peak():
    tx = silent()
    fb = silent()
    tx[0] = (1000, 1000)
    fb[5] = (1000, 1000)
    result = DpdModel().run(tx, fb, regs(DELAY_CFG=(1 << 16) | 5, UPDATE_COUNT=0))
    assert result.delay == 5
    assert result.peak == 0
    assert result.metrics == []
    assert result.fb_power == 2_000_000 >> 12


# start checks

def test_start_checks():
    model = DpdModel()
    assert model.run(silent(), silent(), regs(CTRL=3, CORR_LEN=3)).status == "NO_FACTOR"
    assert model.run(silent(), silent(), regs(CORR_LEN=3)).status == "BAD_CONFIG"
    assert model.run(silent(), silent(), regs(CORR_LEN=0)).status == "BAD_CONFIG"
    assert model.run(silent(), silent(), regs(CORR_LEN=4034, DELAY_CFG=1 << 16)).status == "BAD_CONFIG"
    assert model.run(silent(), silent(), regs(DELAY_CFG=1000, CORR_LEN=3034)).status == "BAD_CONFIG"
    assert model.run(silent(), silent(), regs(DELAY_CFG=1000, CORR_LEN=3032, UPDATE_COUNT=0)).status == "OK"
    assert model.run(silent(), silent(), regs(DELAY_CFG=(1 << 16) | 64, CORR_LEN=4032, UPDATE_COUNT=0)).status == "OK"
    assert model.factor_valid
    assert model.set_counter == 2


def test_refused_start_changes_nothing():
    model = DpdModel()
    fb = silent()
    fb[4] = (1000, 0)
    first = model.run(silent(), fb, regs(UPDATE_COUNT=3))
    factor = [row[:] for row in model.mant_real]
    refused = model.run(silent(), fb, regs(CORR_LEN=5, CTRL=3))
    assert refused.status_code == STATUS_CODES["BAD_CONFIG"]
    assert refused.coefficient_sets == []
    assert refused.updates == first.updates
    assert model.mant_real == factor
    assert model.set_counter == 1


def test_update_count_clipped():
    result = DpdModel().run(silent(), silent(), regs(DELAY_CFG=(1 << 16) | 900, UPDATE_COUNT=4092))
    assert result.updates == 4092 - 900
    assert result.clipped
    assert result.status_bits == 1 << 9


def test_snapshot_points():
    result = DpdModel().run(silent(), silent(), regs(UPDATE_COUNT=10, SNAP_INTERVAL=4))
    assert [number for number, _ in result.coefficient_sets] == [0, 1, 2]
    result = DpdModel().run(silent(), silent(), regs(UPDATE_COUNT=8, SNAP_INTERVAL=4))
    assert result.sets == 2


# coefficient link held off (STATUS bit 11) and the block identifier

def test_block_id_is_release_1_2():
    model = DpdModel()
    assert BLOCK_ID == 0x5344_5032
    assert model.registers["ID"] == 0x5344_5032
    model.run(silent(), silent(), regs())
    assert model.registers["ID"] == 0x5344_5032


def test_link_held_sets_bit_11_with_the_other_flags():
    model = DpdModel()
    result = model.run(silent(), silent(), regs(DELAY_CFG=(1 << 16) | 900, UPDATE_COUNT=4092), link_held=True)
    assert result.link_held
    assert result.status_bits == (1 << 11) | (1 << 9)
    assert model.registers["STATUS"] == (1 << 11) | (1 << 9)
    result = model.run(silent(), silent(), regs(DELAY_CFG=(1 << 16) | 900, UPDATE_COUNT=4092))
    assert not result.link_held
    assert result.status_bits == 1 << 9


def test_next_run_clears_bit_11_and_a_refused_start_keeps_it():
    model = DpdModel()
    model.run(silent(), silent(), regs(UPDATE_COUNT=0), link_held=True)
    refused = model.run(silent(), silent(), regs(CORR_LEN=3))
    assert refused.status == "BAD_CONFIG"
    assert refused.status_bits == 1 << 11
    assert refused.link_held
    result = model.run(silent(), silent(), regs(UPDATE_COUNT=2, CTRL=3))
    assert result.status_bits == 0
    assert model.registers["STATUS"] == 0


def test_adapter_reset_clears_bit_11():
    model = DpdModel()
    model.run(silent(), silent(), regs(), link_held=True)
    assert model.registers["STATUS"] == 1 << 11
    model.reset()
    assert model.registers["STATUS"] == 0
    assert model.registers["ID"] == BLOCK_ID


def test_aborted_run_word_has_bit_11_clear():
    model = DpdModel()
    fb = silent()
    fb[4] = (1000, 0)
    first = model.run(silent(), fb, regs(DELAY_CFG=(1 << 16) | 900, UPDATE_COUNT=4092), link_held=True)
    aborted = model.abort(regs(CTRL=3))
    assert aborted.started
    assert aborted.status_bits == 1 << 8
    assert not aborted.link_held
    assert aborted.updates == first.updates
    assert model.registers["STATUS"] == 1 << 8
    assert model.set_counter == 1


def test_aborted_fresh_start_writes_the_factor():
    model = DpdModel()
    model.abort(regs(INIT_FACTOR=(3 << 16) | 0x400))
    assert model.factor_valid
    assert model.mant_real[5][5] == 0x400
    assert model.exponent == [3] * TERMS
    assert model.set_counter == 0
    assert model.run(silent(), silent(), regs(UPDATE_COUNT=0, CTRL=3)).status == "OK"


# against the floating-point RLS

def test_fixed_point_follows_float():
    tx, fb = gen_cases.capture(21, 12)
    config = gen_cases.registers(DELAY_CFG=(1 << 16) | 12, UPDATE_COUNT=600, LAMBDA_ISQRT=gen_cases.LAMBDA_0995)
    model = DpdModel()
    result = model.run(tx, fb, config, record=True)
    assert result.discards == 0
    assert not result.overflow

    terms = DpdModel.basis(fb, 12, config)
    scale = 1.0 / 32768.0
    reference = FloatRls(2048 * 2.0 ** (3 - 12), config["LAMBDA_ISQRT"] / float(1 << 17))
    float_errors = []
    desired = []
    for k in range(result.updates):
        u = [complex(r, i) * scale for r, i in DpdModel.regressor(terms, 4 + k)]
        d = complex(*tx[4 + k]) * scale
        desired.append(d)
        float_errors.append(reference.update(u, d))
    fixed_errors = np.array([complex(r, i) * scale for r, i in result.errors])
    float_errors = np.array(float_errors)
    desired = np.array(desired)

    tail = slice(300, None)
    power = np.sum(np.abs(desired[tail]) ** 2)
    fixed_nmse = 10 * np.log10(np.sum(np.abs(fixed_errors[tail]) ** 2) / power)
    float_nmse = 10 * np.log10(np.sum(np.abs(float_errors[tail]) ** 2) / power)
    assert float_nmse < -40
    assert abs(fixed_nmse - float_nmse) < 0.5

    fixed = np.array([beat_value(beat) for beat in result.coefficient_sets[-1][1]])
    floating = reference.coefficients()
    assert np.linalg.norm(fixed - floating) / np.linalg.norm(floating) < 0.03


def test_float_rls_is_weighted_least_squares():
    rng = np.random.default_rng(5)
    regressors = (rng.standard_normal((300, TERMS)) + 1j * rng.standard_normal((300, TERMS))) * 0.3
    target = rng.standard_normal(TERMS) + 1j * rng.standard_normal(TERMS)
    desired = np.array([np.vdot(target, u) for u in regressors]) + 0.01 * rng.standard_normal(300)
    reference = FloatRls(2.0, 1 / np.sqrt(0.98))
    for u, d in zip(regressors, desired):
        reference.update(u, d)
    solution = least_squares(regressors, desired, 0.98, 2.0)
    assert np.linalg.norm(reference.weights - solution) < 1e-9 * np.linalg.norm(solution)


# generated cases

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def case_runs(name):
    directory = os.path.join(CASES, name)
    runs = sorted(entry for entry in os.listdir(directory) if entry.startswith("run"))
    return [os.path.join(directory, run) for run in runs] or [directory]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_expectations_match_model(name):
    model = DpdModel()
    for directory in case_runs(name):
        for file in ("tx.hex", "fb.hex", "config.hex", "expect.hex"):
            with open(os.path.join(directory, file)) as handle:
                assert handle.readline().startswith(gen_cases.HEADER)
        tx = [unpack_sample(word) for word in read_hex(os.path.join(directory, "tx.hex"))]
        fb = [unpack_sample(word) for word in read_hex(os.path.join(directory, "fb.hex"))]
        config = dict(zip(REGISTER_ORDER, read_hex(os.path.join(directory, "config.hex"))))
        assert len(tx) == SAMPLES and len(fb) == SAMPLES and len(config) == len(REGISTER_ORDER)
        tx_dropped = fb_dropped = False
        gaps_path = os.path.join(directory, "gaps.hex")
        if os.path.exists(gaps_path):
            gaps = read_hex(gaps_path)
            assert len(gaps) == SAMPLES and gaps[0] == 0
            tx_dropped = any(word & 0xFFFF for word in gaps)
            fb_dropped = any(word >> 16 for word in gaps)
        result = model.run(tx, fb, config, tx_dropped=tx_dropped, fb_dropped=fb_dropped)
        assert read_hex(os.path.join(directory, "expect.hex")) == gen_cases.expect_words(result)


# lane attribution of the overflow and clamp flags

def case_inputs(directory):
    tx = [unpack_sample(word) for word in read_hex(os.path.join(directory, "tx.hex"))]
    fb = [unpack_sample(word) for word in read_hex(os.path.join(directory, "fb.hex"))]
    config = dict(zip(REGISTER_ORDER, read_hex(os.path.join(directory, "config.hex"))))
    return tx, fb, config


def test_lane_split_adds_up_on_both_lanes():
    model = DpdModel()
    directories = case_runs("saturation")
    model.run(*case_inputs(directories[0]))
    result, passes = gen_cases.lane_trace(*case_inputs(directories[1]), model=model)
    assert result.overflow and result.discards
    assert set().union(*(flags.overflow_lanes for flags in passes)) == {0, 1}
    assert set().union(*(flags.clamping_lanes() for flags in passes)) == {0, 1}


@pytest.mark.parametrize("lane", [1, 0])
def test_lane_overflow_case_overflows_in_one_lane(lane):
    tx, fb, config = case_inputs(case_runs("lane_overflow")[1 - lane])
    result, passes = gen_cases.lane_trace(tx, fb, config)
    assert result.overflow
    assert passes[-1].overflow_lanes == {lane}
    assert not any(flags.overflow_lanes for flags in passes[:-1])
    lost, _ = gen_cases.lane_trace(tx, fb, config, lost_lane=lane)
    assert not lost.overflow
    assert gen_cases.expect_words(lost) != gen_cases.expect_words(result)


@pytest.mark.parametrize("lane, discarded", [(1, [0, 1]), (0, [0])])
def test_lane_clamp_case_discards_on_one_lane(lane, discarded):
    tx, fb, config = case_inputs(case_runs("lane_clamp")[1 - lane])
    result, passes = gen_cases.lane_trace(tx, fb, config)
    assert result.discards == len(discarded)
    assert gen_cases.clamp_alone_updates(passes, result.updates, config["LAMBDA_ISQRT"], lane) == discarded
    lost, _ = gen_cases.lane_trace(tx, fb, config, lost_lane=lane)
    assert lost.discards == 0
    assert gen_cases.expect_words(lost) != gen_cases.expect_words(result)


# alignment at the ends of the search

@pytest.mark.parametrize("run, index", [(0, 63), (1, 0)])
def test_last_lag_case_peaks_at_an_end_of_the_search(run, index):
    tx, fb, config = case_inputs(case_runs("last_lag")[run])
    metrics, delay, _, _, _ = DpdModel.align(tx, fb, gen_cases.training_config(config))
    assert delay == (config["DELAY_CFG"] & 0x3FF) + index
    assert metrics[index] > max(metric for lag, metric in enumerate(metrics) if lag != index)
