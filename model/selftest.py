#!/usr/bin/env python3
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac import Context, Decoder, Encoder, StreamError, unpack_state
from cases import CASES, flushed_length, small_quad_splits
from config import ENGINES, RowConfig, SLICE_B
from contexts import BASE, CONTEXTS, CONTEXT_COUNT, init_context, init_type
from generate import handoff_bins, write_case
from policy import Policy
from rows import Sequence, decode

CONTRACT_ORDER = [
    ("split_cu_flag", 0, 9), ("split_qt_flag", 9, 6), ("mtt_split_cu_vertical_flag", 15, 5),
    ("mtt_split_cu_binary_flag", 20, 4), ("non_inter_flag", 24, 2), ("cu_skip_flag", 26, 3),
    ("pred_mode_flag", 29, 2), ("general_merge_flag", 31, 1), ("regular_merge_flag", 32, 2),
    ("mmvd_merge_flag", 34, 1), ("mmvd_cand_flag", 35, 1), ("mmvd_distance_idx", 36, 1), ("ciip_flag", 37, 1),
    ("merge_subblock_flag", 38, 3), ("merge_subblock_idx", 41, 1), ("merge_idx", 42, 1),
    ("inter_pred_idc", 43, 6), ("inter_affine_flag", 49, 3), ("cu_affine_type_flag", 52, 1),
    ("sym_mvd_flag", 53, 1), ("ref_idx", 54, 2), ("mvp_flag", 56, 1), ("amvr_flag", 57, 2),
    ("amvr_precision_idx", 59, 3), ("bcw_idx", 62, 1), ("abs_mvd_greater0_flag", 63, 1),
    ("abs_mvd_greater1_flag", 64, 1), ("cu_coded_flag", 65, 1),
]

results = []


def check(name, function):
    try:
        detail = function()
        results.append((name, True, detail or ""))
    except Exception as error:
        results.append((name, False, "%s: %s" % (type(error).__name__, error)))


def context_table():
    assert len(CONTEXTS) == CONTEXT_COUNT == 66
    for name, base, count in CONTRACT_ORDER:
        assert BASE[name] == base, name
        for ctx_inc in range(count):
            assert CONTEXTS[base + ctx_inc][:2] == (name, ctx_inc)
    for name, ctx_inc, values, shift_idx in CONTEXTS:
        assert all(0 <= value <= 63 for value in values) and 0 <= shift_idx <= 13
    assert [init_type(slice_type, flag) for slice_type in (0, 1, 2) for flag in (0, 1)] == [2, 1, 1, 2, 0, 0]
    # initValue 35 is 4 x 8 + 3, slope 0: preCtxState 55 for every QP
    assert init_context(BASE["cu_affine_type_flag"], 1, 0) == (55 << 3, 55 << 7)
    # cu_skip_flag ctxInc 0, initType 0, initValue 0: slope -4, offset 1
    assert init_context(BASE["cu_skip_flag"], 0, 37) == (1 << 3, 1 << 7)
    assert init_context(BASE["cu_skip_flag"], 0, 0) == (33 << 3, 33 << 7)


def arithmetic_round_trip():
    for trial in range(200):
        randomness = random.Random(trial)
        contexts = [Context(randomness.randint(1, 127) << 3, randomness.randint(1, 127) << 7,
                            randomness.randint(2, 5), randomness.randint(6, 10)) for _ in range(4)]
        decoder_contexts = [context.copy() for context in contexts]
        script = [(randomness.choice("rrrb"), randomness.randrange(4), int(randomness.random() < 0.8))
                  for _ in range(randomness.randint(0, 600))]
        encoder = Encoder()
        expected = []
        for kind, index, bin_value in script:
            if kind == "r":
                encoder.regular(contexts[index], bin_value)
            else:
                encoder.bypass(bin_value)
            expected.append((encoder.range, encoder.position()))
        encoder.terminate(1)
        flushed = len(encoder.bits)
        bits = encoder.finish_row()
        assert len(bits) % 64 == 0 and bits[flushed - 1] == 1 and not any(bits[flushed:])
        decoder = Decoder(bits)
        for (kind, index, bin_value), state in zip(script, expected):
            decoded = decoder.regular(decoder_contexts[index]) if kind == "r" else decoder.bypass()
            assert decoded == bin_value and (decoder.range, decoder.position) == state
        assert decoder.terminate() == 1 and decoder.position == flushed
    return "200 random bin strings"


def config_round_trip():
    config = RowConfig(pic_width=8192, pic_height=2160, ctu_row=255, slice_qp=63, max_mtt_depth=6,
                       num_ref_idx_l0=15, num_ref_idx_l1=15, no_backward_pred=1)
    word = config.pack()
    assert word < (1 << 99)
    assert RowConfig.unpack(word) == config


