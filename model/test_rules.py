"""Block-level rules: latched settings, x(-1), P_VALID, the keep-P note and the Hermitian pass B."""

import copy
import json

import numpy as np

from model.accuracy import (
    as_complex,
    check_hermitian,
    check_saturation,
    check_separation,
    check_weight_error,
    relative_error_db,
    run_case,
    run_named_case,
)
from model.dpd_model import (
    DELTA_EXPONENT,
    BitExactModel,
    DoubleModel,
    separate_double,
    unpack_word,
)
from model.stimulus import make_case
from model.vectors import write_vectors


class UnsymmetricPassB(BitExactModel):
    """Pass B with K_i conj(PI_j) for every entry, which breaks the Hermitian rule."""

    def _gain_products(self, k_i, k_q, pi_i, pi_q):
        g_i = [ki * pi + kq * pq for ki, kq in zip(k_i, k_q) for pi, pq in zip(pi_i, pi_q)]
        g_q = [kq * pi - ki * pq for ki, kq in zip(k_i, k_q) for pi, pq in zip(pi_i, pi_q)]
        return g_i, g_q


class NoSpreadRule(BitExactModel):
    """Never notes the matrix as unfit, so KEEP_P always keeps a valid matrix."""

    def _update(self, *args):
        state = super()._update(*args)
        self.unfit = False
        return state

    def run_block(self, *args, **kwargs):
        outputs = super().run_block(*args, **kwargs)
        self.unfit = False
        return outputs


class OutputOffset(BitExactModel):
    """Separation three LSB off on chain 0."""

    def _separate(self, *args):
        outputs = super()._separate(*args)
        outputs[0] = (outputs[0][0] + 3, outputs[0][1])
        return outputs


def run(model, block, m=None, keep_p=None, x_prev=None):
    trace = []
    outputs = model.run_block(
        block.ref,
        block.fb,
        block.x_prev if x_prev is None else x_prev,
        block.m if m is None else m,
        block.keep_p if keep_p is None else keep_p,
        trace,
    )
    return outputs, trace


# Checks seen to fail

def test_hermitian_check_fails_on_unsymmetric_pass_b():
    result = run_named_case("full_m6_keep0", blocks=1, model_class=UnsymmetricPassB)
    assert result.hermitian > 0
    assert check_hermitian(result) is not None


def test_weight_and_saturation_checks_fail_on_a_diverging_model():
    result = run_named_case("silent_m6_keep1", blocks=2, model_class=NoSpreadRule)
    assert check_weight_error(result) is not None
    assert check_saturation(result) is not None


def test_figure_checks_fail_on_nan():
    result = run_named_case("full_m6_keep0", blocks=1)
    result.weight_error_db[0] = float("nan")
    result.separation_lsb[0] = float("nan")
    assert check_weight_error(result) is not None
    assert check_separation(result) is not None


def test_separation_check_fails_on_an_offset_output():
    result = run_named_case("full_m6_keep0", blocks=1, model_class=OutputOffset)
    assert check_separation(result) is not None


# Settings latched per block

def test_settings_apply_to_their_own_block():
    case = make_case("full_m6_keep0", blocks=4)
    model = BitExactModel()
    settings = [(6, False), (12, True), (8, False), (6, True)]
    kept = []
    for block, (m, keep_p) in zip(case.blocks, settings):
        _, trace = run(model, block, m, keep_p)
        assert {update["m"] for update in trace} == {m}
        kept.append(model.kept_p)
    assert kept == [False, True, False, True]
    assert not model.flags["P_RESTARTED"]


def test_block_result_depends_on_its_own_m_only():
    case = make_case("full_m6_keep0", blocks=2)
    model = BitExactModel()
    run(model, case.blocks[0])
    at_m12 = copy.deepcopy(model)
    again_m12 = copy.deepcopy(model)
    outputs_m6, _ = run(model, case.blocks[1], m=6)
    outputs_m12, _ = run(at_m12, case.blocks[1], m=12)
    assert outputs_m12 == run(again_m12, case.blocks[1], m=12)[0]
    assert outputs_m6 != outputs_m12


