import math
import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

SAMPLES = 4096
TERMS = 20
LAGS = 64
TAPS = 5
ORDERS = 4
SET_MODULUS = 2048

STATUS_CODES = {
    "OK": 0x00,
    "BUSY": 0x01,
    "BAD_FRAME": 0x02,
    "BAD_ADDRESS": 0x03,
    "NOT_READY": 0x04,
    "NO_FACTOR": 0x05,
    "BAD_CONFIG": 0x06,
    "BAD_OPCODE": 0x07,
}

# field mask and reset value of each training register
TRAINING_REGISTERS = {
    "DELAY_CFG": (0x1_03FF, 0),
    "CORR_LEN": (0x1FFF, 1024),
    "FB_GAIN": (0xFFFF, 0x4000),
    "ORDER_SHIFT": (0xFFFF, 0),
    "LAMBDA_ISQRT": (0x3_FFFF, 0x2_0000),
    "UPDATE_COUNT": (0x1FFF, 0),
    "SNAP_INTERVAL": (0x1FFF, 0),
    "INIT_FACTOR": (0x3F_FFFF, 0x0800),
    "CTRL": (0x3, 0),
}

REGISTER_ORDER = (
    "DELAY_CFG",
    "CORR_LEN",
    "FB_GAIN",
    "ORDER_SHIFT",
    "LAMBDA_ISQRT",
    "UPDATE_COUNT",
    "SNAP_INTERVAL",
    "INIT_FACTOR",
    "CTRL",
)

STATUS_TX_DROPPED = 1 << 6
STATUS_FB_DROPPED = 1 << 7
STATUS_ABORTED = 1 << 8
STATUS_CLIPPED = 1 << 9
STATUS_OVERFLOW = 1 << 10
STATUS_LINK_HELD = 1 << 11

# release 1.1 reads 0x5344_5031
BLOCK_ID = 0x5344_5032

ONE_C = 1 << 17
HALF_C = 1 << 16
S_ONE = 1 << 24
S_MAX = (1 << 32) - 1
TERM_LIMIT = 1 << 39

# stochastic rounding of the factor
DITHER_SEED = 0x5EED1234
DITHER_TAPS = 0x80200003
DITHER_MASK = (1 << 20) - 1
ENTRY_DITHER = [
    [((row * 2654435761 + column * 40503) >> 7) & DITHER_MASK for column in range(1, row + 1)]
    for row in range(1, TERMS + 1)
]

PROLOGUE_ROW = (ONE_C, ONE_C, 0, 0, 0, 0)
HALVING_ROW = (HALF_C, HALF_C, 0, 0, 0, 0)


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    real, imag = sample
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def training_config(regs):
    config = {}
    for name, (mask, reset) in TRAINING_REGISTERS.items():
        config[name] = regs.get(name, reset) & mask
    return config


def basis_terms(y, shifts):
    """Terms t1, t3, t5 and t7 of one aligned sample."""
    real, imag = y
    power = rnd(real * real + imag * imag, 15)
    values = [(real, imag)]
    for _ in range(ORDERS - 1):
        real = rnd(real * power, 15)
        imag = rnd(imag * power, 15)
        values.append((real, imag))
    return [(sat(r << h, 16), sat(i << h, 16)) for (r, i), h in zip(values, shifts)]


def coefficient_beat(weight, index, set_number):
    real = sat(rnd(weight[0], 4), 24) & 0xFF_FFFF
    imag = sat(rnd(-weight[1], 4), 24) & 0xFF_FFFF
    return ((set_number % SET_MODULUS) << 53) | (index << 48) | (imag << 24) | real


def beat_value(beat):
    """Complex coefficient carried by a beat, as a float."""
    real = to_signed(beat, 24) / float(1 << 20)
    imag = to_signed(beat >> 24, 24) / float(1 << 20)
    return complex(real, imag)


class RunResult:
    def __init__(self, status):
        self.status = status
        self.status_code = STATUS_CODES[status]
        self.started = False
        self.metrics = []
        self.delay = 0
        self.peak = 0
        self.tx_power = 0
        self.fb_power = 0
        self.updates = 0
        self.clipped = False
        self.discards = 0
        self.overflow = False
        self.sets = 0
        self.status_bits = 0
        self.link_held = False
        self.coefficient_sets = []
        self.exponent_changes = 0
        self.positive_shifts_pending = 0
        self.errors = []
        self.saturated = []


