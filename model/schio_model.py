# --------------------------------------------------------------------
# schio_model.py
# Bit-exact and cycle-exact reference model of schio
# --------------------------------------------------------------------

import argparse
import json
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

MODEL_DIR   = pathlib.Path(__file__).resolve().parent
TABLES_PATH = MODEL_DIR / "code_tables.json"

# --------------------------------------------------------------------
# Code dimensions
# --------------------------------------------------------------------

LAYERS          = 32
WEIGHT          = 13
COLUMNS         = 128
INFO_COLUMNS    = 96
CIRCULANT       = 32
SYMBOLS         = 1024
SLOTS           = 16
BITS_PER_SYMBOL = 4
GROUP_SYMBOLS   = 8
CODE_BITS       = COLUMNS * CIRCULANT
INFO_BITS       = INFO_COLUMNS * CIRCULANT
OUTPUT_BEATS    = 48
BEAT_BITS       = 64

# --------------------------------------------------------------------
# Number ranges
# --------------------------------------------------------------------

LLR_LIMIT       = 15
POSTERIOR_LIMIT = 31
MESSAGE_LIMIT   = 7
DECODER_OFFSET  = 1

# --------------------------------------------------------------------
# Schedule constants
# --------------------------------------------------------------------

# Edges are counted from the first edge of a phase, and every phase starts at the edge after
# the previous phase's last memory access.
EXCHANGE_PASS_EDGES = 526   # first slot read at e0, last posterior write at e0 + 525
LAST_READ_WRITE     = 10    # last-read column of a layer written at T + 10
OTHER_WRITE_FIRST   = 11    # other twelve columns at T + 11 to T + 22, in read order
READOUT_READS       = 96    # one per edge with m_ready high

# --------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------

DEFAULT_TABLE = (5, 3, 2, 1, 1, 0, 0, 0)


@dataclass(frozen=True)
class Config:
    exchanges:  int = 4
    iterations: int = 2
    scale:      int = 16
    table:      tuple = DEFAULT_TABLE

    def valid(self):
        return (1 <= self.exchanges <= 4
                and 1 <= self.iterations <= 4
                and 1 <= self.scale <= 255
                and len(self.table) == 8
                and all(0 <= entry <= 7 for entry in self.table))

    def beat(self):
        value = self.exchanges | (self.iterations << 4) | (self.scale << 8)
        for i, entry in enumerate(self.table):
            value |= entry << (16 + 3 * i)
        return value

    @staticmethod
    def from_beat(value):
        table = tuple((value >> (16 + 3 * i)) & 7 for i in range(8))
        return Config(value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xFF, table)


# --------------------------------------------------------------------
# Code tables
# --------------------------------------------------------------------

class CodeTables:
    def __init__(self, data):
        self.data          = data
        self.base          = np.array(data["base"], dtype=np.int64)
        self.layer_order   = list(data["layer_order"])
        self.layer_columns = [list(row) for row in data["layer_columns"]]
        self.layer_shifts  = [list(row) for row in data["layer_shifts"]]
        self.group_column  = np.array(data["group_column"], dtype=np.int64)
        self.bit_element   = np.array(data["bit_element"], dtype=np.int64)

        # block column, element and codeword position of bit b of symbol s
        symbol = np.arange(SYMBOLS)[:, None]
        bit    = np.arange(BITS_PER_SYMBOL)[None, :]
        group  = symbol // GROUP_SYMBOLS + 0 * bit
        self.symbol_column   = self.group_column[group]
        self.symbol_element  = self.bit_element[BITS_PER_SYMBOL * (symbol % GROUP_SYMBOLS) + bit]
        self.symbol_position = self.symbol_column * CIRCULANT + self.symbol_element

    @staticmethod
    def load(path=TABLES_PATH):
        with open(path) as handle:
            return CodeTables(json.load(handle))


# --------------------------------------------------------------------
# Saturation and circulants
# --------------------------------------------------------------------

def saturate(value, limit):
    return np.clip(value, -limit, limit)


def rotate(vector, shift):
    # element r of the result is element (r + shift) mod 32 of the block column
    return np.roll(vector, -shift)


def syndrome(base, codeword):
    blocks = np.asarray(codeword, dtype=np.int64).reshape(COLUMNS, CIRCULANT)
    result = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
    for layer in range(LAYERS):
        for column in np.nonzero(base[layer] >= 0)[0]:
            result[layer] ^= rotate(blocks[column], base[layer, column])
    return result


# --------------------------------------------------------------------
# Encoder
# --------------------------------------------------------------------

