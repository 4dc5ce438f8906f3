import random

from config import ENGINES, RowConfig, SLICE_B, SLICE_I, SLICE_P
from contexts import BASE, CONTEXT_COUNT
from policy import Policy
from syntax import NO_SPLIT
from rows import Sequence
from syntax import PictureMap, RowCoder, start_contexts
from weights import WeightTable, WeightedPrediction, flags, weigh

INTER_PRED_IDC_0 = BASE["inter_pred_idc"]


def slice_config(base, slice_type, **changes):
    if slice_type == SLICE_I:
        changes = dict(dict(num_ref_idx_l0=0, num_ref_idx_l1=0, smvd_allowed=0, bcw_enable=0, mvd_l1_zero=0),
                       **changes)
    elif slice_type == SLICE_P:
        changes = dict(dict(num_ref_idx_l1=0, smvd_allowed=0, bcw_enable=0), **changes)
        if not base.num_ref_idx_l0:
            changes.setdefault("num_ref_idx_l0", 2)
    return base.copy(slice_type=slice_type, **changes)


def add_slice(sequence, picture, config, first_row, count, policy_for_row, accept=None):
    for index in range(count):
        row_config = config.copy(ctu_row=first_row + index, slice_start=int(index == 0))
        sequence.add_row(picture, row_config, policy_for_row(first_row + index), accept)


# workload

def credited(counts):
    """Cycles credited to bins: 2 a context-coded bin, 0.5 a bypass bin."""
    return 2.0 * counts["regular"] + 0.5 * counts["bypass"]


def ctu_costs(coder):
    """Cycles credited to each CTU of a row, from the bin counts at its records (a row or its coder)."""
    last = {}
    for ctu_x, counts in coder.record_counts:
        last[ctu_x] = credited(counts)
    totals = [last[x] for x in range(coder.config.ctus_in_row())]
    return [total - previous for total, previous in zip(totals, [0.0] + totals[:-1])]


def ctu_cost(config, knobs, seed):
    """Cycles credited to a CTU whose policy is seeded with seed. The syntax of a CTU depends on its own choices
    alone, so a picture one CTU wide gives the figure."""
    single = config.copy(pic_width=config.ctu_size, ctu_row=0, slice_start=1)
    coder = RowCoder(single, PictureMap(single.pic_width, single.pic_height), start_contexts(single, None),
                     policy=Policy(0, reseed_per_ctu=seed, **knobs))
    coder.row()
    return credited(coder.counts)


