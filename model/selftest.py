#!/usr/bin/env python3
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac import Context, Decoder, Encoder, StreamError, unpack_state
from cases import (CASES, ESCAPE_MVDS, bi_cus, coded_references, ctu_costs, decided_by, flushed_length,
                   last_weight, small_quad_splits, tight, variety)
from config import ENGINES, LAYOUT, WIDTHS, RowConfig, SLICE_B, SLICE_I, SLICE_P
from contexts import BASE, CONTEXTS, CONTEXT_COUNT, init_context, init_type
from generate import handoff_bins, write_case
from policy import Policy
from rows import Sequence, decode
from syntax import MVD_ESCAPE_LENGTH, MVD_PREFIX_LIMIT, MVD_RICE, RowCoder, PictureMap, start_contexts
from weights import WeightTable, WeightedPrediction, flags, masks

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

    # the pieces of the fields fill the 128 bits once each, and every field is covered bit by bit
    used = 0
    covered = {}
    for name, low, width, field_low in LAYOUT:
        piece = ((1 << width) - 1) << low
        assert not used & piece, name
        used |= piece
        covered[name] = covered.get(name, 0) | (((1 << width) - 1) << field_low)
    assert used == (1 << 128) - 1
    assert all(covered[name] == (1 << width) - 1 for name, width in WIDTHS.items())

    # the release 1.4 fields at their bits
    plain = RowConfig(num_ref_idx_l0=15, num_ref_idx_l1=15, bcw_enable=0, smvd_allowed=1, mmvd_enable=0,
                      ciip_enable=0, gpm_enable=0, max_num_gpm_merge_cand=0, affine_enable=0, affine_6param_enable=0,
                      amvr_enable=0, affine_amvr_enable=0)
    reference = plain.pack()
    for changes, bits in ((dict(bcw_enable=1), [97]), (dict(weighted_smvd=1), [62]), (dict(weighted_l1=1 << 14), [63]),
                          (dict(weighted_l1=1), [114]), (dict(weighted_l1=1 << 13), [127]),
                          (dict(weighted_l0=1), [99]), (dict(weighted_l0=1 << 14), [113]),
                          (dict(weighted_l0=0x5555, weighted_l1=0x2AAA), [99 + i for i in range(0, 15, 2)]
                           + [114 + i for i in range(1, 14, 2)])):
        word = plain.copy(**changes).pack()
        assert word ^ reference == sum(1 << bit for bit in bits), (changes, hex(word ^ reference))
    randomness = random.Random(5)
    for _ in range(500):
        count = (randomness.randint(1, 15), randomness.randint(1, 15))
        config = plain.copy(num_ref_idx_l0=count[0], num_ref_idx_l1=count[1], bcw_enable=randomness.randint(0, 1),
                            weighted_l0=randomness.getrandbits(count[0]), weighted_l1=randomness.getrandbits(count[1]),
                            weighted_smvd=randomness.randint(0, 1), ctu_row=randomness.randint(0, 255))
        assert RowConfig.unpack(config.pack()) == config

    # a mask bit beyond NumRefIdxActive, and an SMVD bit without SMVD, are refused
    for bad in (plain.copy(num_ref_idx_l0=3, weighted_l0=0b1000), plain.copy(num_ref_idx_l1=14, weighted_l1=1 << 14),
                plain.copy(smvd_allowed=0, weighted_smvd=1)):
        try:
            bad.pack()
        except AssertionError:
            continue
        raise AssertionError("packed a configuration with a mask bit out of range: %s" % bad)
    return "128 bits, 500 random masks, 3 bad configurations refused"


def refused(function, *arguments):
    try:
        function(*arguments)
    except ValueError as error:
        return str(error)
    raise AssertionError("accepted a table that cannot be coded: %s" % (arguments,))


