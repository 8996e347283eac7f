# --------------------------------------------------------------------
# test_model.py
# Directed and random checks of the reference model
# --------------------------------------------------------------------

import copy
import json
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_code
import schio_model as model

TABLES = model.CodeTables.load()


def single_symbol(metrics_by_slot):
    metrics = np.zeros((1, model.SLOTS), dtype=np.int64)
    for slot, metric in metrics_by_slot.items():
        metrics[0, slot] = metric
    return metrics


# --------------------------------------------------------------------
# Code tables
# --------------------------------------------------------------------

def test_tables_pass_checks():
    assert gen_code.table_errors(TABLES.data) == []


def test_four_cycle_rejected():
    base = copy.deepcopy(TABLES.data["base"])
    rows = gen_code.layer_columns_of(base)
    l1, l2, j, k = next((a, b, *sorted(set(rows[a]) & set(rows[b]))[:2])
                        for a in range(model.LAYERS) for b in range(a + 1, model.LAYERS)
                        if len(set(rows[a]) & set(rows[b])) >= 2)

    # choose s(l2, j) so that s(l1,j) - s(l1,k) + s(l2,k) - s(l2,j) = 0 mod 32
    base[l2][j] = (base[l1][j] - base[l1][k] + base[l2][k]) % model.CIRCULANT
    assert (l1, l2, j, k) in gen_code.four_cycles(base)
    assert any("4-cycle" in error for error in gen_code.structure_errors(base))


def test_four_cycle_command_fails():
    tables = copy.deepcopy(TABLES.data)
    base   = tables["base"]
    rows   = gen_code.layer_columns_of(base)
    l1, l2 = next((a, b) for a in range(model.LAYERS) for b in range(a + 1, model.LAYERS)
                  if len(set(rows[a]) & set(rows[b])) >= 2)
    j, k = sorted(set(rows[l1]) & set(rows[l2]))[:2]
    base[l2][j] = (base[l1][j] - base[l1][k] + base[l2][k]) % model.CIRCULANT
    position = tables["layer_order"].index(l2)
    tables["layer_shifts"][position] = [base[l2][c] for c in tables["layer_columns"][position]]

    with tempfile.TemporaryDirectory() as directory:
        path = pathlib.Path(directory) / "bad_tables.json"
        path.write_text(json.dumps(tables))
        result = subprocess.run([sys.executable, gen_code.__file__, "--check", str(path)],
                                capture_output=True, text=True)
    assert result.returncode == 1
    assert "4-cycle in the lifted graph" in result.stderr


def test_column_weights():
    base = TABLES.base
    weights = (base[:, :model.INFO_COLUMNS] >= 0).sum(axis=0)
    assert set(weights.tolist()) <= {3, 4}
    assert ((base >= 0).sum(axis=1) == model.WEIGHT).all()


# --------------------------------------------------------------------
# Encoder
# --------------------------------------------------------------------

def test_encoder_syndrome():
    rng = np.random.Generator(np.random.PCG64(1))
    for _ in range(4):
        info = rng.integers(0, 2, model.INFO_BITS)
        codeword = model.encode(TABLES.base, info)
        assert (codeword[:model.INFO_BITS] == info).all()
        assert not model.syndrome(TABLES.base, codeword).any()

        codeword[rng.integers(model.CODE_BITS)] ^= 1
        assert model.syndrome(TABLES.base, codeword).any()


# --------------------------------------------------------------------
# Demapper
# --------------------------------------------------------------------

def test_quantizer_rounding_and_saturation():
    # difference in 1/16 LLR: 8 is +0.5, -8 is -0.5, -24 is -1.5, 24 is +1.5
    assert model.quantize(8) == 1
    assert model.quantize(-8) == 0
    assert model.quantize(-24) == -1
    assert model.quantize(24) == 2
    assert model.quantize(7) == 0
    assert model.quantize(-9) == -1

    # 232 is +14.5, 248 is +15.5, -248 is -15.5, -264 is -16.5
    assert model.quantize(232) == 15
    assert model.quantize(248) == 15
    assert model.quantize(-248) == -15
    assert model.quantize(-264) == -15