def ahead_of(above, pool, randomness):
    """Seeds and costs of a row's CTUs from a pool of (cost, seed). Each CTU is credited more cycles than the CTU
    above it, and the CTUs up to x together at least as many as those of the row above from 1 to x + 1, so that
    the row never waits for the row above."""
    seeds = []
    costs = []
    for x in range(len(above)):
        reach = sum(above[1:x + 2]) - sum(costs)
        fitting = sorted(entry for entry in pool if entry[0] > above[x] and entry[0] >= reach)
        if not fitting:
            raise RuntimeError("no CTU of the pool is credited more than %.1f and %.1f cycles" % (above[x], reach))
        cost, seed = randomness.choice(fitting[:(len(fitting) + 1) // 2])
        seeds.append(seed)
        costs.append(cost)
    return seeds, costs


def workload(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=1024, pic_height=1280, ctu_log2_minus5=2, min_cb_log2=3, min_qt_log2=4,
                     max_bt_log2=7, max_tt_log2=6, max_mtt_depth=2, sao_enable=0, alf_enable=0)
    densities = [
        {},
        {},
        {},
        {128: 0.15},
        {128: 0.5, 64: 0.1},
        {128: 0.8, 64: 0.35, 32: 0.1},
        {128: 1.0, 64: 0.5, 32: 0.25},
        {128: 1.0, 64: 0.7, 32: 0.4, 16: 0.15},
        {128: 1.0, 64: 0.85, 32: 0.55, 16: 0.3},
        {128: 1.0, 64: 1.0, 32: 0.7, 16: 0.45},
    ]
    randomness = random.Random(seed)
    above = [0.0] * base.ctus_in_row()
    for row_index, density in enumerate(densities):
        slice_type = SLICE_P if row_index < 5 else SLICE_B
        config = slice_config(base, slice_type, ctu_row=row_index, slice_start=int(row_index in (0, 5)),
                              num_ref_idx_l0=2, num_ref_idx_l1=2 if slice_type == SLICE_B else 0)
        mmvd_share = 0.1 * row_index
        knobs = dict(split_weight=density, no_intra=True, cu_weights={"skip": 6, "amvp": 1 if row_index >= 3 else 0},
                     coded_probability=0.0, mvd_style="pairs", fixed={"merge_idx": 1},
                     weights={"mmvd_merge_flag": {0: 1 - mmvd_share, 1: mmvd_share},
                              "merge_subblock_flag": {0: 4, 1: 1}, "regular_merge_flag": {0: 1, 1: 4}})
        first = seed * 100000 + row_index * 1000
        pool = [(ctu_cost(config, knobs, ctu_seed), ctu_seed) for ctu_seed in range(first, first + 300)]
        seeds, costs = ahead_of(above, pool, randomness)
        row = sequence.add_row(0, config, Policy(0, reseed_per_ctu=seeds, **knobs))
        assert ctu_costs(row) == costs, (row_index, ctu_costs(row), costs)
        above = costs
    return sequence


# general traffic

def mixed(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=256, pic_height=504, ctu_log2_minus5=1, min_cb_log2=2, min_qt_log2=3,
                     max_bt_log2=6, max_tt_log2=5, max_mtt_depth=3, num_ref_idx_l0=3, num_ref_idx_l1=2)
    layout = [(SLICE_B, 3, {}), (SLICE_P, 2, dict(slice_qp=37)), (SLICE_I, 1, dict(slice_qp=27)),
              (SLICE_B, 1, dict(cabac_init_flag=1)),
              (SLICE_B, 1, dict(mvd_l1_zero=1, smvd_allowed=0, no_backward_pred=1, num_ref_idx_l1=4))]
    row = 0
    for slice_type, count, changes in layout:
        add_slice(sequence, 0, slice_config(base, slice_type, **changes), row, count,
                  lambda r: Policy(seed * 100 + r))
        row += count

    # other chroma formats change the mode type rules
    small = base.copy(pic_width=96, pic_height=64, ctu_log2_minus5=0, max_bt_log2=5, max_tt_log2=5)
    for picture, chroma_format in ((1, 2), (2, 0), (3, 3)):
        config = slice_config(small, SLICE_B if picture != 2 else SLICE_P, chroma_format=chroma_format)
        add_slice(sequence, picture, config, 0, 2, lambda r, p=picture: Policy(seed * 100 + 10 * p + r))

    # long reference lists and NoBackwardPredFlag reach the bypass bins of ref_idx and bcw_idx
    config = slice_config(base.copy(pic_height=128), SLICE_B, num_ref_idx_l0=15, num_ref_idx_l1=8, no_backward_pred=1)
    add_slice(sequence, 4, config, 0, 2,
              lambda r: Policy(seed * 100 + 40 + r, split_weight={64: 0.6, 32: 0.4, 16: 0.2},
                               cu_weights={"skip": 1, "merge": 1, "amvp": 6, "intra": 1},
                               weights={"inter_pred_idc": {0: 1, 1: 1, 2: 4},
                                        "bcw_idx": {0: 1, 1: 1, 2: 1, 3: 3, 4: 3}}))
    return sequence


# hand-off bit phases

def handoff_phases(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=128, pic_height=128, ctu_log2_minus5=0, min_cb_log2=2, min_qt_log2=3,
                     max_bt_log2=5, max_tt_log2=5, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=2)
    phases = set()

    def accept(coder):
        for before, after, _ in coder.handoffs:
            phases.add(("out", before[2] % 8))
            phases.add(("in", after[2] % 8))
        return True

    intra_heavy = {"skip": 1, "merge": 2, "amvp": 2, "intra": 4}
    add_slice(sequence, 0, slice_config(base, SLICE_I), 0, 2, lambda r: Policy(seed * 100 + r), accept)
    add_slice(sequence, 0, slice_config(base, SLICE_P), 2, 2,
              lambda r: Policy(seed * 100 + r, cu_weights=intra_heavy, coded_probability=0.8), accept)
    missing = [(side, phase) for side in ("out", "in") for phase in range(8) if (side, phase) not in phases]
    if missing:
        raise RuntimeError("handoff_phases misses bit phases %s" % missing)
    return sequence


# filters and cabac_init_flag

def filters_init(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=192, pic_height=320, ctu_log2_minus5=1, min_cb_log2=2, min_qt_log2=4,
                     max_bt_log2=6, max_tt_log2=5, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=3)
    light = {64: 0.6, 32: 0.4, 16: 0.3, 8: 0.2}
    add_slice(sequence, 0, slice_config(base, SLICE_B, sao_enable=1, cabac_init_flag=1), 0, 1,
              lambda r: Policy(seed * 100 + r, split_weight=light))
    add_slice(sequence, 0, slice_config(base, SLICE_B, alf_enable=1, cabac_init_flag=1, slice_qp=22), 1, 1,
              lambda r: Policy(seed * 100 + r, split_weight=light))
    add_slice(sequence, 0, slice_config(base, SLICE_P, sao_enable=1, alf_enable=1, cabac_init_flag=1, slice_qp=40),
              2, 1, lambda r: Policy(seed * 100 + r, split_weight=light))

    # the ends of the QP range clip preCtxState at 127 and at 1
    add_slice(sequence, 0, slice_config(base, SLICE_B, alf_enable=1, slice_qp=63), 3, 1,
              lambda r: Policy(seed * 100 + r, split_weight=light))
    add_slice(sequence, 0, slice_config(base, SLICE_P, sao_enable=1, slice_qp=0), 4, 1,
              lambda r: Policy(seed * 100 + r, split_weight=light))
    return sequence


# slices and pictures

def slices_pictures(seed):
    sequence = Sequence()
    coarse = {32: 0.3, 16: 0.2, 8: 0.1}
    small = RowConfig(pic_width=64, pic_height=1088, ctu_log2_minus5=0, min_cb_log2=2, min_qt_log2=3,
                      max_bt_log2=5, max_tt_log2=5, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=2)
    plan = [(SLICE_I, 3), (SLICE_P, 9), (SLICE_B, 12), (SLICE_B, 10)]
    for picture in (0, 1):
        row = 0
        for index, (slice_type, count) in enumerate(plan):
            config = slice_config(small, slice_type, slice_qp=26 + 3 * index + picture, cabac_init_flag=index & 1)
            add_slice(sequence, picture, config, row, count,
                      lambda r, p=picture: Policy(seed * 1000 + p * 100 + r, split_weight=coarse,
                                                  cu_weights={"skip": 6, "merge": 1, "amvp": 1, "intra": 1},
                                                  south_max=8))
            row += count
        assert row == 34
    large = RowConfig(pic_width=256, pic_height=200, ctu_log2_minus5=2, min_cb_log2=3, min_qt_log2=4,
                      max_bt_log2=7, max_tt_log2=6, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=1)
    add_slice(sequence, 2, slice_config(large, SLICE_B), 0, 2,
              lambda r: Policy(seed * 1000 + 200 + r, split_weight={128: 0.9, 64: 0.5, 32: 0.3, 16: 0.2}))
    return sequence


# every context in CTU 0 of two consecutive rows

class QuadrantPolicy(Policy):
    """Different split habits in the four 64x64 quadrants of a 128x128 CTU, so that one CTU meets every
    neighbour pattern. The lower left quadrant holds large AMVP CUs."""

    quadrants = [
        ({64: 1.0, 32: 0.95, 16: 0.7, 8: 0.5, 4: 0.3}, {"qt": 8, "bt_hor": 1, "bt_ver": 1, "tt_hor": 1, "tt_ver": 1}),
        ({64: 1.0, 32: 0.8, 16: 0.6, 8: 0.5, 4: 0.3}, {"bt_hor": 2, "bt_ver": 2, "tt_hor": 2, "tt_ver": 2}),
        ({64: 0.5, 32: 0.5, 16: 0.5, 8: 0.4}, {"qt": 1, "bt_hor": 3, "bt_ver": 3, "tt_hor": 1, "tt_ver": 1}),
        ({64: 1.0, 32: 0.95, 16: 0.8, 8: 0.6, 4: 0.4}, {"qt": 4, "bt_hor": 2, "bt_ver": 2, "tt_hor": 2, "tt_ver": 2}),
    ]
    mixed_cus = {"skip": 3, "merge": 3, "amvp": 4, "intra": 1}

    def pick_split(self, coder, options, info):
        quadrant = 2 * ((info["y0"] & 127) >= 64) + ((info["x0"] & 127) >= 64)
        if info["width"] == 128 and info["height"] == 128:
            self.split_weight, self.split_kinds = {128: 1.0}, {"qt": 1}
        else:
            self.split_weight, self.split_kinds = self.quadrants[quadrant]
        self.cu_weights = {"amvp": 1} if quadrant == 2 and info["width"] >= 32 else self.mixed_cus
        return Policy.pick_split(self, coder, options, info)


class LargeAmvpPolicy(Policy):
    """A 128x64 AMVP CU on top of the CTU, the only size that selects inter_pred_idc context 0."""

    def pick_split(self, coder, options, info):
        if info["width"] == 128 and info["height"] == 128:
            return "bt_hor"
        if info["width"] == 128 and not info["y0"] & 127:
            return "none"
        return Policy.pick_split(self, coder, options, info)

    def pick_cu(self, options):
        return "amvp" if "amvp" in options and self.large else Policy.pick_cu(self, options)

    def pick(self, coder, name, options, info):
        self.large = info.get("width") == 128
        return Policy.pick(self, coder, name, options, info)


def contexts_all(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=128, pic_height=640, ctu_log2_minus5=2, min_cb_log2=2, min_qt_log2=3,
                     max_bt_log2=7, max_tt_log2=6, max_mtt_depth=4, num_ref_idx_l0=4, num_ref_idx_l1=3,
                     max_num_merge_cand=6, max_num_subblock_merge_cand=5, max_num_gpm_merge_cand=5)
    config = slice_config(base, SLICE_B)
    every_but_one = set(range(CONTEXT_COUNT)) - {INTER_PRED_IDC_0}
    affine_heavy = {"inter_affine_flag": {1: 3, 0: 1}, "merge_subblock_flag": {1: 2, 0: 1}}

    sequence.add_row(0, config.copy(ctu_row=0, slice_start=1),
                     Policy(seed * 100, split_weight={128: 1.0, 64: 1.0, 32: 1.0, 16: 0.5}, split_kinds={"qt": 1},
                            south_max=6))
    for row in (1, 2):
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=0),
                         QuadrantPolicy(seed * 100 + row, south_max=6, weights=affine_heavy),
                         lambda coder: coder.ctu0_used >= every_but_one, attempts=2000)
    for row in (3, 4):
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=0),
                         LargeAmvpPolicy(seed * 100 + row, south_max=6),
                         lambda coder: INTER_PRED_IDC_0 in coder.ctu0_used, attempts=100)

    # 8x8 nodes split into 4x4 CUs at cqtDepth 5, with a local dual tree in 4:2:0 and without in 4:4:4
    fine = base.copy(pic_width=256, pic_height=384, min_qt_log2=2)
    deep = {128: 1.0, 64: 0.9, 32: 0.8, 16: 0.7, 8: 0.6}
    quad_heavy = {"qt": 6, "bt_hor": 1, "bt_ver": 1, "tt_hor": 1, "tt_ver": 1}
    for picture, chroma_format in ((1, 1), (2, 3)):
        add_slice(sequence, picture, slice_config(fine, SLICE_B, chroma_format=chroma_format), 0, 3,
                  lambda r, p=picture: Policy(seed * 100 + 10 * p + r, split_weight=deep, split_kinds=quad_heavy,
                                              south_max=6),
                  lambda coder: min(small_quad_splits(coder)) >= 4)

    weighted_slices(sequence, seed)
    return sequence