def weight_masks():
    both = (3, 2)
    # the picture header's table with pps_weighted_bipred_flag = 0: list 0 flags as coded, list 1 has none, and
    # the flag at index 3 lies beyond NumRefIdxActive[0] of the B slice
    in_ph = WeightedPrediction(weighted_pred=1, weighted_bipred=0, in_ph=1,
                               table=WeightTable(luma_l0=flags(4, 1, 3), chroma_l0=flags(4)))
    assert masks(in_ph, SLICE_B, both, 1) == dict(weighted_l0=0b010, weighted_l1=0, weighted_smvd=0)
    assert masks(in_ph, SLICE_B, both, 1, 1, (1, 0)) == dict(weighted_l0=0b010, weighted_l1=0, weighted_smvd=1)
    assert masks(in_ph, SLICE_P, (4, 0), 1) == dict(weighted_l0=0b1010, weighted_l1=0, weighted_smvd=0)
    assert masks(in_ph, SLICE_I, (0, 0), 1) == dict(weighted_l0=0, weighted_l1=0, weighted_smvd=0)
    # the same PPS flags with the table in the slice header: a B slice has no table
    in_sh = WeightedPrediction(weighted_pred=1, weighted_bipred=0, in_ph=0,
                               table=WeightTable(luma_l0=flags(3, 1), chroma_l0=flags(3)))
    assert masks(in_sh, SLICE_B, both, 1) == dict(weighted_l0=0, weighted_l1=0, weighted_smvd=0)
    assert masks(in_sh, SLICE_P, (3, 0), 1) == dict(weighted_l0=0b010, weighted_l1=0, weighted_smvd=0)
    # slice header table of a B slice: luma or chroma flag per index, and the SMVD pair
    explicit = WeightedPrediction(weighted_pred=0, weighted_bipred=1, table=WeightTable(
        luma_l0=flags(3, 2), chroma_l0=flags(3, 0), luma_l1=flags(2), chroma_l1=flags(2, 1)))
    assert masks(explicit, SLICE_B, both, 1) == dict(weighted_l0=0b101, weighted_l1=0b10, weighted_smvd=0)
    assert masks(explicit, SLICE_B, both, 1, 1, (1, 0)) == dict(weighted_l0=0b101, weighted_l1=0b10, weighted_smvd=0)
    assert masks(explicit, SLICE_B, both, 1, 1, (1, 1))["weighted_smvd"] == 1
    assert masks(explicit, SLICE_B, both, 1, 1, (0, 0))["weighted_smvd"] == 1
    assert masks(explicit, SLICE_P, (3, 0), 1) == dict(weighted_l0=0, weighted_l1=0, weighted_smvd=0)
    # a shorter picture header list leaves the rest 0; chroma format 0 codes no chroma flag
    short = WeightedPrediction(weighted_pred=1, weighted_bipred=1, in_ph=1,
                               table=WeightTable(luma_l0=flags(1, 0), luma_l1=flags(15, 14)))
    assert masks(short, SLICE_B, (15, 15), 0) == dict(weighted_l0=1, weighted_l1=1 << 14, weighted_smvd=0)
    assert masks(None, SLICE_B, both, 1) == dict(weighted_l0=0, weighted_l1=0, weighted_smvd=0)

    # tables that pred_weight_table() cannot code are refused
    errors = [
        refused(masks, WeightedPrediction(weighted_pred=1, weighted_bipred=0, in_ph=1, table=WeightTable(
            luma_l0=flags(2, 1), chroma_l0=flags(2), luma_l1=flags(2, 0), chroma_l1=flags(2))), SLICE_B, both, 1),
        refused(masks, WeightedPrediction(weighted_bipred=1, table=WeightTable(
            luma_l0=flags(2, 1), chroma_l0=flags(2), luma_l1=flags(2), chroma_l1=flags(2))), SLICE_B, both, 1),
        refused(masks, short, SLICE_B, (15, 15), 1),
        refused(masks, WeightedPrediction(weighted_bipred=1), SLICE_B, both, 1),
        refused(masks, in_ph, SLICE_B, both, 1, 1, (3, 0)),
    ]
    return "R20 case from its table: weighted_l0 0b010, weighted_l1 0; %d bad tables refused (%s)" % (
        len(errors), errors[0])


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
            write_case(os.path.join(directory, name), rows, decoded, seed, getattr(sequence, "stall", None))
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
    # every CTU credited more cycles than the CTU above it, and no row waiting for the row above
    costs = [ctu_costs(row) for row in rows]
    for above, below in zip(costs, costs[1:]):
        assert all(lower > upper for upper, lower in zip(above, below)), (above, below)
        assert all(sum(below[:x + 1]) >= sum(above[1:x + 2]) for x in range(len(below))), (above, below)
    assert not any(row.encoder_handoffs for row in rows) and len(rows) >= 8
    assert all(record["kind"] >= 2 for row in rows for record in row.records)
    assert all(record["log2_width"] == record["log2_height"] == 7 and record["skip"]
               for row in rows[:3] for record in row.records)
    kinds = {record["kind"] for row in rows for record in row.records}
    assert kinds >= {2, 3, 5, 6, 7, 8, 9, 10}, kinds
    assert any(record["log2_width"] == record["log2_height"] == 3 for row in rows for record in row.records)
    assert all(record["merge_idx"] == 1 for row in rows for record in row.records if record["kind"] == 2)
    mvds = [mvd for row in rows for record in row.records for mvd in record.get("mvds", [])]
    pairs = [(x, y) for x, y in mvds if x and y]
    assert all((x == 0) != (y == 0) or min(abs(x), abs(y)) >= 2 for x, y in mvds)
    assert len(pairs) >= 20, len(pairs)
    return "bins per row %s; %d of %d MVDs with two components of magnitude 2 or more" % (totals, len(pairs), len(mvds))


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


