# --------------------------------------------------------------------
# make_vectors.py
# Test vector sets for the top-level testbench
# --------------------------------------------------------------------

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

import schio_model as model

SEED      = 4711
CASES_DIR = model.MODEL_DIR.parent / "tests" / "cases"

# --------------------------------------------------------------------
# Sets
# --------------------------------------------------------------------


@dataclass
class VectorSet:
    name:       str
    config:     model.Config
    frames:     int
    signal:     float
    background: float


SETS = [
    VectorSet("default", model.Config(),                                          8, 6.3, 1.0),
    VectorSet("alt",     model.Config(2, 3, 0x18, (6, 4, 3, 2, 1, 1, 0, 0)),      4, 6.0, 1.0),
    VectorSet("short",   model.Config(1, 1, 0xFF, (7, 7, 7, 7, 7, 7, 7, 7)),      2, 10.0, 1.0),
]

# Beats inside default frames that look like packet headers and a legal configuration
# beat, placed where a misaligned parser would take them.
FAKE_HEADER_FRAME  = 2
FAKE_HEADER_SYMBOL = 300
FAKE_FRAME_FRAME   = 5
FAKE_FRAME_SYMBOL  = 700
FAKE_CONFIG        = model.Config(1, 1, 0x40, (7, 6, 5, 4, 3, 2, 1, 0))

# The second frame of the short set is noise with every metric drawn uniformly, so that
# every LLR and posterior saturates somewhere.
NOISE_FRAME = ("short", 1)

# --------------------------------------------------------------------
# Frame generation
# --------------------------------------------------------------------


def with_top_byte(rng, top):
    metrics = rng.integers(0, 16, model.SLOTS)
    metrics[15] = top >> 4
    metrics[14] = top & 0xF
    return metrics


def plant_stream_lookalikes(rng, name, frame, metrics):
    if name != "default":
        return
    if frame == FAKE_HEADER_FRAME:
        metrics[FAKE_HEADER_SYMBOL] = with_top_byte(rng, 0x02)
        beat = FAKE_CONFIG.beat() | (int(rng.integers(0, 1 << 24)) << 40)
        metrics[FAKE_HEADER_SYMBOL + 1] = model.beats_to_metrics([beat])[0]
    if frame == FAKE_FRAME_FRAME:
        metrics[FAKE_FRAME_SYMBOL] = with_top_byte(rng, 0x01)


def make_set(tables, rng, vector_set):
    frames = []
    for frame in range(vector_set.frames):
        info     = rng.integers(0, 2, model.INFO_BITS)
        codeword = model.encode(tables.base, info)
        slots    = model.codeword_to_slots(tables, codeword)
        if (vector_set.name, frame) == NOISE_FRAME:
            metrics = rng.integers(0, 16, (model.SYMBOLS, model.SLOTS))
        else:
            metrics = model.ppm_channel(rng, slots, vector_set.signal, vector_set.background)
        plant_stream_lookalikes(rng, vector_set.name, frame, metrics)

        converged = []

        def observer(kind, run, posterior, llr, records):
            if kind == "decoder" and not converged:
                if (model.hard_decision(posterior) == codeword).all():
                    converged.append(run + 1)

        decoded, _ = model.decode_frame(tables, metrics, vector_set.config, observer)
        frames.append({
            "metrics":   metrics,
            "info":      info,
            "decoded":   decoded,
            "errors":    int((decoded != info).sum()),
            "exchanges": converged[0] if converged else None,
        })
    return frames


# --------------------------------------------------------------------
# Files
# --------------------------------------------------------------------


def hex_lines(values):
    return "".join(f"{value:016x}\n" for value in values)


def write_set(directory, vector_set, frames):
    config  = hex_lines([vector_set.config.beat()])
    symbols = [len(frames)]
    decoded = [len(frames)]
    for frame in frames:
        symbols += model.symbol_beats(frame["metrics"])
        decoded += model.output_beats(frame["decoded"])
    (directory / f"{vector_set.name}.config.hex").write_text(config)
    (directory / f"{vector_set.name}.symbols.hex").write_text(hex_lines(symbols))
    (directory / f"{vector_set.name}.decoded.hex").write_text(hex_lines(decoded))


def write_trace(directory, tables, vector_set, frame):
    # Memory contents after every phase, in the macros' word layout, for RTL debugging.
    directory.mkdir(parents=True, exist_ok=True)

    def observer(kind, run, posterior, llr, records):
        stem = f"{vector_set.name}.{kind}{run}"
        words = [model.posterior_word(posterior, column) for column in range(model.COLUMNS)]
        (directory / f"{stem}.posterior.hex").write_text("".join(f"{w:048x}\n" for w in words))
        if kind == "exchange":
            words = [model.llr_word(llr, w) for w in range(model.SYMBOLS // 2)]
            (directory / f"{stem}.llr.hex").write_text("".join(f"{w:010x}\n" for w in words))
        else:
            words = [model.record_word(records, n) for n in range(model.LAYERS)]
            (directory / f"{stem}.records.hex").write_text("".join(f"{w:0192x}\n" for w in words))

    model.decode_frame(tables, frame["metrics"], vector_set.config, observer)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Schio-LDPC test vector sets")
    parser.add_argument("--output-dir", default=str(CASES_DIR))
    parser.add_argument("--tables", default=str(model.TABLES_PATH))
    parser.add_argument("--trace", metavar="DIR",
                        help="also dump memory contents of each set's first frame")
    args = parser.parse_args(argv)

    tables    = model.CodeTables.load(args.tables)
    rng       = np.random.Generator(np.random.PCG64(SEED))
    directory = pathlib.Path(args.output_dir)
    directory.mkdir(parents=True, exist_ok=True)

    for vector_set in SETS:
        frames = make_set(tables, rng, vector_set)
        write_set(directory, vector_set, frames)
        errors    = [frame["errors"] for frame in frames]
        exchanges = ["-" if frame["exchanges"] is None else frame["exchanges"] for frame in frames]
        print(f"{vector_set.name}: beat {vector_set.config.beat():016x}, {len(frames)} frames")
        print(f"  information bit errors {errors}")
        print(f"  exchanges to the transmitted codeword {exchanges}")
        if args.trace:
            write_trace(pathlib.Path(args.trace), tables, vector_set, frames[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
