#!/usr/bin/env python3
# --------------------------------------------------------------------
# sustained_vectors.py
# Vector set of the grade's deepest setting
# --------------------------------------------------------------------

import argparse
import dataclasses
import multiprocessing
import pathlib
import sys

import numpy as np

MODEL_DIR = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import make_vectors as vectors  # noqa: E402
import schio_model as model     # noqa: E402

SEED  = 4744
DRAWS = 64

SET = vectors.VectorSet("iterations4_exchanges4", model.Config(exchanges=4, iterations=4),
                        [vectors.ChannelPoint(2, 5.8, 1.0)])


# Every other legal iteration count with the other fields unchanged
def other_counts(config):
    changed = [dataclasses.replace(config, iterations=count) for count in range(16)]
    return [other for other in changed if other.valid() and other != config]


# A frame is kept only when each other count changes its output, so that the set shows the
# count and its frames still move in the last iteration.
def draw_frames(tables, rng, pool):
    point  = SET.points[0]
    others = other_counts(SET.config)
    kept   = []
    for draw in range(DRAWS):
        frame = vectors.make_frame(tables, rng, SET, len(kept), point)
        seen  = pool.map(vectors.decoded_output, [(tables, frame["metrics"], other) for other in others])
        if model.output_beats(frame["decoded"]) not in seen:
            kept.append(frame)
        if len(kept) == point.frames:
            return kept, draw + 1
    raise SystemExit(f"sustained_vectors: {len(kept)} of {point.frames} frames kept in {DRAWS} draws")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the vector set of four iterations after each of four exchanges")
    parser.add_argument("--output-dir", default=str(vectors.CASES_DIR))
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args(argv)

    tables = model.CodeTables.load(model.TABLES_PATH)
    if not SET.config.valid():
        raise SystemExit(f"sustained_vectors: {SET.config} is not legal in the released model")
    rng = np.random.Generator(np.random.PCG64(SEED))
    with multiprocessing.Pool(args.processes) as pool:
        frames, draws = draw_frames(tables, rng, pool)

    # released file layout, then the model's frame interval as a second configuration line
    directory = pathlib.Path(args.output_dir)
    directory.mkdir(parents=True, exist_ok=True)
    vectors.write_set(directory, SET, frames)
    interval = model.frame_schedule(tables.layer_columns, SET.config)["frame_cycles"]
    with open(directory / f"{SET.name}.config.hex", "a") as handle:
        handle.write(vectors.hex_lines([interval]))

    print(f"{SET.name}: beat {SET.config.beat():016x}, {len(frames)} frames kept of {draws} drawn, "
          f"frame interval {interval}")
    print(f"  information bit errors {[frame['errors'] for frame in frames]}")
    print(f"  exchanges to the transmitted codeword "
          f"{['-' if frame['exchanges'] is None else frame['exchanges'] for frame in frames]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