def weighted_rows():
    """The rows of contexts_all with prediction weight tables (rows 11 to 24)."""
    rows = BUILT["contexts_all"].rows
    new = [row for row in rows if hasattr(row, "weights")]
    assert [row.number for row in new] == list(range(11, 25)), [row.number for row in new]
    by_number = {row.number: row for row in rows}

    # every mask comes from the row's table, none is set by hand
    for row in new:
        wp, ref_idx_sym = row.weights
        config = row.config
        assert masks(wp, config.slice_type, (config.num_ref_idx_l0, config.num_ref_idx_l1), config.chroma_format,
                     config.smvd_allowed, ref_idx_sym) == dict(weighted_l0=config.weighted_l0,
                                                              weighted_l1=config.weighted_l1,
                                                              weighted_smvd=config.weighted_smvd), row.number

    # lists weighted at some indices and not at others, AMVP and SMVD CUs above and below 256 samples
    partly = [set(), set()]
    found = set()
    for row in new:
        config = row.config
        for reference_list, mask, count in ((0, config.weighted_l0, config.num_ref_idx_l0),
                                            (1, config.weighted_l1, config.num_ref_idx_l1)):
            if config.slice_type == SLICE_B and 0 < mask < (1 << count) - 1:
                partly[reference_list].add(row.number)
        if config.bcw_enable and config.slice_type == SLICE_B:
            found |= variety(row)
    assert partly[0] & partly[1], partly
    wanted = {(symmetric, "large", weighted) for symmetric in (False, True) for weighted in (0, 1)}
    wanted |= {(symmetric, "small") for symmetric in (False, True)}
    assert found >= wanted, wanted - found

    # one active reference in a list, index 0 weighted and unweighted, after a row of the same engine whose last
    # coded reference index of that list had the opposite weight
    single = set()
    for row in new:
        config = row.config
        previous = by_number.get(row.number - ENGINES)
        for reference_list, count, mask in ((0, config.num_ref_idx_l0, config.weighted_l0),
                                            (1, config.num_ref_idx_l1, config.weighted_l1)):
            if count == 1 and config.slice_type == SLICE_B and config.bcw_enable:
                assert previous is not None and last_weight(previous, reference_list) == 1 - (mask & 1), row.number
                assert len(decided_by(row, reference_list)) >= 2, row.number
                single.add((reference_list, mask & 1))
    assert single == {(0, 0), (0, 1), (1, 0), (1, 1)}, single

    # ref_idx_l1 = 14 of 15, mvp_l1_flag under mvd_l1_zero with MvdL0 zero, then bcw_idx; and the same CU with list
    # 1 index 14 weighted (bit 63), which codes no bcw_idx
    long_rows = [row for row in new if row.config.num_ref_idx_l1 == 15 and row.config.mvd_l1_zero]
    coded = sum(len(tight(row, 0)) for row in long_rows if not (row.config.weighted_l1 >> 14) & 1)
    skipped = sum(len(tight(row, 1)) for row in long_rows if (row.config.weighted_l1 >> 14) & 1)
    assert coded >= 2 and skipped >= 2, (coded, skipped)
    # index 0 of list 1, the value of a reference index cleared at the CU start, has the other weight
    assert all(((row.config.weighted_l1 >> 14) ^ row.config.weighted_l1) & 1 for row in long_rows)
    # the same sequence with ref_idx_l1 ending in bin 1 alone, or with one bypass bin, weighted and not
    short = [row for row in new if row.config.mvd_l1_zero and row.config.num_ref_idx_l1 in (3, 4)]
    ends = {(row.config.num_ref_idx_l1, ref, weighted) for row in short for ref in (1, 2, 3) for weighted in (0, 1)
            if tight(row, weighted, ref)}
    assert {(4, 1, 1), (4, 2, 0), (4, 3, 1), (3, 1, 0), (3, 2, 1)} <= ends, ends

    # the picture header's table with pps_weighted_bipred_flag = 0 and luma_weight_l0_flag[1]: a 16x16 PRED_BI CU
    # with ref_idx_l0 = 1 codes no bcw_idx
    r20 = [row for row in new if row.weights[0].in_ph and not row.weights[0].weighted_bipred
           and row.config.slice_type == SLICE_B and row.weights[0].table.luma_l0[1]]
    assert r20 and any(cu["width"] == cu["height"] == 16 and cu["kind"] == 7 and cu["ref_idx"][0] == 1
                       and not cu["bcw_coded"] for row in r20 for cu in bi_cus(row))

    # a configuration change between two rows of one engine
    for engine in range(ENGINES):
        configs = [row.config for row in new if row.engine == engine]
        assert any(a.copy(ctu_row=0, slice_start=0) != b.copy(ctu_row=0, slice_start=0)
                   for a, b in zip(configs, configs[1:]))
    return ("rows 11 to 24, masks from their tables; %d ref_idx_l1 = 14 CUs with bcw_idx after mvp_l1_flag, %d "
            "weighted at index 14" % (coded, skipped))