class DpdModel:
    def __init__(self):
        self.mant_real = [[0] * (row + 1) for row in range(TERMS)]
        self.mant_imag = [[0] * (row + 1) for row in range(TERMS)]
        self.weight_real = [0] * TERMS
        self.weight_imag = [0] * TERMS
        self.reset()

    def reset(self):
        """Adapter reset, which leaves the mantissas and weights in the banks."""
        self.exponent = [0] * TERMS
        self.pending = [0] * TERMS
        self.factor_valid = False
        self.dither_state = DITHER_SEED
        self.set_counter = 0
        self.registers = {
            "DELAY": 0,
            "PEAK": 0,
            "TX_POWER": 0,
            "FB_POWER": 0,
            "UPDATES": 0,
            "DISCARDS": 0,
            "SETS": 0,
            "STATUS": 0,
            "ID": BLOCK_ID,
        }

    # state set-up

    def fresh_factor(self, init_factor):
        mantissa = to_signed(init_factor, 16)
        exponent = to_signed(init_factor >> 16, 6)
        for row in range(TERMS):
            self.mant_real[row] = [0] * (row + 1)
            self.mant_imag[row] = [0] * (row + 1)
            self.mant_real[row][row] = mantissa
        self.exponent = [exponent] * TERMS
        self.pending = [0] * TERMS
        self.weight_real = [0] * TERMS
        self.weight_imag = [0] * TERMS
        self.factor_valid = True

    # one pass over the factor and the weights

    def step_dither(self):
        state = self.dither_state
        state = (state >> 1) ^ (DITHER_TAPS if state & 1 else 0)
        self.dither_state = state
        return state & DITHER_MASK

    def rotation_pass(self, table, eps, regressor, desired):
        """Rotate every entry with the column parameters in table.

        regressor is the next update's u (20 complex ints) or None when it
        is cleared, desired the next d. Returns the projection sums A(j),
        the clamp flags of the columns and the next update's error e.
        Every sum is exact, so the factor is walked row by row instead of
        in the lanes' column order.
        """
        proj_real = [0] * TERMS
        proj_imag = [0] * TERMS
        flagged = [False] * TERMS
        dither_base = self.step_dither()
        eps_real, eps_imag = eps
        overflow = False
        shifts = 0
        exponent = self.exponent
        pending = self.pending
        weight_real = self.weight_real
        weight_imag = self.weight_imag
        limit = TERM_LIMIT
        for row in range(TERMS):
            row_real = self.mant_real[row]
            row_imag = self.mant_imag[row]

            # pending shift on read
            k = pending[row]
            if k:
                if k > 0:
                    half = 1 << (k - 1)
                    row_real = [(v + half) >> k for v in row_real]
                    row_imag = [(v + half) >> k for v in row_imag]
                else:
                    row_real = [v << -k for v in row_real]
                    row_imag = [v << -k for v in row_imag]
                exponent[row] += k
                shifts += 1
            row_exponent = exponent[row]

            if regressor is None:
                u_real = u_imag = 0
            else:
                u_real, u_imag = regressor[row]
            project = u_real != 0 or u_imag != 0
            if row_exponent >= 3:
                left, right = row_exponent - 3, 0
            else:
                left, right = 0, 3 - row_exponent

            # rotation, columns from the row down to 1
            xr = xi = 0
            largest = 0
            for column in range(row, -1, -1):
                c, cl, sr, si, slr, sli = table[column]
                mr = row_real[column]
                mi = row_imag[column]
                nxr = (c * xr + ((slr * mr - sli * mi) << 5) + 65536) >> 17
                nxi = (c * xi + ((slr * mi + sli * mr) << 5) + 65536) >> 17
                dither = (dither_base + ENTRY_DITHER[row][column]) & DITHER_MASK
                nmr = (((cl * mr) << 3) - (sr * xr + si * xi) + dither) >> 20
                nmi = (((cl * mi) << 3) - (sr * xi - si * xr) + ((dither + 524288) & DITHER_MASK)) >> 20
                if nxr > 524287:
                    nxr = 524287
                elif nxr < -524288:
                    nxr = -524288
                if nxi > 524287:
                    nxi = 524287
                elif nxi < -524288:
                    nxi = -524288
                if nmr > 32767:
                    nmr = 32767
                    overflow = True
                elif nmr < -32768:
                    nmr = -32768
                    overflow = True
                if nmi > 32767:
                    nmi = 32767
                    overflow = True
                elif nmi < -32768:
                    nmi = -32768
                    overflow = True
                row_real[column] = nmr
                row_imag[column] = nmi
                xr = nxr
                xi = nxi
                magnitude = max(abs(nmr), abs(nmi))
                if magnitude > largest:
                    largest = magnitude

                # projection of the next update from the write stage
                if project:
                    tr = nmr * u_real + nmi * u_imag
                    ti = nmr * u_imag - nmi * u_real
                    if left:
                        tr <<= left
                        ti <<= left
                    elif right:
                        tr >>= right
                        ti >>= right
                    if tr >= limit:
                        tr = limit - 1
                        flagged[column] = True
                    elif tr < -limit:
                        tr = -limit
                        flagged[column] = True
                    if ti >= limit:
                        ti = limit - 1
                        flagged[column] = True
                    elif ti < -limit:
                        ti = -limit
                        flagged[column] = True
                    proj_real[column] += tr
                    proj_imag[column] += ti

            self.mant_real[row] = row_real
            self.mant_imag[row] = row_imag

            # next exponent from the largest written mantissa
            k = largest.bit_length() - 12 if largest else 0
            k = max(-32 - row_exponent, min(31 - row_exponent, k))
            pending[row] = k

            # weight update with the final gain accumulator
            if eps_real or eps_imag:
                zr = xr * eps_real - xi * eps_imag
                zi = xr * eps_imag + xi * eps_real
                if row_exponent >= 7:
                    dwr = zr << (row_exponent - 7)
                    dwi = zi << (row_exponent - 7)
                else:
                    dwr = rnd(zr, 7 - row_exponent)
                    dwi = rnd(zi, 7 - row_exponent)
                weight_real[row] = sat(weight_real[row] + dwr, 32)
                weight_imag[row] = sat(weight_imag[row] + dwi, 32)

        # error of the next update from the weight write stage
        yr = yi = 0
        if regressor is not None:
            for row in range(TERMS):
                u_real, u_imag = regressor[row]
                wr = weight_real[row]
                wi = weight_imag[row]
                yr += wr * u_real + wi * u_imag
                yi += wr * u_imag - wi * u_real
        error = (
            sat(rnd((desired[0] << 24) - yr, 24), 18),
            sat(rnd((desired[1] << 24) - yi, 24), 18),
        )
        return proj_real, proj_imag, flagged, error, overflow, shifts

    @staticmethod
    def parameters(proj_real, proj_imag, flagged, lambda_isqrt):
        """Parameter table, r1 and saturation flag of one update."""
        saturated = any(flagged)
        a_real = [0] * TERMS
        a_imag = [0] * TERMS
        for column in range(TERMS):
            for part, source in ((a_real, proj_real), (a_imag, proj_imag)):
                value = rnd(source[column] * lambda_isqrt, 29)
                clamped = sat(value, 18)
                if clamped != value:
                    saturated = True
                part[column] = clamped

        # running sum from column 20 down to 1
        running = [0] * (TERMS + 1)
        running[TERMS] = S_ONE
        for column in range(TERMS - 1, -1, -1):
            total = running[column + 1] + a_real[column] ** 2 + a_imag[column] ** 2
            if total > S_MAX:
                total = S_MAX
                saturated = True
            running[column] = total

        root = [math.isqrt(value) for value in running]
        inverse = [(1 << 29) // value for value in root]
        table = []
        for column in range(TERMS):
            c = min(ONE_C, rnd(root[column + 1] * inverse[column], 12))
            sr = sat(rnd(a_real[column] * inverse[column], 13), 18)
            si = sat(rnd(a_imag[column] * inverse[column], 13), 18)
            cl = rnd(c * lambda_isqrt, 17)
            slr = sat(rnd(sr * lambda_isqrt, 17), 18)
            sli = sat(rnd(si * lambda_isqrt, 17), 18)
            table.append((c, cl, sr, si, slr, sli))
        return table, inverse[0], saturated

    # capture side

    @staticmethod
    def check_config(config):
        length = config["CORR_LEN"]
        first_lag = config["DELAY_CFG"] & 0x3FF
        forced = (config["DELAY_CFG"] >> 16) & 1
        if length % 2 or length < 2 or length > 4032:
            return False
        if forced:
            return first_lag + length <= SAMPLES
        return first_lag + LAGS - 1 + length <= SAMPLES

    @staticmethod
    def align(tx, fb, config):
        length = config["CORR_LEN"]
        first_lag = config["DELAY_CFG"] & 0x3FF
        forced = (config["DELAY_CFG"] >> 16) & 1
        tx_array = np.asarray(tx, dtype=np.int64).reshape(SAMPLES, 2)
        fb_array = np.asarray(fb, dtype=np.int64).reshape(SAMPLES, 2)
        tr = tx_array[:length, 0]
        ti = tx_array[:length, 1]
        metrics = []
        if forced:
            delay = first_lag
            peak = 0
        else:
            for lag in range(first_lag, first_lag + LAGS):
                fr = fb_array[lag:lag + length, 0]
                fi = fb_array[lag:lag + length, 1]
                corr_real = int(np.dot(fr, tr) + np.dot(fi, ti))
                corr_imag = int(np.dot(fi, tr) - np.dot(fr, ti))
                metrics.append(abs(corr_real) + abs(corr_imag))
            best = max(range(LAGS), key=lambda index: (metrics[index], -index))
            delay = first_lag + best
            peak = (metrics[best] >> 13) & 0xFFFF_FFFF
        tx_energy = int(np.dot(tr, tr) + np.dot(ti, ti))
        fr = fb_array[delay:delay + length, 0]
        fi = fb_array[delay:delay + length, 1]
        fb_energy = int(np.dot(fr, fr) + np.dot(fi, fi))
        return metrics, delay, peak, (tx_energy >> 12) & 0xFFFF_FFFF, (fb_energy >> 12) & 0xFFFF_FFFF

    @staticmethod
    def basis(fb, delay, config):
        gain = config["FB_GAIN"]
        order_shift = config["ORDER_SHIFT"]
        shifts = [(order_shift >> (4 * order)) & 0xF for order in range(ORDERS)]
        terms = []
        for n in range(SAMPLES):
            if n + delay < SAMPLES:
                real, imag = fb[n + delay]
                y = (sat(rnd(real * gain, 14), 16), sat(rnd(imag * gain, 14), 16))
            else:
                y = (0, 0)
            terms.append(basis_terms(y, shifts))
        return terms

    @staticmethod
    def regressor(terms, n):
        entries = []
        for order in range(ORDERS):
            for tap in range(TAPS):
                entries.append(terms[n - tap][order] if n - tap >= 0 else (0, 0))
        return entries

    # one run

    def snapshot(self, result):
        number = self.set_counter
        beats = [
            coefficient_beat((self.weight_real[k], self.weight_imag[k]), k, number)
            for k in range(TERMS)
        ]
        result.coefficient_sets.append((number, beats))
        self.set_counter = (number + 1) % SET_MODULUS

    def start(self, regs):
        """Start checks in the order of the interface specification."""
        config = training_config(regs)
        if not config["CTRL"] & 1:
            return config, "OK"
        if config["CTRL"] & 2 and not self.factor_valid:
            return config, "NO_FACTOR"
        if not self.check_config(config):
            return config, "BAD_CONFIG"
        return config, "OK"

    def run(self, tx, fb, regs, tx_dropped=False, fb_dropped=False, link_held=False, record=False):
        """One run that ends normally.

        link_held tells the model that some beat of the run waited on
        coef_ready, which only the testbench knows.
        """
        config, status = self.start(regs)
        result = RunResult(status)
        if status != "OK" or not config["CTRL"] & 1:
            self.copy_registers(result)
            return result
        result.started = True
        if not config["CTRL"] & 2:
            self.fresh_factor(config["INIT_FACTOR"])

        tx = [(int(real), int(imag)) for real, imag in tx]
        fb = [(int(real), int(imag)) for real, imag in fb]
        result.metrics, delay, result.peak, result.tx_power, result.fb_power = self.align(tx, fb, config)
        result.delay = delay
        terms = self.basis(fb, delay, config)

        request = config["UPDATE_COUNT"]
        updates = min(request, SAMPLES - 4 - delay)
        result.updates = updates
        result.clipped = request > updates
        interval = config["SNAP_INTERVAL"]
        lambda_isqrt = config["LAMBDA_ISQRT"]

        self.dither_state = DITHER_SEED

        # prologue pass gives the projection and error of update 0
        regressor = self.regressor(terms, 4) if updates else None
        proj_real, proj_imag, flagged, error, overflow, shifts = self.rotation_pass(
            [PROLOGUE_ROW] * TERMS, (0, 0), regressor, tx[4]
        )
        result.overflow |= overflow
        result.exponent_changes += shifts

        for k in range(updates):
            n = 4 + k
            table, r1, saturated = self.parameters(proj_real, proj_imag, flagged, lambda_isqrt)
            if saturated:
                table = [HALVING_ROW] * TERMS
                eps = (0, 0)
                result.discards += 1
            else:
                eps = (
                    sat(rnd(error[0] * r1, 17), 18),
                    sat(rnd(-error[1] * r1, 17), 18),
                )
            if record:
                result.errors.append(error)
                result.saturated.append(saturated)

            if k + 1 < updates:
                regressor = self.regressor(terms, n + 1)
                desired = tx[n + 1]
            else:
                regressor = None
                desired = (0, 0)
            proj_real, proj_imag, flagged, error, overflow, shifts = self.rotation_pass(
                table, eps, regressor, desired
            )
            result.overflow |= overflow
            result.exponent_changes += shifts

            if (interval and (k + 1) % interval == 0) or k + 1 == updates:
                self.snapshot(result)

        if updates == 0:
            self.snapshot(result)

        result.sets = len(result.coefficient_sets)
        result.positive_shifts_pending = sum(1 for k in self.pending if k > 0)
        status_bits = 0
        if tx_dropped:
            status_bits |= STATUS_TX_DROPPED
        if fb_dropped:
            status_bits |= STATUS_FB_DROPPED
        if result.clipped:
            status_bits |= STATUS_CLIPPED
        if result.overflow:
            status_bits |= STATUS_OVERFLOW
        if link_held:
            status_bits |= STATUS_LINK_HELD
        result.status_bits = status_bits
        result.link_held = link_held
        self.registers.update({
            "DELAY": delay,
            "PEAK": result.peak,
            "TX_POWER": result.tx_power,
            "FB_POWER": result.fb_power,
            "UPDATES": updates,
            "DISCARDS": min(result.discards, 0xFFFF),
            "SETS": result.sets & 0xFFFF,
            "STATUS": status_bits,
        })
        return result

    def abort(self, regs):
        """A start whose capture is cut short by a sample reset.

        The fresh factor is written before the capture can end, so a fresh
        start still takes effect. The result registers keep their values.
        """
        config, status = self.start(regs)
        result = RunResult(status)
        if status == "OK" and config["CTRL"] & 1:
            result.started = True
            if not config["CTRL"] & 2:
                self.fresh_factor(config["INIT_FACTOR"])

            # the capture start cleared bit 11, and no beat is offered before the end
            self.registers["STATUS"] = STATUS_ABORTED
        self.copy_registers(result)
        return result

    def copy_registers(self, result):
        """A refused start leaves the result registers as they were."""
        registers = self.registers
        result.delay = registers["DELAY"]
        result.peak = registers["PEAK"]
        result.tx_power = registers["TX_POWER"]
        result.fb_power = registers["FB_POWER"]
        result.updates = registers["UPDATES"]
        result.discards = registers["DISCARDS"]
        result.sets = registers["SETS"]
        result.status_bits = registers["STATUS"]
        result.link_held = bool(registers["STATUS"] & STATUS_LINK_HELD)
        result.clipped = bool(registers["STATUS"] & STATUS_CLIPPED)
        result.overflow = bool(registers["STATUS"] & STATUS_OVERFLOW)
