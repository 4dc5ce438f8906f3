Supported syntax
================

Each engine parses the coding tree and the inter prediction syntax of one CTU row at a time (H.266,
clauses 7.3.11.4 to 7.3.11.8). Everything else in the row, such as SAO and ALF parameters, intra
modes, transform trees and residuals, is parsed by the south neighbour, which takes the arithmetic
decoder state at a hand-off and returns it after its own bins. This section fixes the syntax the
engine decodes, the choices made where H.266 leaves room, and the files with which the reference
model (``model/``) describes the expected behaviour to the testbench.

The reference model is written in Python. ``model/cabac.py`` holds the arithmetic encoder and
decoder, ``model/contexts.py`` the 66 context variables and their initialisation,
``model/syntax.py`` the syntax walk, which runs unchanged as encoder (driven by random choices from
``model/policy.py``) and as decoder, ``model/weights.py`` the prediction weight tables from which the
weight masks of the configuration packet are derived, and ``model/generate.py`` writes the cases listed
in ``model/cases.py``.

Rows, slices and substreams
---------------------------

A row is one CTU row of a picture and is coded as one substream, as with
``sps_entropy_coding_sync_enabled_flag`` equal to 1. Rows are numbered from reset across slices and
pictures, and row r is decoded by engine r mod ENGINES. A slice always holds whole rows, and the picture
has one tile. The configuration packet ahead of every row carries the slice and sequence parameters
listed in the interface description.

The arithmetic decoder is initialised at the start of every row (H.266, clause 9.3.2). The contexts
are initialised from the tables (clause 9.3.2.2) when ``slice_start`` is 1. Otherwise they are the
contexts as they stood after the last bin of CTU 0 of the row above (the synchronisation process of
clause 9.3.1). Only the 66 engine contexts are carried this way. initType is 0 in I slices, 1 or 2
in P slices and 2 or 1 in B slices, for ``cabac_init_flag`` equal to 0 or 1.

The 66 contexts, their order and their init values for initType 0, 1 and 2 and their shiftIdx are
listed in ``model/contexts.py``, taken from the initValue and shiftIdx tables of H.266, clause
9.3.2.2. Where H.266 gives no value for initType 0, because the element never occurs in I slices,
the table holds 35, which is never used. The initialisation is that of clause 9.3.2.2: slopeIdx =
initValue >> 3, offsetIdx = initValue & 7, m = slopeIdx - 4, n = offsetIdx * 18 + 1, preCtxState =
Clip3(1, 127, ((m * (Clip3(0, 63, SliceQpY) - 16)) >> 1) + n), pStateIdx0 = preCtxState << 3 and
pStateIdx1 = preCtxState << 7.

Each row ends after the coding tree of its last CTU with ``end_of_subset_one_bit`` or, in the last
row of a slice, ``end_of_slice_one_bit``. Both are terminate bins equal to 1. The encoder then
flushes as at the termination of the arithmetic encoding process (clause 9.3.5), which writes seven
renormalisation bits, the two remaining bits of the low register and a final 1, which is the
alignment or stop bit. Zeros follow up to the byte and then up to the end of the 64-bit word. After
the terminate bin the decoder position is exactly the bit after that final 1.

Arithmetic decoding
-------------------

Regular, bypass and terminate bins are decoded as in clause 9.3.4.3, with the two-rate probability
update (shift0 = (shiftIdx >> 2) + 2, shift1 = (shiftIdx & 3) + 3 + shift0). The decoder reads one
bit per renormalisation step and one bit per bypass bin. Its position is therefore 9 plus the number
of bits read since the row start, and it never reads ahead of the state that a hand-off exports.

Limits of the supported syntax
------------------------------

The engine and the model assume the following, which the configuration packet cannot express.

* ``sps_ibc_enabled_flag``, ``sps_palette_enabled_flag``, ``sps_act_enabled_flag`` and
  ``sps_qtbtt_dual_tree_intra_flag`` are 0.
* A picture has one tile and one subpicture, and every slice holds whole CTU rows.
* ``pic_width`` and ``pic_height`` are multiples of 8 and of MinCbSizeY, and the partition limits
  leave a split for every block that crosses the picture boundary.
