"""Engine vectors for a full-level block followed by a long all-zero stretch with P kept.

With no input an unexcited P grows by 1 + 2^-m every update, so at m = 6 the matrix exponent
reaches the top of its range after about 26 blocks, and the mantissas then saturate. The files
have the layout that tests/engine/run.sh writes for the model's own cases.
"""

import pathlib
import sys

import numpy as np

from model.dpd_model import FLAG_NAMES, BitExactModel, pack_feedback, pack_word
from model.stimulus import make_case
from model.vectors import hex_lines

ZERO_BLOCKS = 30
M = 6


def main(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    first = make_case(f"full_m{M}_keep1", seed=3, blocks=1).blocks[0]
    zero = np.zeros_like(first.ref)
    blocks = [(first.ref, first.fb, first.x_prev)]
    blocks += [(zero, np.zeros_like(first.fb), np.zeros_like(first.x_prev))] * ZERO_BLOCKS

    model = BitExactModel()
    ref_words, fb_words, prev_words, sep_words, weight_words, fields = [], [], [], [], [], []
    for ref, fb, x_prev in blocks:
        trace = []
        outputs = model.run_block(ref, fb, x_prev, M, True, trace)
        ref_words += [pack_word(row) for row in ref.tolist()]
        fb_words += [pack_feedback(s) for s in fb.tolist()]
        prev_words.append(pack_word(x_prev.tolist()))
        sep_words += [pack_word(row) for row in outputs]
        for update in trace:
            word = 0
            for j, (wi, wq) in enumerate(update["W"]):
                word |= (wi & 0xFFFFFFFF) << (64 * j) | (wq & 0xFFFFFFFF) << (64 * j + 32)
            weight_words.append(word)
        mask = sum(1 << n for n, name in enumerate(FLAG_NAMES) if model.flags[name])
        fields.append(M | 1 << 4 | int(model.p_valid) << 5 | mask << 6)

    (folder / "ref.hex").write_text(hex_lines(ref_words, 64))
    (folder / "fb.hex").write_text(hex_lines(fb_words, 8))
    (folder / "x_prev.hex").write_text(hex_lines(prev_words, 64))
    (folder / "sep.hex").write_text(hex_lines(sep_words, 64))
    (folder / "weights.hex").write_text(hex_lines(weight_words, 256))
    (folder / "blocks.hex").write_text(hex_lines(fields, 8))
    print(f"flags after the last block: {[n for n in FLAG_NAMES if model.flags[n]]}")


if __name__ == "__main__":
    main(sys.argv[1])
