"""Rounding, saturation, denominator, reciprocal and word layouts on edge values."""

import random
from fractions import Fraction

import pytest

from model.dpd_model import (
    BitExactModel,
    clamp16,
    denominator,
    msb,
    normalize_shift,
    pack_feedback,
    pack_matrix,
    pack_word,
    reciprocal,
    rne_list,
    rne_shift,
    saturate,
    unpack_feedback,
    unpack_matrix,
    unpack_word,
)


# Rounding

@pytest.mark.parametrize(
    "value, shift, expected",
    [
        (1, 1, 0),
        (3, 1, 2),
        (5, 1, 2),
        (7, 1, 4),
        (-1, 1, 0),
        (-3, 1, -2),
        (-5, 1, -2),
        (-6, 2, -2),
        (6, 2, 2),
        (10, 2, 2),
        (2047, 12, 0),
        (2048, 12, 0),
        (2049, 12, 1),
        (6144, 12, 2),
        (-6144, 12, -2),
        (3, 0, 3),
        (-3, -2, -12),
    ],
)
def test_rne_edges(value, shift, expected):
    assert rne_shift(value, shift) == expected


def test_rne_against_fractions():
    generator = random.Random(7)
    for _ in range(20000):
        shift = generator.randint(-3, 40)
        value = generator.randint(-(1 << 50), 1 << 50)
        if generator.random() < 0.3 and shift > 0:
            value = (value >> shift << shift) + (1 << (shift - 1))
        assert rne_shift(value, shift) == round(Fraction(value, 1) / Fraction(2) ** shift)


def test_rne_is_odd_and_list_matches():
    generator = random.Random(8)
    values = [generator.randint(-(1 << 40), 1 << 40) for _ in range(5000)]
    for shift in (1, 6, 12, 16, 29):
        assert rne_list(values, shift) == [rne_shift(v, shift) for v in values]
        assert rne_list([-v for v in values], shift) == [-rne_shift(v, shift) for v in values]


# Saturation

def test_saturation_is_symmetric():
    assert saturate(1 << 15, 16) == (1 << 15) - 1
    assert saturate(-(1 << 15), 16) == -((1 << 15) - 1)
    assert saturate(1 << 40, 20) == (1 << 19) - 1
    assert saturate(-(1 << 40), 32) == -((1 << 31) - 1)
    assert saturate(12345, 16) == 12345
    assert clamp16(-(1 << 20)) == -(1 << 15)
    assert clamp16(1 << 20) == (1 << 15) - 1


def test_normalize_shift():
    assert msb(1) == 0
    assert msb((1 << 39) - 1) == 38
    assert normalize_shift(0) == 0
    assert normalize_shift(1) == -14
    assert normalize_shift((1 << 15) - 1) == 0
    assert normalize_shift(1 << 39) == 25


# Denominator and reciprocal

def check_denominator(total, e_pi):
    dm, ed, clamped = denominator(total, e_pi)
    assert (1 << 15) <= dm < (1 << 16)
    assert not clamped
    exact = 1 + Fraction(total) * Fraction(2) ** (e_pi - 15)
    unit = Fraction(2) ** (ed - 15)
    # Truncated twice: once to the sum's unit, once to Dm's
    assert 0 <= exact - dm * unit < unit * Fraction(129, 128)
    return dm, ed


def test_denominator_edges():
    assert denominator(0, 5) == (1 << 15, 0, False)
    assert denominator(-1, 5) == (1 << 15, 0, True)
    assert denominator(-(1 << 40), -20) == (1 << 15, 0, True)

    # S far below the unit of 1
    assert check_denominator(1, -30) == (1 << 15, 0)

    # d exactly 2, where V reaches 2^24
    for e_pi in (-20, -7, 0, 15):
        assert check_denominator(1 << (15 - e_pi), e_pi) == (1 << 15, 1)

    # Just below 2
    assert check_denominator((1 << 22) - 1, -7) == ((1 << 16) - 1, 0)

    # Large d, where the 1 falls below the sum's unit (Ea > 23)
    assert check_denominator((1 << 31) - 1, 20) == ((1 << 16) - 1, 35)


def test_denominator_random():
    generator = random.Random(9)
    for _ in range(20000):
        check_denominator(generator.randint(1, 1 << 33), generator.randint(-40, 40))


def test_reciprocal_range_and_error():
    assert reciprocal(1 << 15) == 65535
    assert reciprocal((1 << 16) - 1) == 32768
    for dm in range(1 << 15, 1 << 16):
        r = reciprocal(dm)
        assert r * dm <= (1 << 31) - 1 < (r + 1) * dm


# Word layouts

def test_port_word_bits():
    samples = [(0, 0)] * 8
    samples[3] = (1, 0)
    assert pack_word(samples) == 1 << 96
    samples[3] = (0, 1)
    assert pack_word(samples) == 1 << 112
    samples[7] = (-1, 0)
    assert pack_word(samples) == (1 << 112) | (0xFFFF << 224)
    assert pack_feedback((-2, 3)) == 0x0003FFFE
    assert unpack_feedback(0x8000FFFF) == (-1, -32768)


def test_port_word_round_trip():
    generator = random.Random(10)
    for _ in range(200):
        samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(8)]
        assert unpack_word(pack_word(samples)) == samples


def test_matrix_word_layout():
    matrix_i = [e + 1 for e in range(256)]
    matrix_q = [-(e + 1) for e in range(256)]
    words = pack_matrix(matrix_i, matrix_q)
    assert len(words) == 64

    # Word 16g + j, lane l holds P[4g + l][j]
    word = words[16 * 2 + 5]
    lane = 3
    entry = (4 * 2 + lane) * 16 + 5
    assert (word >> (64 * lane)) & 0xFFFFFFFF == entry + 1
    assert (word >> (64 * lane + 32)) & 0xFFFFFFFF == (-(entry + 1)) & 0xFFFFFFFF
    assert unpack_matrix(words) == (matrix_i, matrix_q)


# First update by hand

def test_first_update_by_hand():
    # u has 0.5 on tap 0 alone and y = 0.25, from delta I at m = 6.
    # pi = 1.015625 * 256 * 0.5 = 130, d = 66, k = 1.9697, e = 0.25.
    ref = [[(16384, 0)] + [(0, 0)] * 7] + [[(0, 0)] * 8] * 255
    fb = [(8192, 0)] + [(0, 0)] * 255
    trace = []
    BitExactModel().run_block(ref, fb, [(0, 0)] * 8, 6, False, trace)
    first = trace[0]
    assert (first["E"], first["s"], first["E_prime"]) == (-21, 0, -21)
    assert first["sp"] == 17
    assert first["PI"][0] == [16640, 0] and first["PI"][1:] == [[0, 0]] * 15
    assert first["E_pi"] == -7
    assert first["S"] == 16384 * 16640
    assert (first["Dm"], first["Ed"]) == (33792, 6)
    assert first["R"] == 63550
    assert first["K"][0] == [16136, 0]
    assert first["E_k"] == -13
    assert (first["EPS"], first["E_e"]) == ([16384, 0], -16)
    assert first["t"] == 1
    assert first["W"][0] == [16136 * 8192, 0]
    assert first["N_i"][0] == (1 << 29) + (1 << 23) - 2 * 16136 * 16640
    assert first["N_i"][17] == (1 << 29) + (1 << 23)
    assert (first["nmax"], first["s_next"], first["E_next"]) == ((1 << 29) + (1 << 23), 0, -21)
    assert first["flags"] == [] and not first["spread"]