* MaxTbSizeY (``max_tb_64``) does not affect the engine's syntax.
* ``gpm_enable`` implies ``max_num_gpm_merge_cand`` of 2 or more, ``smvd_allowed`` implies
  ``mvd_l1_zero`` 0, and ``num_ref_idx_l1`` is 0 outside B slices.
* The engine does not parse the prediction weight table (clause 7.3.8) and does not derive RefIdxSymL0
  and RefIdxSymL1. They reach it only through ``weighted_l0``, ``weighted_l1`` and ``weighted_smvd``,
  which the front end derives from the flags of the table in force for the slice, in the picture
  header or the slice header, whatever ``pps_weighted_bipred_flag`` says (interface description,
  Weight masks). The masks have no bit at or beyond NumRefIdxActive, ``weighted_smvd`` is 0 when
  ``smvd_allowed`` is 0, and the engine takes them as given: a mask that does not match the table, as
  one sent as 0 for a slice whose table weights a reference, makes it decode or skip a ``bcw_idx``
  against the bitstream, and every later bin of the row is then wrong.

Coding tree
-----------

``coding_tree`` follows clause 7.3.11.4 with ``treeType``, ``modeType``, ``depthOffset`` and
``partIdx``. The allowed splits are those of clauses 6.4.1 to 6.4.3 with MinCbSizeY, MinQtSizeY,
MaxBtSizeY, MaxTtSizeY and MaxMttDepth taken from the configuration packet (the values for the slice
type of the row), MinBtSizeY = MinCbSizeY, MinTtSizeY = MinCbSizeY and the ternary size limited to
64. The picture boundary rules of clause 6.4.2 apply, and MaxMttDepth is raised by ``depthOffset``,
which counts binary splits across the right or bottom boundary.

``split_cu_flag`` is coded when at least one split is allowed and the block lies inside the picture.
A block that crosses the boundary is split (``split_cu_flag`` inferred 1), and a configuration in
which no split is allowed for such a block is not supported. The remaining flags are coded and
inferred as follows.

========================== ======================================================== =====================================
Element                    Coded when                                               Inferred value when not coded
========================== ======================================================== =====================================
split_qt_flag              split, QT allowed and at least one MTT split allowed     1 if QT is allowed, else 0
mtt_split_cu_vertical_flag no QT, a horizontal and a vertical split allowed         1 if no horizontal split is allowed
mtt_split_cu_binary_flag   no QT, both splits allowed in the chosen direction       1 if BT is allowed in that direction
non_inter_flag             modeTypeCondition is 2                                   (not needed)
========================== ======================================================== =====================================

The split is TT_HOR, BT_HOR, TT_VER or BT_VER for (vertical, binary) equal to (0, 0), (0, 1), (1, 0)
or (1, 1). modeTypeCondition is that of clause 7.4.12.4, with ``sps_qtbtt_dual_tree_intra_flag``
equal to 0 and ``chroma_format`` from the configuration. It is 0 for chroma formats 0 and 3 and for
a node whose modeTypeCurr is not MODE_TYPE_ALL. A node whose mode type becomes MODE_TYPE_INTRA from
MODE_TYPE_ALL (condition 1, or ``non_inter_flag`` equal to 1) is a local dual tree: its children are
coded as DUAL_TREE_LUMA and, after the last of them, the node is coded once more as
DUAL_TREE_CHROMA. No split is allowed in that chroma tree (clauses 6.4.1 to 6.4.3), so it is always
a single chroma coding unit of the node size, which the engine hands off. In I slices every CU is
intra, and condition 2 counts as 1.

Coding unit
-----------

The CU syntax of clause 7.3.11.5 is decoded with ``sps_ibc_enabled_flag``,
``sps_palette_enabled_flag`` and ``sps_act_enabled_flag`` equal to 0.

=================== ==================================================================================================
Element             Coded when
=================== ==================================================================================================
cu_skip_flag        slice not I, not a chroma tree, CU not 4x4 and modeType not MODE_TYPE_INTRA
pred_mode_flag      cu_skip_flag 0, slice not I, CU not 4x4 and modeType MODE_TYPE_ALL
general_merge_flag  inter CU with cu_skip_flag 0
cu_coded_flag       inter CU with general_merge_flag 0
=================== ==================================================================================================

