"""Double-precision reference rate of a group, for the accuracy check."""

import numpy as np


def reference_variance(noise, shift):
    """The variance that the rate unit refers to, in input LSB squared."""
    return float(max(noise, 4 ** shift))


def reference_diagonals(columns, noise, shift):
    """Squared diagonals r_kk^2 of the QR of [H; sqrt(sigma^2) I], in input LSB squared."""
    channel = np.array([[complex(real, imag) for real, imag in column] for column in columns]).T
    layers = channel.shape[1]
    variance = reference_variance(noise, shift)
    stacked = np.vstack([channel, np.sqrt(variance) * np.eye(layers)])
    r_matrix = np.linalg.qr(stacked, mode="r")
    return np.abs(np.diag(r_matrix)) ** 2


def reference_rate(columns, noise, shift):
    """sum of log2(r_kk^2 / sigma^2), in bits."""
    diagonals = reference_diagonals(columns, noise, shift)
    return float(np.sum(np.log2(diagonals / reference_variance(noise, shift))))
