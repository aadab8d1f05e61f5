# ============================================================================
# test_spec_claims.py : acquisition and carrier claims of the specification
# ============================================================================

import pytest

from model import gen_cases, receiver, spec_checks


def test_128_symbol_preamble_in_all_but_one_alignment():
    outcome = spec_checks.alignment_outcomes(128, gen_cases.FULL_RATE)
    assert outcome.count("#") >= spec_checks.ALIGNMENTS - 1


@pytest.mark.parametrize("rate", [gen_cases.FULL_RATE, gen_cases.REAL_RATE])
def test_92_symbol_preamble_in_every_alignment(rate):
    outcome = spec_checks.alignment_outcomes(92, rate)
    assert outcome == "#" * spec_checks.ALIGNMENTS


def test_carrier_tracking_within_three_lsb():
    (offset, received, value), = spec_checks.carrier_outcomes([1200.0])
    ideal = offset * (1 << receiver.PHASE_BITS) / 499.2e6
    assert received and abs(value - ideal) <= 3


def test_tracking_limit():
    assert round(spec_checks.TRACKING_LIMIT_HZ) == 11167