A CU is intra in I slices, when it is 4x4, when modeType is MODE_TYPE_INTRA and when
``pred_mode_flag`` is 1. It is inter when ``cu_skip_flag`` is 1 or modeType is MODE_TYPE_INTER.
``cu_coded_flag`` is inferred 0 for a skipped CU and 1 for a merge CU without skip.

Merge data (clause 7.3.11.7) is decoded in this order.

======================== =====================================================================================
Element                  Coded when
======================== =====================================================================================
merge_subblock_flag      MaxNumSubblockMergeCand > 0, width >= 8 and height >= 8
merge_subblock_idx       merge_subblock_flag 1 and MaxNumSubblockMergeCand > 1
regular_merge_flag       no subblock merge, width and height < 128, and CIIP or GPM available (below)
mmvd_merge_flag          regular merge and mmvd_enable
mmvd_cand_flag           MMVD and MaxNumMergeCand > 1
mmvd_distance_idx        MMVD
mmvd_direction_idx       MMVD
merge_idx                regular merge without MMVD, or CIIP, and MaxNumMergeCand > 1
ciip_flag                regular_merge_flag 0 with CIIP and GPM both available
merge_gpm_partition_idx  GPM
merge_gpm_idx0           GPM
merge_gpm_idx1           GPM and MaxNumGpmMergeCand > 2
======================== =====================================================================================

CIIP is available when ``ciip_enable`` is 1, ``cu_skip_flag`` is 0 and width x height >= 64. GPM is
available in B slices with ``gpm_enable`` 1, width and height >= 8, width < 8 x height and height <
8 x width. A missing ``regular_merge_flag`` is 1, and a missing ``ciip_flag`` is 1 exactly when CIIP
is available. ``gpm_enable`` requires ``max_num_gpm_merge_cand`` of 2 or more.

AMVP data is decoded in the order of clause 7.3.11.5: ``inter_pred_idc`` (B slices only),
``inter_affine_flag`` (``affine_enable``, width and height >= 16), ``cu_affine_type_flag``
(``affine_6param_enable`` and affine), ``sym_mvd_flag`` (``smvd_allowed``, PRED_BI and not affine),
then for list 0 unless PRED_L1: ``ref_idx_l0`` (more than one reference and no SMVD), one to three
``mvd_coding`` calls and ``mvp_l0_flag``, then for list 1 unless PRED_L0: ``ref_idx_l1``, the
``mvd_coding`` calls (none with ``mvd_l1_zero`` and PRED_BI, and the first one skipped with SMVD)
and ``mvp_l1_flag``. ``amvr_flag`` follows when ``amvr_enable`` (translational) or
``affine_amvr_enable`` (affine) is set and at least one coded MVD component is nonzero, with
``amvr_precision_idx`` when ``amvr_flag`` is 1. ``bcw_idx`` follows for PRED_BI with ``bcw_enable``
and width x height >= 256 when neither reference of the CU is weighted: for an SMVD CU when
``weighted_smvd`` is 0, otherwise when bit ``ref_idx_l0`` of ``weighted_l0`` and bit ``ref_idx_l1`` of
``weighted_l1`` are both 0, where a reference index that is not coded (NumRefIdxActive of 1) is 0. This
is the condition of clause 7.3.11.5 on ``luma_weight_lX_flag`` and ``chroma_weight_lX_flag``, which the
masks carry (interface description, Weight masks). Merge CUs code no ``bcw_idx``. ``cu_coded_flag``
ends the CU.

Binarisation and context selection
----------------------------------

Binarisations are those of clause 9.3.3. TR means truncated Rice with cRiceParam 0, FL fixed length
and EG1 the first-order Exp-Golomb code. The bins of TR codes past the ones listed as context coded
are bypass bins.