# x(-1) kept with its own bank

def test_sample_zero_uses_the_banks_own_x_prev():
    case = make_case("full_m6_keep0", blocks=3)
    for previous, block in zip(case.blocks, case.blocks[1:]):
        assert np.array_equal(block.x_prev, previous.ref[-1])

    # Block 2 is captured while block 0 is still in its bank, so the
    # last reference sample seen by block 0's bank is not block 2's x(-1).
    first, later = case.blocks[0], case.blocks[2]
    errors = {}
    for label, x_prev in (("own", later.x_prev), ("stale", first.ref[-1]), ("zero", np.zeros((8, 2), int))):
        model = BitExactModel()
        run(model, first)
        outputs, _ = run(model, later, x_prev=x_prev)
        expected = separate_double(model.weights(), later.ref, later.fb, later.x_prev)
        difference = np.abs(as_complex(outputs) - expected)
        errors[label] = (difference[0].max(), difference[1:].max())
    assert errors["own"][0] <= 2.0
    assert errors["stale"][0] > 100.0
    assert errors["zero"][0] > 100.0
    assert max(e[1] for e in errors.values()) <= 2.0


# P_VALID and P_RESTARTED

def test_keep_p_after_reset_starts_from_delta():
    case = make_case("full_m6_keep1", blocks=3)
    model = BitExactModel()
    assert not model.p_valid

    _, trace = run(model, case.blocks[0])
    assert not model.kept_p
    assert model.flags["P_RESTARTED"] and model.counts["P_RESTARTED"] == 1
    assert (trace[0]["E"], trace[0]["s"]) == (DELTA_EXPONENT, 0)
    assert "P_RESTARTED" in trace[0]["flags"]
    assert model.p_valid
    last = trace[-1]

    # The next block reads the previous final matrix, exponent and shift
    _, trace = run(model, case.blocks[1])
    assert model.kept_p
    assert model.counts["P_RESTARTED"] == 1
    assert (trace[0]["E"], trace[0]["s"]) == (last["E_prime"], last["s_next"])

    model.reset()
    assert not model.p_valid and not any(model.flags.values())
    assert not np.any(model.weights())
    _, trace = run(model, case.blocks[2])
    assert not model.kept_p and model.flags["P_RESTARTED"]
    assert (trace[0]["E"], trace[0]["s"]) == (DELTA_EXPONENT, 0)


# Spread rule with one silent chain

def test_silent_chain_keeps_other_chains_adapting():
    # The coupling changes at block 6, so frozen weights would show.
    for m in (6, 12):
        result = run_named_case(f"silent_m{m}_keep1", blocks=10, coupling_change=6)
        assert result.counts["P_RESTARTED"] >= 2
        assert max(result.true_error_db) <= -50.0, result.true_error_db
        assert not any(result.saturations().values())


def test_without_spread_rule_weights_stop_adapting():
    result = run_named_case("silent_m6_keep1", blocks=8, coupling_change=6, model_class=NoSpreadRule)
    assert min(result.true_error_db[6:]) > -20.0


# Grown matrix

def growth_blocks():
    """A full-level block and the all-zero blocks that take P from delta I to 1.988 delta.

    Without input P grows by (1 + 2^-m)^256 a block, 1.648 times at m = 9 and 1.065 times at
    m = 12, so the zero blocks end at 1.648, 1.754, 1.867 and 1.988 delta.
    """
    live = make_case("full_m6_keep1", blocks=1).blocks[0]
    zero = (np.zeros_like(live.ref), np.zeros_like(live.fb), np.zeros_like(live.x_prev))
    return live, [zero + (9, False)] + [zero + (12, True)] * 3


