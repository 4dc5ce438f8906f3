from config import ENGINES, RowConfig, SLICE_B, SLICE_I, SLICE_P
from contexts import BASE, CONTEXT_COUNT
from policy import Policy
from rows import Sequence

INTER_PRED_IDC_0 = BASE["inter_pred_idc"]


def slice_config(base, slice_type, **changes):
    if slice_type == SLICE_I:
        changes = dict(dict(num_ref_idx_l0=0, num_ref_idx_l1=0, smvd_allowed=0, bcw_allowed=0, mvd_l1_zero=0),
                       **changes)
    elif slice_type == SLICE_P:
        changes = dict(dict(num_ref_idx_l1=0, smvd_allowed=0, bcw_allowed=0), **changes)
        if not base.num_ref_idx_l0:
            changes.setdefault("num_ref_idx_l0", 2)
    return base.copy(slice_type=slice_type, **changes)


def add_slice(sequence, picture, config, first_row, count, policy_for_row, accept=None):
    for index in range(count):
        row_config = config.copy(ctu_row=first_row + index, slice_start=int(index == 0))
        sequence.add_row(picture, row_config, policy_for_row(first_row + index), accept)


# workload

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
    previous = [0]

    def total(coder):
        return coder.counts["regular"] + coder.counts["bypass"]

    def accept(coder):
        if total(coder) <= previous[0]:
            return False
        previous[0] = total(coder)
        return True

    for row_index, density in enumerate(densities):
        slice_type = SLICE_P if row_index < 5 else SLICE_B
        config = slice_config(base, slice_type, ctu_row=row_index, slice_start=int(row_index in (0, 5)),
                              num_ref_idx_l0=2, num_ref_idx_l1=2 if slice_type == SLICE_B else 0)
        mmvd_share = 0.1 * row_index
        policy = Policy(seed * 100 + row_index, split_weight=density, no_intra=True,
                        cu_weights={"skip": 6, "amvp": 1 if row_index >= 3 else 0},
                        coded_probability=0.0, mvd_style="one", fixed={"merge_idx": 1},
                        weights={"mmvd_merge_flag": {0: 1 - mmvd_share, 1: mmvd_share},
                                 "merge_subblock_flag": {0: 4, 1: 1}, "regular_merge_flag": {0: 1, 1: 4}})
        sequence.add_row(0, config, policy, accept, attempts=200)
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
    return sequence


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
}