# bcw_idx under prediction weight tables

class WeightPolicy(Policy):
    """Mostly AMVP CUs, mostly bi-predicted, with weights for the reference indices of each list and MVDs of list
    0 that are zero with a given probability."""

    def __init__(self, seed, ref_weights=None, zero_l0=0.0, **knobs):
        knobs.setdefault("split_weight", {64: 0.9, 32: 0.6, 16: 0.45, 8: 0.3})
        knobs.setdefault("cu_weights", {"skip": 1, "merge": 1, "amvp": 6, "intra": 1})
        knobs.setdefault("coded_probability", 0.3)
        knobs.setdefault("south_max", 6)
        weights = {"inter_pred_idc": {0: 1, 1: 1, 2: 5}, "inter_affine_flag": {0: 4, 1: 1}}
        weights.update(knobs.pop("weights", {}))
        Policy.__init__(self, seed, weights=weights, **knobs)
        self.ref_weights = ref_weights or {}
        self.zero_l0 = zero_l0

    def pick(self, coder, name, options, info):
        reference_list = info.get("reference_list")
        if name == "ref_idx" and reference_list in self.ref_weights:
            return self.weighted(options, self.ref_weights[reference_list])
        if name == "mvd" and reference_list == 0 and self.chance(self.zero_l0):
            return (0, 0)
        return Policy.pick(self, coder, name, options, info)


def list_mask(config, reference_list):
    return config.weighted_l1 if reference_list else config.weighted_l0


def last_weight(coder, reference_list):
    """Weight bit of the last coded reference index of the list in the row (None when none is coded): the value
    that a weight latched when ref_idx is decoded would still hold at the start of the next row."""
    for cu in reversed(coder.amvp_cus):
        if cu["ref_coded"][reference_list]:
            return (list_mask(coder.config, reference_list) >> cu["ref_idx"][reference_list]) & 1
    return None


def bi_cus(coder, symmetric=None, large=None):
    """AMVP PRED_BI CUs of the row, with or without SMVD and of at least 256 samples or fewer."""
    return [cu for cu in coder.amvp_cus if cu["pred"] == 2
            and (symmetric is None or (cu["kind"] == 8) == symmetric)
            and (large is None or (cu["width"] * cu["height"] >= 256) == large)]


def decided_by(coder, reference_list):
    """CUs whose bcw_idx is decided by the weight of this list alone: no SMVD, 256 samples or more and the
    reference of the other list unweighted."""
    other = 1 - reference_list
    return [cu for cu in bi_cus(coder, symmetric=False, large=True)
            if not (list_mask(coder.config, other) >> cu["ref_idx"][other]) & 1]


def tight(coder, weighted, ref_idx_l1=14):
    """ref_idx_l1 = 14 of 15 (its last bins bypass), mvp_l1_flag under mvd_l1_zero with MvdL0 zero, then bcw_idx
    (or, weighted, no bcw_idx): no amvr_flag between mvp_l1_flag and bcw_idx. Other values of ref_idx_l1 end in
    other bins: a context-coded bin alone, or with one bypass bin on the same request."""
    return [cu for cu in bi_cus(coder, symmetric=False, large=True)
            if cu["kind"] == 7 and cu["ref_idx"][1] == ref_idx_l1 and cu["ref_coded"][1] and cu["mvds_zero"]
            and not cu["amvr_coded"] and cu["weighted"] == weighted and cu["bcw_coded"] == (not weighted)
            and coder.config.mvd_l1_zero]


def variety(coder):
    """AMVP and SMVD PRED_BI CUs above and below 256 samples, those of 256 and more both weighted and not."""
    found = set()
    for symmetric in (False, True):
        for cu in bi_cus(coder, symmetric=symmetric, large=True):
            found.add((symmetric, "large", cu["weighted"]))
        if bi_cus(coder, symmetric=symmetric, large=False):
            found.add((symmetric, "small"))
    return found


