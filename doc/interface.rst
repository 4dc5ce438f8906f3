=======================
Goppingen-MSD interface
=======================

Goppingen-MSD is one synchronous block on ``clk``. It takes the substreams of wavefront-coded
H.266 slices on one AXI4-Stream port and decodes the coding-tree and inter-prediction syntax of
each CTU row on one of its engines. Every coding unit becomes one record on the engine's record
port. Wherever the south neighbour has syntax of its own to decode, the engine hands its arithmetic
decoder state over the state link and resumes with the state that comes back.

The block has no programmable registers. Everything a row needs arrives in the configuration
packet ahead of it. ``ENGINES`` is 3. The RTL takes it as a parameter, but no other value is
verified or signed off, and the throughput of the plan holds for three engines. A per-engine bus of
W bits per engine is ``ENGINES`` x W bits wide and holds engine k in bits [k*W +: W].

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Clock, 900 MHz. Every port is sampled and driven at its rising edge.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, sampled as data (see Reset).
   * - ``s_axis_tdata``
     - in
     - 64
     - Stream beat.
   * - ``s_axis_tdest``
     - in
     - 3
     - Engine that the packet is for. A packet for a value of ``ENGINES`` or more is accepted
       and dropped.
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 on both beats of a configuration packet, 0 on data packets.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Low only in reset and in the first cycle after it.
   * - ``s_axis_space``
     - out
     - 3
     - A packet for engine k may start while bit k is high.
   * - ``rec_data``
     - out
     - 3 x 64
     - Record beat.
   * - ``rec_last``
     - out
     - 3
     - Final beat of a record.
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 3, 3
     - Record handshake.
   * - ``link_out_state``
     - out
     - 3 x 48
     - Decoder state sent at a hand-off.
   * - ``link_out_valid``, ``link_out_ready``
     - out, in
     - 3, 3
     - Outgoing state handshake.
   * - ``link_in_state``
     - in
     - 3 x 48
     - Decoder state returned by the south neighbour.
   * - ``link_in_valid``, ``link_in_ready``
     - in, out
     - 3, 3
     - Returned state handshake.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains.

Every input goes into a flop before any logic, and every output comes from a flop. The valid and
ready pairs follow the AXI4-Stream handshake, and the block holds a raised valid with its data
until the transfer. Partners must do the same.

Reset
=====

``rst_n`` is sampled as data by a two-stage synchroniser, and the synchronised reset is registered
once more for each slice and for the central column before it reaches the flops as a synchronous
reset. Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled at a new level.
When the new level is 0, every flop with a reset is reset at edge 3 and at every later edge until
the release. When the new level is 1, edge 2 is the last edge that resets the flops and edge 3 is
the first edge at which the block runs. ``rst_n`` must be held low for at least four cycles with
``clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Output
     - After every edge that resets the flops
     - After the first running edge
   * - ``s_axis_tready``
     - 0
     - 1
   * - ``s_axis_space``
     - all 0
     - all 1
   * - ``link_in_ready``
     - all 0
     - all 1
   * - ``rec_valid``, ``link_out_valid``
     - all 0
     - 0 until a record or hand-off is ready
   * - ``rec_data``, ``rec_last``, ``link_out_state``
     - unspecified
     - unspecified while the matching valid is 0

The first beat can therefore be accepted at edge 4 after the edge that first samples ``rst_n``
high.

Between edge 0 of the assertion and edge 3 the ports still run, and whatever crosses them then is
lost with the rest of the block's state. The front end and the south neighbour must therefore
treat ``rst_n`` low as the end of every open packet and every pending hand-off. From edge 0 until
the block runs again they offer no transfer (``s_axis_tvalid`` and ``link_in_valid`` at 0), and a
record beat or state that the block offers in those cycles belongs to the abandoned traffic.
Together with the values above, no port takes part in a transfer while the logic behind it is in
reset. The south neighbour must never return a state for a hand-off sent before a reset. This
holds in particular when the block is reset alone and its partners keep running.

After reset the substream FIFOs, configuration queues and record FIFOs are empty, no packet is
open, no hand-off is pending and every engine waits for a configuration packet. The first row after
reset is row 0, decoded by engine 0, and it must start a slice (``slice_start`` = 1). The
line-buffer and snapshot contents are not cleared. They are never read before they are written,
because a row that starts a slice reads neither.

Stream port
===========

