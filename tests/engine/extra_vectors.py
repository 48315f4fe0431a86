"""Engine vectors for cases that the model's own set leaves out.

stretch: a full-level block followed by 30 all-zero blocks with P kept, at m = 6. With no input
an unexcited P grows by 1 + 2^-m every update, about 2^6 over a block at m = 6. The kept matrix
reaches twice delta in block 2, so every block from block 3 on starts from delta I and raises
P_RESTARTED, and the exponent stays far from the ends of its range.

forget: one block at each m from 7 to 11, keeping P in every other block.

grown: a full-level block, three all-zero blocks and two full-level blocks, all at m = 6 with P
kept. Block 2's matrix ends at twice delta or more, so block 3 restarts, and block 4 restarts
because block 3's matrix grew as much from delta I. Block 5 keeps P. A core that does not judge
the growth keeps the grown matrix in block 4, and its exponent, entries and weights saturate.

border: an all-zero stretch of 27 blocks from delta I, the first at m = 9 and without KEEP_P,
the others at m = 6 with P kept, then two full-level blocks at m = 6 that ask to keep P. Block 0
grows P by (1 + 2^-9)^256, about 1.65, so its next exponent equals delta's and block 1 keeps the
matrix. Blocks 2 to 27 restart, and block 28 keeps P again.

The files have the layout that tests/engine/run.sh writes for the model's cases.
"""

import pathlib
import sys

import numpy as np

from model.dpd_model import FLAG_NAMES, BitExactModel, pack_feedback, pack_word
from model.stimulus import make_case
from model.vectors import hex_lines


def zero_block(block):
    return (np.zeros_like(block.ref), np.zeros_like(block.fb), np.zeros_like(block.x_prev))


def stretch_blocks():
    first = make_case("full_m6_keep1", seed=3, blocks=1).blocks[0]
    return [(first.ref, first.fb, first.x_prev, 6, True)] + [zero_block(first) + (6, True)] * 30


def forget_blocks():
    case = make_case("full_m6_keep0", seed=5, blocks=5)
    return [(b.ref, b.fb, b.x_prev, 7 + n, n % 2 == 1) for n, b in enumerate(case.blocks)]


def grown_blocks():
    live = make_case("full_m6_keep1", seed=9, blocks=3).blocks
    stretch = [zero_block(live[0]) + (6, True)] * 3
    return ([(live[0].ref, live[0].fb, live[0].x_prev, 6, True)] + stretch
            + [(b.ref, b.fb, b.x_prev, 6, True) for b in live[1:]])


def border_blocks():
    live = make_case("full_m6_keep1", seed=7, blocks=2).blocks
    stretch = [zero_block(live[0]) + (9, False)] + [zero_block(live[0]) + (6, True)] * 26
    return stretch + [(b.ref, b.fb, b.x_prev, 6, True) for b in live]


CASES = {
    "stretch": stretch_blocks,
    "forget": forget_blocks,
    "grown": grown_blocks,
    "border": border_blocks,
}


def write(case, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    model = BitExactModel()
    ref_words, fb_words, prev_words, sep_words, weight_words, fields = [], [], [], [], [], []
    for ref, fb, x_prev, m, keep_p in CASES[case]():
        trace = []
        outputs = model.run_block(ref, fb, x_prev, m, keep_p, trace)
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
        fields.append(m | int(keep_p) << 4 | int(model.p_valid) << 5 | mask << 6)

    (folder / "ref.hex").write_text(hex_lines(ref_words, 64))
    (folder / "fb.hex").write_text(hex_lines(fb_words, 8))
    (folder / "x_prev.hex").write_text(hex_lines(prev_words, 64))
    (folder / "sep.hex").write_text(hex_lines(sep_words, 64))
    (folder / "weights.hex").write_text(hex_lines(weight_words, 256))
    (folder / "blocks.hex").write_text(hex_lines(fields, 8))


if __name__ == "__main__":
    write(sys.argv[1], sys.argv[2])