=========================== ======== ================================= ===================================================
Element                     Binar.   cMax                              Bins and ctxInc
=========================== ======== ================================= ===================================================
split_cu_flag               FL       1                                 neighbours (below) + 3 x ctxSetIdx
split_qt_flag               FL       1                                 neighbours + 3 x (cqtDepth >= 2)
mtt_split_cu_vertical_flag  FL       1                                 clause 9.3.4.2.3 (below)
mtt_split_cu_binary_flag    FL       1                                 2 x vertical + (mttDepth <= 1)
non_inter_flag              FL       1                                 left or above intra
cu_skip_flag                FL       1                                 left skip + above skip
pred_mode_flag              FL       1                                 left or above intra
general_merge_flag          FL       1                                 0
regular_merge_flag          FL       1                                 cu_skip_flag ? 0 : 1
mmvd_merge_flag             FL       1                                 0
mmvd_cand_flag              FL       1                                 0
mmvd_distance_idx           TR       7                                 bin 0: 0
mmvd_direction_idx          FL       3                                 2 bypass bins
ciip_flag                   FL       1                                 0
merge_subblock_flag         FL       1                                 left affine + above affine
merge_subblock_idx          TR       MaxNumSubblockMergeCand - 1       bin 0: 0
merge_idx                   TR       MaxNumMergeCand - 1               bin 0: 0
merge_gpm_partition_idx     FL       63                                6 bypass bins
merge_gpm_idx0              TR       MaxNumGpmMergeCand - 1            bin 0: merge_idx context
merge_gpm_idx1              TR       MaxNumGpmMergeCand - 2            bin 0: merge_idx context
inter_pred_idc              9.3.3    (below)                           (below)
inter_affine_flag           FL       1                                 left affine + above affine
cu_affine_type_flag         FL       1                                 0
sym_mvd_flag                FL       1                                 0
ref_idx_l0, ref_idx_l1      TR       NumRefIdxActive - 1               bin 0: 0, bin 1: 1
mvp_l0_flag, mvp_l1_flag    FL       1                                 0
amvr_flag                   FL       1                                 inter_affine_flag
amvr_precision_idx          TR       affine ? 1 : 2                    bin 0: affine ? 2 : 0, bin 1: 1
bcw_idx                     TR       no_backward_pred ? 4 : 2          bin 0: 0
cu_coded_flag               FL       1                                 0
abs_mvd_greater0_flag       FL       1                                 0
abs_mvd_greater1_flag       FL       1                                 0
abs_mvd_minus2              9.3.3    (none)                            bypass, limited EG1 (below)
mvd_sign_flag               FL       1                                 bypass
end_of_subset_one_bit       FL       1                                 terminate
=========================== ======== ================================= ===================================================

``inter_pred_idc`` has two bins when width + height > 12: bin 0 (1 for PRED_BI) with ctxInc 7 - ((1
+ Log2(width) + Log2(height)) >> 1), then, when bin 0 is 0, bin 1 (1 for PRED_L1) with ctxInc 5. For
width + height equal to 12 it is the single bin 1 with ctxInc 5.

The neighbour terms follow clause 9.3.4.2.2. The left neighbour is the CU covering (x0 - 1, y0) and
the above neighbour the CU covering (x0, y0 - 1), where (x0, y0) is the top-left corner of the CU,
or of the node for the split flags and ``non_inter_flag``. A term is 0 when its neighbour is not
available. The left neighbour is available when x0 > 0. The above neighbour is available when it
lies in the same CTU, or when it lies in the row above and ``slice_start`` is 0 (it is never
available at picture row 0). Only the luma tree is consulted, because the chroma tree of a local
dual tree codes no engine bins.

=========================== ====================================================== ===========================================
Element                     Left term                                              Above term
=========================== ====================================================== ===========================================
split_cu_flag               left CbHeight < cbHeight                               above CbWidth < cbWidth
split_qt_flag               left CqtDepth > cqtDepth                               above CqtDepth > cqtDepth
cu_skip_flag                left cu_skip_flag                                      above cu_skip_flag
merge_subblock_flag,        left merge_subblock_flag or inter_affine_flag          same for above
inter_affine_flag
pred_mode_flag,             left intra (ctxInc is the OR of both terms)            above intra
non_inter_flag
=========================== ====================================================== ===========================================

