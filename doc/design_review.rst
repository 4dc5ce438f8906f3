===========================
Goppingen-MSD design review
===========================

The plan was reviewed against the statement of work before any design work, by working concrete
cases through it and recomputing its budgets. Every finding below was shown with a failing case,
and the plan was corrected for each. R1 to R10 come from that review. R11 to R15 were found by a
second reading of the corrected plan. R16 to R20 come from the review of release 1.4's change of
the BCW index, an eco on release 1.3's routed block. R21 to R26 come from the review of the mends
after release 1.4 (row order at a row's end, the FIFOs' read-ahead registers, the MVD bypass run,
the top-edge hints and the record packer's space). Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Row 7 retires CTU 10 while still decoding a dense CTU 11. Row 8 starts CTU 10 and prefetches
       the above entries of CTU 11, which still hold row 6's entries, so its top-edge contexts are
       wrong. This is the steady state of the wavefront.
     - high
     - Every line-buffer read for CTU x, start or prefetch, waits until row r - 1 has retired CTU x
       or moved to a later row.
     - ``+test=slow_above``
   * - R2
     - Engines 1 to 3 wait for row 0 and their FIFOs fill. The next packet for engine 1 holds the
       single ``s_axis_tready`` low while engine 0 still needs words queued behind it, and the
       wavefront deadlocks.
     - high
     - A registered flag ``s_axis_space[k]`` per engine, high while FIFO k and its configuration
       queue can take a whole packet counting beats in flight. A packet for engine k starts only
       while the flag is high.
     - ``+test=interleave``, ``+test=backpressure``
   * - R3
     - The engine's syntax needs 66 contexts. A 6-bit index and the 64x28 snapshot bank at one
       context a word leave two contexts out of the row-to-row synchronisation.
     - high
     - A 7-bit index over the exact 66 contexts. The shift index comes from the table, and the
       snapshot holds the two probability states packed seven contexts to six words.
     - ``+test=contexts``
   * - R4
     - With ALF enabled every CTU begins with ``alf_ctb_flag`` (and SAO syntax before it), which
       the engine would decode with split contexts. A B slice with ``sh_cabac_init_flag`` = 1 swaps
       initType 1 and 2, which the configuration did not carry.
     - high
     - With SAO, ALF or CC-ALF enabled the start of every CTU is handed off. The configuration
       carries ``sh_cabac_init_flag`` and the filter enables.
     - ``+test=filters``
   * - R5
     - A state of range, 16-bit offset and byte position is the same for decoders that have read 30
       and 31 bits, so the receiver resumes up to 7 bits off.
     - high
     - Range (9 bits), offset (9 bits) and the position of the next unread bit (26 bits). The
       receiver reloads its look-ahead from that bit.
     - ``+test=handoff``, with hand-offs at all eight bit phases in both directions
   * - R6
     - A write carried one column, so a 128-wide CTU cost 32 writes and 16 reads against about
       10 cycles of bins, and a row of 128x128 skip CTUs measured a ratio of 1.6 to 3.2.
     - high
     - Writes are spans (first column, count, one entry) that each bank expands over its own words.
       Reads carry a valid bit per word, and a CU waits only for the word it uses.
     - ``+test=workload``, ``+test=bank_conflicts``
   * - R7
     - A skip CU with ``merge_idx`` = 1 has six context-coded bins and one bypass bin, 13 cycles
       against 12.5 credited, a ratio of 1.04. A lone ``mvd_sign_flag`` does the same.
     - high
     - Cycle B of a regular bin also decodes the next bin when it is a bypass bin.
     - ``+test=workload``, whose CUs include ``merge_idx`` = 1 and one-component and two-component
       MVDs
   * - R8
     - Each hand-off added about six counted cycles, so an inter row with residuals measured about
       1.3. A fast row under a slow row is held by the row order and measured far above 1.0.
     - high
     - The ratio is measured on hand-off-free rows whose bins rise from row to row, with inputs
       supplied and ready inputs high. The record is written in the cycle the state goes out, and
       the turnaround has its own bound in the specification.
     - ``+test=workload`` for the ratio, ``+test=handoff`` for the turnaround bound
   * - R9
     - Cycle A of the regular-bin loop (clock-to-output, select fan-out, six multiplexer levels, the
       pState adder, the complement, the LPS selection and setup) adds to 1,100 to 1,150 ps in RVT
       at SS, against about 1,020 ps left after uncertainty and derate.
     - medium
     - Cycle B stores the MPS and the 5-bit probability index beside each state, which removes the
       adder from cycle A. Cycle A forms the LPS decision and shift for all 32 indices while the
       context is looked up, and the state decay moves beside the lookup. Logic maps to LVT and RVT,
       and repair may use SLVT within the 28% cap.
     - Placed timing at the slow corner
   * - R10
     - About 64 clock gates per engine under a hand-built trunk leave gated branches unbalanced
       (84 ps of skew with 72 gates), and the gate stage takes insertion to about 345 ps of the
       350 ps allowed in RVT.
     - medium
     - The tree stage builds the tree by script from the north-centre pin. Each clock gate is
       cloned to at most 16 flops within 16 um and taken as one leaf, and five levels of
       ``BUFx24`` above the leaves are cut into groups of equal load. SRAM clock pins join the
       bottom level, early by their modelled latency (plan, Clock). The clock report lists gated
       and free sinks apart at each corner.
     - The clock-tree run and clock report
   * - R11
     - Reading the sixteen above words of every CTU one a cycle limits a row of 128x128 skip CTUs
       to 16 cycles per CTU, against 10 to 12 cycles of bins.
     - high
     - The first word of the next CTU is read during the previous CTU as soon as the row order
       allows. Its other words, and those of the current CTU still unread, are read only with a
       read credit free and no span write queued, after the reads that top-edge nodes need at
       split decisions, so no CTU waits for more than its first word before its first request.
     - ``+test=workload``, with its rows of 128x128 skip CTUs
   * - R12
     - The row order compared CTU counts. When the last row of a picture of 64x64 CTUs has retired
       two CTUs (columns 0 to 31), the first row of a picture of 128x128 CTUs may start its CTU 1
       (columns 32 to 63). Its writes overtake the older row's, and the row after it reads stale
       entries.
     - high
     - Rows publish retired 4-sample columns, 2,048 at the end of the row.
     - ``+test=slices``, with a CTU size change between pictures
   * - R13
     - The engine of a new picture's first row was ambiguous. After a picture of 34 rows, counting
       per picture gives engine 0 and counting from reset gives engine 2, and the front end and the
       block could disagree.
     - medium
     - Rows are numbered from reset across slices and pictures, and row r goes to engine
       r mod ``ENGINES``.
     - ``+test=slices``, with two pictures of 34 rows
   * - R14
     - Configuration packets were not tied to rows. A packet for the next slice that arrives while
       the engine is still in the last row of the previous slice could be applied to that row.
     - high
     - Exactly one configuration packet per row, taken at the row start, carrying the slice start
       flag, the picture size and the row position.
     - ``+test=slices``, ``+test=interleave``
   * - R15
     - The block is reset alone while engine 1 waits for a state. The south neighbour returns that
       state after the release, and engine 1 takes it as the answer to its first hand-off of a new
       row.
     - high
     - The specification gains a reset rule. The front end and the south neighbour abandon open
       packets and pending hand-offs before the reset is released, and no port accepts a transfer
       while the logic behind it is in reset.
     - ``+test=reset``
   * - R16
     - A B slice with ``luma_weight_l1_flag[1]`` = 1 and a 16x16 PRED_BI AMVP CU with
       ``ref_idx_l1`` = 1. Release 1.3 read none of the reserved packet bits, so synthesis removed
       them from the two configuration queue entries and the row register. Flops added to the row
       register alone load nothing, and the engine decodes a ``bcw_idx`` that is not coded.
     - high
     - The 31 mask bits are added to both queue entries and the row register of each engine (279
       flops), each on its own register's clock gate.
     - ``+test=contexts`` rows 11 to 24 on the patched RTL, and sign-off ``gatesim`` on the
       resynthesised and the final netlist
   * - R17
     - NumRefIdxActive[1] = 1 with index 0 of list 1 weighted, after a row of the same engine that
       left the list 1 weight at 0. ``ref_idx_l1`` is not coded, so a weight latched at decode keeps
       the stale value.
     - high
     - The weights are selected by the CU's stored reference indices, which are cleared at every CU
       start.
     - ``+test=contexts`` rows 14 to 17, each after a row of its engine that left the opposite weight
   * - R18
     - The BCW condition sits in the step logic of the regular-bin loop. New inputs there change the
       next-state cones of every step register, which the eco would copy back as new, unrepaired
       cells into a block with 3 ps of setup margin at SS.
     - high
     - ``bcw_allowed`` stays the step logic's only BCW input, and only its load changes, from
       registered values outside the loop. While the bypass tail of ``ref_idx_l1`` is in flight,
       the list 1 weight is selected by the registered response value, since ``bcw_idx`` can be
       decided in the cycle after it.
     - ``+test=contexts`` rows 18 and 19 (``ref_idx_l1`` = 14 of 15, then ``mvp_l1_flag`` under
       ``mvd_l1_zero``, then ``bcw_idx``) and rows 23 and 24, an assertion in the sequencer, and
       setup at SS in the sign-off of the patched block
   * - R19
     - The tree gives each clock gate copy at most 16 flops within 16 um, so 31 new flops in one
       register need new gate copies, which the ``clock_tree`` item of ``[frozen]`` reports. Hung on
       old copies, they break the rule and risk the clock slew and spread. A resized start cell is
       moved by the legaliser.
     - medium
     - New gate copies and leaf buffers by the tree's own rules, listed with the new sinks under
       ``except`` with the reason. Start cells are repaired by Vt swaps only.
     - Sign-off ``frozen`` and ``clocks`` and ``checks/clock_report`` on the patched block
   * - R20
     - ``pps_wp_info_in_ph_flag`` = 1, ``pps_weighted_pred_flag`` = 1, ``pps_weighted_bipred_flag`` = 0,
       and the picture header's table sets ``luma_weight_l0_flag[1]``. A B slice then has no explicit
       weighted bi-prediction, but a 16x16 PRED_BI CU with ``ref_idx_l0`` = 1 codes no ``bcw_idx``,
       and a mask sent as 0 makes the engine decode one.
     - medium
     - A mask bit is the luma or chroma weight flag of the table in force, 0 where absent, whatever
       ``pps_weighted_bipred_flag`` says.
     - ``+test=contexts`` row 20, and the model self-test, which derives the masks from the table
   * - R21
     - A row of 64x64 CTUs quad-split down to one-bin 16x16 skip CUs (MinCb and MinQt 16,
       MaxMttDepth 0). The split follows from ``split_cu_flag`` alone and no vertical split is
       allowed, so no hint is made, and a read issued at the split decision returns about three
       cycles after the top-right child needs it: 49 cycles against 42 credited, a ratio of 1.17
       worked from the plan's text.
     - high
     - The next CTU's top-edge words are read during the CTU before it and held apart in the
       neighbour store until the CTU boundary, and those still unread when the CTU begins are read
       within it in column order with one read credit free, so the children of a top-edge node find
       their above words present whatever split decided them and whatever the length of the CTU
       before (plan, Throughput). ``skip_rate`` starts a slice and reads no above word, so it does
       not show the case; ``quad_above`` puts such a row below a row of 64x64 skip CTUs, and
       ``quad_after_short`` puts quad-split 128x128 and 64x64 CTUs after CTUs of one AMVP CU.
     - ``+test=quad_above`` (1.0000), ``+test=quad_rate`` (0.9978) and ``+test=quad_after_short``
       (0.9991), with ``+test=skip_rate``
   * - R22
     - A next-CTU read that the row order still holds back, when the row above is only a few
       hundred cycles ahead, could hold the hints behind it until the split decision drops them.
     - medium
     - A held next-CTU read does not hold back a hint, and the plan now says so.
     - ``+test=edge_close``, with 27 CTU starts ahead of the row above's next CTU and ratios of
       0.9869 to 0.9965
   * - R23
     - An engine that took its next row's configuration right after the terminate bin would
       publish the next sequence while its finished row's last spans are still queued, and the row
       below would read the old entries.
     - medium
     - An engine takes its next configuration only once its finished row shows 2,048 retired
       columns (interface specification, Row order and Where requests meet).
     - ``+test=narrow_picture`` and the row-order check of every run; no run forces a span write
       that is still queued at a row's end
   * - R24
     - Hints of a row that starts a slice would read line-buffer words that were never written.
     - low
     - Hints are made only where the above neighbour is available (``slice_start`` = 0).
     - ``+test=slices`` and the four-state check
   * - R25
     - The plan gave a 128x128 skip CTU five or six context-coded bins, but ``regular_merge_flag``
       is not coded at a width of 128, so it has at most five and lasts 10 cycles.
     - low
     - The plan's count and the bank write load (6 cycles in 10) are corrected.
     - ``+test=workload``, with its rows of 128x128 skip CTUs
   * - R26
     - The units table did not name the FIFOs' read-ahead registers, about 65 flops and 270 cells
       for each FIFO, against a core fixed at RTL freeze.
     - low
     - The table names them, and the plan gives the synthesised size and utilisation after the
       mends.
     - Synthesis and ``checks/outline`` (run records, Mends after release 1.4)