class BinString(RowCoder):
    """Bypass bins of one binarisation, written to or read from a list."""

    def __init__(self, bins=None):
        self.bins = [] if bins is None else list(bins)
        self.encoding = bins is None
        self.counts = {"regular": 0, "bypass": 0, "terminate": 0}

    def bypass(self, value=None):
        if self.encoding:
            self.bins.append(value)
            return value
        return self.bins.pop(0)


def exp_golomb1(value):
    bins = []
    k = 1
    while value >= 1 << k:
        bins.append(1)
        value -= 1 << k
        k += 1
    return bins + [0] + [(value >> bit) & 1 for bit in range(k - 1, -1, -1)]


def mvd_binarisation():
    # EG1 up to 14 leading ones; the escape after 15 ones starts with the 0 that would close EG1's prefix
    largest = (1 << 17) - 2
    values = list(range(300)) + list(range(65500, 65600)) + list(range(largest - 100, largest + 1))
    values += random.Random(3).sample(range(largest), 2000)
    for value in values:
        coder = BinString()
        coder.limited_exp_golomb(value, MVD_RICE, MVD_PREFIX_LIMIT, MVD_ESCAPE_LENGTH)
        assert BinString(coder.bins).limited_exp_golomb(None, MVD_RICE, MVD_PREFIX_LIMIT, MVD_ESCAPE_LENGTH) == value
        if value < largest:
            assert coder.bins == exp_golomb1(value), value
    escape = BinString()
    escape.limited_exp_golomb(largest, MVD_RICE, MVD_PREFIX_LIMIT, MVD_ESCAPE_LENGTH)
    assert escape.bins == [1] * 16 + [0] * 16 and exp_golomb1(largest) == [1] * 16 + [0] + [0] * 17
    return "%d values; abs_mvd_minus2 = 2^17 - 2 takes 32 bins, 34 as EG1" % len(values)