def test_demapper_half_steps():
    table = (0,) * 8

    # slot 0 (every bit 0) at metric 1 and scale 0.5: t(0) = 8, t(1) = 0, +0.5 rounds to 1
    llr = model.demap(single_symbol({0: 1}), np.zeros((1, 4)), 0x08, table)
    assert llr.tolist() == [[1, 1, 1, 1]]

    # slot 15 (every bit 1) instead: t(0) = 0, t(1) = 8, -0.5 rounds to 0
    llr = model.demap(single_symbol({15: 1}), np.zeros((1, 4)), 0x08, table)
    assert llr.tolist() == [[0, 0, 0, 0]]

    # slot 15 alone at 15: t(1) = 3825, t(0) = 0, (-3825 + 8) >> 4 = -239, saturates to -15
    llr = model.demap(single_symbol({15: 15}), np.zeros((1, 4)), 0xFF, table)
    assert llr.tolist() == [[-15, -15, -15, -15]]


def test_demapper_scale_and_a_priori():
    # Scale 2.0 (0x20), table all zero, metric 3 in slot 5 (binary 0101), a priori
    # A = (+4, -2, 0, +1). In 1/16 LLR: c*m(5) = 32*3 = 96, A(0) adds 64 where bit 0 of
    # the slot is 0, A(1) adds -32 where bit 1 is 0, A(3) adds 16 where bit 3 is 0.
    #
    # bit 0 (A(0) left out):
    #   t(0), slots 0 2 4 6 8 10 12 14: -16 16 -16 16 -32 0 -32 0     max 16
    #   t(1), slots 1 3 5 7 9 11 13 15: -16 16 80 16 -32 0 -32 0      max 80
    #   (16 - 80 + 8) >> 4 = -56 >> 4 = -4
    # bit 1 (A(1) left out):
    #   t(0), slots 0 1 4 5 8 9 12 13: 80 16 80 112 64 0 64 0         max 112
    #   t(1), slots 2 3 6 7 10 11 14 15: 80 16 80 16 64 0 64 0        max 80
    #   (112 - 80 + 8) >> 4 = 40 >> 4 = 2
    # bit 2 (A(2) left out):
    #   t(0), slots 0 1 2 3 8 9 10 11: 48 -16 80 16 32 -32 64 0       max 80
    #   t(1), slots 4 5 6 7 12 13 14 15: 48 80 80 16 32 -32 64 0      max 80
    #   (80 - 80 + 8) >> 4 = 0
    # bit 3 (A(3) left out):
    #   t(0), slots 0 to 7: 32 -32 64 0 32 64 64 0                    max 64
    #   t(1), slots 8 to 15: 32 -32 64 0 32 -32 64 0                  max 64
    #   (64 - 64 + 8) >> 4 = 0
    #
    # A model that also scales the a priori values gets bit 1 wrong: t(0) = 160 at slot 0
    # and t(1) = 160 at slot 2, so LLR 0 instead of 2.
    llr = model.demap(single_symbol({5: 3}), np.array([[4, -2, 0, 1]]), 0x20, (0,) * 8)
    assert llr.tolist() == [[-4, 2, 0, 0]]


def test_demapper_correction_table():
    # Metric 2 in slot 0, scale 1.0, no a priori, default table 5 3 2 1 1 0 0 0.
    # For every bit, slot 0 is k0 of t(0) and its leaves are 32 0 0 0 0 0 0 0.
    #   level 1: max*(32, 0) = 32 + 2*T(4) = 34, max*(0, 0) = 0 + 2*T(0) = 10 (three times)
    #   level 2: max*(34, 10) = 34 + 2*T(3) = 36, max*(10, 10) = 10 + 10 = 20
    #   level 3: max*(36, 20) = 36 + 2*T(2) = 40
    # t(1) has eight zero leaves: 10, then 20, then 30.
    # (40 - 30 + 8) >> 4 = 1, where plain max-log would give (32 + 8) >> 4 = 2.
    llr = model.demap(single_symbol({0: 2}), np.zeros((1, 4)), 0x10, model.DEFAULT_TABLE)
    assert llr.tolist() == [[1, 1, 1, 1]]

    # Metric 1 in slots 0 and 8. For bit 0, t(0) has leaves 16 0 0 0 16 0 0 0.
    #   level 1: max*(16, 0) = 16 + 2*T(2) = 20 (twice), max*(0, 0) = 10 (twice)
    #   level 2: max*(20, 10) = 20 + 2*T(1) = 26 (twice)
    #   level 3: max*(26, 26) = 26 + 2*T(0) = 36
    # t(1) = 30 as above, and (36 - 30 + 8) >> 4 = 0. An unpaired chain over k0 to k7, a
    # correction not doubled, or an index in whole LLR steps each give 1 here.
    llr = model.demap(single_symbol({0: 1, 8: 1}), np.zeros((1, 4)), 0x10, model.DEFAULT_TABLE)
    assert llr[0, 0] == 0