A data packet holds 1 to 16 beats of one engine's substream. A configuration packet is exactly
2 beats with ``s_axis_tuser`` = 1 on both. ``s_axis_tdest`` and ``s_axis_tuser`` are constant
within a packet. Beats of packets for different engines may be interleaved, down to single beats,
and the front end may order the packets of different engines freely, but every engine's own
packets arrive in the order of its rows. Row r starts each CTU only after row r - 1 has retired it,
also at a slice or picture start, so the front end must never make one engine's packets wait for
another engine's records or states.

``s_axis_tready`` never depends on the state of the FIFOs. Flow control is done by
``s_axis_space``, and a front end that follows the rule below never finds a FIFO full.

Bit k of ``s_axis_space`` is a registered flag. For engine k the block counts every data beat that
has been accepted and not yet taken by the engine, and it counts the rest of an open data packet
as if that packet were 16 beats long. The bit is high when this count is at most 46 of the 64
words of substream FIFO k, configuration queue k is empty and no configuration packet for engine k
is open. The two words kept free on top of a whole packet cover the beats that the flag cannot
count yet, which are the beat in the input register and the beat accepted in the cycle in which the
flag is sampled. The count of words taken by the engine lags by a few cycles, which only delays
the flag.

The front end may transfer the first beat of a packet for engine k only in a cycle in which bit k
is high. The rest of the packet may follow whatever the flag shows. A configuration packet waits
for an empty queue, so at most one configuration packet per engine is ever waiting, and the next
one is taken when the engine starts that row. A beat that finds its FIFO full (the front end out of
rule) is dropped and an assertion fails.

Configuration packet
====================

Exactly one configuration packet precedes every row's substream in its engine's order, and the
engine takes it when it starts that row. Beat 0 holds bits [63:0] and beat 1 bits [127:64].
Every bit of the packet belongs to a field. Release 1.3 kept bits 63:62 and 127:99 reserved and sent
them as 0; release 1.4 carries the weight masks there (below). Fields that depend on the slice type
carry the values for the slice type of the row.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Value
   * - 1:0
     - ``slice_type``
     - 0 B, 1 P, 2 I (coded as ``sh_slice_type``)
   * - 7:2
     - ``slice_qp``
     - SliceQpY clipped to 0..63
   * - 8
     - ``cabac_init_flag``
     - ``sh_cabac_init_flag``
   * - 9
     - ``slice_start``
     - 1 when the row is the first of its slice. Contexts come from the tables and the row above
       is unavailable.
   * - 10
     - ``sao_enable``
     - ``sh_sao_luma_used_flag`` or ``sh_sao_chroma_used_flag``
   * - 11
     - ``alf_enable``
     - ``sh_alf_enabled_flag``, which also covers CC-ALF
   * - 25:12
     - ``pic_width``
     - Picture width in luma samples, 8 to 8,192
   * - 39:26
     - ``pic_height``
     - Picture height in luma samples
   * - 41:40
     - ``ctu_log2_minus5``
     - CtbLog2SizeY - 5 (0 to 2)
   * - 49:42
     - ``ctu_row``
     - CTU row index of the row within its picture (0 to 255)
   * - 51:50
     - ``chroma_format``
     - ``sps_chroma_format_idc``
   * - 54:52
     - ``min_cb_log2``
     - MinCbLog2SizeY (2 to 6)
   * - 57:55
     - ``min_qt_log2``
     - MinQtLog2Size
   * - 61:58
     - ``max_mtt_depth``
     - MaxMttDepth (0 to 10)
   * - 62
     - ``weighted_smvd``
     - 1 when reference index RefIdxSymL0 of list 0 or RefIdxSymL1 of list 1 is weighted (below); 0 when
       ``smvd_allowed`` is 0
   * - 63
     - ``weighted_l1[14]``
     - bit 14 of the list 1 mask (below)
   * - 66:64
     - ``max_bt_log2``
     - MaxBtLog2Size
   * - 69:67
     - ``max_tt_log2``
     - MaxTtLog2Size
   * - 70
     - ``max_tb_64``
     - 1 when MaxTbLog2SizeY is 6, 0 when it is 5
   * - 73:71
     - ``max_num_merge_cand``
     - MaxNumMergeCand (1 to 6)
   * - 76:74
     - ``max_num_subblock_merge_cand``
     - MaxNumSubblockMergeCand (0 to 5)
   * - 79:77
     - ``max_num_gpm_merge_cand``
     - MaxNumGpmMergeCand (0, or 2 to 6)
   * - 83:80
     - ``num_ref_idx_l0``
     - NumRefIdxActive[0] (1 to 15, 0 in I slices)
   * - 87:84
     - ``num_ref_idx_l1``
     - NumRefIdxActive[1] (1 to 15, 0 in P and I slices)
   * - 88
     - ``mmvd_enable``
     - ``sps_mmvd_enabled_flag``
   * - 89
     - ``ciip_enable``
     - ``sps_ciip_enabled_flag``
   * - 90
     - ``gpm_enable``
     - ``sps_gpm_enabled_flag``
   * - 91
     - ``affine_enable``
     - ``sps_affine_enabled_flag``
   * - 92
     - ``affine_6param_enable``
     - ``sps_6param_affine_enabled_flag``
   * - 93
     - ``amvr_enable``
     - ``sps_amvr_enabled_flag``
   * - 94
     - ``affine_amvr_enable``
     - ``sps_affine_amvr_enabled_flag``
   * - 95
     - ``smvd_allowed``
     - ``sps_smvd_enabled_flag``, ``ph_mvd_l1_zero_flag`` = 0, RefIdxSymL0 > -1 and RefIdxSymL1 > -1
   * - 96
     - ``mvd_l1_zero``
     - ``ph_mvd_l1_zero_flag``
   * - 97
     - ``bcw_enable``
     - ``sps_bcw_enabled_flag``
   * - 98
     - ``no_backward_pred``
     - NoBackwardPredFlag, which sets the cMax of ``bcw_idx``
   * - 113:99
     - ``weighted_l0``
     - bit 99 + i is 1 when reference index i of list 0 is weighted (below)
   * - 127:114
     - ``weighted_l1[13:0]``
     - bit 114 + i is 1 when reference index i of list 1 is weighted (below), for i from 0 to 13; index 14
       is bit 63

