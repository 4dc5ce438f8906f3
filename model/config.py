from dataclasses import dataclass, fields

SLICE_B, SLICE_P, SLICE_I = 0, 1, 2

# engines of the block; row r goes to engine r mod ENGINES
ENGINES = 3

# (name, low bit in the packet, width, low bit in the field); a field may lie in several pieces
LAYOUT = [
    ("slice_type", 0, 2, 0),
    ("slice_qp", 2, 6, 0),
    ("cabac_init_flag", 8, 1, 0),
    ("slice_start", 9, 1, 0),
    ("sao_enable", 10, 1, 0),
    ("alf_enable", 11, 1, 0),
    ("pic_width", 12, 14, 0),
    ("pic_height", 26, 14, 0),
    ("ctu_log2_minus5", 40, 2, 0),
    ("ctu_row", 42, 8, 0),
    ("chroma_format", 50, 2, 0),
    ("min_cb_log2", 52, 3, 0),
    ("min_qt_log2", 55, 3, 0),
    ("max_mtt_depth", 58, 4, 0),
    ("weighted_smvd", 62, 1, 0),
    ("weighted_l1", 63, 1, 14),
    ("max_bt_log2", 64, 3, 0),
    ("max_tt_log2", 67, 3, 0),
    ("max_tb_64", 70, 1, 0),
    ("max_num_merge_cand", 71, 3, 0),
    ("max_num_subblock_merge_cand", 74, 3, 0),
    ("max_num_gpm_merge_cand", 77, 3, 0),
    ("num_ref_idx_l0", 80, 4, 0),
    ("num_ref_idx_l1", 84, 4, 0),
    ("mmvd_enable", 88, 1, 0),
    ("ciip_enable", 89, 1, 0),
    ("gpm_enable", 90, 1, 0),
    ("affine_enable", 91, 1, 0),
    ("affine_6param_enable", 92, 1, 0),
    ("amvr_enable", 93, 1, 0),
    ("affine_amvr_enable", 94, 1, 0),
    ("smvd_allowed", 95, 1, 0),
    ("mvd_l1_zero", 96, 1, 0),
    ("bcw_enable", 97, 1, 0),
    ("no_backward_pred", 98, 1, 0),
    ("weighted_l0", 99, 15, 0),
    ("weighted_l1", 114, 14, 0),
]

# width of each field, over all its pieces
WIDTHS = {}
for _name, _low, _width, _field_low in LAYOUT:
    WIDTHS[_name] = max(WIDTHS.get(_name, 0), _field_low + _width)


@dataclass
class RowConfig:
    slice_type: int = SLICE_B
    slice_qp: int = 32
    cabac_init_flag: int = 0
    slice_start: int = 1
    sao_enable: int = 0
    alf_enable: int = 0
    pic_width: int = 64
    pic_height: int = 64
    ctu_log2_minus5: int = 0
    ctu_row: int = 0
    chroma_format: int = 1
    min_cb_log2: int = 2
    min_qt_log2: int = 3
    max_mtt_depth: int = 3
    max_bt_log2: int = 5
    max_tt_log2: int = 5
    max_tb_64: int = 1
    max_num_merge_cand: int = 6
    max_num_subblock_merge_cand: int = 5
    max_num_gpm_merge_cand: int = 6
    num_ref_idx_l0: int = 2
    num_ref_idx_l1: int = 2
    mmvd_enable: int = 1
    ciip_enable: int = 1
    gpm_enable: int = 1
    affine_enable: int = 1
    affine_6param_enable: int = 1
    amvr_enable: int = 1
    affine_amvr_enable: int = 1
    smvd_allowed: int = 1
    mvd_l1_zero: int = 0
    bcw_enable: int = 1
    no_backward_pred: int = 0
    # bit i: reference index i of the list has a luma or chroma weight flag set in the prediction weight table in
    # force for the slice (model/weights.py derives them)
    weighted_l0: int = 0
    weighted_l1: int = 0
    # RefIdxSymL0 or RefIdxSymL1 is weighted
    weighted_smvd: int = 0

    @property
    def ctu_log2(self):
        return self.ctu_log2_minus5 + 5

    @property
    def ctu_size(self):
        return 1 << self.ctu_log2

    def ctus_in_row(self):
        return (self.pic_width + self.ctu_size - 1) >> self.ctu_log2

    def check(self):
        for name, width in WIDTHS.items():
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
        assert self.slice_type in (SLICE_B, SLICE_P, SLICE_I)
        assert 8 <= self.pic_width <= 8192 and self.pic_width % 8 == 0
        assert self.pic_width % (1 << self.min_cb_log2) == 0
        assert self.pic_height % 8 == 0 and self.pic_height % (1 << self.min_cb_log2) == 0
        assert self.ctu_log2_minus5 <= 2
        assert 2 <= self.min_cb_log2 <= min(6, self.ctu_log2)
        assert self.min_cb_log2 <= self.min_qt_log2 <= min(6, self.ctu_log2)
        assert self.min_qt_log2 <= self.max_bt_log2 <= self.ctu_log2
        assert self.min_qt_log2 <= self.max_tt_log2 <= min(6, self.ctu_log2)
        assert self.max_mtt_depth <= 2 * (self.ctu_log2 - self.min_cb_log2)
        assert 1 <= self.max_num_merge_cand <= 6
        assert self.max_num_subblock_merge_cand <= 5
        if self.gpm_enable:
            assert 2 <= self.max_num_gpm_merge_cand <= self.max_num_merge_cand
        else:
            assert self.max_num_gpm_merge_cand == 0
        if self.slice_type == SLICE_I:
            assert self.num_ref_idx_l0 == 0 and self.num_ref_idx_l1 == 0
        else:
            assert 1 <= self.num_ref_idx_l0 <= 15
            if self.slice_type == SLICE_P:
                assert self.num_ref_idx_l1 == 0
            else:
                assert 1 <= self.num_ref_idx_l1 <= 15
        if self.slice_type != SLICE_B:
            assert not self.smvd_allowed
        if self.smvd_allowed:
            assert not self.mvd_l1_zero
        # no mask bit beyond NumRefIdxActive, and no SMVD bit without SMVD
        assert self.weighted_l0 >> self.num_ref_idx_l0 == 0, "weighted_l0 beyond NumRefIdxActive[0]"
        assert self.weighted_l1 >> self.num_ref_idx_l1 == 0, "weighted_l1 beyond NumRefIdxActive[1]"
        assert self.smvd_allowed or not self.weighted_smvd, "weighted_smvd without SMVD"
        if self.affine_6param_enable or self.affine_amvr_enable:
            assert self.affine_enable

    def pack(self):
        self.check()
        word = 0
        for name, low, width, field_low in LAYOUT:
            word |= ((getattr(self, name) >> field_low) & ((1 << width) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: 0 for name in WIDTHS}
        for name, low, width, field_low in LAYOUT:
            values[name] |= ((word >> low) & ((1 << width) - 1)) << field_low
        return cls(**values)

    def copy(self, **changes):
        values = {field.name: getattr(self, field.name) for field in fields(self)}
        values.update(changes)
        return RowConfig(**values)