For ``split_cu_flag``, ctxSetIdx = Min((allowSplitBtVer + allowSplitBtHor + allowSplitTtVer +
allowSplitTtHor + 2 x allowSplitQt - 1) / 2, 2). For ``mtt_split_cu_vertical_flag``, ctxInc is 4
when more vertical than horizontal splits are allowed, 3 when fewer, and otherwise 0 unless both
neighbours are available and dA = cbWidth / above CbWidth differs from dL = cbHeight / left CbHeight
(integer division), in which case it is 1 for dA < dL and 2 for dA > dL.

``abs_mvd_minus2`` uses the limited k-th order Exp-Golomb binarisation of clause 9.3.3 with k = 1,
maxPreExtLen = 15 and log2TransformRange = 17. Up to 14 leading ones it is the EG1 code, a prefix of
ones closed by a 0 and a suffix one bit longer than the prefix. After 15 ones no 0 follows, and the
suffix is a 17-bit escape that holds the value minus 65,534. The escape of every magnitude below 2^17
begins with a 0, so the two codes differ only for a component of -2^17 (``abs_mvd_minus2`` = 2^17 - 2,
32 bins in place of 34), the one value of lMvd (-2^17 to 2^17 - 1) with that magnitude.

Hand-offs
---------

The engine exports its arithmetic decoder state at the points below, together with the record of the
CU where there is one, and resumes with the state that the south neighbour returns. The state is
(ivlCurrRange, ivlOffset, position) as defined above.

=============================================== ==================================================== ===========
Point                                           Exported after                                       Record
=============================================== ==================================================== ===========
CTU start with ``sao_enable`` or ``alf_enable`` the last bin of the previous CTU (or the row start)   none
intra CU                                        the last engine bin of the CU (there may be none)    kind 0
chroma tree of a local dual tree                the last engine bin of the node's luma CUs           kind 1
inter CU with ``cu_coded_flag`` 1               the last engine bin of the CU                        kind 2..10
=============================================== ==================================================== ===========

In the cases, the south neighbour's bins are a random number of bins between 0 and 40 (fewer in some
cases) at each hand-off. About 40 % are bypass bins and the rest are regular bins on a private set
of eight contexts, which are set at the start of every row and which the engine never sees. The
expected outgoing state is the decoder state before these bins, and the returned state the state
after them.

Records
-------

Records are emitted in decoding order, one per CU of the luma tree and one (kind 1) per chroma tree
of a local dual tree, whose position and size are those of the node. ``coded`` is 1 exactly when a
hand-off follows. For AMVP kinds, ``ref_idx_l0`` and ``ref_idx_l1`` carry the coded value and are 0
when not coded (one reference, or SMVD), ``bcw_idx`` is 0 when not coded, ``amvr`` is 0 for no ``amvr_flag`` or ``amvr_flag`` 0 and
otherwise ``amvr_precision_idx`` + 1, and the MVD list holds the coded MVDs only, in the order of
the ``mvd_coding`` calls. ``merge_idx`` of an MMVD CU is carried as ``mmvd_cand_flag``.

Bin rate window
---------------

For ``bin_rate_ratio`` the window of a row opens with the first record whose CU lies in CTU 1 and
closes with the last record of the row. Its cycles run from the cycle in which the first beat of its
first record is first offered on the record port to the cycle in which the first beat of the row's
last record is first offered, with ``rec_ready`` held high. When the last engine bin of the CU of
the row's last record is a bypass bin, the window closes one cycle before that record's first beat
is offered. Its bins are the engine bins decoded after the last bin of the CU of that first record,
up to and including the last bin of the CU of the last record. The terminate bin of the row lies
outside the window, as do the south neighbour's bins.
A row with a single CTU has no window.

The testbench measures the ratio in every row of ``workload``, ``mvd_rate``, ``edge_rate``,
``skip_rate``, ``edge_close``, ``quad_above``, ``quad_rate`` and ``quad_after_short``. Their rows
hold inter CUs without hand-offs, every CTU is credited more cycles than the CTU above it, and a
row's CTUs up to CTU x together are credited at least as many cycles as the CTUs 1 to x + 1 of the
row above, so that no row waits for the row above.

Case files
----------

Every case is a folder ``tests/cases/NAME``. Every file begins with one comment line saying that it
is generated, followed by one hexadecimal value per line, so it can be read with ``$readmemh``.