class Eg1Coder(RowCoder):
    """abs_mvd_minus2 read as the EG1 code without a prefix limit."""

    def limited_exp_golomb(self, value, k, prefix_limit, escape_length):
        return RowCoder.limited_exp_golomb(self, value, k, 64, escape_length)


def decode_row(row, picture_map, snapshot=None, coder_class=RowCoder):
    coder = coder_class(row.config, picture_map, start_contexts(row.config, snapshot), bits=row.bits,
                        south_scripts=row.south_scripts)
    try:
        coder.row()
    except (StreamError, AssertionError, KeyError, IndexError, ValueError) as error:
        return coder, "%s: %s" % (type(error).__name__, error)
    return coder, None


def new_cases():
    texts = []

    # ref_idx with 9 and 10 bins, every value of both lists
    rows = BUILT["ref_idx_cmax"].rows
    lengths = set()
    for row in rows:
        for reference_list, count in enumerate((row.config.num_ref_idx_l0, row.config.num_ref_idx_l1)):
            if count:
                assert coded_references(row, reference_list) == set(range(count)), (row.number, reference_list)
                lengths.add((reference_list, count))
    assert lengths >= {(0, 10), (0, 11), (1, 10), (1, 11)}, lengths
    first = rows[0].amvp_cus[0]
    assert rows[0].config.num_ref_idx_l0 == 10 and first["ref_idx"][0] == 3 and first["ref_coded"][0]
    assert not any(row.encoder_handoffs for row in rows)
    texts.append("ref_idx_cmax lists %s" % sorted(lengths))

    # one row of engine 0, one-bin skip CUs of 8x8
    rows = BUILT["record_fill"].rows
    row = rows[0]
    assert len(rows) == 1 and not row.encoder_handoffs and len(row.records) >= 100
    assert all(record["skip"] and record["log2_width"] == record["log2_height"] == 3 for record in row.records)
    nodes = 5 * row.config.ctus_in_row()
    assert row.counts["bypass"] == 0 and row.counts["regular"] == len(row.records) + nodes
    texts.append("record_fill %d records" % len(row.records))

    # the narrow picture, and row 1's CTU 2 reading row 3's bottom entries
    rows = BUILT["narrow_picture"].rows
    assert [row.config.pic_width for row in rows] == [128, 128, 32, 128, 128]
    assert [row.picture for row in rows] == [0, 0, 1, 2, 2]
    assert [row.config.slice_start for row in rows] == [1, 0, 1, 1, 0]
    assert [row.config.sao_enable for row in rows] == [1, 1, 0, 0, 0]
    assert [has_record for _, _, has_record in rows[1].encoder_handoffs] == [False] * 4
    assert not any(has_record for row in rows for _, _, has_record in row.encoder_handoffs)
    upper_map = PictureMap(128, 64)
    upper, error = decode_row(rows[0], upper_map)
    assert error is None
    lower_map = PictureMap(128, 64)
    assert decode_row(rows[3], lower_map)[1] is None
    wrong = []
    for first_column in (64, 72):
        swapped = PictureMap(128, 64)
        swapped.units = dict(upper_map.units)
        for x in range(first_column, 96, 4):
            swapped.units[7 * swapped.columns + (x >> 2)] = lower_map.get(x, 28)
        coder, error = decode_row(rows[1], swapped, upper.snapshot)
        assert error or coder.records != rows[1].records, first_column
        wrong.append(error or "records differ")
    texts.append("narrow_picture row 1 with row 3's entries above CTU 2: %s" % wrong[0])

    # an MVD component of -2^17, where EG1 and the limited code part
    rows = BUILT["mvd_escape"].rows
    row = rows[0]
    components = [value for record in row.records for mvd in record.get("mvds", []) for value in mvd]
    assert -(1 << 17) in components and (1 << 17) - 1 in components and -(1 << 16) - 1 in components
    coder, error = decode_row(row, PictureMap(row.config.pic_width, row.config.pic_height), coder_class=Eg1Coder)
    assert error or coder.records != row.records
    escape = next(index for index, record in enumerate(row.records)
                  if any(-(1 << 17) in mvd for mvd in record.get("mvds", [])))
    assert coder.records[:escape] == row.records[:escape] and coder.records[escape:escape + 1] != row.records[escape:escape + 1]
    assert [mvd for record in row.records[:2] for mvd in record["mvds"]][:2] == ESCAPE_MVDS[:2]
    texts.append("mvd_escape read as EG1 parts at record %d (%s)" % (escape, error or "records differ"))

    # bin rate rows: no hand-offs, identical CTUs, each row's CTUs credited more than the row above's
    for name, step in (("mvd_rate", 1.15), ("edge_rate", 1.01)):
        rows = BUILT[name].rows
        costs = [ctu_costs(row) for row in rows]
        assert all(min(row) == max(row) for row in costs), name
        assert all(lower[0] >= step * upper[0] for upper, lower in zip(costs, costs[1:])), (name, costs)
        assert all(row.config.pic_width == 2048 and not row.encoder_handoffs for row in rows)
        assert all(record["kind"] >= 2 for row in rows for record in row.records)
        for row in rows:
            ctus = row.config.ctus_in_row()
            per_ctu = [[] for _ in range(ctus)]
            for record, (ctu_x, _) in zip(row.records, row.record_counts):
                per_ctu[ctu_x].append(record.beats())
            assert all(records == per_ctu[0] for records in per_ctu[1:]), (name, row.number)
        texts.append("%s credited cycles per CTU %s" % (name, " ".join("%.1f" % row[0] for row in costs)))
    rows = BUILT["mvd_rate"].rows
    assert all(abs(value) == 2 for row in rows for record in row.records for mvd in record["mvds"] for value in mvd)
    rows = BUILT["edge_rate"].rows
    assert all(row.config.num_ref_idx_l0 == 9 and row.config.max_num_merge_cand == 1 and row.config.amvr_enable
               for row in rows)
    assert {row.config.max_num_subblock_merge_cand for row in rows} == {0, 1}
    assert all(value in (-1, 0, 1) for row in rows for record in row.records for mvd in record.get("mvds", [])
               for value in mvd)
    for row in rows:
        starts = [record for record in row.records if record["y"] == 0 and record["x"] in (0, 8)]
        assert len(starts) == 2 * row.config.ctus_in_row()
        assert all(record["skip"] and record["log2_width"] == 3 and record["log2_height"] == 5 for record in starts)
    return "; ".join(texts)