Weight masks
------------

Reference index i of list X is weighted when ``luma_weight_lX_flag[i]`` or ``chroma_weight_lX_flag[i]``
is 1 in the prediction weight table (H.266, clause 7.3.8) in force for the slice. That table is the
picture header's when ``pps_wp_info_in_ph_flag`` is 1, and then holds for every P and B slice of the
picture. Otherwise it is the slice header's, which is coded in a P slice with
``pps_weighted_pred_flag`` = 1 and in a B slice with ``pps_weighted_bipred_flag`` = 1. The flags are
taken as coded, whatever ``pps_weighted_bipred_flag`` says: a B slice of a picture whose picture
header carries the table with ``pps_weighted_pred_flag`` = 1 and ``pps_weighted_bipred_flag`` = 0 has
no explicit weighted bi-prediction, yet its list 0 flags (``num_l0_weights`` of them) are coded and
count, and a 16x16 PRED_BI CU whose list 0 reference has ``luma_weight_l0_flag`` set codes no
``bcw_idx``. A flag that is not coded counts as 0: every flag of a slice with no table in force, the
chroma flags for ``sps_chroma_format_idc`` = 0, the list 1 flags when ``pps_weighted_bipred_flag`` is 0
(NumWeightsL1 = 0), and the flags beyond ``num_l0_weights`` or ``num_l1_weights`` of a picture header
table. Mask bits at and beyond NumRefIdxActive[X] are 0, also where a picture header table has more
weights than the slice has active references. ``weighted_smvd`` is the OR of bit RefIdxSymL0 of
``weighted_l0`` and bit RefIdxSymL1 of ``weighted_l1`` when ``smvd_allowed`` is 1, and 0 otherwise.

The engine decodes ``bcw_idx`` in an AMVP CU (not in a merge CU, which inherits the index) when
``bcw_enable`` is 1, the CU is PRED_BI, its area is at least 256 luma samples and its two references
are unweighted: for an SMVD CU, ``weighted_smvd`` is 0; otherwise bit ``ref_idx_l0`` of
``weighted_l0`` and bit ``ref_idx_l1`` of ``weighted_l1`` are both 0, where a reference index that is
not coded (NumRefIdxActive of 1) is 0 (clause 7.4.12.5). This is the condition of clause 7.3.11.5, so
a B slice whose table weights some references codes ``bcw_idx`` in some CUs and not in others.
``bcw_enable`` is the SPS flag in every slice type, and P and I slices ignore it and the masks, since
they have no PRED_BI CU.

