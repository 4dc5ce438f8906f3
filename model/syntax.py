from cabac import Context, Decoder, Encoder, StreamError
from config import SLICE_B, SLICE_I
from contexts import BASE, CONTEXT_COUNT, init_all, init_type, rate_shifts

QT, BT_HOR, BT_VER, TT_HOR, TT_VER = "qt", "bt_hor", "bt_ver", "tt_hor", "tt_ver"
NO_SPLIT = "none"
MTT_SPLITS = (BT_HOR, BT_VER, TT_HOR, TT_VER)

MODE_ALL, MODE_INTER, MODE_INTRA = 0, 1, 2
SINGLE_TREE, DUAL_LUMA, DUAL_CHROMA = 0, 1, 2

PRED_L0, PRED_L1, PRED_BI = 0, 1, 2

KIND_INTRA, KIND_CHROMA, KIND_MERGE, KIND_MMVD, KIND_CIIP, KIND_GPM, KIND_SUBBLOCK = 0, 1, 2, 3, 4, 5, 6
KIND_AMVP, KIND_SMVD, KIND_AFFINE4, KIND_AFFINE6 = 7, 8, 9, 10

SOUTH_CONTEXTS = 8
SOUTH_INIT = [(20, 4, 7), (64, 5, 8), (100, 4, 8), (40, 3, 7), (90, 5, 9), (10, 4, 6), (127, 5, 8), (60, 2, 6)]

# lMvd runs from -2^17 to 2^17 - 1
MVD_RANGE = 1 << 17

# limited k-th order Exp-Golomb code of abs_mvd_minus2 (H.266, clause 9.3.3)
MVD_RICE = 1
MVD_PREFIX_LIMIT = 15
MVD_ESCAPE_LENGTH = 17


def log2(value):
    return value.bit_length() - 1


def south_contexts():
    return [Context(state << 3, state << 7, shift0, shift1) for state, shift0, shift1 in SOUTH_INIT]


class CuInfo:
    __slots__ = ("log2_width", "log2_height", "cqt_depth", "skip", "intra", "affine")

    def __init__(self, log2_width, log2_height, cqt_depth, skip, intra, affine):
        self.log2_width = log2_width
        self.log2_height = log2_height
        self.cqt_depth = cqt_depth
        self.skip = skip
        self.intra = intra
        self.affine = affine


class PictureMap:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.columns = (width + 3) >> 2
        self.units = {}

    def store(self, x0, y0, width, height, info):
        for y in range(y0 >> 2, min(y0 + height, self.height) >> 2):
            for x in range(x0 >> 2, min(x0 + width, self.width) >> 2):
                self.units[y * self.columns + x] = info

    def get(self, x, y):
        return self.units[(y >> 2) * self.columns + (x >> 2)]


class Record(dict):
    def beats(self):
        value = self.get("x", 0) | (self.get("y", 0) << 5) | (self.get("log2_width", 0) << 10)
        value |= (self.get("log2_height", 0) << 13) | (self.get("kind", 0) << 16)
        value |= (self.get("skip", 0) << 20) | (self.get("coded", 0) << 21)
        kind = self.get("kind", 0)
        mvds = []
        if kind in (KIND_MERGE, KIND_CIIP):
            value |= self.get("merge_idx", 0) << 22
        elif kind == KIND_MMVD:
            value |= (self.get("mmvd_cand_flag", 0) << 25) | (self.get("mmvd_distance_idx", 0) << 26)
            value |= self.get("mmvd_direction_idx", 0) << 29
        elif kind == KIND_GPM:
            value |= (self.get("merge_gpm_partition_idx", 0) << 31) | (self.get("merge_gpm_idx0", 0) << 37)
            value |= self.get("merge_gpm_idx1", 0) << 40
        elif kind == KIND_SUBBLOCK:
            value |= self.get("merge_subblock_idx", 0) << 43
        elif kind >= KIND_AMVP:
            value |= (self.get("inter_pred_idc", 0) << 22) | (self.get("ref_idx_l0", 0) << 24)
            value |= (self.get("ref_idx_l1", 0) << 28) | (self.get("mvp_l0_flag", 0) << 32)
            value |= (self.get("mvp_l1_flag", 0) << 33) | (self.get("amvr", 0) << 34)
            value |= self.get("bcw_idx", 0) << 36
            mvds = self.get("mvds", [])
        for index, (mvd_x, mvd_y) in enumerate(mvds):
            value |= (mvd_x & 0x3FFFF) << (40 + 36 * index)
            value |= (mvd_y & 0x3FFFF) << (58 + 36 * index)
        count = 1 if not mvds else (40 + 36 * len(mvds) + 63) // 64
        return [(value >> (64 * beat)) & ((1 << 64) - 1) for beat in range(count)]