def encode(base, info_bits):
    info   = np.asarray(info_bits, dtype=np.int64).reshape(INFO_COLUMNS, CIRCULANT)
    layer_sum = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
    for layer in range(LAYERS):
        for column in np.nonzero(base[layer, :INFO_COLUMNS] >= 0)[0]:
            layer_sum[layer] ^= rotate(info[column], base[layer, column])

    # The parity columns 97 to 127 cancel in the sum of all layers, and column 96 keeps
    # shift 0 because its two shift-1 entries cancel.
    parity = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
    parity[0] = np.bitwise_xor.reduce(layer_sum, axis=0)
    parity[1] = layer_sum[0] ^ rotate(parity[0], base[0, INFO_COLUMNS])
    for t in range(1, LAYERS - 1):
        parity[t + 1] = layer_sum[t] ^ parity[t]
        if base[t, INFO_COLUMNS] >= 0:
            parity[t + 1] ^= rotate(parity[0], base[t, INFO_COLUMNS])

    return np.concatenate([info.reshape(-1), parity.reshape(-1)])


# --------------------------------------------------------------------
# Modulation and channel
# --------------------------------------------------------------------

def codeword_to_slots(tables, codeword):
    bits = np.asarray(codeword, dtype=np.int64)[tables.symbol_position]
    return (bits << np.arange(BITS_PER_SYMBOL)[None, :]).sum(axis=1)


def ppm_channel(rng, slots, signal, background):
    counts = rng.poisson(background, size=(len(slots), SLOTS))
    counts[np.arange(len(slots)), slots] += rng.poisson(signal, size=len(slots))
    return np.minimum(counts, 15)


def symbol_beats(metrics):
    beats = []
    for row in np.asarray(metrics, dtype=np.int64):
        value = 0
        for slot, metric in enumerate(row):
            value |= int(metric) << (4 * slot)
        beats.append(value)
    return beats


def beats_to_metrics(beats):
    return np.array([[(beat >> (4 * slot)) & 0xF for slot in range(SLOTS)] for beat in beats],
                    dtype=np.int64)


# --------------------------------------------------------------------
# Demapper
# --------------------------------------------------------------------

def quantize(difference):
    # floor(d / 16 + 0.5) on a difference in 1/16 LLR, so halves round toward plus infinity
    return saturate((np.asarray(difference, dtype=np.int64) + 8) >> 4, LLR_LIMIT)


def max_star(u, v, table):
    correction = np.asarray(table, dtype=np.int64)[np.minimum(np.abs(u - v) >> 3, 7)]
    return np.maximum(u, v) + 2 * correction


def demap(metrics, a_priori, scale, table):
    metrics  = np.asarray(metrics, dtype=np.int64)
    a_priori = np.asarray(a_priori, dtype=np.int64)
    slot     = np.arange(SLOTS)
    slot_bit = (slot[None, :] >> np.arange(BITS_PER_SYMBOL)[:, None]) & 1
    scaled   = scale * metrics

    llr = np.zeros((metrics.shape[0], BITS_PER_SYMBOL), dtype=np.int64)
    for b in range(BITS_PER_SYMBOL):
        tree_input = scaled.copy()
        for j in range(BITS_PER_SYMBOL):
            if j != b:
                tree_input += 16 * a_priori[:, j:j + 1] * (slot_bit[j][None, :] == 0)

        tree = []
        for value in (0, 1):
            leaves = [tree_input[:, k] for k in slot if slot_bit[b][k] == value]
            level1 = [max_star(leaves[2 * i], leaves[2 * i + 1], table) for i in range(4)]
            level2 = [max_star(level1[0], level1[1], table), max_star(level1[2], level1[3], table)]
            tree.append(max_star(level2[0], level2[1], table))

        llr[:, b] = quantize(tree[0] - tree[1])
    return llr


# --------------------------------------------------------------------
# Exchange
# --------------------------------------------------------------------

def exchange_pass(tables, metrics, posterior, llr, first, config):
    columns  = tables.symbol_column
    elements = tables.symbol_element
    if first:
        new_llr = demap(metrics, np.zeros_like(columns), config.scale, config.table)
        posterior[columns, elements] = new_llr
        return new_llr

    extrinsic = posterior[columns, elements] - llr
    new_llr   = demap(metrics, saturate(extrinsic, LLR_LIMIT), config.scale, config.table)
    posterior[columns, elements] = saturate(extrinsic + new_llr, POSTERIOR_LIMIT)
    return new_llr


# --------------------------------------------------------------------
# Layered decoder
# --------------------------------------------------------------------

