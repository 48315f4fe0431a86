"""Accuracy of the bit-exact model over the test cases, against the specification's limits."""

import pytest

from model.accuracy import case_result, check_hermitian, check_saturation, check_separation, check_weight_error
from model.stimulus import all_case_names

CASES = all_case_names()


@pytest.mark.parametrize("name", CASES)
def test_hermitian_error(name):
    assert check_hermitian(case_result(name)) is None


@pytest.mark.parametrize("name", CASES)
def test_saturation_flags(name):
    failure = check_saturation(case_result(name))
    assert failure is None, failure


@pytest.mark.parametrize("name", CASES)
def test_weight_error(name):
    failure = check_weight_error(case_result(name))
    assert failure is None, failure


@pytest.mark.parametrize("name", CASES)
def test_separation_error(name):
    failure = check_separation(case_result(name))
    assert failure is None, failure