def test_exchange_pass():
    # Symbol 0 has metric 10 in slot 2 (binary 0010) at scale 2.0, so c*m = 320, with the
    # table all zero. Every other symbol has zero metrics, so its new LLRs are 0.
    config  = model.Config(4, 2, 0x20, (0,) * 8)
    metrics = np.zeros((model.SYMBOLS, model.SLOTS), dtype=np.int64)
    metrics[0, 2] = 10
    metrics[2, 1] = 10
    column  = TABLES.symbol_column
    element = TABLES.symbol_element

    # Pass 0: A = 0. Bit 1 of slot 2 is 1 and the others 0, so 320 / 16 = 20 saturates to
    # 15 and the LLRs are 15 -15 15 15, written straight to the posteriors.
    posterior = np.zeros((model.COLUMNS, model.CIRCULANT), dtype=np.int64)
    llr = np.zeros((model.SYMBOLS, 4), dtype=np.int64)
    llr = model.exchange_pass(TABLES, metrics, posterior, llr, True, config)
    assert llr[0].tolist() == [15, -15, 15, 15]
    assert posterior[column[0], element[0]].tolist() == [15, -15, 15, 15]
    assert llr[2].tolist() == [-15, 15, 15, 15]
    assert not llr[1].any() and not llr[3:].any()

    # Later pass, symbol 0: P = 3 16 0 0 and L = 1 -4 0 0, so E = 2 20 0 0, A = 2 15 0 0.
    # In 1/16 LLR, a slot's input is 320 in slot 2, plus 32 where bit 0 is 0 and 240 where
    # bit 1 is 0, leaving out the bit being computed.
    #   bit 0: t(0) = max(240 at slot 0, 320 at slot 2) = 320, t(1) = 240 at slot 1
    #          (320 - 240 + 8) >> 4 = 5, P' = 2 + 5 = 7
    #   bit 1: t(0) = 32 at slot 0, t(1) = 352 at slot 2
    #          (32 - 352 + 8) >> 4 = -20, saturates to -15, P' = 20 - 15 = 5
    #   bit 2: t(0) = 352 at slot 2, t(1) = 272 at slot 4, LLR 5, P' = 5
    #   bit 3: t(0) = 352 at slot 2, t(1) = 272 at slot 8, LLR 5, P' = 5
    # An unsaturated A = 20 would make bit 0's t(1) 320 and its LLR 0.
    # Symbol 1: P = -31 25 0 0 and L = 15 -10 0 0, so E = -46 35 0 0. With zero metrics
    # both trees are equal, L' = 0, and P' = S31(E) = -31 31 0 0.
    # Symbol 2 has metric 10 in slot 1 (binary 0001): P = 31 0 0 0 and L = -15 0 0 0, so
    # E = 46 0 0 0 and A = 15 0 0 0. Inputs are 320 in slot 1 plus 240 where bit 0 is 0.
    #   bit 0: t(0) = 0, t(1) = 320, LLR -15, P' = S31(46 - 15) = 31
    #   bits 1 to 3: t(0) = 320 at slot 1, t(1) = 240, LLR 5, P' = 5
    # Saturating E to 31 before the addition would give 16 for bit 0.
    posterior[column[0], element[0]] = [3, 16, 0, 0]
    posterior[column[1], element[1]] = [-31, 25, 0, 0]
    llr[0] = [1, -4, 0, 0]
    llr[1] = [15, -10, 0, 0]
    posterior[column[2], element[2]] = [31, 0, 0, 0]
    llr[2] = [-15, 0, 0, 0]
    llr = model.exchange_pass(TABLES, metrics, posterior, llr, False, config)
    assert llr[0].tolist() == [5, -15, 5, 5]
    assert posterior[column[0], element[0]].tolist() == [7, 5, 5, 5]
    assert llr[1].tolist() == [0, 0, 0, 0]
    assert posterior[column[1], element[1]].tolist() == [-31, 31, 0, 0]
    assert llr[2].tolist() == [-15, 5, 5, 5]
    assert posterior[column[2], element[2]].tolist() == [31, 5, 5, 5]


# --------------------------------------------------------------------
# Decoder
# --------------------------------------------------------------------