Release 1.3 of the block read bit 97 alone, as ``bcw_allowed`` (``sps_bcw_enabled_flag`` and no
explicit weighted prediction in the slice), and decoded ``bcw_idx`` in every PRED_BI AMVP CU of at
least 256 samples while it was set. It read none of the bits that now carry the masks, and its front
end sent them as 0, which release 1.4 reads as unweighted references. A front end written for release
1.3 therefore keeps working, with the same records as before, for every slice whose table in force
sets no weight flag and whose bit 97 it sent as ``sps_bcw_enabled_flag``, which it did for every slice
without explicit weighted prediction; P and I slices have no PRED_BI CU and are not affected at all.
For a slice with explicit weighted prediction it sent bit 97 as 0, and both releases then decode no
``bcw_idx`` in the slice, which is wrong wherever a CU of the slice codes one (a reference pair that
the table leaves unweighted). Release 1.4 decodes such a slice correctly only from a packet with
``bcw_enable`` and the masks.

Substream
=========

A row's substream is its bytes from the first byte of its CTU row up to the end of its terminate
bin's flush, sent as data packets. A row starts on a new word. Byte 0 of the row is bits [63:56] of
its first word, so bit position p of the row is bit 63 - (p & 63) of word p >> 6. The row ends with
its terminate bin (``end_of_subset_one_bit`` or ``end_of_slice_one_bit``, both 1), the encoder
flush and the byte alignment, and the rest of the last word is zero. After the terminate bin the
engine drops the rest of its current word, and its next row begins with the next word.

Records
=======

Every coding unit that the engine decodes gives one record of one to four beats on the engine's
record port, and the records of one engine come in decoding order. A record is 256 bits (R). Beat
0 carries R[63:0], beat 1 R[127:64] and so on, and ``rec_last`` is set on the final beat. Unused
fields are 0. A record with n MVDs has 1 beat for n = 0 and ceil((40 + 36 n) / 64) beats
otherwise, which is 2 beats for one or two MVDs, 3 for three or four and 4 for five or six.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Value
   * - 4:0
     - ``x``
     - Left edge within the CTU in units of 4 samples
   * - 9:5
     - ``y``
     - Top edge within the CTU in units of 4 samples
   * - 12:10
     - ``log2_width``
     - Log2 of the width
   * - 15:13
     - ``log2_height``
     - Log2 of the height
   * - 19:16
     - ``kind``
     - 0 intra CU, 1 chroma tree of a local dual tree, 2 regular merge, 3 MMVD, 4 CIIP, 5 GPM,
       6 subblock merge, 7 AMVP, 8 AMVP with SMVD, 9 affine AMVP with 4 parameters, 10 affine
       AMVP with 6 parameters
   * - 20
     - ``skip``
     - ``cu_skip_flag``
   * - 21
     - ``coded``
     - 1 when a hand-off follows the CU (``cu_coded_flag`` = 1, or an intra or chroma-tree record)

Kind 1 carries the position and size of the node. The merge kinds (2 to 6) use these fields.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Used by
   * - 24:22
     - ``merge_idx``
     - regular merge and CIIP
   * - 25
     - ``mmvd_cand_flag``
     - MMVD
   * - 28:26
     - ``mmvd_distance_idx``
     - MMVD
   * - 30:29
     - ``mmvd_direction_idx``
     - MMVD
   * - 36:31
     - ``merge_gpm_partition_idx``
     - GPM
   * - 39:37
     - ``merge_gpm_idx0``
     - GPM
   * - 42:40
     - ``merge_gpm_idx1``
     - GPM
   * - 45:43
     - ``merge_subblock_idx``
     - subblock merge

The AMVP kinds (7 to 10) use these fields.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Bits
     - Field
     - Value
   * - 23:22
     - ``inter_pred_idc``
     - 0 PRED_L0, 1 PRED_L1, 2 PRED_BI
   * - 27:24
     - ``ref_idx_l0``
     - coded value
   * - 31:28
     - ``ref_idx_l1``
     - coded value
   * - 32
     - ``mvp_l0_flag``
     -
   * - 33
     - ``mvp_l1_flag``
     -
   * - 35:34
     - ``amvr``
     - 0 for no ``amvr_flag`` or ``amvr_flag`` = 0, else ``amvr_precision_idx`` + 1
   * - 39:36
     - ``bcw_idx``
     - 0 to 4, 0 when not coded
   * - 40 + 36 i
     - MVD i
     - x in bits [40 + 36 i +: 18] and y in bits [58 + 36 i +: 18] of the i-th ``mvd_coding``
       call, each two's complement, the coded lMvd before any AMVR shift

State link
==========