class CheckRecords:
    def __init__(self):
        self.min1  = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
        self.min2  = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
        self.index = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
        self.signs = np.zeros((LAYERS, WEIGHT, CIRCULANT), dtype=np.int64)

    def messages(self, position):
        read = np.arange(WEIGHT)[:, None]
        magnitude = np.where(read == self.index[position][None, :],
                             self.min2[position][None, :], self.min1[position][None, :])
        return np.where(self.signs[position] == 1, -magnitude, magnitude)

    def word(self, position, lane):
        return (int(self.min1[position, lane])
                | int(self.min2[position, lane]) << 3
                | int(self.index[position, lane]) << 6
                | sum(int(self.signs[position, i, lane]) << (10 + i) for i in range(WEIGHT)))


def decode_layer(tables, position, posterior, records, first_iteration):
    columns  = np.array(tables.layer_columns[position])
    shifts   = np.array(tables.layer_shifts[position])
    elements = (np.arange(CIRCULANT)[None, :] + shifts[:, None]) % CIRCULANT
    rows     = posterior[columns[:, None], elements]

    if first_iteration:
        old_message = np.zeros_like(rows)
    else:
        old_message = records.messages(position)
    q = saturate(rows - old_message, POSTERIOR_LIMIT)

    magnitude = np.abs(q)
    min1  = np.full(CIRCULANT, POSTERIOR_LIMIT, dtype=np.int64)
    min2  = np.full(CIRCULANT, POSTERIOR_LIMIT, dtype=np.int64)
    index = np.zeros(CIRCULANT, dtype=np.int64)
    for i in range(WEIGHT):
        below_min1 = magnitude[i] < min1
        below_min2 = ~below_min1 & (magnitude[i] < min2)
        min2  = np.where(below_min1, min1, np.where(below_min2, magnitude[i], min2))
        min1  = np.where(below_min1, magnitude[i], min1)
        index = np.where(below_min1, i, index)

    q_sign = (q < 0).astype(np.int64)
    parity = np.bitwise_xor.reduce(q_sign, axis=0)
    record_min1 = np.minimum(np.maximum(min1 - DECODER_OFFSET, 0), MESSAGE_LIMIT)
    record_min2 = np.minimum(np.maximum(min2 - DECODER_OFFSET, 0), MESSAGE_LIMIT)

    read = np.arange(WEIGHT)[:, None]
    new_magnitude = np.where(read == index[None, :], record_min2[None, :], record_min1[None, :])
    new_sign      = parity[None, :] ^ q_sign
    new_message   = np.where(new_sign == 1, -new_magnitude, new_magnitude)
    posterior[columns[:, None], elements] = saturate(q + new_message, POSTERIOR_LIMIT)

    records.min1[position]  = record_min1
    records.min2[position]  = record_min2
    records.index[position] = index
    records.signs[position] = new_sign


def decoder_run(tables, posterior, records, iterations, first_run):
    for iteration in range(iterations):
        for position in range(LAYERS):
            decode_layer(tables, position, posterior, records, first_run and iteration == 0)


# --------------------------------------------------------------------
# Frame decoding and output
# --------------------------------------------------------------------

def hard_decision(posterior):
    return (posterior.reshape(-1) < 0).astype(np.int64)


def decode_frame(tables, metrics, config, observer=None):
    posterior = np.zeros((COLUMNS, CIRCULANT), dtype=np.int64)
    llr       = np.zeros((SYMBOLS, BITS_PER_SYMBOL), dtype=np.int64)
    records   = CheckRecords()
    for run in range(config.exchanges):
        llr = exchange_pass(tables, metrics, posterior, llr, run == 0, config)
        if observer:
            observer("exchange", run, posterior, llr, records)
        decoder_run(tables, posterior, records, config.iterations, run == 0)
        if observer:
            observer("decoder", run, posterior, llr, records)
    return hard_decision(posterior)[:INFO_BITS], posterior


def output_beats(decoded_bits):
    bits  = np.asarray(decoded_bits, dtype=np.int64).reshape(OUTPUT_BEATS, BEAT_BITS)
    beats = []
    for row in bits:
        value = 0
        for i, bit in enumerate(row):
            value |= int(bit) << i
        beats.append(value)
    return beats


# --------------------------------------------------------------------
# Memory words
# --------------------------------------------------------------------

def posterior_word(posterior, column):
    word = 0
    for p in range(CIRCULANT):
        word |= (int(posterior[column, p]) & 0x3F) << (6 * p)
    return word


def llr_word(llr, w):
    word = 0
    for b in range(BITS_PER_SYMBOL):
        word |= (int(llr[2 * w, b]) & 0x1F) << (5 * b)
        word |= (int(llr[2 * w + 1, b]) & 0x1F) << (5 * b + 20)
    return word


def record_word(records, position):
    word = 0
    for lane in range(CIRCULANT):
        word |= records.word(position, lane) << (23 * lane)
    return word


# --------------------------------------------------------------------
# Cycle-exact schedule
# --------------------------------------------------------------------