================== ====== ===============================================================================
File               Bits   Lines
================== ====== ===============================================================================
stream.hex         72     stream beats in row order: [63:0] data, [66:64] tdest, [67] tlast, [68] tuser
records_K.hex      65     record beats of engine K: [63:0] data, [64] last beat of the record
link_out_K.hex     48     expected outgoing state of every hand-off of engine K
link_in_K.hex      48     state returned by the south neighbour for the same hand-off
handoff_bins_K.hex 32     engine bins before each hand-off of engine K since the previous hand-off of its
                          row, or since the row start: [15:0] context-coded, [31:16] bypass
counts.hex         32     header and per-row numbers, below
stall.hex          32     only in ``bypass_stall``: engine, data words it is sent and record beats it
                          gives before the testbench stops its words and holds its ``rec_ready`` low
================== ====== ===============================================================================

Each row contributes a configuration packet of two beats and then its words in data packets of 1 to
16 beats, with lengths chosen at random. ``counts.hex`` holds, in this order:

============ ===========================================================================================
Line         Value
============ ===========================================================================================
0            number of rows R
1            lines in stream.hex
2 + k        lines in records_k.hex, for engine k of E
2 + E + k    lines in link_out_k.hex (link_in_k.hex and handoff_bins_k.hex have as many)
H + 8r       row r: records in the row, where H = 2 + 2E
H + 1 + 8r   row r: index within the row of the first record of CTU 1 (FFFFFFFF for a single CTU)
H + 2 + 8r   row r: hand-offs in the row
H + 3 + 8r   row r: context-coded engine bins in the row
H + 4 + 8r   row r: bypass engine bins in the row
H + 5 + 8r   row r: terminate bins in the row (1)
H + 6 + 8r   row r: context-coded and terminate bins in the window
H + 7 + 8r   row r: bypass bins in the window
============ ===========================================================================================

The per-row numbers are in row order, and row r belongs to engine r mod E, so a testbench finds a
row's records by counting records (beats with bit 64 set) per engine.

Cases
-----

``python3 model/generate.py`` writes every case into ``tests/cases`` (or the cases named on the
command line, into the folder given by ``--out``). The cases are fixed by their seeds, so the output
is the same on every run. ``python3 model/selftest.py`` checks the context table, the arithmetic
coder, the configuration packet and every case: it decodes each row back from its bits and compares
records, hand-off states and bin counts with the generator, reads the case files back and requires
them to be identical to a fresh generation, and requires that single bit errors in a substream are
detected. It also requires at least eight 8x8 quad splits per engine in ``contexts_all``, with 4x4 CUs
on the left and above. It checks the configuration packet's fields bit by bit, the weight masks
derived from prediction weight tables (and that tables which cannot be coded are refused), that the
weighted rows of ``contexts_all`` hold what the case list below names, with masks derived from their
tables, and that decoding those rows by the release 1.3 rule (``bcw_idx`` whenever ``bcw_enable``),
with a weight left by the row before, or with list 1 weighed by index 0 where ``bcw_idx`` follows
``mvp_l1_flag`` at once, fails. It prints one line per check and ends with the count of
passed and failed checks.

================= ========================================================================================
Case              Content
================= ========================================================================================
workload          ten rows of 128x128 CTUs, P then B slice, no intra CU, no coded residual, filters off:
                  three rows of 128x128 skip CUs, then rows of smaller CUs down to 8x8 with regular,
                  MMVD, GPM and subblock merge and every AMVP kind (``cu_coded_flag`` 0). About half
                  the MVDs have one nonzero component and the others two components of magnitude 2
                  or more. CIIP needs a coded CU and does not occur. Skip CUs use ``merge_idx`` 1.
mixed             I, P and B slices with intra CUs, coded residuals, local dual trees, ``cabac_init_flag``
                  and ``mvd_l1_zero``, followed by three small pictures in chroma formats 2, 0 and 3 and a
                  picture with 15 and 8 reference pictures and NoBackwardPredFlag, in which ``ref_idx`` and
                  ``bcw_idx`` reach their bypass bins
