"""Greenstone-CFR reference model."""

from .fixed import narrow, rne, sat, satu, saturates, to_signed
from .tables import COS, ELUT, H, SIN, interpolator_peak_error