An engine sends its decoder state on ``link_out_state`` at each hand-off point and waits. The
south neighbour decodes its own syntax from that state and returns the state after its last bin on
``link_in_state``. The engine then resumes from the returned state. The points at which an engine
hands off, and the record that goes with each, are listed in Supported syntax, Hand-offs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 8:0
     - ivlCurrRange (256 to 510)
   * - 17:9
     - ivlOffset (less than ivlCurrRange)
   * - 43:18
     - Position of the next unread bit of the row's substream, counted from bit 0 of the row
   * - 47:44
     - Reserved, 0

Range, offset and position are those of the decoding process of H.266, clause 9.3.4.3, reading one
bit per renormalisation step and one per bypass bin. At the start of a row the position is 9. The
returned position is never below the position sent, and the engine drops the words before it.
Because the position names a bit, a hand-off can fall at any bit phase.

The link obeys these rules.

* An engine sends one state and sends nothing more on the link until that state has returned.
* The south neighbour returns exactly one state for every state sent, after it. The engines'
  links are independent, so states of different engines may return in any order.
* A state returned to an engine with no hand-off pending is out of rule. An assertion fails and the
  outcome is undefined.
* The first beat of a hand-off's record enters the record FIFO in the cycle in which
  ``link_out_valid`` rises, and its other beats follow one a cycle. The state therefore reaches the
  port before the record. A south neighbour that needs the record before it can return the state
  must take it from the record port. If the record FIFO has no room, the state waits with the
  record.
* ``link_out_ready`` may be held low for any time. The state waits at the port, and the engine
  waits for the return in any case.

Hand-off turnaround
-------------------

The bounds below follow from the pipeline as specified and are the specification's bounds. They
assume that the record FIFO can take the record and that the substream words the engine needs are
already in its FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 32 32 20

   * - Turnaround
     - From
     - To
     - Bound
   * - Outgoing
     - cycle B of the last engine bin before the hand-off
     - first cycle with ``link_out_valid`` high
     - 3 cycles
   * - Returning
     - cycle in which ``link_in`` transfers
     - cycle A of the first engine bin after the hand-off
     - 5 + S cycles

S is the number of substream words that lie wholly between the word holding the position sent and
the word holding the position returned, max(0, (P_in >> 6) - (P_out >> 6) - 1). On the way out,
the state is final at the end of cycle B, enters the link register in the next cycle and the skid
buffer's output register in the cycle after, so ``link_out_valid`` is high in the third cycle. The
skid buffer is always empty at a hand-off, because the engine waits for every return. On the way
back, the skid buffer registers the state (1 cycle), the engine registers the load into its decoder
(1), the bitstream reader drops S words and refills its two words from the substream FIFO at one
word a cycle (S + 2), and cycle A follows (1).

Only the sum of the two turnarounds is visible at the ports. Take two successive hand-offs of one
engine, the first returned in cycle t and the second with ``link_out_valid`` first high in cycle u,
with R context-coded and terminate engine bins and B bypass engine bins decoded between them. Then
u - t is at most 7 + S + 2 R + B. This holds when both hand-offs lie in one CTU (the second is not
a CTU-start hand-off), every CU decoded between them lies below the CTU's top row (y > 0 in its
record, so that no line-buffer read is waited for), ``rec_ready`` is high, and the words of the row
up to word (P_in >> 6) + 2 were accepted at the stream port at least six cycles before the return.
When the CU of the second hand-off codes no engine bin and follows another CU decoded after the
first hand-off, u - t is at most 10 + S + 2 R + B. No engine bin then lies just before the
hand-off: from cycle B of the other CU's last bin the sequencer takes its next-node step (2
cycles), its node and leaf steps (1 cycle each) and its hand-off step (2 cycles), so
``link_out_valid`` is first high in the sixth cycle after cycle B rather than the third. The
hand-off run checks this sum.

Internal state
==============

The formats in this section are not seen at the ports. They are fixed here because the RTL units
and the reference model share them.

Line-buffer entry
-----------------

The line buffer holds one 32-bit entry for every 4-sample column of the picture, describing the CU
that covers the bottom sample row of the CTU row in that column. Column c (0 to 2,047) lies in word
c >> 1 at bits [31:0] for an even c and [63:32] for an odd c. Word w lies in bank w mod 8 at index
w >> 3.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 2:0
     - Log2 CbWidth - 2
   * - 5:3
     - Log2 CbHeight - 2
   * - 8:6
     - CqtDepth
   * - 9
     - ``cu_skip_flag``
   * - 10
     - Intra (CuPredMode is MODE_INTRA)
   * - 11
     - ``merge_subblock_flag`` or ``inter_affine_flag``
   * - 31:12
     - Reserved, 0