handoff_phases    I and intra-heavy P rows whose hand-offs meet every bit phase (position mod 8) of both
                  the outgoing and the returned state
filters_init      rows with SAO, ALF or both (a hand-off at every CTU start), B and P slices with
                  ``cabac_init_flag`` 1 and several slice QPs, among them 0 and 63, at which preCtxState is
                  clipped at both ends
slices_pictures   two pictures of 34 rows of 64 x 32 samples with four slices each, so the second
                  picture starts on engine 2, then a picture with 128x128 CTUs and a partial bottom row
contexts_all      rows 1 and 2 use every context except ``inter_pred_idc`` ctxInc 0 within CTU 0, and
                  rows 3 and 4 use that one in CTU 0 (it needs a CU of 128x64 or larger, which cannot
                  share a CTU with ``split_qt_flag`` at cqtDepth 2). Two pictures with MinQtSizeY of 4
                  follow, in chroma formats 1 and 3, whose 8x8 nodes split into four 4x4 CUs at
                  cqtDepth 4, next to other 4x4 CUs on the left and above. Rows 11 to 24 follow, B
                  slices (and one P slice) whose prediction weight tables weight some references of
                  each list and not others, with AMVP and SMVD CUs above and below 256 samples; one
                  active reference in either list with index 0 weighted and unweighted, each in a row
                  after a row of the same engine whose last coded reference index of that list had
                  the opposite weight; ``ref_idx_l1`` = 14 of 15 under ``mvd_l1_zero`` with MvdL0
                  zero, so that ``bcw_idx`` (or, with index 14 weighted, ``cu_coded_flag``) follows
                  ``mvp_l1_flag`` right after the bypass bins of ``ref_idx_l1``; a picture header
                  table with ``pps_weighted_bipred_flag`` = 0 that sets ``luma_weight_l0_flag[1]``,
                  with a 16x16 PRED_BI CU with ``ref_idx_l0`` = 1 and no ``bcw_idx``; a B slice with
                  ``bcw_enable`` = 0; and two rows with three and four references in list 1 under
                  ``mvd_l1_zero``, where ``bcw_idx`` or ``cu_coded_flag`` follows ``mvp_l1_flag``
                  after a ``ref_idx_l1`` that ends in its context-coded bin 1, alone or with one bypass
                  bin.
slow_above        a dense CTU in rows 0 and 2 above rows of 64x64 skip CTUs
bank_conflicts    eight rows of sixteen identical 64x64 CTUs, so all the engines decode at once and read
                  and write the same line-buffer banks
row_ends          rows of 64 x 32 samples whose substreams end 0 to 16 bits before a word boundary, every
                  distance on every engine, then a picture 1536 samples wide with two rows per engine of
                  long motion vector differences, each row longer than a substream FIFO
ref_idx_cmax      a P slice with ten references, then B slices with eleven and ten references in list 0
                  and ten and eleven in list 1, in which every index of each list is coded, so that
                  ``ref_idx`` has 9 or 10 bins. The first AMVP CU codes ``ref_idx_l0`` = 3.
record_fill       one row of 128 8x8 skip CUs on engine 0, one bin (``cu_skip_flag``) each and no
                  hand-off. The testbench holds ``rec_ready[0]`` low for 3,000 cycles from reset.
narrow_picture    CTUs of 32 samples: a picture 128 samples wide with SAO (rows 0 and 1), a picture of one
                  CTU (row 2) and a picture 128 samples wide (rows 3 and 4). Row 0 has one CU per CTU and
                  row 3 8x8 skip CUs, so row 1 decodes its CTU 2 wrongly from row 3's bottom entries. The
                  testbench holds the return of row 1's hand-off at the start of its CTU 2 for 2,000
                  cycles and sends the packets of each row only after its engine's row before has ended.
mvd_escape        a P slice with one reference whose AMVP CUs carry MVD components of -2^17, 2^17 - 1
                  and others near 2^16, so that ``abs_mvd_minus2`` reaches the escape of its code
mvd_rate          three rows 2,048 samples wide of identical 64x64 CTUs of AMVP CUs whose MVD components
                  are all +-2, each CTU credited at least 15 % more cycles than a CTU of the row above
