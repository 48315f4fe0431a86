"""Accuracy table at the end of the model's test run."""

import math

from model import accuracy


def _db(value):
    return f"{value:7.1f}" if math.isfinite(value) else f"{value:>7}"


def pytest_terminal_summary(terminalreporter):
    if not accuracy.RESULTS:
        return
    write = terminalreporter.write_line
    terminalreporter.section("reference model accuracy")
    write("Weight error: bit-exact against double precision after each block, worst block, dB.")
    write("Against coupling: bit-exact weights of the active chains against the feedback's coupling, worst block, dB.")
    write("Separation error: worst output part, bit-exact against double precision with the same weights, LSB.")
    write("Saturations: updates that set MATRIX_SATURATED / WEIGHT_SATURATED / EXPONENT_SATURATED / DENOMINATOR_CLAMPED.")
    write("")
    header = (
        f"{'case':22} {'blocks':>6} {'herm':>5} {'M/W/E/D':>11} {'restart':>7} "
        f"{'w err':>7} {'limit':>6} {'coupl':>7} {'sep':>5} {'s0':>5} {'limit':>5}"
    )
    write(header)
    write("-" * len(header))
    for name in sorted(accuracy.RESULTS, key=accuracy.case_order):
        r = accuracy.RESULTS[name]
        counts = "/".join(str(n) for n in r.saturations().values())
        write(
            f"{name:22} {r.blocks:>6} {r.hermitian:>5} {counts:>11} {r.counts['P_RESTARTED']:>7} "
            f"{_db(r.worst_weight_error_db)} {r.weight_limit_db:>6.0f} {_db(accuracy.worst(r.true_error_db))} "
            f"{r.worst_separation_lsb:>5.2f} "
            f"{accuracy.worst(r.sample0_lsb):>5.2f} {accuracy.SEPARATION_LIMIT_LSB:>5.0f}"
        )