class Release13Coder(RowCoder):
    """The release 1.3 rule: bcw_idx whenever bcw_enable (bcw_allowed) is set, whatever the weights."""

    def weighted(self, ref_idx, symmetric):
        return 0


def stale_coder(stale):
    """A coder whose weight for a list with one active reference is the one left by the row before."""

    class StaleCoder(RowCoder):
        def weighted(self, ref_idx, symmetric):
            if symmetric:
                return self.config.weighted_smvd
            counts = (self.config.num_ref_idx_l0, self.config.num_ref_idx_l1)
            bits = [(mask >> index) & 1 for mask, index in ((self.config.weighted_l0, ref_idx[0]),
                                                             (self.config.weighted_l1, ref_idx[1]))]
            for reference_list in (0, 1):
                if counts[reference_list] == 1 and stale[reference_list] is not None:
                    bits[reference_list] = stale[reference_list]
            return bits[0] | bits[1]

    return StaleCoder


class EarlyCoder(RowCoder):
    """A coder that, where bcw_idx follows mvp_l1_flag at once (mvd_l1_zero, PRED_BI, MvdL0 zero), weighs list 1 by
    reference index 0, the value of a stored index before ref_idx_l1 reaches it."""

    @staticmethod
    def seen(ref_idx_l1):
        return 0

    def amvp(self, x0, y0, width, height):
        self.early = True
        return RowCoder.amvp(self, x0, y0, width, height)

    def mvd_coding(self, info):
        mvd = RowCoder.mvd_coding(self, info)
        self.early = self.early and mvd == (0, 0)
        return mvd

    def weighted(self, ref_idx, symmetric):
        if self.config.mvd_l1_zero and self.early and not symmetric:
            ref_idx = (ref_idx[0], self.seen(ref_idx[1]))
        return RowCoder.weighted(self, ref_idx, symmetric)


