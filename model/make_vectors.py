# --------------------------------------------------------------------
# make_vectors.py
# Test vector sets for the top-level testbench
# --------------------------------------------------------------------

import argparse
import dataclasses
import multiprocessing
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
class ChannelPoint:
    frames:     int
    signal:     float
    background: float


@dataclass
class VectorSet:
    name:   str
    config: model.Config
    points: list
    hidden: tuple = ()


# Configuration bits that no frame can show under the short configuration. With one exchange,
# every table entry at 7 and a scale of 255/16, each max* adds exactly 14, and a slot difference
# of one saturates the LLR at any scale from 232/16 up. Only entries 0 (equal leaves) and 7 are
# indexed, and a change of at most 6 from a lowest entry bit never moves a rounded LLR.
SHORT_HIDDEN = (8, 9, 10, 11, 12, 16, *range(19, 37), 37)

# The second channel point of each set sits in the waterfall of its configuration, so that
# those frames end unconverged or converge only with the configured exchange and iteration
# counts, scale and table.
SETS = [
    VectorSet("default", model.Config(),
              [ChannelPoint(8, 6.3, 1.0), ChannelPoint(2, 5.8, 1.0)]),
    VectorSet("alt",     model.Config(2, 3, 0x18, (6, 4, 3, 2, 1, 1, 0, 0)),
              [ChannelPoint(4, 6.0, 1.0), ChannelPoint(2, 5.0, 1.0)]),
    VectorSet("short",   model.Config(1, 1, 0xFF, (7, 7, 7, 7, 7, 7, 7, 7)),
              [ChannelPoint(2, 10.0, 1.0), ChannelPoint(3, 5.0, 1.0)],
              SHORT_HIDDEN),
    VectorSet("deep",    model.Config(3, 4, 0x13, (6, 4, 3, 2, 2, 1, 1, 1)),
              [ChannelPoint(2, 6.0, 1.0), ChannelPoint(2, 5.4, 1.0)]),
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


def make_frame(tables, rng, vector_set, frame, point):
    info     = rng.integers(0, 2, model.INFO_BITS)
    codeword = model.encode(tables.base, info)
    slots    = model.codeword_to_slots(tables, codeword)
    if (vector_set.name, frame) == NOISE_FRAME:
        metrics = rng.integers(0, 16, (model.SYMBOLS, model.SLOTS))
    else:
        metrics = model.ppm_channel(rng, slots, point.signal, point.background)
    plant_stream_lookalikes(rng, vector_set.name, frame, metrics)

    converged = []

    def observer(kind, run, posterior, llr, records):
        if kind == "decoder" and not converged:
            if (model.hard_decision(posterior) == codeword).all():
                converged.append(run + 1)

    decoded, _ = model.decode_frame(tables, metrics, vector_set.config, observer)
    return {
        "metrics":   metrics,
        "info":      info,
        "decoded":   decoded,
        "errors":    int((decoded != info).sum()),
        "exchanges": converged[0] if converged else None,
    }


# The random stream is drawn point by point across the sets, first points first, so that a
# point added to a set leaves the frames of every earlier point as they were.
def make_sets(tables, rng):
    frames = {vector_set.name: [] for vector_set in SETS}
    rounds = max(len(vector_set.points) for vector_set in SETS)
    for index in range(rounds):
        for vector_set in SETS:
            if index >= len(vector_set.points):
                continue
            point = vector_set.points[index]
            for _ in range(point.frames):
                frame = len(frames[vector_set.name])
                frames[vector_set.name].append(make_frame(tables, rng, vector_set, frame, point))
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


# --------------------------------------------------------------------
# Configuration sensitivity
# --------------------------------------------------------------------


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_set(directory, name):
    config  = model.Config.from_beat(read_hex(directory / f"{name}.config.hex")[0] & (1 << 40) - 1)
    symbols = read_hex(directory / f"{name}.symbols.hex")
    decoded = read_hex(directory / f"{name}.decoded.hex")
    metrics = [model.beats_to_metrics(symbols[1 + f * model.SYMBOLS:1 + (f + 1) * model.SYMBOLS])
               for f in range(symbols[0])]
    outputs = [decoded[1 + f * model.OUTPUT_BEATS:1 + (f + 1) * model.OUTPUT_BEATS]
               for f in range(decoded[0])]
    return config, metrics, outputs


# Single-bit changes of the configuration beat that stay legal, the neighbouring exchange and
# iteration counts, and every other set's configuration
def wrong_configs(config, others):
    wrong = {}
    for bit in range(40):
        changed = model.Config.from_beat(config.beat() ^ (1 << bit))
        if changed.valid():
            wrong.setdefault(changed, []).append(f"bit {bit}")
    for step in (-1, 1):
        for field in ("exchanges", "iterations"):
            changed = dataclasses.replace(config, **{field: getattr(config, field) + step})
            if changed.valid():
                wrong.setdefault(changed, []).append(f"{field} {step:+d}")
    for name, other in others:
        if other != config:
            wrong.setdefault(other, []).append(f"set {name}")
    return wrong


def decoded_output(job):
    tables, metrics, config = job
    decoded, _ = model.decode_frame(tables, metrics, config)
    return model.output_beats(decoded)


def check_configs(tables, directory, processes):
    loaded = {vector_set.name: read_set(directory, vector_set.name) for vector_set in SETS}
    others = [(name, loaded[name][0]) for name in loaded]
    failures = 0
    with multiprocessing.Pool(processes) as pool:
        for vector_set in SETS:
            config, metrics, outputs = loaded[vector_set.name]
            wrong = wrong_configs(config, others)
            jobs  = [(tables, frame, changed) for changed in wrong for frame in metrics]
            seen  = pool.map(decoded_output, jobs)
            hidden_bits = {f"bit {bit}" for bit in vector_set.hidden}
            unseen = []
            for n, (changed, labels) in enumerate(wrong.items()):
                frames = seen[n * len(metrics):(n + 1) * len(metrics)]
                shown  = any(frame != expected for frame, expected in zip(frames, outputs))
                for label in labels:
                    if label in hidden_bits and shown:
                        print(f"{vector_set.name}: {label} is listed as hidden but changes the output")
                        failures += 1
                    elif label not in hidden_bits and not shown:
                        unseen.append(label)
            print(f"{vector_set.name}: {len(wrong)} wrong configurations, "
                  f"{len(vector_set.hidden)} bits hidden, unseen: {', '.join(unseen) or 'none'}")
            failures += len(unseen)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Schio-LDPC test vector sets")
    parser.add_argument("--output-dir", default=str(CASES_DIR))
    parser.add_argument("--tables", default=str(model.TABLES_PATH))
    parser.add_argument("--trace", metavar="DIR",
                        help="also dump memory contents of each set's first frame")
    parser.add_argument("--check-configs", metavar="DIR",
                        help="fail unless every wrong configuration changes the output of a set in DIR")
    parser.add_argument("--processes", type=int, default=8)
    args = parser.parse_args(argv)

    tables    = model.CodeTables.load(args.tables)
    if args.check_configs:
        failures = check_configs(tables, pathlib.Path(args.check_configs), args.processes)
        print(f"configuration check: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    rng       = np.random.Generator(np.random.PCG64(SEED))
    directory = pathlib.Path(args.output_dir)
    directory.mkdir(parents=True, exist_ok=True)

    frames = make_sets(tables, rng)
    for vector_set in SETS:
        set_frames = frames[vector_set.name]
        write_set(directory, vector_set, set_frames)
        errors    = [frame["errors"] for frame in set_frames]
        exchanges = ["-" if frame["exchanges"] is None else frame["exchanges"]
                     for frame in set_frames]
        print(f"{vector_set.name}: beat {vector_set.config.beat():016x}, {len(set_frames)} frames")
        print(f"  information bit errors {errors}")
        print(f"  exchanges to the transmitted codeword {exchanges}")
        if args.trace:
            write_trace(pathlib.Path(args.trace), tables, vector_set, set_frames[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