def weighted_slices(sequence, seed):
    """B slices whose tables weight some references of each list and not others, appended to contexts_all.

    Rows go to engines round robin, so the rows below are numbered from the first of them (row 11 of the case,
    engine 2). The rows with one active reference in a list follow a row of their engine whose last coded
    reference index of that list had the opposite weight."""
    base = RowConfig(pic_width=256, pic_height=448, ctu_log2_minus5=1, min_cb_log2=2, min_qt_log2=4,
                     max_bt_log2=6, max_tt_log2=5, max_mtt_depth=3, num_ref_idx_l0=4, num_ref_idx_l1=3,
                     max_num_merge_cand=5, max_num_subblock_merge_cand=3, max_num_gpm_merge_cand=4)
    explicit = dict(weighted_pred=1, weighted_bipred=1, in_ph=0)
    first = len(sequence.rows)
    seeds = iter(range(seed * 100 + 50, seed * 100 + 100))

    def add(picture, config, wp, ref_idx_sym, accept, row, slice_start, attempts=400, **knobs):
        config = weigh(config.copy(ctu_row=row, slice_start=slice_start), wp, ref_idx_sym)
        added = sequence.add_row(picture, config, WeightPolicy(next(seeds), **knobs), accept, attempts=attempts)
        added.weights = (wp, ref_idx_sym)

    # picture 3, slice W1: list 0 weighted at 1 (luma) and 2 (chroma), list 1 at 0 (luma); the SMVD pair (0, 1) is
    # unweighted although reference index 0 of list 1 is weighted
    w1 = WeightedPrediction(table=WeightTable(luma_l0=flags(4, 1), chroma_l0=flags(4, 2), luma_l1=flags(3, 0),
                                              chroma_l1=flags(3)), **explicit)
    config = slice_config(base, SLICE_B)
    # first + 0, engine 2: leaves list 1 weighted for row first + 3
    add(3, config, w1, (0, 1), lambda coder: len(variety(coder)) >= 5 and last_weight(coder, 1) == 1, 0, 1)
    # first + 1, engine 0: leaves list 0 weighted for row first + 4
    add(3, config, w1, (0, 1), lambda coder: len(variety(coder)) >= 5 and last_weight(coder, 0) == 1, 1, 0)

    # slice W2: list 0 weighted at 1 (chroma), list 1 at 2 (luma) and 3 (chroma); the SMVD pair (1, 0) is weighted
    # although both reference indices 0 are not
    w2 = WeightedPrediction(table=WeightTable(luma_l0=flags(3), chroma_l0=flags(3, 1), luma_l1=flags(4, 2),
                                              chroma_l1=flags(4, 3)), **explicit)
    config = slice_config(base, SLICE_B, num_ref_idx_l0=3, num_ref_idx_l1=4, cabac_init_flag=1)
    # first + 2, engine 1: leaves list 1 unweighted for row first + 5
    add(3, config, w2, (1, 0), lambda coder: len(variety(coder)) >= 5 and last_weight(coder, 1) == 0, 2, 1)

    # one active reference in one list, decided by index 0 of that list alone in at least two CUs
    def single(reference_list, leaves=None):
        def accept(coder):
            if len(decided_by(coder, reference_list)) < 2:
                return False
            return leaves is None or last_weight(coder, leaves[0]) == leaves[1]
        return accept

    # first + 3, engine 2: list 1 index 0 unweighted after row first + 0 left list 1 weighted; leaves list 0
    # unweighted for row first + 6
    s2 = WeightedPrediction(table=WeightTable(luma_l0=flags(3, 2), chroma_l0=flags(3), luma_l1=flags(1),
                                              chroma_l1=flags(1)), **explicit)
    add(3, slice_config(base, SLICE_B, num_ref_idx_l0=3, num_ref_idx_l1=1), s2, (0, 0), single(1, (0, 0)), 3, 1,
        ref_weights={0: {0: 3, 1: 3, 2: 1}})
    # first + 4, engine 0: list 0 index 0 unweighted after row first + 1 left list 0 weighted
    s4 = WeightedPrediction(table=WeightTable(luma_l0=flags(1), chroma_l0=flags(1), luma_l1=flags(3),
                                              chroma_l1=flags(3, 1)), **explicit)
    add(3, slice_config(base, SLICE_B, num_ref_idx_l0=1, num_ref_idx_l1=3), s4, (0, 1), single(0), 4, 1,
        ref_weights={1: {0: 3, 1: 1, 2: 3}})
    # first + 5, engine 1: list 1 index 0 weighted (chroma) after row first + 2 left list 1 unweighted
    s1 = WeightedPrediction(table=WeightTable(luma_l0=flags(3, 2), chroma_l0=flags(3), luma_l1=flags(1),
                                              chroma_l1=flags(1, 0)), **explicit)
    add(3, slice_config(base, SLICE_B, num_ref_idx_l0=3, num_ref_idx_l1=1), s1, (0, 0), single(1), 5, 1,
        ref_weights={0: {0: 3, 1: 3, 2: 1}})
    # first + 6, engine 2: list 0 index 0 weighted (luma) after row first + 3 left list 0 unweighted
    s3 = WeightedPrediction(table=WeightTable(luma_l0=flags(1, 0), chroma_l0=flags(1), luma_l1=flags(2, 1),
                                              chroma_l1=flags(2)), **explicit)
    add(3, slice_config(base, SLICE_B, num_ref_idx_l0=1, num_ref_idx_l1=2), s3, (0, 0), single(0), 6, 1,
        ref_weights={1: {0: 3, 1: 1}})

    # picture 4: fifteen references in each list, mvd_l1_zero, and CUs with ref_idx_l1 = 14 whose MvdL0 is zero,
    # so that bcw_idx (or cu_coded_flag) follows mvp_l1_flag straight after the bypass bins of ref_idx_l1
    long_lists = slice_config(base.copy(pic_height=128), SLICE_B, num_ref_idx_l0=15, num_ref_idx_l1=15,
                              mvd_l1_zero=1, smvd_allowed=0)
    long_refs = {0: {index: 3 if index in (0, 14) else 1 for index in range(15)},
                 1: {index: 12 if index == 14 else 1 for index in range(15)}}
    # first + 7, engine 0: list 1 index 14 unweighted and 0 and 13 weighted, list 0 index 14 weighted (bit 113).
    # Index 0 of each list 1 table is weighted unlike index 14, so that a weight read from the reference index
    # before ref_idx_l1 has reached it (cleared to 0 at the CU start) shows.
    t1 = WeightedPrediction(table=WeightTable(luma_l0=flags(15, 3, 9), chroma_l0=flags(15, 14),
                                              luma_l1=flags(15, 0, 13), chroma_l1=flags(15)), **explicit)
    add(4, long_lists.copy(no_backward_pred=1), t1, (0, 0),
        lambda coder: len(tight(coder, 0)) >= 2 and any(cu["ref_idx"][0] == 14 for cu in bi_cus(coder, large=True)),
        0, 1, ref_weights=long_refs, zero_l0=0.6)
    # first + 8, engine 1: list 1 index 14 weighted (chroma, bit 63), list 0 index 14 unweighted
    t2 = WeightedPrediction(table=WeightTable(luma_l0=flags(15, 5), chroma_l0=flags(15), luma_l1=flags(15, 2),
                                              chroma_l1=flags(15, 14)), **explicit)
    add(4, long_lists, t2, (0, 0), lambda coder: len(tight(coder, 1)) >= 2, 1, 1, ref_weights=long_refs, zero_l0=0.6)

    # picture 5: the picture header's table with pps_weighted_bipred_flag = 0 sets luma_weight_l0_flag[1] (and
    # [3], beyond NumRefIdxActive[0] of the B slice); list 1 has no flags. A 16x16 PRED_BI CU with ref_idx_l0 = 1
    # codes no bcw_idx.
    in_ph = WeightedPrediction(weighted_pred=1, weighted_bipred=0, in_ph=1,
                               table=WeightTable(luma_l0=flags(4, 1, 3), chroma_l0=flags(4)))
    ph_picture = base.copy(pic_height=128)

    def ph_case(coder):
        return any(cu["width"] == cu["height"] == 16 and cu["kind"] == 7 and cu["ref_idx"][0] == 1
                   and not cu["bcw_coded"] for cu in bi_cus(coder)) and len(decided_by(coder, 0)) >= 2

    # first + 9, engine 2: B slice, SMVD pair (1, 0) weighted through the picture header's list 0
    add(5, slice_config(ph_picture, SLICE_B, num_ref_idx_l0=3, num_ref_idx_l1=2), in_ph, (1, 0), ph_case, 0, 1)
    # first + 10, engine 0: P slice of the same picture, whose packet carries bcw_enable and the list 0 mask
    add(5, slice_config(ph_picture, SLICE_P, num_ref_idx_l0=4, bcw_enable=1), in_ph, (0, 0),
        lambda coder: len(coder.amvp_cus) >= 4, 1, 1)

    # picture 6: sps_bcw_enabled_flag = 0 in a B slice with a table, so no CU codes bcw_idx
    # first + 11, engine 1
    add(6, slice_config(ph_picture.copy(pic_height=64), SLICE_B, bcw_enable=0), w1, (0, 1),
        lambda coder: len(bi_cus(coder, large=True)) >= 4 and not any(cu["bcw_coded"] for cu in coder.amvp_cus),
        0, 1)

    # picture 7: the same tight sequence with ref_idx_l1 ending in its context-coded bin 1 (1 of 3 or 4), in that
    # bin with bypass bin 2 on the same request (2 and 3 of 4), or in bin 1 with value 2 of 3. Each list 1 weight
    # differs from the weight of index 0 (a cleared stored index) or of index 1 (the index after bin 0) or both.
    short_lists = slice_config(base.copy(pic_height=128), SLICE_B, num_ref_idx_l0=2, mvd_l1_zero=1, smvd_allowed=0)
    # first + 12, engine 2: four references in list 1, 1 and 3 weighted
    t3 = WeightedPrediction(table=WeightTable(luma_l0=flags(2), chroma_l0=flags(2), luma_l1=flags(4, 1),
                                              chroma_l1=flags(4, 3)), **explicit)
    add(7, short_lists.copy(num_ref_idx_l1=4), t3, (0, 0),
        lambda coder: all(tight(coder, weighted, ref) for ref, weighted in ((1, 1), (2, 0), (3, 1))), 0, 1,
        ref_weights={1: {0: 1, 1: 3, 2: 3, 3: 3}}, zero_l0=0.7)
    # first + 13, engine 0: three references in list 1, 2 weighted
    t4 = WeightedPrediction(table=WeightTable(luma_l0=flags(2), chroma_l0=flags(2), luma_l1=flags(3),
                                              chroma_l1=flags(3, 2)), **explicit)
    add(7, short_lists.copy(num_ref_idx_l1=3), t4, (0, 0),
        lambda coder: all(tight(coder, weighted, ref) for ref, weighted in ((1, 0), (2, 1))), 1, 1,
        ref_weights={1: {0: 1, 1: 3, 2: 3}}, zero_l0=0.7)
    assert len(sequence.rows) == first + 14