class AfterBin0Coder(EarlyCoder):
    """The same, with the stored index as bin 0 of ref_idx_l1 leaves it."""

    @staticmethod
    def seen(ref_idx_l1):
        return min(ref_idx_l1, 1)


def decode_alone(row, coder_class):
    """Decode a row that starts a slice by itself. Returns an error text, or None when it matches."""
    config = row.config
    assert config.slice_start
    try:
        coder = coder_class(config, PictureMap(config.pic_width, config.pic_height), start_contexts(config, None),
                            bits=row.bits, south_scripts=row.south_scripts)
        coder.row()
    except (StreamError, AssertionError, KeyError, IndexError, ValueError) as error:
        return "%s: %s" % (type(error).__name__, error)
    if coder.records != row.records:
        return "records differ"
    return None


def weight_faults_detected():
    """Decoding the weighted rows with a wrong bcw_idx rule must fail: the release 1.3 rule in every row that has a
    weighted PRED_BI CU of 256 samples or more, and a weight left by the row before in every row with one active
    reference in a list."""
    rows = BUILT["contexts_all"].rows
    new = [row for row in rows if hasattr(row, "weights")]
    texts = []
    for row in new:
        expected = any(cu["weighted"] for cu in bi_cus(row, large=True)) and row.config.bcw_enable
        if not row.config.slice_start:
            continue
        error = decode_alone(row, Release13Coder)
        assert bool(error) == bool(expected), (row.number, error)
        if error:
            texts.append("row %d %s" % (row.number, error))
        assert decode_alone(row, RowCoder) is None, row.number
    try:
        decode(rows, coder_class=Release13Coder)
    except StreamError:
        pass
    else:
        raise AssertionError("contexts_all decodes under the release 1.3 rule")
    stale_caught = 0
    for row in new:
        counts = (row.config.num_ref_idx_l0, row.config.num_ref_idx_l1)
        if 1 not in counts or row.config.slice_type != SLICE_B or not row.config.bcw_enable:
            continue
        previous = rows[row.number - ENGINES]
        stale = tuple(last_weight(previous, x) if counts[x] == 1 else None for x in (0, 1))
        assert decode_alone(row, stale_coder(stale)) is not None, row.number
        stale_caught += 1
    early_caught = 0
    after_bin0 = 0
    for row in new:
        if row.config.mvd_l1_zero:
            assert decode_alone(row, EarlyCoder) is not None, row.number
            early_caught += 1
            after_bin0 += decode_alone(row, AfterBin0Coder) is not None
    assert early_caught == 4 and after_bin0 >= 3, (early_caught, after_bin0)
    return ("release 1.3 rule caught in %d rows, first %s; stale weights caught in %d rows, list 1 weights read "
            "before ref_idx_l1 in %d rows (after its bin 0 in %d)" % (len(texts), texts[0], stale_caught, early_caught,
                                                           after_bin0))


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
    check("abs_mvd_minus2 binarisation", mvd_binarisation)
    check("ref_idx, record, row order, escape and rate cases", new_cases)
    check("8x8 quad splits", lambda: small_quad_coverage(BUILT["contexts_all"].rows))
    check("prediction weight masks", weight_masks)
    check("weighted rows of contexts_all", weighted_rows)
    check("wrong bcw_idx rules are detected", weight_faults_detected)
    failed = 0
    for name, passed, detail in results:
        failed += not passed
        print("%-4s %s%s" % ("ok" if passed else "FAIL", name, (": " + detail) if detail else ""))
    print("model: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)
