"""Prediction weight tables (H.266 clause 7.3.8) and the weight masks of the configuration packet.

Only the flags matter to the engine: bcw_idx is coded in an AMVP PRED_BI CU only when neither of its two
references has luma_weight_lX_flag or chroma_weight_lX_flag set in the table in force for the slice (clause
7.3.11.5). The flags are read as coded, whatever pps_weighted_bipred_flag says, and an absent flag is 0.
"""

from dataclasses import dataclass

from config import SLICE_B, SLICE_I, SLICE_P

MAX_WEIGHTS = 15


@dataclass(frozen=True)
class WeightTable:
    """The flags of one pred_weight_table(), as coded: entry i of a list is luma_weight_lX_flag[i] or
    chroma_weight_lX_flag[i]. The luma lists are NumWeightsL0 and NumWeightsL1 long. The chroma lists are as long
    as the luma lists, or empty for sps_chroma_format_idc 0, where no chroma flag is coded."""

    luma_l0: tuple = ()
    chroma_l0: tuple = ()
    luma_l1: tuple = ()
    chroma_l1: tuple = ()


@dataclass(frozen=True)
class WeightedPrediction:
    """The PPS flags that place a table, and the table. With in_ph (pps_wp_info_in_ph_flag) the table is the
    picture header's and holds for every P and B slice of the picture, and num_l0_weights and num_l1_weights are
    the lengths of its lists. Otherwise it is the slice header's, coded when the slice is P with weighted_pred
    or B with weighted_bipred, and its lists are NumRefIdxActive long (list 1 only with weighted_bipred)."""

    weighted_pred: int = 0      # pps_weighted_pred_flag
    weighted_bipred: int = 0    # pps_weighted_bipred_flag
    in_ph: int = 0              # pps_wp_info_in_ph_flag
    table: WeightTable = None


def table_in_force(wp, slice_type):
    """The table that the slice's CUs read, or None when the slice has none."""
    if wp is None or slice_type == SLICE_I:
        return None
    if wp.in_ph:
        # picture header: pred_weight_table() when weighted_pred or weighted_bipred (clause 7.3.2.8)
        present = wp.weighted_pred or wp.weighted_bipred
    else:
        # slice header: clause 7.3.7.1
        present = (wp.weighted_pred and slice_type == SLICE_P) or (wp.weighted_bipred and slice_type == SLICE_B)
    if not present:
        return None
    if wp.table is None:
        raise ValueError("pred_weight_table() is coded for the slice but no table is given")
    return wp.table


def num_weights(wp, reference_list, num_ref_idx):
    """NumWeightsL0 and NumWeightsL1 of clause 7.4.8 for a table in force."""
    if reference_list == 0:
        return len(wp.table.luma_l0) if wp.in_ph else num_ref_idx
    if not wp.weighted_bipred:
        return 0
    return len(wp.table.luma_l1) if wp.in_ph else num_ref_idx


def check_table(wp, slice_type, num_ref_idx, chroma_format):
    """A table that pred_weight_table() can code for the slice. Raises ValueError otherwise."""
    table = table_in_force(wp, slice_type)
    if table is None:
        return None
    for reference_list, luma, chroma in ((0, table.luma_l0, table.chroma_l0), (1, table.luma_l1, table.chroma_l1)):
        count = num_weights(wp, reference_list, num_ref_idx[reference_list])
        if len(luma) != count:
            raise ValueError("list %d: %d luma_weight flags where NumWeightsL%d is %d"
                             % (reference_list, len(luma), reference_list, count))
        if len(chroma) != (0 if chroma_format == 0 else count):
            raise ValueError("list %d: %d chroma_weight flags for chroma format %d and NumWeightsL%d %d"
                             % (reference_list, len(chroma), chroma_format, reference_list, count))
        if count > MAX_WEIGHTS or any(flag not in (0, 1) for flag in luma + chroma):
            raise ValueError("list %d: more than %d weights or a flag that is not 0 or 1" % (reference_list,
                                                                                          MAX_WEIGHTS))
    return table


def masks(wp, slice_type, num_ref_idx, chroma_format, smvd_allowed=0, ref_idx_sym=(0, 0)):
    """weighted_l0, weighted_l1 and weighted_smvd of the configuration packet. Bit i of a list mask is set when
    luma_weight_lX_flag[i] or chroma_weight_lX_flag[i] is set in the table in force; it is 0 where the table is
    absent, where the flag is not coded and for i at or beyond NumRefIdxActive[X]. pps_weighted_bipred_flag only
    decides which flags are coded, never whether a coded flag counts."""
    table = check_table(wp, slice_type, num_ref_idx, chroma_format)
    result = [0, 0]
    if table is not None:
        for reference_list, luma, chroma in ((0, table.luma_l0, table.chroma_l0),
                                             (1, table.luma_l1, table.chroma_l1)):
            for index in range(min(len(luma), num_ref_idx[reference_list])):
                if luma[index] or (index < len(chroma) and chroma[index]):
                    result[reference_list] |= 1 << index
    smvd = 0
    if smvd_allowed:
        if slice_type != SLICE_B or not all(0 <= ref_idx_sym[x] < num_ref_idx[x] for x in (0, 1)):
            raise ValueError("RefIdxSymL0 and RefIdxSymL1 must be references of a B slice")
        smvd = int(bool((result[0] >> ref_idx_sym[0]) & 1 or (result[1] >> ref_idx_sym[1]) & 1))
    return dict(weighted_l0=result[0], weighted_l1=result[1], weighted_smvd=smvd)


def weigh(config, wp, ref_idx_sym=(0, 0)):
    """The row configuration with the masks of its slice's table."""
    return config.copy(**masks(wp, config.slice_type, (config.num_ref_idx_l0, config.num_ref_idx_l1),
                               config.chroma_format, config.smvd_allowed, ref_idx_sym))


def flags(count, *indices):
    """A flag list of the given length with the listed indices set."""
    return tuple(int(index in indices) for index in range(count))
