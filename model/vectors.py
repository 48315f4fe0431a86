"""Write input and expected-output vectors of one case for the RTL testbench."""

import argparse
import json
import pathlib
import sys

from model.dpd_model import FLAG_NAMES, BitExactModel, pack_feedback, pack_matrix, pack_word
from model.stimulus import all_case_names, make_case

TRACE_KEYS_LEFT_OUT = ("N_i", "N_q")
FILE_NOTES = {
    "ref.hex": "ref_data, 256 lines per block in capture order",
    "fb.hex": "fb_data, 256 lines per block in capture order",
    "x_prev.hex": "the reference word before each window, one line per block",
    "sep.hex": "expected sep_data, 256 lines per block in output order",
    "matrix.hex": "with --matrix, the 64 matrix memory words written by every update",
    "trace.json": "per block, per update: the bit-exact intermediate values",
}


def hex_lines(words, digits):
    return "".join(f"{w:0{digits}x}\n" for w in words)


def twos(value, bits=32):
    return value & ((1 << bits) - 1)


def write_vectors(case_name, seed, blocks, folder, with_matrix=False):
    case = make_case(case_name, seed, blocks)
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    model = BitExactModel()
    ref_words, fb_words, prev_words, sep_words, matrix_words = [], [], [], [], []
    block_notes, traces = [], []

    for index, block in enumerate(case.blocks):
        trace = []
        outputs = model.run_block(block.ref, block.fb, block.x_prev, block.m, block.keep_p, trace)
        ref_words += [pack_word(row) for row in block.ref.tolist()]
        fb_words += [pack_feedback(s) for s in block.fb.tolist()]
        prev_words.append(pack_word(block.x_prev.tolist()))
        sep_words += [pack_word(row) for row in outputs]
        if with_matrix:
            for update in trace:
                matrix_words += pack_matrix(update["N_i"], update["N_q"])
        block_notes.append({
            "block": index,
            "m": block.m,
            "keep_p": int(block.keep_p),
            "kept_p": int(model.kept_p),
            "p_valid": int(model.p_valid),
            "flags": [name for name in FLAG_NAMES if model.flags[name]],
            "weight_i": [f"{twos(w):08x}" for w in model.weights_i],
            "weight_q": [f"{twos(w):08x}" for w in model.weights_q],
        })
        traces.append([{k: v for k, v in u.items() if k not in TRACE_KEYS_LEFT_OUT} for u in trace])

    # Files
    (folder / "ref.hex").write_text(hex_lines(ref_words, 64))
    (folder / "fb.hex").write_text(hex_lines(fb_words, 8))
    (folder / "x_prev.hex").write_text(hex_lines(prev_words, 64))
    (folder / "sep.hex").write_text(hex_lines(sep_words, 64))
    if with_matrix:
        (folder / "matrix.hex").write_text(hex_lines(matrix_words, 64))
    summary = {
        "case": case_name,
        "seed": seed,
        "generator": "model/vectors.py",
        "files": FILE_NOTES,
        "blocks": block_notes,
    }
    (folder / "blocks.json").write_text(json.dumps(summary, indent=1) + "\n")
    (folder / "trace.json").write_text(json.dumps(traces) + "\n")
    return folder


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python -m model.vectors",
        description="Write hex vectors and the bit-exact trace of one case.",
        epilog="cases: " + " ".join(all_case_names()),
    )
    parser.add_argument("--case", required=True, choices=all_case_names(), metavar="CASE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, help="default 8, 32 for longzeros, N + 3 for stretchN")
    parser.add_argument("--matrix", action="store_true", help="also write every stored matrix as memory words")
    parser.add_argument("--out", required=True, help="output folder, for example build/model/vectors")
    args = parser.parse_args(argv)
    if args.blocks is not None and args.blocks < 1:
        parser.error("--blocks must be at least 1")
    folder = write_vectors(args.case, args.seed, args.blocks, pathlib.Path(args.out) / args.case, args.matrix)
    print(f"wrote {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