def test_check_node_update():
    # Lane 0 of decoding position 0 reads element s(i) of column c(i). Give it
    #   P = 5 -3 7 2 9 -6 4 8 -10 3 12 6 31
    # First iteration, so q = P. Magnitudes: min1 = 2 at index 3, min2 = 3 (the first 3,
    # at i = 1). Three negative values, so the parity is 1.
    # Record: M1 = 2 - 1 = 1, M2 = 3 - 1 = 2.
    # Message magnitude is 2 at i = 3 and 1 elsewhere, sign = parity xor sign of q:
    #   C' = -1 1 -1 -2 -1 1 -1 -1 1 -1 -1 -1 -1
    #   P' = q + C' = 4 -2 6 0 8 -5 3 7 -9 2 11 5 30
    #
    # Lane 1 reads element s(i) + 1 and gets a tie for the minimum:
    #   P = 6 2 -9 2 4 31 -31 8 5 3 10 7 9
    # min1 = 2 at index 1 (the later equal value does not move it), min2 = 2, M1 = M2 = 1.
    # Two negative values, parity 0, so each message has the sign of its own q:
    #   C' = 1 1 -1 1 1 1 -1 1 1 1 1 1 1
    #   P' = 7 3 -10 3 5 31 -31 9 6 4 11 8 10 (32 and -32 saturate)
    columns = TABLES.layer_columns[0]
    shifts  = TABLES.layer_shifts[0]
    lane0   = [5, -3, 7, 2, 9, -6, 4, 8, -10, 3, 12, 6, 31]
    lane1   = [6, 2, -9, 2, 4, 31, -31, 8, 5, 3, 10, 7, 9]
    posterior = np.zeros((model.COLUMNS, model.CIRCULANT), dtype=np.int64)
    for column, shift, value0, value1 in zip(columns, shifts, lane0, lane1):
        posterior[column, shift] = value0
        posterior[column, (shift + 1) % model.CIRCULANT] = value1
    records = model.CheckRecords()
    model.decode_layer(TABLES, 0, posterior, records, True)

    written0 = [int(posterior[c, s]) for c, s in zip(columns, shifts)]
    written1 = [int(posterior[c, (s + 1) % model.CIRCULANT]) for c, s in zip(columns, shifts)]
    assert written0 == [4, -2, 6, 0, 8, -5, 3, 7, -9, 2, 11, 5, 30]
    assert written1 == [7, 3, -10, 3, 5, 31, -31, 9, 6, 4, 11, 8, 10]
    assert (records.min1[0, 0], records.min2[0, 0], records.index[0, 0]) == (1, 2, 3)
    assert (records.min1[0, 1], records.min2[0, 1], records.index[0, 1]) == (1, 1, 1)
    signs = [1, 0, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1, 1]
    assert records.signs[0, :, 0].tolist() == signs

    # record word: M1 in 2:0, M2 in 5:3, index in 9:6, signs from bit 10
    expected = 1 | 2 << 3 | 3 << 6 | sum(s << (10 + i) for i, s in enumerate(signs))
    assert records.word(0, 0) == expected

    # A second pass subtracts the old messages first, so lane 0's q equals its first P
    # again and the same update repeats.
    model.decode_layer(TABLES, 0, posterior, records, False)
    written0 = [int(posterior[c, s]) for c, s in zip(columns, shifts)]
    assert written0 == [4, -2, 6, 0, 8, -5, 3, 7, -9, 2, 11, 5, 30]


def test_decoder_corrects_noisy_frame():
    rng  = np.random.Generator(np.random.PCG64(7))
    info = rng.integers(0, 2, model.INFO_BITS)
    codeword = model.encode(TABLES.base, info)
    metrics  = model.ppm_channel(rng, model.codeword_to_slots(TABLES, codeword), 6.3, 1.0)

    first_pass = []

    def observer(kind, run, posterior, llr, records):
        if kind == "exchange" and run == 0:
            first_pass.append(int((model.hard_decision(posterior) != codeword).sum()))

    decoded, posterior = model.decode_frame(TABLES, metrics, model.Config(), observer)
    assert first_pass[0] > 50
    assert (decoded == info).all()
    assert (model.hard_decision(posterior) == codeword).all()


def test_output_packing():
    bits = np.zeros(model.INFO_BITS, dtype=np.int64)
    bits[65] = 1
    bits[3071] = 1
    beats = model.output_beats(bits)
    assert len(beats) == 48
    assert beats[1] == 0x2
    assert beats[47] == 1 << 63
    assert sum(1 for beat in beats if beat) == 2