def small_quad_splits(coder):
    """Quad splits of 8x8 nodes in a row, those whose first 4x4 CU has 4x4 CUs of other nodes on its
    left and above, and the split_qt_flag bins with a 4x4 CU on the left or above."""
    nodes = [(x0, y0) for x0, y0, width, _ in coder.quad_splits if width == 8]

    def small(info):
        return info is not None and info.log2_width == info.log2_height == 2

    enclosed = sum(small(coder.left(x0, y0)) and small(coder.above(x0, y0)) for x0, y0 in nodes)
    flags = sum(small(left) or small(above) for _, left, above in coder.qt_flag_neighbours)
    return len(nodes), enclosed, flags


# dense CTU above a run of fast CTUs

def slow_above(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=512, pic_height=256, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=4,
                     max_bt_log2=6, max_tt_log2=5, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=2)
    fast = {64: 0.0}
    dense = {64: 1.0, 32: 1.0, 16: 0.9, 8: 0.5}
    config = slice_config(base, SLICE_B)
    for row in range(4):
        slow_ctu = 1 + 2 * (row % 3) if row % 2 == 0 else None
        weights = {slow_ctu: dense} if slow_ctu is not None else {}
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(seed * 100 + row, split_weight=fast, ctu_split_weight=weights, no_intra=True,
                                cu_weights={"skip": 4, "amvp": 1}, coded_probability=0.0))
    return sequence


# identical CTUs so every engine hits the same line-buffer banks together

def bank_conflicts(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=1024, pic_height=512, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=3,
                     max_bt_log2=6, max_tt_log2=5, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=2)
    config = slice_config(base, SLICE_B)
    pattern = {64: 1.0, 32: 0.7, 16: 0.3}
    for row in range(8):
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(seed, split_weight=pattern, reseed_per_ctu=seed, no_intra=True,
                                cu_weights={"skip": 1}, coded_probability=0.0))
    return sequence


# row ends from 0 to 16 bits before a word boundary, on every engine

def flushed_length(bits):
    length = len(bits)
    while length and not bits[length - 1]:
        length -= 1
    return length


class LongMotionPolicy(Policy):
    """Mostly long motion vector differences, so that rows carry many words for few bins."""

    def pick_magnitude(self):
        return self.random.randint(1, 3) if self.chance(0.2) else self.random.randint(1000, 1 << 15)


def row_ends(seed):
    sequence = Sequence()
    gaps = 17
    base = RowConfig(pic_width=64, pic_height=32 * ENGINES * gaps, ctu_log2_minus5=0, min_cb_log2=2, min_qt_log2=3,
                     max_bt_log2=5, max_tt_log2=5, max_mtt_depth=2, num_ref_idx_l0=2, num_ref_idx_l1=2)
    config = slice_config(base, SLICE_B)
    for row in range(ENGINES * gaps):
        gap = row // ENGINES
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(seed * 1000 + row, split_weight={32: 0.5, 16: 0.4, 8: 0.3}, coded_probability=0.3,
                                south_max=8),
                         lambda coder, gap=gap: -flushed_length(coder.bits) % 64 == gap, attempts=2000)

    # rows of more than a substream FIFO each keep every engine at its s_axis_space limit
    wide = slice_config(base.copy(pic_width=1536, pic_height=64 * ENGINES), SLICE_B)
    add_slice(sequence, 1, wide, 0, 2 * ENGINES,
              lambda r: LongMotionPolicy(seed * 1000 + 500 + r, split_weight={32: 0.8, 16: 0.5}, coded_probability=0.2,
                                         cu_weights={"skip": 1, "merge": 1, "amvp": 6}, south_max=8))

    # horizontal splits down to 4 rows, so that nodes start on every row of the left neighbour store
    dense = slice_config(base.copy(pic_width=256, pic_height=128 * ENGINES, ctu_log2_minus5=1, max_bt_log2=6,
                                   max_mtt_depth=3), SLICE_B)
    add_slice(sequence, 2, dense, 0, 2 * ENGINES,
              lambda r: Policy(seed * 1000 + 600 + r, split_weight={64: 1.0, 32: 0.9, 16: 0.8, 8: 0.6},
                               split_kinds={"qt": 2, "bt_hor": 3, "bt_ver": 1, "tt_hor": 3, "tt_ver": 1},
                               coded_probability=0.2, south_max=8))
    return sequence


# reference lists of 10 and 11 entries, where ref_idx has 9 or 10 bins

class ReferenceOrderPolicy(Policy):
    """Reference indices taken in turn from a list per reference list, restarted with every attempt at the row."""

    def __init__(self, seed, orders, **knobs):
        Policy.__init__(self, seed, **knobs)
        self.orders = orders
        self.coder = None

    def pick(self, coder, name, options, info):
        if coder is not self.coder:
            self.coder = coder
            self.taken = [0, 0]
        if name == "ref_idx":
            reference_list = info["reference_list"]
            order = self.orders[reference_list]
            value = order[self.taken[reference_list] % len(order)]
            self.taken[reference_list] += 1
            return value
        return Policy.pick(self, coder, name, options, info)


def coded_references(coder, reference_list):
    return {cu["ref_idx"][reference_list] for cu in coder.amvp_cus if cu["ref_coded"][reference_list]}


def ref_idx_cmax(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=128, pic_height=96, ctu_log2_minus5=0, min_cb_log2=3, min_qt_log2=3, max_bt_log2=5,
                     max_tt_log2=5, max_mtt_depth=2)
    # the first AMVP CU of row 0 codes ref_idx_l0 = 3 of 10
    rows = [(SLICE_P, 10, 0, [3, 9, 0, 8, 1, 7, 2, 6, 4, 5], []),
            (SLICE_B, 11, 10, [4, 10, 3, 0, 9, 1, 8, 2, 7, 5, 6], [5, 9, 3, 0, 8, 1, 7, 2, 6, 4]),
            (SLICE_B, 10, 11, [6, 3, 9, 0, 8, 1, 7, 2, 5, 4], [3, 10, 4, 0, 9, 1, 8, 2, 7, 5, 6])]
    for row, (slice_type, count_l0, count_l1, order_l0, order_l1) in enumerate(rows):
        config = slice_config(base, slice_type, ctu_row=row, num_ref_idx_l0=count_l0, num_ref_idx_l1=count_l1)

        def accept(coder, counts=(count_l0, count_l1)):
            return all(coded_references(coder, x) == set(range(counts[x])) for x in (0, 1) if counts[x])

        sequence.add_row(0, config, ReferenceOrderPolicy(seed * 100 + row, [order_l0, order_l1], no_intra=True,
                                                         split_weight={32: 0.8, 16: 0.6, 8: 0.2},
                                                         cu_weights={"skip": 1, "amvp": 8},
                                                         coded_probability=0.0,
                                                         weights={"sym_mvd_flag": {0: 3, 1: 1}}),
                         accept, attempts=400)
    return sequence