edge_rate         P slices with nine references, AMVR and MaxNumMergeCand 1, in rows 2,048 samples wide
                  of identical 64x64 CTUs. Each CTU is quad-split, and its upper 32x32 nodes split TT_VER
                  with a skip CU as first child and AMVP CUs after it, with ``ref_idx`` 0 or 1. In the
                  first picture MaxNumSubblockMergeCand is 1, so the skip CU ends with
                  ``merge_subblock_flag``, and the MVDs are 0. In the second it is 0, so the skip CU has
                  one bin, and the MVD components are 0 and +-1.
skip_rate         one P-slice row 2,048 samples wide of 64x64 CTUs with MinCbSizeY and MinQtSizeY of 16,
                  MaxMttDepth 0, MaxNumMergeCand 1, no subblock merge candidates and MMVD off. Every 64x64
                  and 32x32 node is quad-split and every 16x16 CU is a skip CU of one bin (``cu_skip_flag``),
                  so each CTU has 21 context-coded bins and 16 records.
edge_close        three rows of the second picture of ``edge_rate`` (lower 32x32 nodes unsplit and split
                  BT_VER), each CTU credited 1 % to 3 % more cycles than the CTU above. The rows start one
                  after the other, so in the first CTUs of a row the row above retires the next CTU only
                  after the row has started its current one.
quad_above        the CTUs of ``skip_rate`` as row 1 (``slice_start`` 0) of a P slice whose row 0 holds one
                  64x64 skip CU a CTU, so every top-edge node of row 1 reads its above word and splits by
                  ``split_cu_flag`` alone: 4 and 42 credited cycles a CTU.
quad_rate         seven P-slice rows of rising cost, 2,048 samples wide, of identical 64x64 CTUs with
                  MaxBtSize 16 and MaxTtSize 32, so the CTU node can only quad-split. Its first quadrant is
                  an unsplit skip CU of one bin, and the other quadrants are split at random into skip and
                  AMVP CUs, each CTU credited 1 % to 50 % more cycles than a CTU of the row above.
ahead_words       P-slice rows 2,048 samples wide of CTUs that can only quad-split, down to 8x8: a picture
                  of six rows of 64x64 CTUs, then one of twelve rows of 128x128 CTUs. Every third row holds
                  one skip CU a CTU; the other rows are split at random into skip and AMVP CUs, so that
                  CTUs of every length end while the next CTU's top-edge words are read ahead.
quad_after_short  six P-slice pictures 2,048 samples wide of two rows, three of 128x128 CTUs and three of
                  64x64, with MinCbSizeY and MinQtSizeY 16 and MaxMttDepth 0. Row 0 holds one skip CU a
                  CTU. In row 1 the even CTUs are one AMVP CU without residual and the odd CTUs are
                  quad-split down to 16x16 skip CUs of one bin, so every quad-split CTU follows a CTU of
                  16 to 49 credited cycles. The bench sends a picture's first configuration only after
                  every row before it has shown its last record (``serial_slices``).
bypass_stall      a one-CTU P-slice picture on engine 0, then a row of 32x32 CTUs on engine 1 with
                  MaxNumMergeCand 1, MMVD off and MaxNumSubblockMergeCand 5. Each 16x8 node splits TT_VER
                  into skip CUs: an 8x8 subblock merge CU whose ``merge_subblock_idx`` of 2 to 4 ends in
                  bypass bins, then a 4x8 CU of one bin. The testbench sends engine 1 its words up to the
                  one that ends at the first of those bypass bins (``stall.hex``) and takes only so many
                  record beats that the 65 records before that CU fill the record FIFO and the packer.
                  It sends the rest after 2,000 cycles and raises ``rec_ready[1]`` 300 cycles later.
================= ========================================================================================

The testbench run ``far_return`` decodes ``handoff_phases`` with one return of engine 0 moved far
ahead. It takes the first hand-off of engine 0 that has a word boundary between the sent and the
returned position and another hand-off after it in the same row. That return and every later
position of the row are moved on by 2^24 bits, and the front end sends 2^18 words of zeros at the
word boundary. The engine drops these words, so its position passes 2^24 as the 26-bit position
of the state link allows. The run takes about 263,000 cycles.
