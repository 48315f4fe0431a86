"""Seeded test inputs: reference streams of eight chains and the coupled feedback."""

from dataclasses import dataclass, field

import numpy as np

from model.dpd_model import CHAINS, SAMPLES, TAPS

FULL_PEAK_DBFS = -3.0
LOW_PEAK_DBFS = -30.0
STEP_DB = 12.0
NOISE_DBC = -50.0
SILENT_CHAIN = 5
ZERO_BLOCKS = (3, 4)
SCENARIOS = ("full", "low", "step", "zeros", "correlated", "silent", "longzeros", "stretch")
BLOCKS = 8
LONG_ZERO_BLOCKS = 32

# Blocks of each all-zero stretch, by m. All but the two shortest are long enough to grow an
# unexcited P 2^17-fold or more.
STRETCHES = {6: (1, 2, 3, 5), 8: (14,), 10: (56,), 12: (200,)}


@dataclass
class Block:
    ref: np.ndarray        # 256 x 8 x 2 integers
    fb: np.ndarray         # 256 x 2
    x_prev: np.ndarray     # 8 x 2
    m: int
    keep_p: bool


@dataclass
class Case:
    name: str
    scenario: str
    m: int
    keep_p: bool
    seed: int
    coupling: np.ndarray   # blocks x 16 complex weights
    blocks: list = field(default_factory=list)

    @property
    def level(self):
        return "low" if self.scenario == "low" else "full"


def case_name(scenario, m, keep_p):
    return f"{scenario}_m{m}_keep{int(keep_p)}"


def all_case_names():
    names = [case_name(s, m, k) for s in SCENARIOS[:-2] for m in (6, 12) for k in (False, True)]
    # Zero stretches with P kept
    names.append(case_name("longzeros", 6, True))
    for m, lengths in STRETCHES.items():
        names += [case_name(f"stretch{n}", m, True) for n in lengths]
    return names


def parse_case_name(name):
    """Scenario, m, keep-P bit and, for stretchN, the N blocks of the stretch."""
    scenario, m_text, keep_text = name.split("_")
    stretch = 0
    if scenario.startswith("stretch") and scenario[7:].isdigit():
        scenario, stretch = "stretch", int(scenario[7:])
    if scenario == "stretch" and stretch < 1:
        raise ValueError(f"unknown case {name!r}")
    if scenario not in SCENARIOS or not m_text.startswith("m") or keep_text not in ("keep0", "keep1"):
        raise ValueError(f"unknown case {name!r}")
    return scenario, int(m_text[1:]), keep_text == "keep1", stretch


def complex_gaussian(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2.0)


def quantize(values):
    """Q1.15 integers (RNE, clamped) as an array of I and Q parts."""
    parts = np.stack([values.real, values.imag], axis=-1) * 2.0**15
    return np.clip(np.round(parts), -(2**15), 2**15 - 1).astype(np.int64)


def peak(values):
    return max(np.abs(values.real).max(), np.abs(values.imag).max())


def chain_signals(rng, scenario, length):
    """Unscaled PA outputs of the eight chains, one row per sample."""
    if scenario != "correlated":
        return complex_gaussian(rng, (length, CHAINS))

    # Beamformed: delayed, scaled copies of one band-limited signal
    lowpass = np.hanning(9)
    common = np.convolve(complex_gaussian(rng, length + 16), lowpass / np.linalg.norm(lowpass), "same")
    delays = rng.integers(0, 4, CHAINS)
    gains = rng.uniform(0.5, 1.0, CHAINS) * np.exp(2j * np.pi * rng.random(CHAINS))
    x = np.empty((length, CHAINS), dtype=complex)
    for c in range(CHAINS):
        x[:, c] = gains[c] * common[8 - delays[c]:8 - delays[c] + length]
    return x + 0.1 * complex_gaussian(rng, (length, CHAINS))


def envelope(scenario, blocks):
    """Per-sample amplitude factor of the reference signals."""
    gain = np.ones(blocks * SAMPLES + 1)
    if scenario == "step":
        drop = 10.0 ** (-STEP_DB / 20.0)
        gain[2 * SAMPLES + SAMPLES // 2 + 1:5 * SAMPLES + SAMPLES // 2 + 1] = drop
    if scenario == "zeros":
        for b in ZERO_BLOCKS:
            gain[b * SAMPLES + 1:(b + 1) * SAMPLES + 1] = 0.0
    if scenario in ("longzeros", "stretch"):
        gain[SAMPLES + 1:(blocks - 2) * SAMPLES + 1] = 0.0
    return gain


def random_coupling(rng):
    return rng.uniform(0.1, 0.5, TAPS) * np.exp(2j * np.pi * rng.random(TAPS))


def couple(x, coupling):
    """Feedback of the chains x through per-sample coupling weights, y = sum of conj(w) u."""
    previous = np.vstack([np.zeros((1, CHAINS)), x[:-1]])
    return (np.conj(coupling[:, 0::2]) * x + np.conj(coupling[:, 1::2]) * previous).sum(axis=1)


def make_case(name, seed=1, blocks=None, coupling_change=None):
    """Inputs of a case: a continuous stream cut into blocks, sample 0 being block 0's x(-1).

    From block coupling_change on, the feedback uses a second set of coupling weights.
    The zero scenarios longzeros and stretchN leave the first and the last two blocks
    at full level, so stretchN has N + 3 blocks by default.
    """
    scenario, m, keep_p, stretch = parse_case_name(name)
    if blocks is None:
        blocks = {"longzeros": LONG_ZERO_BLOCKS, "stretch": stretch + 3}.get(scenario, BLOCKS)
    rng = np.random.default_rng([seed, SCENARIOS.index(scenario)])
    length = blocks * SAMPLES + 1
    coupling = np.tile(random_coupling(rng), (length, 1))
    second = random_coupling(rng)
    if coupling_change is not None:
        coupling[coupling_change * SAMPLES + 1:] = second

    # Reference signals at the scenario's level
    gain = envelope(scenario, blocks)
    x = chain_signals(rng, scenario, length) * gain[:, None]
    if scenario == "silent":
        x[:, SILENT_CHAIN] = 0.0
    clean = couple(x, coupling)
    level_db = LOW_PEAK_DBFS if scenario == "low" else FULL_PEAK_DBFS
    scale = 10.0 ** (level_db / 20.0) / max(peak(x), peak(clean))
    ref = quantize(x * scale)

    # Feedback from the quantized references, plus noise
    y = couple((ref[..., 0] + 1j * ref[..., 1]) / 2.0**15, coupling)
    noise_rms = np.sqrt(np.mean(np.abs(y[gain > 0]) ** 2)) * 10.0 ** (NOISE_DBC / 20.0)
    y = y + noise_rms * complex_gaussian(rng, length) * (gain > 0)
    fb = quantize(y)

    case = Case(name, scenario, m, keep_p, seed, coupling[SAMPLES::SAMPLES])
    for b in range(blocks):
        start = b * SAMPLES + 1
        window = slice(start, start + SAMPLES)
        case.blocks.append(Block(ref[window], fb[window], ref[start - 1], m, keep_p))
    return case