def test_configuration_beat():
    # 4 | 2 << 4 | 16 << 8 = 0x1024, table 5 + 3*8 + 2*64 + 1*512 + 1*4096 = 0x129d
    assert model.Config().beat() == 0x129D1024
    assert model.Config.from_beat(0x129D1024) == model.Config()


# --------------------------------------------------------------------
# Schedule
# --------------------------------------------------------------------

def test_schedule_directed():
    # Layer A reads columns 0 to 12 at edges 0 to 12, so T = 12. Column 12 is written at
    # 22 and column 0 at 23. Layer B starts at edge 13.
    layer_a = list(range(13))

    # Column 0 first in B: read at 24 instead of 13, 11 stalls. B ends at 36, last write 58.
    run = model.decoder_run_schedule([layer_a, [0] + list(range(13, 25))], 1)
    assert run["iteration_stalls"] == [11]
    assert run["iteration_cycles"] == [37]
    assert run["run_edges"] == 59

    # Column 12 at read 9 of B would go out at 22, the write edge, so it waits one edge.
    run = model.decoder_run_schedule([layer_a, list(range(13, 22)) + [12] + [22, 23, 24]], 1)
    assert run["iteration_stalls"] == [1]

    # At read 10 it goes out at 23, the edge after the write, without a stall.
    run = model.decoder_run_schedule([layer_a, list(range(13, 23)) + [12] + [23, 24]], 1)
    assert run["iteration_stalls"] == [0]


def test_schedule_limits():
    schedule = model.frame_schedule(TABLES.layer_columns, model.Config())
    assert max(schedule["iteration_cycles"]) <= 615
    assert schedule["frame_cycles"] <= 7100
    assert schedule["frame_cycles"] == (4 * 526 + 4 * schedule["run_edges"] + 96)
    for iterations in range(1, 5):
        run = model.decoder_run_schedule(TABLES.layer_columns, iterations)
        assert max(run["iteration_cycles"]) <= 615


# --------------------------------------------------------------------
# Slot stream packets
# --------------------------------------------------------------------

LURE = model.Config(1, 1, 200, (7,) * 8)


def cut_frame_stream(reset):
    # Symbol beats 1,022 and 1,023 of a frame look like a configuration packet with a legal beat.
    stream = model.StreamParser()
    stream.accept(model.TYPE_FRAME << 56, False)
    for beat in range(1022):
        stream.accept(beat, False)
    reset(stream)
    return stream


def continue_frame(stream):
    stream.accept(model.TYPE_CONFIG << 56, False)
    stream.accept(LURE.beat(), True)
    stream.accept(model.TYPE_FRAME << 56, False)
    for beat in range(model.SYMBOLS):
        stream.accept(beat, beat == model.SYMBOLS - 1)


def test_stream_frame_and_config():
    stream = model.StreamParser()
    stream.accept(model.TYPE_CONFIG << 56, False)
    stream.accept(LURE.beat(), True)
    stream.accept(model.TYPE_FRAME << 56, False)
    for beat in range(model.SYMBOLS):
        stream.accept(beat, beat == model.SYMBOLS - 1)
    assert stream.config == LURE
    assert [config for _, config in stream.received] == [LURE]


def test_stream_core_reset_discards_rest_of_packet():
    stream = cut_frame_stream(model.StreamParser.core_reset)
    continue_frame(stream)
    assert stream.config == model.Config()
    assert [config for _, config in stream.received] == [model.Config()]


def test_stream_front_end_reset_sender_restarts():
    stream = model.StreamParser()
    stream.accept(model.TYPE_CONFIG << 56, False)
    stream.accept(model.Config(exchanges=2).beat(), True)
    stream.accept(model.TYPE_FRAME << 56, False)
    for beat in range(1022):
        stream.accept(beat, False)
    stream.front_end_reset()
    stream.accept(model.TYPE_FRAME << 56, False)
    for beat in range(model.SYMBOLS):
        stream.accept(beat, beat == model.SYMBOLS - 1)
    assert stream.config == model.Config(exchanges=2)
    assert [config for _, config in stream.received] == [model.Config(exchanges=2)]


def test_stream_front_end_reset_continued_packet_breaks_rule():
    # A sender that continues the cut packet breaks interface section 4.3, and its remainder is
    # taken as a configuration packet.
    stream = cut_frame_stream(model.StreamParser.front_end_reset)
    continue_frame(stream)
    assert stream.config == LURE
    assert [config for _, config in stream.received] == [LURE]


# --------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
