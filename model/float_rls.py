import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

TERMS = 20


class FloatRls:
    def __init__(self, initial_factor, lambda_isqrt):
        self.factor = np.eye(TERMS, dtype=complex) * initial_factor
        self.weights = np.zeros(TERMS, dtype=complex)
        self.scale = lambda_isqrt

    def update(self, regressor, desired):
        """One update on u and d, returning the a-priori error."""
        u = np.asarray(regressor, dtype=complex)
        scale = self.scale
        factor = self.factor

        # projection and running sum
        a = scale * (factor.conj().T @ u)
        running = np.empty(TERMS + 1)
        running[TERMS] = 1.0
        running[:TERMS] = 1.0 + np.cumsum((np.abs(a) ** 2)[::-1])[::-1]
        root = np.sqrt(running)
        cosine = root[1:] / root[:TERMS]
        sine = a / root[:TERMS]

        # rotation of each column against the gain column
        gain = np.zeros(TERMS, dtype=complex)
        for column in range(TERMS - 1, -1, -1):
            rows = slice(column, TERMS)
            entry = factor[rows, column]
            old_gain = gain[rows].copy()
            gain[rows] = cosine[column] * old_gain + sine[column] * scale * entry
            factor[rows, column] = cosine[column] * scale * entry - np.conj(sine[column]) * old_gain

        # error and weights
        error = desired - np.vdot(self.weights, u)
        self.weights = self.weights + gain * np.conj(error) / root[0]
        return error

    def coefficients(self):
        return np.conj(self.weights)


def least_squares(regressors, desired, lambda_value=1.0, initial_factor=None):
    """Weights w minimizing the exponentially weighted sum of |d - w^H u|^2.

    With initial_factor given, the regularization of an RLS started from
    P = initial_factor I is included, so the result is the RLS solution.
    """
    u = np.asarray(regressors, dtype=complex)
    d = np.asarray(desired, dtype=complex)
    count = len(d)
    weight = lambda_value ** np.arange(count - 1, -1, -1)
    correlation = (u.T * weight) @ np.conj(u)
    cross = (u.T * weight) @ np.conj(d)
    if initial_factor is not None:
        correlation += np.eye(TERMS) * lambda_value ** count / abs(initial_factor) ** 2
    return np.linalg.solve(correlation, cross)
