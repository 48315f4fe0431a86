"""Run a case through the bit-exact and double-precision models and measure the accuracy figures."""

from dataclasses import dataclass, field

import numpy as np

from model.dpd_model import FLAG_NAMES, BitExactModel, DoubleModel, hermitian_error, separate_double
from model.stimulus import SILENT_CHAIN, all_case_names, make_case

# Limits of the specification's Accuracy table
WEIGHT_ERROR_LIMIT_DB = {"full": -60.0, "low": -60.0}
SEPARATION_LIMIT_LSB = 2.0
SATURATION_FLAGS = ("MATRIX_SATURATED", "WEIGHT_SATURATED", "EXPONENT_SATURATED", "DENOMINATOR_CLAMPED")


def worst(values):
    """Largest value, or NaN where any value is NaN."""
    values = np.asarray(values, dtype=float)
    return float("nan") if np.isnan(values).any() else float(values.max())


@dataclass
class CaseResult:
    name: str
    scenario: str
    level: str
    blocks: int
    hermitian: int = 0
    counts: dict = field(default_factory=dict)
    weight_error_db: list = field(default_factory=list)
    true_error_db: list = field(default_factory=list)
    separation_lsb: list = field(default_factory=list)
    sample0_lsb: list = field(default_factory=list)
    kept: list = field(default_factory=list)

    @property
    def weight_limit_db(self):
        return WEIGHT_ERROR_LIMIT_DB[self.level]

    @property
    def worst_weight_error_db(self):
        return worst(self.weight_error_db)

    @property
    def worst_separation_lsb(self):
        return worst(self.separation_lsb)

    def saturations(self):
        return {name: self.counts[name] for name in SATURATION_FLAGS}


# Checks against the limits, each giving None or what failed

def check_hermitian(result):
    if result.hermitian:
        return f"Hermitian error {result.hermitian}"
    return None


def check_saturation(result):
    flagged = {flag: count for flag, count in result.saturations().items() if count}
    if flagged:
        return f"saturating updates {flagged}"
    return None


def check_weight_error(result):
    # Written so that a NaN fails
    if not result.worst_weight_error_db <= result.weight_limit_db:
        per_block = ", ".join(f"{e:.1f}" for e in result.weight_error_db)
        message = f"weight error per block (dB) {per_block}, limit {result.weight_limit_db:.0f}"
        if np.isnan(result.worst_weight_error_db):
            message += " (the double-precision weights overflowed)"
        return message
    return None


def check_separation(result):
    if not result.worst_separation_lsb <= SEPARATION_LIMIT_LSB:
        per_block = ", ".join(f"{e:.2f}" for e in result.separation_lsb)
        return f"separation error per block (LSB) {per_block}, limit {SEPARATION_LIMIT_LSB:.0f}"
    return None


def relative_error_db(value, reference):
    error = np.linalg.norm(value - reference)
    norm = np.linalg.norm(reference)
    if error == 0:
        return -np.inf
    if norm == 0:
        return np.inf
    return 20.0 * np.log10(error / norm)


def active_taps(case):
    taps = np.ones(16, dtype=bool)
    if case.scenario == "silent":
        taps[2 * SILENT_CHAIN:2 * SILENT_CHAIN + 2] = False
    return taps


def as_complex(outputs):
    array = np.asarray(outputs, dtype=float)
    return array[..., 0] + 1j * array[..., 1]


def run_case(case, model_class=BitExactModel):
    """Figures of a case, block by block."""
    bit = model_class()
    double = DoubleModel()
    result = CaseResult(case.name, case.scenario, case.level, len(case.blocks))
    taps = active_taps(case)

    def watch(update):
        result.hermitian = max(result.hermitian, hermitian_error(update["N_i"], update["N_q"]))

    for index, block in enumerate(case.blocks):
        outputs = bit.run_block(block.ref, block.fb, block.x_prev, block.m, block.keep_p, watch)
        double.run_block(block.ref, block.fb, block.x_prev, block.m, block.keep_p, kept_p=bit.kept_p)
        weights = bit.weights()
        result.kept.append(bit.kept_p)
        result.weight_error_db.append(relative_error_db(weights, double.w))
        result.true_error_db.append(relative_error_db(weights[taps], case.coupling[index][taps]))

        # Separation with the same weights
        difference = as_complex(outputs) - separate_double(weights, block.ref, block.fb, block.x_prev)
        lsb = np.maximum(np.abs(difference.real), np.abs(difference.imag))
        result.separation_lsb.append(float(lsb.max()))
        result.sample0_lsb.append(float(lsb[0].max()))

    result.counts = {name: bit.counts[name] for name in FLAG_NAMES}
    return result


def run_named_case(name, seed=1, blocks=None, model_class=BitExactModel, coupling_change=None):
    return run_case(make_case(name, seed, blocks, coupling_change), model_class)


# Case runs, run once for the tests and the summary table
RESULTS = {}


def case_result(name):
    if name not in RESULTS:
        RESULTS[name] = run_named_case(name)
    return RESULTS[name]


def case_order(name):
    names = all_case_names()
    return names.index(name) if name in names else len(names)