def build_all():
    built = {}
    for name, (build, seed) in CASES.items():
        sequence = build(seed)
        decode(sequence.rows)
        built[name] = sequence
    return built


def all_cases_round_trip():
    lines = []
    for name, sequence in BUILT.items():
        bins = sum(sum(row.counts.values()) for row in sequence.rows)
        handoffs = sum(len(row.encoder_handoffs) for row in sequence.rows)
        lines.append("%s %d rows %d bins %d hand-offs" % (name, len(sequence.rows), bins, handoffs))
    return "; ".join(lines)


def corrupted_stream_fails():
    rows = BUILT["mixed"].rows
    randomness = random.Random(11)
    caught = []
    for attempt in range(8):
        row = randomness.choice(rows)
        flushed = max(index for index, bit in enumerate(row.bits) if bit) + 1
        position = randomness.randrange(9, flushed - 1)
        streams = {other.number: other.bits for other in rows}
        streams[row.number] = list(row.bits)
        streams[row.number][position] ^= 1
        try:
            decode(rows, streams)
        except (StreamError, AssertionError, KeyError, IndexError, ValueError) as error:
            caught.append("row %d bit %d: %s" % (row.number, position, error))
            continue
        raise AssertionError("flipping bit %d of row %d went unnoticed" % (position, row.number))
    return caught[0] + " (and %d more)" % (len(caught) - 1)


def wide_picture():
    sequence = Sequence()
    config = RowConfig(slice_type=SLICE_B, pic_width=8192, pic_height=64, ctu_log2_minus5=0, max_bt_log2=5,
                       max_tt_log2=5, min_qt_log2=3, max_mtt_depth=2)
    for row in range(2):
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(row, split_weight={32: 0.2, 16: 0.1}, south_max=4))
    decoded = decode(sequence.rows)
    assert decoded[0].records[-1]["x"] == 0 and len(sequence.rows[0].record_counts) >= 256
    return "8192 x 64, %d records" % sum(len(row.records) for row in sequence.rows)


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    assert lines[0].startswith("//"), path
    return [int(line, 16) for line in lines[1:]]


def case_files_read_back():
    with tempfile.TemporaryDirectory() as directory:
        for name, sequence in BUILT.items():
            rows = sequence.rows
            decoded = decode(rows)
            seed = CASES[name][1]
            write_case(os.path.join(directory, name), rows, decoded, seed)
            check_files(os.path.join(directory, name), rows)
            committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name)
            for file_name in sorted(os.listdir(os.path.join(directory, name))):
                fresh = open(os.path.join(directory, name, file_name)).read()
                stored = os.path.join(committed, file_name)
                if not os.path.exists(stored) or open(stored).read() != fresh:
                    raise AssertionError("tests/cases/%s/%s is missing or stale" % (name, file_name))
    return "%d cases decoded from their files" % len(BUILT)


def check_files(directory, rows):
    beats = read_hex(os.path.join(directory, "stream.hex"))
    counts = read_hex(os.path.join(directory, "counts.hex"))
    assert counts[0] == len(rows) and counts[1] == len(beats)

    # split the stream per engine, then into configuration packets and row words
    per_engine = {engine: [] for engine in range(ENGINES)}
    for beat in beats:
        per_engine[(beat >> 64) & 7].append(beat)
    row_streams = {}
    for engine, engine_beats in per_engine.items():
        index = 0
        engine_rows = [row for row in rows if row.engine == engine]
        for row in engine_rows:
            assert (engine_beats[index] >> 68) & 1 and (engine_beats[index + 1] >> 67) & 3 == 3
            config = RowConfig.unpack((engine_beats[index] & ((1 << 64) - 1)) |
                                      ((engine_beats[index + 1] & ((1 << 64) - 1)) << 64))
            assert config == row.config
            index += 2
            bits = []
            while index < len(engine_beats) and not (engine_beats[index] >> 68) & 1:
                word = engine_beats[index] & ((1 << 64) - 1)
                bits += [(word >> (63 - bit)) & 1 for bit in range(64)]
                index += 1
            row_streams[row.number] = bits
        assert index == len(engine_beats)

    decoded = decode(rows, row_streams)
    for engine in range(ENGINES):
        records = read_hex(os.path.join(directory, "records_%d.hex" % engine))
        link_out = read_hex(os.path.join(directory, "link_out_%d.hex" % engine))
        link_in = read_hex(os.path.join(directory, "link_in_%d.hex" % engine))
        bins = read_hex(os.path.join(directory, "handoff_bins_%d.hex" % engine))
        assert counts[2 + engine] == len(records) and counts[2 + ENGINES + engine] == len(link_out) == len(link_in) == len(bins)
        expected_records = []
        expected_states = []
        expected_bins = []
        for row, coder in zip(rows, decoded):
            if row.engine != engine:
                continue
            for record in coder.records:
                parts = record.beats()
                expected_records += [part | (int(index == len(parts) - 1) << 64) for index, part in enumerate(parts)]
            expected_states += [(before, after) for before, after, _ in coder.handoffs]
            expected_bins += handoff_bins(coder)
        assert records == expected_records
        assert bins == expected_bins
        assert [(unpack_state(out), unpack_state(back)) for out, back in zip(link_out, link_in)] == expected_states
        for out, back in zip(link_out, link_in):
            assert unpack_state(back)[2] >= unpack_state(out)[2]