# a row of one-bin skip CUs that fills the record FIFO

def record_fill(seed):
    sequence = Sequence()
    config = slice_config(RowConfig(pic_width=256, pic_height=32, ctu_log2_minus5=0, min_cb_log2=3, min_qt_log2=3,
                                    max_bt_log2=5, max_tt_log2=5, max_mtt_depth=0, max_num_merge_cand=1,
                                    max_num_subblock_merge_cand=0, max_num_gpm_merge_cand=0, mmvd_enable=0,
                                    gpm_enable=0),
                          SLICE_P, num_ref_idx_l0=1)
    sequence.add_row(0, config, Policy(seed * 100, split_weight={32: 1.0, 16: 1.0}, cu_weights={"skip": 1},
                                       no_intra=True, coded_probability=0.0))
    return sequence


# a picture one CTU wide between two wider ones

def narrow_picture(seed):
    sequence = Sequence()
    base = slice_config(RowConfig(pic_width=128, pic_height=64, ctu_log2_minus5=0, min_cb_log2=3, min_qt_log2=3,
                                  max_bt_log2=5, max_tt_log2=5, max_mtt_depth=2), SLICE_B)
    coarse = dict(split_weight={32: 0.0}, cu_weights={"amvp": 1}, no_intra=True, coded_probability=0.0)
    medium = dict(split_weight={32: 1.0, 16: 0.5, 8: 0.3}, cu_weights={"skip": 1, "amvp": 1}, no_intra=True,
                  coded_probability=0.0)
    fine = dict(split_weight={32: 1.0, 16: 1.0}, split_kinds={"qt": 1}, cu_weights={"skip": 1}, no_intra=True,
                coded_probability=0.0)
    # picture P with SAO: one CU per CTU in row 0, so that its bottom entries differ from row 3's
    picture_p = base.copy(sao_enable=1)
    sequence.add_row(0, picture_p.copy(ctu_row=0, slice_start=1), Policy(seed * 100, **coarse))
    sequence.add_row(0, picture_p.copy(ctu_row=1, slice_start=0), Policy(seed * 100 + 1, **medium))
    # picture Q, one CTU
    sequence.add_row(1, base.copy(pic_width=32, pic_height=32, ctu_row=0, slice_start=1),
                     Policy(seed * 100 + 2, **medium))
    # picture R: 8x8 skip CUs in row 3
    sequence.add_row(2, base.copy(ctu_row=0, slice_start=1), Policy(seed * 100 + 3, **fine))
    sequence.add_row(2, base.copy(ctu_row=1, slice_start=0), Policy(seed * 100 + 4, **medium))
    return sequence


# abs_mvd_minus2 at the escape of its code

class MvdScriptPolicy(Policy):
    """MVDs taken in turn from a list, restarted with every attempt at the row."""

    def __init__(self, seed, mvds, **knobs):
        Policy.__init__(self, seed, **knobs)
        self.mvds = mvds
        self.coder = None

    def pick(self, coder, name, options, info):
        if coder is not self.coder:
            self.coder = coder
            self.taken = 0
        if name == "mvd":
            value = self.mvds[self.taken % len(self.mvds)]
            self.taken += 1
            return value
        return Policy.pick(self, coder, name, options, info)


ESCAPE_MVDS = [(131071, -65536), (65535, 65534), (-131072, 5), (-131072, -131072), (131071, -131071),
               (-65537, 98304), (-2, 131070)]


def mvd_escape(seed):
    sequence = Sequence()
    config = slice_config(RowConfig(pic_width=64, pic_height=32, ctu_log2_minus5=0, min_cb_log2=3, min_qt_log2=3,
                                    max_bt_log2=5, max_tt_log2=5, max_mtt_depth=2), SLICE_P, num_ref_idx_l0=1)
    sequence.add_row(0, config, MvdScriptPolicy(seed * 100, ESCAPE_MVDS, split_weight={32: 1.0, 16: 0.5},
                                                cu_weights={"amvp": 1}, no_intra=True, coded_probability=0.0),
                     lambda coder: len(coder.amvp_cus) >= len(ESCAPE_MVDS), attempts=100)
    return sequence


# bin rate rows: MVDs of +-2 in both components, and short skip CUs at the top edge

def rising_rows(sequence, picture, configs, make_policy, step, limit, attempts=200):
    """Rows of identical CTUs, each CTU credited at least step times and at most limit times as many cycles as a
    CTU of the row above. make_policy(row, attempt) gives the policy of an attempt at a row."""
    for config in configs:
        above = max(ctu_costs(sequence.rows[-1])) if sequence.rows else 0.0
        row_number = len(sequence.rows)

        def accept(coder):
            costs = ctu_costs(coder)
            return min(costs) == max(costs) and (not above or step * above <= costs[0] <= limit * above)

        for attempt in range(attempts):
            try:
                sequence.add_row(picture, config, make_policy(row_number, attempt), accept, attempts=1)
            except RuntimeError:
                continue
            break
        else:
            raise RuntimeError("row %d: no CTU within %.2f to %.2f times the row above" % (row_number, step, limit))


class PairPolicy(Policy):
    """AMVP CUs whose MVD components are all +-2."""

    def pick_mvd(self):
        return tuple(2 * self.random.choice((-1, 1)) for _ in range(2))


def mvd_rate(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=192, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=4, max_bt_log2=6,
                     max_tt_log2=5, max_mtt_depth=2, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_B)
    densities = [{64: 1.0, 32: 0.3}, {64: 1.0, 32: 0.5, 16: 0.1}, {64: 1.0, 32: 0.7, 16: 0.2}]

    def make_policy(row, attempt):
        return PairPolicy(seed * 1000 + 10 * row + attempt, split_weight=densities[row], reseed_per_ctu=attempt,
                          cu_weights={"amvp": 1}, no_intra=True, coded_probability=0.0)

    rising_rows(sequence, 0, [config.copy(ctu_row=row, slice_start=int(row == 0)) for row in range(3)], make_policy,
                1.15, 1.4)
    return sequence