def decoder_run_schedule(layer_columns, iterations, last_read_write=LAST_READ_WRITE):
    # The write delay is a parameter only so that the generator can judge orders against a
    # longer pipeline. The design uses LAST_READ_WRITE.
    other_write = last_read_write + OTHER_WRITE_FIRST - LAST_READ_WRITE
    pending = [-1] * COLUMNS
    edge    = 0
    last    = -1
    cycles  = []
    stalls  = []
    for iteration in range(iterations):
        iteration_start = edge
        iteration_stall = 0
        for columns in layer_columns:
            for column in columns:
                if pending[column] >= edge:
                    iteration_stall += pending[column] + 1 - edge
                    edge = pending[column] + 1
                edge += 1
            last = edge - 1
            pending[columns[-1]] = last + last_read_write
            for i in range(len(columns) - 1):
                pending[columns[i]] = last + other_write + i
        cycles.append(edge - iteration_start)
        stalls.append(iteration_stall)
    run_edges = last + other_write + len(layer_columns[-1]) - 2 + 1
    return {"iteration_cycles": cycles, "iteration_stalls": stalls, "run_edges": run_edges}


def frame_schedule(layer_columns, config):
    run = decoder_run_schedule(layer_columns, config.iterations)
    passes = config.exchanges * EXCHANGE_PASS_EDGES
    runs   = config.exchanges * run["run_edges"]
    return {
        "iteration_cycles": run["iteration_cycles"],
        "iteration_stalls": run["iteration_stalls"],
        "run_edges":        run["run_edges"],
        "exchange_edges":   passes,
        "decoder_edges":    runs,
        "readout_edges":    READOUT_READS,
        "frame_cycles":     passes + runs + READOUT_READS,
    }


# --------------------------------------------------------------------
# Slot stream packets
# --------------------------------------------------------------------

TYPE_FRAME  = 0x01
TYPE_CONFIG = 0x02


class StreamParser:
    # Every accepted beat is taken to reach the parser before a later reset, as it does while
    # the input FIFO drains. Beats held in a full FIFO at a front-end reset are lost in the
    # block but not here.
    def __init__(self):
        self.config     = Config()
        self.received   = []
        self.next_first = True
        self.state      = "seek"
        self.symbols    = []
        self.captured   = None

    def accept(self, data, last):
        first = self.next_first
        self.next_first = bool(last)
        if first:
            self.start(data, last)
        elif self.state == "frame":
            self.symbols.append(data)
            if last:
                if len(self.symbols) == SYMBOLS:
                    self.received.append((self.symbols, self.captured))
                self.state = "seek"
            elif len(self.symbols) == SYMBOLS:
                self.state = "skip"
        elif self.state == "config":
            candidate = Config.from_beat(data & ((1 << 40) - 1))
            if last and candidate.valid():
                self.config = candidate
            self.state = "seek" if last else "skip"
        elif self.state == "skip" and last:
            self.state = "seek"

    def start(self, data, last):
        packet_type = (data >> 56) & 0xFF
        self.symbols = []
        if last:
            self.state = "seek"
        elif packet_type == TYPE_FRAME:
            self.state    = "frame"
            self.captured = self.config
        elif packet_type == TYPE_CONFIG:
            self.state = "config"
        else:
            self.state = "skip"

    # The sender does not see a core reset, so the packet marking runs on.
    def core_reset(self):
        self.config   = Config()
        self.received = []
        self.state    = "seek"

    def front_end_reset(self):
        self.state      = "seek"
        self.next_first = True


# --------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------

def print_schedule(tables, config):
    schedule = frame_schedule(tables.layer_columns, config)
    for run in range(config.exchanges):
        for iteration, cycles in enumerate(schedule["iteration_cycles"]):
            stall = schedule["iteration_stalls"][iteration]
            print(f"run {run} iteration {iteration} cycles {cycles} stalls {stall}")
    print(f"exchange_edges {schedule['exchange_edges']}")
    print(f"decoder_edges {schedule['decoder_edges']}")
    print(f"readout_edges {schedule['readout_edges']}")
    print(f"frame_cycles {schedule['frame_cycles']}")
    return schedule


def main(argv=None):
    parser = argparse.ArgumentParser(description="Schio-LDPC reference model")
    parser.add_argument("--tables", default=str(TABLES_PATH))
    parser.add_argument("--config", default=None,
                        help="configuration beat in hex, default configuration otherwise")
    args = parser.parse_args(argv)

    tables = CodeTables.load(args.tables)
    config = Config.from_beat(int(args.config, 16)) if args.config else Config()
    if not config.valid():
        print(f"error: configuration beat {args.config} has a field out of range", file=sys.stderr)
        return 1
    print_schedule(tables, config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