def test_grown_matrix_is_not_kept():
    # The fifth block starts from 1.988 delta and ends at 2.116 delta
    live, zeros = growth_blocks()
    blocks = zeros + [zeros[-1], (live.ref, live.fb, live.x_prev, 6, True)]
    bit = BitExactModel()
    double = DoubleModel()
    kept, double_kept, largest, double_largest = [], [], [], []
    for ref, fb, x_prev, m, keep_p in blocks:
        trace = []
        bit.run_block(ref, fb, x_prev, m, keep_p, trace)
        double.run_block(ref, fb, x_prev, m, keep_p)
        kept.append(bit.kept_p)
        double_kept.append(double.kept_p)
        largest.append(trace[-1]["nmax"] * 2.0 ** trace[-1]["E_prime"] / 256)
        double_largest.append(max(np.abs(double.p.real).max(), np.abs(double.p.imag).max()) / 256)

    # Kept just under 2 delta, restarted after it
    assert 1.98 < largest[3] < 2.0 < largest[4] < 2.2
    assert 1.98 < double_largest[3] < 2.0 < double_largest[4] < 2.2
    assert kept == [False, True, True, True, True, False]
    assert double_kept == kept
    assert (trace[0]["E"], trace[0]["s"]) == (DELTA_EXPONENT, 0)
    assert "P_RESTARTED" in trace[0]["flags"]
    assert bit.counts["P_RESTARTED"] == 1
    assert not any(bit.counts[name] for name in bit.counts if name != "P_RESTARTED")


def test_grown_note_follows_the_last_update():
    # P passes 2 delta in the zero lead-in of a block kept from 1.988 delta, and the
    # full-level samples after it bring P back down before the block ends.
    live, zeros = growth_blocks()
    bit = BitExactModel()
    double = DoubleModel()
    for ref, fb, x_prev, m, keep_p in zeros:
        bit.run_block(ref, fb, x_prev, m, keep_p)
        double.run_block(ref, fb, x_prev, m, keep_p)
    ref = live.ref.copy()
    fb = live.fb.copy()
    ref[:64] = 0
    fb[:64] = 0
    trace = []
    bit.run_block(ref, fb, np.zeros_like(live.x_prev), 12, True, trace)
    double.run_block(ref, fb, np.zeros_like(live.x_prev), 12, True)
    grown = [update["grown"] for update in trace]
    assert bit.kept_p and any(grown) and not grown[-1]

    bit.run_block(live.ref, live.fb, live.x_prev, 6, True)
    double.run_block(live.ref, live.fb, live.x_prev, 6, True)
    assert bit.kept_p and double.kept_p
    assert not any(bit.counts.values())


# Double-precision reference

def test_double_model_finds_coupling():
    case = make_case("full_m12_keep1", blocks=3)
    model = DoubleModel()
    for block in case.blocks:
        model.run_block(block.ref, block.fb, block.x_prev, block.m, block.keep_p)
    assert relative_error_db(model.w, case.coupling[-1]) < -50.0


def test_double_model_matches_case_runner():
    case = make_case("low_m6_keep0", blocks=2)
    result = run_case(case)
    assert max(result.weight_error_db) < -40.0


# Vector files

def test_vector_files(tmp_path):
    folder = write_vectors("full_m6_keep1", 3, 2, tmp_path / "full_m6_keep1")
    ref = (folder / "ref.hex").read_text().split()
    fb = (folder / "fb.hex").read_text().split()
    x_prev = (folder / "x_prev.hex").read_text().split()
    sep = (folder / "sep.hex").read_text().split()
    assert (len(ref), len(fb), len(x_prev), len(sep)) == (512, 512, 2, 512)
    assert all(len(line) == 64 for line in ref + x_prev + sep) and all(len(line) == 8 for line in fb)

    case = make_case("full_m6_keep1", seed=3, blocks=2)
    model = BitExactModel()
    expected = []
    for block in case.blocks:
        expected += run(model, block)[0]
    assert [unpack_word(int(line, 16)) for line in sep] == expected
    assert [unpack_word(int(line, 16)) for line in ref[:256]] == [[tuple(s) for s in row] for row in case.blocks[0].ref.tolist()]

    notes = json.loads((folder / "blocks.json").read_text())
    assert [b["kept_p"] for b in notes["blocks"]] == [0, 1]
    trace = json.loads((folder / "trace.json").read_text())
    assert len(trace) == 2 and len(trace[0]) == 256