class EdgePolicy(Policy):
    """Every 64x64 CTU quad-split. The two upper 32x32 nodes split TT_VER, each with a skip CU as its first child
    and AMVP CUs after it, and the two lower nodes split as the row's pair says. Reference indices are 0 or 1, so
    that ref_idx codes no bypass bin, and MVD components are taken from a list."""

    def __init__(self, seed, lower_splits, components, **knobs):
        Policy.__init__(self, seed, **knobs)
        self.lower_splits = lower_splits
        self.components = components

    def pick(self, coder, name, options, info):
        if name == "cu":
            first = not info["y0"] & 63 and not info["x0"] & 31 and info["width"] == 8
            return "skip" if first else "amvp"
        if name == "ref_idx":
            return self.weighted(options, {0: 1, 1: 1})
        return Policy.pick(self, coder, name, options, info)

    def pick_split(self, coder, options, info):
        x, y, width, height = info["x0"] & 63, info["y0"] & 63, info["width"], info["height"]
        if width == 64:
            return "qt"
        if width == 32 and height == 32:
            return "tt_ver" if y == 0 else self.lower_splits[x // 32]
        return "none"

    def pick_mvd(self):
        return tuple(self.random.choice(self.components) for _ in range(2))


def edge_rate(seed):
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=256, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=5, max_bt_log2=5,
                     max_tt_log2=5, max_mtt_depth=2, max_num_merge_cand=1, max_num_subblock_merge_cand=0,
                     max_num_gpm_merge_cand=0, gpm_enable=0, mmvd_enable=0, affine_enable=0, affine_6param_enable=0,
                     affine_amvr_enable=0, amvr_enable=1, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=9)
    lower = [("none", "none"), ("none", "bt_ver"), ("bt_ver", "bt_ver"), ("bt_ver", "tt_ver"), ("tt_ver", "tt_ver")]

    def policies(first_level, components):
        start = len(sequence.rows)
        return lambda row, attempt: EdgePolicy(seed * 1000 + 10 * row + attempt, lower[first_level + row - start],
                                               components, reseed_per_ctu=attempt, no_intra=True,
                                               coded_probability=0.0)

    # picture 0: skip CUs that end with merge_subblock_flag, MVDs of 0
    subblock = config.copy(pic_height=192, max_num_subblock_merge_cand=1)
    rising_rows(sequence, 0, [subblock.copy(ctu_row=row, slice_start=int(row == 0)) for row in range(3)],
                policies(0, (0,)), 1.01, 1.5)
    # picture 1: one-bin skip CUs, MVD components of 0 and +-1 with AMVR
    rising_rows(sequence, 1, [config.copy(ctu_row=row, slice_start=int(row == 0)) for row in range(4)],
                policies(1, (-1, 0, 0, 1)), 1.01, 1.5)
    return sequence


def edge_close(seed):
    """The rows of edge_rate's second picture started one after the other, each CTU credited 1 to 3 % more
    cycles than the CTU above, so that a row's next first-word read waits for the row above in its first CTUs."""
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=256, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=5, max_bt_log2=5,
                     max_tt_log2=5, max_mtt_depth=2, max_num_merge_cand=1, max_num_subblock_merge_cand=0,
                     max_num_gpm_merge_cand=0, gpm_enable=0, mmvd_enable=0, affine_enable=0, affine_6param_enable=0,
                     affine_amvr_enable=0, amvr_enable=1, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=9)

    def make_policy(row, attempt):
        return EdgePolicy(seed * 1000 + 10 * row + attempt, ("none", "bt_ver"), (-1, 0, 0, 1), reseed_per_ctu=attempt,
                          no_intra=True, coded_probability=0.0)

    rising_rows(sequence, 0, [config.copy(ctu_row=row, slice_start=int(row == 0)) for row in range(3)], make_policy,
                1.01, 1.03, attempts=400)
    return sequence


# a row of 64x64 CTUs quad-split down to one-bin 16x16 skip CUs

def skip_rate(seed):
    sequence = Sequence()
    config = slice_config(RowConfig(pic_width=2048, pic_height=64, ctu_log2_minus5=1, min_cb_log2=4, min_qt_log2=4,
                                    max_bt_log2=4, max_tt_log2=4, max_mtt_depth=0, max_num_merge_cand=1,
                                    max_num_subblock_merge_cand=0, max_num_gpm_merge_cand=0, mmvd_enable=0,
                                    gpm_enable=0, sao_enable=0, alf_enable=0),
                          SLICE_P, num_ref_idx_l0=1)
    row = sequence.add_row(0, config, Policy(seed * 100, split_weight={64: 1.0, 32: 1.0}, cu_weights={"skip": 1},
                                             no_intra=True, coded_probability=0.0))
    costs = ctu_costs(row)
    assert min(costs) == max(costs) == 42.0, costs
    return sequence


# top-edge nodes split by split_cu_flag alone, where only a quad split is allowed

def quad_above(seed):
    """A row of 64x64 skip CUs above a row of 64x64 CTUs quad-split twice down to one-bin 16x16 skip CUs."""
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=128, ctu_log2_minus5=1, min_cb_log2=4, min_qt_log2=4, max_bt_log2=4,
                     max_tt_log2=4, max_mtt_depth=0, max_num_merge_cand=1, max_num_subblock_merge_cand=0,
                     max_num_gpm_merge_cand=0, mmvd_enable=0, gpm_enable=0, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=1)
    for row, weight in ((0, {}), (1, {64: 1.0, 32: 1.0})):
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(seed * 100 + row, split_weight=weight, cu_weights={"skip": 1}, no_intra=True,
                                coded_probability=0.0))
    costs = [ctu_costs(row) for row in sequence.rows]
    assert [min(c) for c in costs] == [max(c) for c in costs] == [4.0, 42.0], costs
    return sequence


class QuadFirstPolicy(Policy):
    """Every CTU quad-split, its first quadrant an unsplit skip CU without a merge index, the other CUs skip or
    AMVP CUs."""

    def pick(self, coder, name, options, info):
        if name == "cu" and not info["x0"] & 63 and not info["y0"] & 63 and info["width"] == 32:
            return "skip"
        return Policy.pick(self, coder, name, options, info)

    def pick_split(self, coder, options, info):
        if info["width"] == 64:
            return "qt"
        if not info["x0"] & 63 and not info["y0"] & 63 and info["width"] == 32:
            return NO_SPLIT
        return Policy.pick_split(self, coder, options, info)


def quad_rate(seed):
    """Rows of rising cost of 64x64 CTUs that can only quad-split, each first quadrant an unsplit skip CU."""
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=448, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=4, max_bt_log2=4,
                     max_tt_log2=5, max_mtt_depth=2, max_num_merge_cand=1, max_num_subblock_merge_cand=0,
                     max_num_gpm_merge_cand=0, mmvd_enable=0, gpm_enable=0, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=1)
    densities = [{32: 0.2}, {32: 0.35}, {32: 0.5, 16: 0.1}, {32: 0.65, 16: 0.2}, {32: 0.8, 16: 0.3},
                 {32: 0.9, 16: 0.4}, {32: 1.0, 16: 0.5}]

    def make_policy(row, attempt):
        return QuadFirstPolicy(seed * 1000 + 10 * row + attempt, split_weight=densities[row], reseed_per_ctu=attempt,
                               cu_weights={"skip": 1, "amvp": 1}, no_intra=True, coded_probability=0.0)

    rising_rows(sequence, 0, [config.copy(ctu_row=row, slice_start=int(row == 0)) for row in range(7)], make_policy,
                1.01, 1.5)
    return sequence


def ahead_words(seed):
    """Rows of one skip CU a CTU above rows of quad-split CTUs of random depth, with 64x64 and then 128x128
    CTUs, so that the next CTU's top-edge words are read ahead while CTUs of every length end."""
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=384, ctu_log2_minus5=1, min_cb_log2=3, min_qt_log2=3, max_bt_log2=3,
                     max_tt_log2=3, max_mtt_depth=0, max_num_merge_cand=1, max_num_subblock_merge_cand=0,
                     max_num_gpm_merge_cand=0, mmvd_enable=0, gpm_enable=0, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=1)
    for row in range(6):
        weight = {} if row % 3 == 0 else {64: 0.7, 32: 0.5, 16: 0.4}
        sequence.add_row(0, config.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(seed * 100 + row, split_weight=weight, cu_weights={"skip": 2, "amvp": 1},
                                no_intra=True, coded_probability=0.0))
    # a second picture of 128x128 CTUs, whose top edges hold 16 words
    large = config.copy(ctu_log2_minus5=2, pic_height=1536)
    for row in range(12):
        weight = {} if row % 3 == 0 else {128: 1.0, 64: 0.3, 32: 0.3, 16: 0.3}
        sequence.add_row(1, large.copy(ctu_row=row, slice_start=int(row == 0)),
                         Policy(seed * 100 + 50 + row, split_weight=weight, cu_weights={"skip": 2, "amvp": 1},
                                no_intra=True, coded_probability=0.0))
    return sequence