def handoff_phase_coverage():
    rows = BUILT["handoff_phases"].rows
    phases = set()
    for row in rows:
        for before, after, _ in row.encoder_handoffs:
            phases.add(("out", before[2] % 8))
            phases.add(("in", after[2] % 8))
    assert len(phases) == 16
    return "%d hand-offs" % sum(len(row.encoder_handoffs) for row in rows)


def workload_shape():
    rows = BUILT["workload"].rows
    totals = [row.counts["regular"] + row.counts["bypass"] for row in rows]
    assert all(later > earlier for earlier, later in zip(totals, totals[1:])), totals
    assert not any(row.encoder_handoffs for row in rows) and len(rows) >= 8
    assert all(record["kind"] >= 2 for row in rows for record in row.records)
    assert all(record["log2_width"] == record["log2_height"] == 7 and record["skip"]
               for row in rows[:3] for record in row.records)
    kinds = {record["kind"] for row in rows for record in row.records}
    assert kinds >= {2, 3, 5, 6, 7, 8, 9, 10}, kinds
    assert any(record["log2_width"] == record["log2_height"] == 3 for row in rows for record in row.records)
    assert all(record["merge_idx"] == 1 for row in rows for record in row.records if record["kind"] == 2)
    assert all((x == 0) != (y == 0) for row in rows for record in row.records for x, y in record.get("mvds", []))
    return "bins per row %s" % totals


def case_content():
    mixed = [record for row in BUILT["mixed"].rows for record in row.records if record["kind"] >= 7]
    assert max(record.get("ref_idx_l0", 0) for record in mixed) >= 8
    assert max(record.get("ref_idx_l1", 0) for record in mixed) >= 4
    assert {3, 4} <= {record.get("bcw_idx", 0) for record in mixed}
    assert {0, 63} <= {row.config.slice_qp for row in BUILT["filters_init"].rows}
    bank = BUILT["bank_conflicts"].rows
    assert len(bank) == 8 and all(row.config.ctus_in_row() >= 16 for row in bank)
    ends = BUILT["row_ends"].rows
    for engine in range(ENGINES):
        gaps = {-flushed_length(row.bits) % 64 for row in ends if row.engine == engine and row.picture == 0}
        assert gaps >= set(range(17)), (engine, gaps)
        assert any(len(row.bits) > 64 * 64 for row in ends if row.engine == engine and row.picture == 1)
    return "long ref_idx and bcw_idx, QP 0 and 63, 16 CTUs per row of bank_conflicts, row ends 0 to 16 bits before a word"


def small_quad_coverage(rows):
    totals = [[0, 0, 0] for _ in range(ENGINES)]
    for row, coder in zip(rows, decode(rows)):
        if row.config.ctu_size != 128:
            continue
        assert all(depth == 4 for _, _, width, depth in coder.quad_splits if width == 8)
        totals[row.engine] = [total + count for total, count in zip(totals[row.engine], small_quad_splits(coder))]
    for engine, (splits, enclosed, flags) in enumerate(totals):
        assert splits >= 8 and enclosed >= 8 and flags >= 8, (engine, splits, enclosed, flags)
    columns = tuple("/".join(str(total[index]) for total in totals) for index in range(3))
    return ("contexts_all per engine: %s 8x8 quad splits, %s of them with 4x4 CUs left and above, "
            "%s split_qt_flag bins next to a 4x4 CU" % columns)


if __name__ == "__main__":
    check("context table", context_table)
    check("arithmetic coder round trip", arithmetic_round_trip)
    check("configuration packet", config_round_trip)
    BUILT = {}
    check("build every case", lambda: BUILT.update(build_all()))
    check("every case decodes back", all_cases_round_trip)
    check("corrupted stream is detected", corrupted_stream_fails)
    check("picture width 8192", wide_picture)
    check("case files read back and up to date", case_files_read_back)
    check("hand-off bit phases", handoff_phase_coverage)
    check("workload shape", workload_shape)
    check("case content", case_content)
    check("8x8 quad splits", lambda: small_quad_coverage(BUILT["contexts_all"].rows))
    failed = 0
    for name, passed, detail in results:
        failed += not passed
        print("%-4s %s%s" % ("ok" if passed else "FAIL", name, (": " + detail) if detail else ""))
    print("model: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)