A write names a first column, a count of 1 to 32 columns and one entry, and every bank writes its
own words of that span with the mask at the span's ends. A read returns one word of two columns.

Snapshot packing
----------------

After its CTU 0 an engine writes both probability states of each of its 66 contexts into its own
snapshot bank, and the engine of the next row reads them before its own CTU 0 when that row does
not start a slice. A context is packed as pStateIdx0 in bits [9:0] and pStateIdx1 in bits [23:10].
Contexts are taken seven at a time. Context j of group g is at bits [24 j +: 24] of a 168-bit group
word, which is stored as six 28-bit words with word i at bits [28 i +: 28], at addresses 6 g to
6 g + 5. The 66 contexts fill ten groups, 60 of the 64 words. The shift index of a context is a
constant of the table and is not stored.

Row order
---------

Every engine publishes ``row_sequence`` (8 bits, its row number mod 256) and
``row_retired_columns`` (0 to 2,048, the number of 4-sample columns from x = 0 that its row has
retired). A CTU is retired when its line-buffer writes are done and, for CTU 0, when its snapshot
is written. A finished row shows 2,048, but only once the engine of the row before it shows 2,048
columns or a later sequence. A row therefore waits for the columns of its predecessor within its
own width while it decodes, and its end waits for the end of its predecessor, which keeps the order
transitive when a picture is narrower than the one before it. At reset engine k publishes sequence
k - ``ENGINES`` mod 256 with 2,048 columns. When an engine takes the configuration of its next row
it publishes that row's number with 0 columns, and it takes that configuration only after its
finished row shows 2,048.

Row r may start CTU x, or read the line buffer for it, only when the engine of row r - 1 shows
sequence r - 1 with at least (x + 1) * CtbSizeY / 4 columns retired, or shows a later sequence
(a signed 8-bit difference above 0). The rule holds for every row, the first row of a slice or
picture included, so that the writes to every column stay in row order. Counting columns keeps the
rule right when the CTU size changes between pictures.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests that meet
     - Outcome
   * - Stream port
     - Beats for different engines
     - Order free. Each engine's own packets keep their order.
   * - Substream FIFO, full
     - A beat for an engine whose FIFO has no room
     - Cannot occur while the front end obeys ``s_axis_space``. Otherwise the beat is dropped and
       an assertion fails.
   * - Substream FIFO, empty
     - The engine needs a word not yet sent
     - The engine stalls until the word arrives. Nothing is lost.
   * - Configuration queue and substream
     - The next row's configuration and the current row's words
     - Exactly one configuration per row, taken at the row start after the previous row's
       terminate bin, once that row shows 2,048 retired columns (Row order). The queue and the
       FIFO are read apart, so their relative arrival is free.
   * - Line-buffer bank, read port
     - Reads of several engines for words of one bank
     - One read per bank per cycle, round-robin over the engines whose queue head targets it. The
       order between engines is free. Responses carry the word number and may return in any
       order, also for one engine.
   * - Line-buffer bank, write port
     - Span writes of several engines that cover one bank
     - One word written per bank per cycle, round-robin. The order between engines is free. One
       engine's writes complete in request order, and ``write_done`` pulses in that order.
   * - Line-buffer word
     - A read and a write of the same word in one cycle
     - The read returns the old word. The row order lets this happen only within one engine's row,
       where the read needs the half that the write leaves alone.
   * - Line-buffer word
     - Row r reads entries of row r - 1
     - Row r reads CTU x only after row r - 1 has retired it, so the read sees row r - 1's entries.
   * - Line-buffer word
     - An engine reads an entry it has written
     - Never. An engine issues a write only with none of its own reads outstanding, and the above
       entries of a column are read before any CU at the bottom of that column is written.
   * - Snapshot bank k
     - A write by engine k and a read by engine k + 1 in one cycle
     - The write wins and the read waits. The row order keeps the two apart in normal operation.
   * - Record FIFO, full
     - A record beat while ``rec_ready`` has been held low
     - The engine stalls at its next record, and a hand-off waits with its record.
   * - Record and state of one hand-off
     - A record beat and ``link_out_valid``
     - The record's first beat is written in the cycle in which ``link_out_valid`` rises.
   * - Returned state
     - States for several engines
     - Any order. One state per engine per pending hand-off.
   * - Whole block
     - Reset in mid-traffic
     - Open packets, pending hand-offs and queued records are abandoned (see Reset).

.. include:: syntax.rst