# quad-split CTUs after short CTUs, whose top-edge words could not all be read ahead

class ShortQuadPolicy(Policy):
    """Even CTUs one unsplit AMVP CU without residual, odd CTUs quad-split down to the smallest skip CUs."""

    def pick(self, coder, name, options, info):
        if name == "cu":
            return "amvp" if coder.ctu_x % 2 == 0 else "skip"
        return Policy.pick(self, coder, name, options, info)

    def pick_split(self, coder, options, info):
        if coder.ctu_x % 2 == 0 or "qt" not in options:
            return NO_SPLIT
        return "qt"


def quad_after_short(seed):
    """Pictures of two rows: a row of one skip CU a CTU above a row whose even CTUs are one AMVP CU and whose
    odd CTUs are quad-split down to 16x16 one-bin skip CUs, three pictures of 128x128 CTUs and three of 64x64,
    so that the row 1 of each lands on each engine once."""
    sequence = Sequence()
    base = RowConfig(pic_width=2048, pic_height=256, ctu_log2_minus5=2, min_cb_log2=4, min_qt_log2=4, max_bt_log2=4,
                     max_tt_log2=4, max_mtt_depth=0, max_num_merge_cand=1, max_num_subblock_merge_cand=0,
                     max_num_gpm_merge_cand=0, mmvd_enable=0, gpm_enable=0, affine_enable=0, affine_6param_enable=0,
                     affine_amvr_enable=0, sao_enable=0, alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=1)
    for picture in range(6):
        large = picture < 3
        picture_config = config if large else config.copy(ctu_log2_minus5=1, pic_height=128)
        for row in range(2):
            policy = ShortQuadPolicy(seed * 100 + 10 * picture + row, split_weight={}, cu_weights={"skip": 1},
                                     no_intra=True, coded_probability=0.0)
            if row == 0:
                policy = Policy(seed * 100 + 10 * picture, split_weight={}, cu_weights={"skip": 1}, no_intra=True,
                                coded_probability=0.0)
            sequence.add_row(picture, picture_config.copy(ctu_row=row, slice_start=int(row == 0)), policy)
        above, below = (ctu_costs(row) for row in sequence.rows[-2:])
        quad = 170.0 if large else 42.0
        assert set(above) == {4.0} and set(below[1::2]) == {quad}, (above, below)
        assert all(cost > 4.0 for cost in below[0::2]), below
    return sequence


# skip CUs that end on subblock merge index bypass bins, each followed by a one-bin skip CU

class BypassEndPolicy(Policy):
    """Every 32x32 CTU quad-split, every 16x16 node split BT_HOR and every 16x8 node TT_VER, into 4x8, 8x8 and
    4x8 skip CUs. The 8x8 CUs are subblock merge CUs with merge_subblock_idx of 2 to 4, whose last bins are
    bypass bins, and the 4x8 CU after each codes cu_skip_flag alone. Such pairs are logged with the decoder
    position at the first of those bypass bins, restarted with every attempt at the row."""

    def __init__(self, seed, **knobs):
        Policy.__init__(self, seed, **knobs)
        self.coder = None
        self.pairs = []

    def pick(self, coder, name, options, info):
        if coder is not self.coder:
            self.coder = coder
            self.pairs = []
        if name == "merge_subblock_flag":
            return 1
        if name == "merge_subblock_idx":
            return self.random.choice([2, 3, 4])
        if name == "cu" and info["width"] == 4 and info["x0"] % 16 == 12 and coder.records:
            index = coder.records[-1].get("merge_subblock_idx", 0)
            bypass_bins = 1 if index == 2 else 2
            self.pairs.append((len(coder.records) - 1, coder.coder.position() - bypass_bins, bypass_bins))
        return Policy.pick(self, coder, name, options, info)

    def pick_split(self, coder, options, info):
        shape = (info["width"], info["height"])
        return {(32, 32): "qt", (16, 16): "bt_hor", (16, 8): "tt_ver"}.get(shape, NO_SPLIT)


def stall_point(pairs, fifo_beats):
    """First pair whose bypass bins start at or one bit before the end of a stream word, with enough one-beat
    records before it to fill the record FIFO. Gives the words to send and the beats to take before the hold."""
    for record, position, bypass_bins in pairs:
        words = -(-position // 64)
        if record > fifo_beats and 64 * words - position < bypass_bins:
            return words, record - fifo_beats - 1
    return None


def bypass_stall(seed):
    """Row 0 of picture 1 on engine 1: 4x8, 8x8 and 4x8 skip CUs, the 8x8 ones subblock merge CUs ending on
    bypass bins. The bench sends the engine's words up to one that ends at the bypass bins of such a CU, and
    holds rec_ready low once the 65 records before that CU fill the record FIFO and the packer."""
    sequence = Sequence()
    base = RowConfig(pic_width=256, pic_height=32, ctu_log2_minus5=0, min_cb_log2=2, min_qt_log2=4, max_bt_log2=5,
                     max_tt_log2=5, max_mtt_depth=2, max_num_merge_cand=1, max_num_subblock_merge_cand=5,
                     max_num_gpm_merge_cand=0, mmvd_enable=0, gpm_enable=0, ciip_enable=0, sao_enable=0,
                     alf_enable=0)
    config = slice_config(base, SLICE_P, num_ref_idx_l0=1)
    sequence.add_row(0, config.copy(pic_width=32), Policy(seed * 100, split_weight={}, cu_weights={"skip": 1},
                                                          no_intra=True, coded_probability=0.0))
    policy = BypassEndPolicy(seed * 100 + 1, cu_weights={"skip": 1}, no_intra=True, coded_probability=0.0)
    sequence.add_row(1, config, policy, lambda coder: stall_point(policy.pairs, 64) is not None, attempts=200)
    words, beats = stall_point(policy.pairs, 64)
    sequence.stall = (sequence.rows[-1].engine, words, beats)
    return sequence


CASES = {
    "workload": (workload, 1),
    "mixed": (mixed, 2),
    "handoff_phases": (handoff_phases, 3),
    "filters_init": (filters_init, 4),
    "slices_pictures": (slices_pictures, 5),
    "contexts_all": (contexts_all, 6),
    "slow_above": (slow_above, 7),
    "bank_conflicts": (bank_conflicts, 8),
    "row_ends": (row_ends, 9),
    "ref_idx_cmax": (ref_idx_cmax, 10),
    "record_fill": (record_fill, 11),
    "narrow_picture": (narrow_picture, 12),
    "mvd_escape": (mvd_escape, 13),
    "mvd_rate": (mvd_rate, 14),
    "edge_rate": (edge_rate, 15),
    "skip_rate": (skip_rate, 16),
    "edge_close": (edge_close, 17),
    "quad_above": (quad_above, 18),
    "quad_rate": (quad_rate, 19),
    "ahead_words": (ahead_words, 20),
    "quad_after_short": (quad_after_short, 21),
    "bypass_stall": (bypass_stall, 22),
}
