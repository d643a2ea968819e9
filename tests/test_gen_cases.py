# Case generator refusals

import copy
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from cfr_model.registers import EventTrain  # noqa: E402


@pytest.fixture(scope="module")
def clear_datapath():
    print("building clear_datapath for four generators", flush=True)
    case, segments, _, _ = gen_cases.build("clear_datapath", 4)
    return case, segments


def saturation_chain(case):
    return next(group for group in case.groups if group.address == gen_cases.CNT_SAT)


def with_saturation_chain(case, chain):
    """Copy of a case with its chain on CNT_SAT replaced, or left out when chain is None."""
    changed = copy.copy(case)
    changed.groups = [group for group in case.groups if group.address != gen_cases.CNT_SAT]
    if chain is not None:
        changed.groups.append(chain)
    return changed


def test_committed_case_passes(clear_datapath):
    case, segments = clear_datapath
    chain = saturation_chain(case)
    assert chain.per_period == 3 and chain.period == 64
    gen_cases.check_clear_datapath(case, segments)


def test_refuses_two_saturated_samples_a_window(clear_datapath):
    case, segments = clear_datapath
    weak = with_saturation_chain(case, replace(saturation_chain(case), per_period=2))
    with pytest.raises(ValueError, match="counts 2 in every 64 cycles, fewer than 3 a window"):
        gen_cases.check_clear_datapath(weak, segments)


def test_refuses_one_saturated_sample_a_cycle(clear_datapath):
    case, segments = clear_datapath
    chain = saturation_chain(case)
    spread = EventTrain({cycle: 1 for cycle in chain.train.cycles})
    weak = with_saturation_chain(case, replace(chain, train=spread))
    with pytest.raises(ValueError, match="no cycle holds two saturated samples"):
        gen_cases.check_clear_datapath(weak, segments)


def test_refuses_case_without_saturation_chain(clear_datapath):
    case, segments = clear_datapath
    with pytest.raises(ValueError, match="no chain on 0x054"):
        gen_cases.check_clear_datapath(with_saturation_chain(case, None), segments)


# Sample 7 of each block is what gives eight generators their third saturated sample a window
def test_refuses_pool8_without_sample_7(monkeypatch):
    print("building clear_datapath for eight generators without sample 7", flush=True)
    monkeypatch.setattr(gen_cases, "SATURATING_SEVENTH", ((0, 0), (0, 0)))
    with pytest.raises(ValueError, match="counts 1 in every 64 cycles, fewer than 3 a window"):
        gen_cases.build("clear_datapath", 8)