class RowCoder:
    """Walks one CTU row through the supported syntax, as encoder (with a policy) or decoder."""

    def __init__(self, config, picture_map, contexts, policy=None, bits=None, south_scripts=None):
        self.config = config
        self.map = picture_map
        self.contexts = contexts
        self.south = south_contexts()
        self.policy = policy
        self.encoding = bits is None
        if self.encoding:
            self.coder = Encoder()
            self.south_scripts = []
        else:
            self.coder = Decoder(bits)
            self.south_scripts = south_scripts
        self.south_index = 0
        self.records = []
        self.handoffs = []
        self.handoff_counts = []
        self.counts = {"regular": 0, "bypass": 0, "terminate": 0}
        self.record_counts = []
        self.snapshot = None
        self.used = set()
        self.quad_splits = []
        self.qt_flag_neighbours = []
        self.amvp_cus = []
        self.ctu_x = 0

    # bins

    def regular(self, context_index, value=None):
        self.counts["regular"] += 1
        self.used.add(context_index)
        context = self.contexts[context_index]
        if self.encoding:
            self.coder.regular(context, value)
            return value
        return self.coder.regular(context)

    def bypass(self, value=None):
        self.counts["bypass"] += 1
        if self.encoding:
            self.coder.bypass(value)
            return value
        return self.coder.bypass()

    def terminate(self, value=None):
        self.counts["terminate"] += 1
        if self.encoding:
            self.coder.terminate(value)
            return value
        return self.coder.terminate()

    def fixed(self, value, length):
        result = 0
        for bit in range(length - 1, -1, -1):
            result = (result << 1) | self.bypass(None if value is None else (value >> bit) & 1)
        return result

    def truncated_rice(self, value, c_max, context_list):
        # TR with cRiceParam 0: leading bins from context_list, the rest bypass
        result = 0
        while result < c_max:
            bin_value = None if value is None else int(value > result)
            if result < len(context_list):
                bin_value = self.regular(context_list[result], bin_value)
            else:
                bin_value = self.bypass(bin_value)
            if not bin_value:
                break
            result += 1
        return result

    def limited_exp_golomb(self, value, k, prefix_limit, escape_length):
        # prefix of ones, closed by a 0 below the limit; at the limit the suffix is the escape
        prefix = 0
        while prefix < prefix_limit:
            bin_value = None if value is None else int((value >> k) > (2 << prefix) - 2)
            if not self.bypass(bin_value):
                break
            prefix += 1
        length = escape_length if prefix == prefix_limit else prefix + k
        base = ((1 << prefix) - 1) << k
        if value is not None and value - base >= 1 << length:
            raise ValueError("%d does not fit the limited Exp-Golomb code" % value)
        return base + self.fixed(None if value is None else value - base, length)

    def pick(self, name, options, **info):
        if not self.encoding:
            return None
        return self.policy.pick(self, name, options, info)

    # neighbours

    def available_left(self, x0, y0):
        return x0 > 0

    def available_above(self, x0, y0):
        if y0 & (self.config.ctu_size - 1):
            return True
        return y0 > 0 and not self.config.slice_start

    def left(self, x0, y0):
        return self.map.get(x0 - 1, y0) if self.available_left(x0, y0) else None

    def above(self, x0, y0):
        return self.map.get(x0, y0 - 1) if self.available_above(x0, y0) else None

    # hand-off

    def state(self):
        if self.encoding:
            return self.coder.range, None, self.coder.position()
        return self.coder.state()

    def handoff(self, record):
        if record is not None:
            self.emit(record)
        before = self.state()
        self.handoff_counts.append(dict(self.counts))
        if self.encoding:
            script = self.policy.south_script(self)
            self.south_scripts.append(script)
        else:
            script = self.south_scripts[self.south_index]
        self.south_index += 1
        for context_index, bin_value in script:
            if self.encoding:
                if context_index < 0:
                    self.coder.bypass(bin_value)
                else:
                    self.coder.regular(self.south[context_index], bin_value)
                continue
            if context_index < 0:
                decoded = self.coder.bypass()
            else:
                decoded = self.coder.regular(self.south[context_index])
            if decoded != bin_value:
                raise StreamError("south neighbour bin differs from the generator")
        self.handoffs.append((before, self.state(), record is not None))

    def emit(self, record):
        self.records.append(record)
        self.record_counts.append((self.ctu_x, dict(self.counts)))

    # row

    def row(self):
        config = self.config
        size = config.ctu_size
        y0 = config.ctu_row * size
        for ctu_x in range(config.ctus_in_row()):
            self.ctu_x = ctu_x
            if config.sao_enable or config.alf_enable:
                self.handoff(None)
            self.coding_tree(ctu_x * size, y0, size, size, 0, 0, 0, 0, NO_SPLIT, SINGLE_TREE, MODE_ALL)
            if ctu_x == 0:
                self.snapshot = [context.copy() for context in self.contexts]
                self.ctu0_used = set(self.used)
        if self.terminate(1 if self.encoding else None) != 1:
            raise StreamError("terminate bin is 0 at the row end")
        if self.encoding:
            self.bits = self.coder.finish_row()
        else:
            self.end_position = self.coder.position

    # split rules

    def allowed_splits(self, x0, y0, width, height, mtt_depth, depth_offset, part_idx, last_split, tree, mode):
        config = self.config
        pic_width, pic_height = config.pic_width, config.pic_height
        min_cb = 1 << config.min_cb_log2
        min_qt = 1 << config.min_qt_log2
        max_bt = 1 << config.max_bt_log2
        max_tt = min(64, 1 << config.max_tt_log2)
        max_mtt = config.max_mtt_depth + depth_offset
        allow = {QT: True, BT_HOR: True, BT_VER: True, TT_HOR: True, TT_VER: True}

        if mtt_depth or width <= min_qt:
            allow[QT] = False
        if tree == DUAL_CHROMA and mode == MODE_INTRA:
            return {split: False for split in allow}

        if mode == MODE_INTER:
            if width * height == 32:
                allow[BT_HOR] = allow[BT_VER] = False
            if width * height == 64:
                allow[TT_HOR] = allow[TT_VER] = False
        if width <= 2 * min_cb:
            allow[TT_VER] = False
        if width <= min_cb:
            allow[BT_VER] = False
        if height <= 2 * min_cb:
            allow[TT_HOR] = False
        if height <= min_cb:
            allow[BT_HOR] = False
        if width > max_bt or height > max_bt:
            allow[BT_HOR] = allow[BT_VER] = False
        if width > max_tt or height > max_tt:
            allow[TT_HOR] = allow[TT_VER] = False
        if mtt_depth >= max_mtt:
            allow[BT_HOR] = allow[BT_VER] = allow[TT_HOR] = allow[TT_VER] = False

        crosses_right = x0 + width > pic_width
        crosses_bottom = y0 + height > pic_height
        if crosses_right or crosses_bottom:
            allow[TT_HOR] = allow[TT_VER] = False
        if crosses_bottom:
            allow[BT_VER] = False
            if width > 64:
                allow[BT_HOR] = False
        if crosses_right:
            if height > 64:
                allow[BT_VER] = False
            if not crosses_bottom:
                allow[BT_HOR] = False
            elif width > min_qt:
                allow[BT_HOR] = allow[BT_VER] = False

        if mtt_depth > 0 and part_idx == 1:
            if last_split == TT_VER:
                allow[BT_VER] = False
            if last_split == TT_HOR:
                allow[BT_HOR] = False
        if width <= 64 and height > 64:
            allow[BT_VER] = False
        if width > 64 and height <= 64:
            allow[BT_HOR] = False
        return allow

    def mode_type_condition(self, width, height, split, mode_current):
        config = self.config
        area = width * height
        if mode_current != MODE_ALL or config.chroma_format in (0, 3):
            return 0
        if (area == 64 and split in (QT, TT_HOR, TT_VER)) or (area == 32 and split in (BT_HOR, BT_VER)):
            return 1
        if ((area == 64 and split in (BT_HOR, BT_VER) and config.chroma_format == 1)
                or (area == 128 and split in (TT_HOR, TT_VER) and config.chroma_format == 1)
                or (width == 8 and split == BT_VER) or (width == 16 and split == TT_VER)):
            return 1 if config.slice_type == SLICE_I else 2
        return 0

    # coding tree

    def coding_tree(self, x0, y0, width, height, cqt_depth, mtt_depth, depth_offset, part_idx, last_split, tree,
                    mode_current):
        config = self.config
        allow = self.allowed_splits(x0, y0, width, height, mtt_depth, depth_offset, part_idx, last_split, tree,
                                    mode_current)
        inside = x0 + width <= config.pic_width and y0 + height <= config.pic_height
        allow_mtt = allow[BT_HOR] or allow[BT_VER] or allow[TT_HOR] or allow[TT_VER]
        choices = [split for split in (QT,) + MTT_SPLITS if allow[split]]
        if not inside and not choices:
            raise ValueError("no split allowed for a block across the picture boundary at %d,%d" % (x0, y0))

        target = None
        if self.encoding:
            options = choices + ([NO_SPLIT] if inside else [])
            target = self.policy.pick(self, "split", options, dict(
                x0=x0, y0=y0, width=width, height=height, cqt_depth=cqt_depth, mtt_depth=mtt_depth,
                tree=tree, mode=mode_current, inside=inside))

        if choices and inside:
            split_flag = self.regular(self.split_cu_context(x0, y0, width, height, allow),
                                      None if target is None else int(target != NO_SPLIT))
        else:
            split_flag = int(not inside)

        if not split_flag:
            self.coding_unit(x0, y0, width, height, cqt_depth, tree, mode_current)
            return

        if allow_mtt and allow[QT]:
            qt_flag = self.regular(self.split_qt_context(x0, y0, cqt_depth),
                                   None if target is None else int(target == QT))
        else:
            qt_flag = int(allow[QT])

        if qt_flag:
            split = QT
            self.quad_splits.append((x0, y0, width, cqt_depth))
        else:
            if (allow[BT_HOR] or allow[TT_HOR]) and (allow[BT_VER] or allow[TT_VER]):
                vertical = self.regular(self.vertical_context(x0, y0, width, height, allow),
                                        None if target is None else int(target in (BT_VER, TT_VER)))
            else:
                vertical = int(not (allow[BT_HOR] or allow[TT_HOR]))
            if (allow[BT_VER] and allow[TT_VER] and vertical) or (allow[BT_HOR] and allow[TT_HOR] and not vertical):
                binary = self.regular(BASE["mtt_split_cu_binary_flag"] + 2 * vertical + int(mtt_depth <= 1),
                                      None if target is None else int(target in (BT_HOR, BT_VER)))
            else:
                binary = int(allow[BT_VER] if vertical else allow[BT_HOR])
            split = {(0, 0): TT_HOR, (0, 1): BT_HOR, (1, 0): TT_VER, (1, 1): BT_VER}[(vertical, binary)]
        if target is not None and split != target:
            raise AssertionError("split %s coded as %s" % (target, split))

        condition = self.mode_type_condition(width, height, split, mode_current)
        if condition == 1:
            mode = MODE_INTRA
        elif condition == 2:
            choice = self.pick("non_inter_flag", [0, 1], x0=x0, y0=y0, width=width, height=height, split=split)
            non_inter = self.regular(BASE["non_inter_flag"] + self.intra_neighbour(x0, y0), choice)
            mode = MODE_INTRA if non_inter else MODE_INTER
        else:
            mode = mode_current
        child_tree = DUAL_LUMA if mode == MODE_INTRA else tree

        if split == QT:
            half_width, half_height = width // 2, height // 2
            for index, (x, y) in enumerate([(x0, y0), (x0 + half_width, y0), (x0, y0 + half_height),
                                            (x0 + half_width, y0 + half_height)]):
                if x < config.pic_width and y < config.pic_height:
                    self.coding_tree(x, y, half_width, half_height, cqt_depth + 1, 0, 0, index, QT, child_tree, mode)
        elif split == BT_VER:
            offset = depth_offset + int(x0 + width > config.pic_width)
            self.coding_tree(x0, y0, width // 2, height, cqt_depth, mtt_depth + 1, offset, 0, split, child_tree, mode)
            if x0 + width // 2 < config.pic_width:
                self.coding_tree(x0 + width // 2, y0, width // 2, height, cqt_depth, mtt_depth + 1, offset, 1, split,
                                 child_tree, mode)
        elif split == BT_HOR:
            offset = depth_offset + int(y0 + height > config.pic_height)
            self.coding_tree(x0, y0, width, height // 2, cqt_depth, mtt_depth + 1, offset, 0, split, child_tree, mode)
            if y0 + height // 2 < config.pic_height:
                self.coding_tree(x0, y0 + height // 2, width, height // 2, cqt_depth, mtt_depth + 1, offset, 1, split,
                                 child_tree, mode)
        elif split == TT_VER:
            quarter = width // 4
            for index, (x, w) in enumerate([(x0, quarter), (x0 + quarter, 2 * quarter), (x0 + 3 * quarter, quarter)]):
                self.coding_tree(x, y0, w, height, cqt_depth, mtt_depth + 1, depth_offset, index, split, child_tree,
                                 mode)
        else:
            quarter = height // 4
            for index, (y, h) in enumerate([(y0, quarter), (y0 + quarter, 2 * quarter), (y0 + 3 * quarter, quarter)]):
                self.coding_tree(x0, y, width, h, cqt_depth, mtt_depth + 1, depth_offset, index, split, child_tree,
                                 mode)

        if mode_current == MODE_ALL and mode == MODE_INTRA:
            assert inside
            self.coding_tree(x0, y0, width, height, cqt_depth, mtt_depth, 0, 0, split, DUAL_CHROMA, mode)

    def split_cu_context(self, x0, y0, width, height, allow):
        left, above = self.left(x0, y0), self.above(x0, y0)
        increment = int(left is not None and (1 << left.log2_height) < height)
        increment += int(above is not None and (1 << above.log2_width) < width)
        count = allow[BT_VER] + allow[BT_HOR] + allow[TT_VER] + allow[TT_HOR] + 2 * allow[QT]
        return BASE["split_cu_flag"] + increment + 3 * min((count - 1) // 2, 2)

    def split_qt_context(self, x0, y0, cqt_depth):
        left, above = self.left(x0, y0), self.above(x0, y0)
        self.qt_flag_neighbours.append((cqt_depth, left, above))
        increment = int(left is not None and left.cqt_depth > cqt_depth)
        increment += int(above is not None and above.cqt_depth > cqt_depth)
        return BASE["split_qt_flag"] + increment + 3 * int(cqt_depth >= 2)

    def vertical_context(self, x0, y0, width, height, allow):
        vertical = allow[BT_VER] + allow[TT_VER]
        horizontal = allow[BT_HOR] + allow[TT_HOR]
        if vertical > horizontal:
            return BASE["mtt_split_cu_vertical_flag"] + 4
        if vertical < horizontal:
            return BASE["mtt_split_cu_vertical_flag"] + 3
        left, above = self.left(x0, y0), self.above(x0, y0)
        if left is None or above is None:
            return BASE["mtt_split_cu_vertical_flag"]
        distance_above = width // (1 << above.log2_width)
        distance_left = height // (1 << left.log2_height)
        if distance_above == distance_left:
            return BASE["mtt_split_cu_vertical_flag"]
        return BASE["mtt_split_cu_vertical_flag"] + (1 if distance_above < distance_left else 2)

    def intra_neighbour(self, x0, y0):
        left, above = self.left(x0, y0), self.above(x0, y0)
        return int((left is not None and left.intra) or (above is not None and above.intra))

    def flag_neighbours(self, x0, y0, attribute):
        left, above = self.left(x0, y0), self.above(x0, y0)
        return int(left is not None and getattr(left, attribute)) + int(above is not None and getattr(above, attribute))

    # coding unit

    def base_record(self, x0, y0, width, height, kind):
        mask = self.config.ctu_size - 1
        return Record(x=(x0 & mask) >> 2, y=(y0 & mask) >> 2, log2_width=log2(width), log2_height=log2(height),
                      kind=kind)

    def coding_unit(self, x0, y0, width, height, cqt_depth, tree, mode):
        config = self.config
        if tree == DUAL_CHROMA:
            record = self.base_record(x0, y0, width, height, KIND_CHROMA)
            record["coded"] = 1
            self.handoff(record)
            return

        info = dict(x0=x0, y0=y0, width=width, height=height, mode=mode, tree=tree)
        is_4x4 = width == 4 and height == 4
        target = self.pick("cu", self.cu_options(width, height, mode), **info)

        skip = 0
        if config.slice_type != SLICE_I and not is_4x4 and mode != MODE_INTRA:
            skip = self.regular(BASE["cu_skip_flag"] + self.flag_neighbours(x0, y0, "skip"),
                                None if target is None else int(target == "skip"))
        if config.slice_type == SLICE_I or is_4x4 or mode == MODE_INTRA:
            intra = 1
        elif mode == MODE_INTER or skip:
            intra = 0
        else:
            intra = self.regular(BASE["pred_mode_flag"] + self.intra_neighbour(x0, y0),
                                 None if target is None else int(target == "intra"))

        if intra:
            self.map.store(x0, y0, width, height, CuInfo(log2(width), log2(height), cqt_depth, 0, 1, 0))
            record = self.base_record(x0, y0, width, height, KIND_INTRA)
            record["coded"] = 1
            self.handoff(record)
            return

        merge = 1 if skip else self.regular(BASE["general_merge_flag"],
                                            None if target is None else int(target == "merge"))
        if merge:
            record, affine = self.merge_data(x0, y0, width, height, skip)
            coded = 0 if skip else 1
        else:
            record, affine = self.amvp(x0, y0, width, height)
            coded = self.regular(BASE["cu_coded_flag"], self.pick("cu_coded_flag", [0, 1], **info))
        record["skip"] = skip
        record["coded"] = coded
        self.map.store(x0, y0, width, height, CuInfo(log2(width), log2(height), cqt_depth, skip, 0, affine))
        if coded:
            self.handoff(record)
        else:
            self.emit(record)

    def cu_options(self, width, height, mode):
        config = self.config
        if config.slice_type == SLICE_I or (width == 4 and height == 4) or mode == MODE_INTRA:
            return ["intra"]
        options = ["skip", "merge", "amvp"]
        if mode == MODE_ALL:
            options.append("intra")
        return options

    def merge_data(self, x0, y0, width, height, skip):
        config = self.config
        info = dict(x0=x0, y0=y0, width=width, height=height, skip=skip)
        subblock = 0
        if config.max_num_subblock_merge_cand > 0 and width >= 8 and height >= 8:
            subblock = self.regular(BASE["merge_subblock_flag"] + self.flag_neighbours(x0, y0, "affine"),
                                    self.pick("merge_subblock_flag", [0, 1], **info))
        if subblock:
            record = self.base_record(x0, y0, width, height, KIND_SUBBLOCK)
            if config.max_num_subblock_merge_cand > 1:
                cap = config.max_num_subblock_merge_cand - 1
                record["merge_subblock_idx"] = self.truncated_rice(
                    self.pick("merge_subblock_idx", list(range(cap + 1)), **info), cap, [BASE["merge_subblock_idx"]])
            return record, 1

        is_128 = width == 128 or height == 128
        ciip_available = config.ciip_enable and not skip and width * height >= 64
        gpm_available = (config.gpm_enable and config.slice_type == SLICE_B and width >= 8 and height >= 8
                         and width < 8 * height and height < 8 * width)
        regular = 1
        if not is_128 and (ciip_available or gpm_available):
            regular = self.regular(BASE["regular_merge_flag"] + (0 if skip else 1),
                                   self.pick("regular_merge_flag", [0, 1], **info))
        if regular:
            mmvd = 0
            if config.mmvd_enable:
                mmvd = self.regular(BASE["mmvd_merge_flag"], self.pick("mmvd_merge_flag", [0, 1], **info))
            if mmvd:
                record = self.base_record(x0, y0, width, height, KIND_MMVD)
                if config.max_num_merge_cand > 1:
                    record["mmvd_cand_flag"] = self.regular(BASE["mmvd_cand_flag"],
                                                            self.pick("mmvd_cand_flag", [0, 1], **info))
                record["mmvd_distance_idx"] = self.truncated_rice(
                    self.pick("mmvd_distance_idx", list(range(8)), **info), 7, [BASE["mmvd_distance_idx"]])
                record["mmvd_direction_idx"] = self.fixed(self.pick("mmvd_direction_idx", list(range(4)), **info), 2)
            else:
                record = self.base_record(x0, y0, width, height, KIND_MERGE)
                record["merge_idx"] = self.merge_index(info)
            return record, 0

        if ciip_available and gpm_available:
            ciip = self.regular(BASE["ciip_flag"], self.pick("ciip_flag", [0, 1], **info))
        else:
            ciip = int(bool(ciip_available))
        if ciip:
            record = self.base_record(x0, y0, width, height, KIND_CIIP)
            record["merge_idx"] = self.merge_index(info)
            return record, 0

        record = self.base_record(x0, y0, width, height, KIND_GPM)
        record["merge_gpm_partition_idx"] = self.fixed(self.pick("merge_gpm_partition_idx", list(range(64)), **info), 6)
        cap = config.max_num_gpm_merge_cand - 1
        record["merge_gpm_idx0"] = self.truncated_rice(self.pick("merge_gpm_idx0", list(range(cap + 1)), **info),
                                                       cap, [BASE["merge_idx"]])
        if config.max_num_gpm_merge_cand > 2:
            cap = config.max_num_gpm_merge_cand - 2
            record["merge_gpm_idx1"] = self.truncated_rice(self.pick("merge_gpm_idx1", list(range(cap + 1)), **info),
                                                           cap, [BASE["merge_idx"]])
        return record, 0

    def merge_index(self, info):
        cap = self.config.max_num_merge_cand - 1
        if cap == 0:
            return 0
        return self.truncated_rice(self.pick("merge_idx", list(range(cap + 1)), **info), cap, [BASE["merge_idx"]])

    def amvp(self, x0, y0, width, height):
        config = self.config
        info = dict(x0=x0, y0=y0, width=width, height=height)
        pred = PRED_L0
        if config.slice_type == SLICE_B:
            options = [PRED_L0, PRED_L1] + ([PRED_BI] if width + height > 12 else [])
            choice = self.pick("inter_pred_idc", options, **info)
            if width + height > 12:
                first = self.regular(BASE["inter_pred_idc"] + 7 - ((1 + log2(width) + log2(height)) >> 1),
                                     None if choice is None else int(choice == PRED_BI))
                if first:
                    pred = PRED_BI
                else:
                    pred = self.regular(BASE["inter_pred_idc"] + 5, None if choice is None else int(choice == PRED_L1))
            else:
                pred = self.regular(BASE["inter_pred_idc"] + 5, None if choice is None else int(choice == PRED_L1))

        affine = affine_type = 0
        if config.affine_enable and width >= 16 and height >= 16:
            affine = self.regular(BASE["inter_affine_flag"] + self.flag_neighbours(x0, y0, "affine"),
                                  self.pick("inter_affine_flag", [0, 1], **info))
            if config.affine_6param_enable and affine:
                affine_type = self.regular(BASE["cu_affine_type_flag"], self.pick("cu_affine_type_flag", [0, 1], **info))
        symmetric = 0
        if config.smvd_allowed and pred == PRED_BI and not affine:
            symmetric = self.regular(BASE["sym_mvd_flag"], self.pick("sym_mvd_flag", [0, 1], **info))

        if affine:
            kind = KIND_AFFINE6 if affine_type else KIND_AFFINE4
        else:
            kind = KIND_SMVD if symmetric else KIND_AMVP
        record = self.base_record(x0, y0, width, height, kind)
        record["inter_pred_idc"] = pred
        points = 1 + affine + affine_type
        mvds = []
        # a reference index that is not coded is 0 (clause 7.4.12.5); SMVD uses RefIdxSymL0 and RefIdxSymL1
        ref_idx = [0, 0]
        ref_coded = [False, False]
        for reference_list, count in ((0, config.num_ref_idx_l0), (1, config.num_ref_idx_l1)):
            if pred == (PRED_L1 if reference_list == 0 else PRED_L0):
                continue
            list_info = dict(info, reference_list=reference_list)
            if count > 1 and not symmetric:
                ref_idx[reference_list] = record["ref_idx_l%d" % reference_list] = self.truncated_rice(
                    self.pick("ref_idx", list(range(count)), **list_info), count - 1,
                    [BASE["ref_idx"], BASE["ref_idx"] + 1])
                ref_coded[reference_list] = True
            if reference_list == 1 and config.mvd_l1_zero and pred == PRED_BI:
                pass
            else:
                for point in range(points):
                    if reference_list == 1 and symmetric and point == 0:
                        continue
                    mvds.append(self.mvd_coding(list_info))
            record["mvp_l%d_flag" % reference_list] = self.regular(BASE["mvp_flag"], self.pick("mvp_flag", [0, 1], **info))
        record["mvds"] = mvds

        nonzero = any(x or y for x, y in mvds)
        if nonzero and ((config.amvr_enable and not affine) or (config.affine_amvr_enable and affine)):
            choice = self.pick("amvr", [0, 1, 2] if affine else [0, 1, 2, 3], **info)
            amvr_flag = self.regular(BASE["amvr_flag"] + affine, None if choice is None else int(choice > 0))
            if amvr_flag:
                if affine:
                    precision = self.truncated_rice(None if choice is None else choice - 1, 1,
                                                    [BASE["amvr_precision_idx"] + 2])
                else:
                    precision = self.truncated_rice(None if choice is None else choice - 1, 2,
                                                    [BASE["amvr_precision_idx"], BASE["amvr_precision_idx"] + 1])
                record["amvr"] = precision + 1
        weighted = self.weighted(ref_idx, symmetric) if pred == PRED_BI else 0
        bcw_coded = bool(config.bcw_enable and pred == PRED_BI and width * height >= 256 and not weighted)
        if bcw_coded:
            cap = 4 if config.no_backward_pred else 2
            record["bcw_idx"] = self.truncated_rice(self.pick("bcw_idx", list(range(cap + 1)), **info), cap,
                                                    [BASE["bcw_idx"]])
        self.amvp_cus.append(dict(width=width, height=height, pred=pred, kind=kind, ref_idx=tuple(ref_idx),
                                  ref_coded=tuple(ref_coded), weighted=weighted, bcw_coded=bcw_coded,
                                  mvds_zero=not nonzero, amvr_coded=nonzero and bool(
                                      (config.amvr_enable and not affine) or (config.affine_amvr_enable and affine))))
        return record, affine

    def weighted(self, ref_idx, symmetric):
        """1 when a reference of a PRED_BI CU has a weight flag set in the table in force (clause 7.3.11.5)."""
        config = self.config
        if symmetric:
            return config.weighted_smvd
        return ((config.weighted_l0 >> ref_idx[0]) | (config.weighted_l1 >> ref_idx[1])) & 1

    def mvd_coding(self, info):
        target = self.pick("mvd", None, **info)
        magnitudes = [None, None] if target is None else [abs(target[0]), abs(target[1])]
        greater0 = [self.regular(BASE["abs_mvd_greater0_flag"], None if m is None else int(m > 0)) for m in magnitudes]
        greater1 = [0, 0]
        for index in range(2):
            if greater0[index]:
                m = magnitudes[index]
                greater1[index] = self.regular(BASE["abs_mvd_greater1_flag"], None if m is None else int(m > 1))
        result = [0, 0]
        for index in range(2):
            if greater0[index]:
                m = magnitudes[index]
                value = 1
                if greater1[index]:
                    value = 2 + self.limited_exp_golomb(None if m is None else m - 2, MVD_RICE, MVD_PREFIX_LIMIT,
                                                        MVD_ESCAPE_LENGTH)
                negative = self.bypass(None if target is None else int(target[index] < 0))
                if value > MVD_RANGE or (value == MVD_RANGE and not negative):
                    raise StreamError("mvd outside -2^17 to 2^17 - 1")
                result[index] = -value if negative else value
        return tuple(result)


def start_contexts(config, snapshot):
    if config.slice_start or snapshot is None:
        values = init_all(init_type(config.slice_type, config.cabac_init_flag), config.slice_qp)
        contexts = []
        for index in range(CONTEXT_COUNT):
            shift0, shift1 = rate_shifts(index)
            contexts.append(Context(values[index][0], values[index][1], shift0, shift1))
        return contexts
    return [context.copy() for context in snapshot]
