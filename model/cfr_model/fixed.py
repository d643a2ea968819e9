"""Fixed-point narrowing shared by every unit of the model.

Each helper takes a Python int or an int64 numpy array and returns the same
kind. A narrowing in the RTL is always ``sat(rne(v, k), n)``.
"""

import numpy as np


def rne(value, shift):
    """Divide by 2**shift and round to nearest, ties to even."""
    if shift < 0:
        raise ValueError("shift must be non-negative")
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    mask = (1 << shift) - 1
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        quotient = value >> shift
        remainder = value & mask
        up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
        return quotient + up.astype(np.int64)
    value = int(value)
    quotient = value >> shift
    remainder = value & mask
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    """Clamp to the signed range of ``bits`` bits."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value.astype(np.int64), low, high)
    return min(max(int(value), low), high)


def satu(value, bits):
    """Clamp to the unsigned range of ``bits`` bits."""
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value.astype(np.int64), 0, high)
    return min(max(int(value), 0), high)


def narrow(value, shift, bits):
    """Round half to even by ``shift`` bits, then saturate to ``bits`` bits."""
    return sat(rne(value, shift), bits)


def saturates(value, shift, bits):
    """Tell whether ``narrow(value, shift, bits)`` clipped (array or bool)."""
    rounded = rne(value, shift)
    return sat(rounded, bits) != rounded


def to_signed(word, bits):
    """Read the low ``bits`` bits of ``word`` as two's complement."""
    if isinstance(word, np.ndarray):
        word = word.astype(np.int64) & ((1 << bits) - 1)
        return np.where(word >= (1 << (bits - 1)), word - (1 << bits), word)
    word = int(word) & ((1 << bits) - 1)
    return word - (1 << bits) if word >= (1 << (bits - 1)) else word
