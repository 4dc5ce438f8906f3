==========================
Mends after release 1.4
==========================

Tests at the ports showed six faults in release 1.4 (commit ``547b8ee``), each an RTL fault:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Fault
     - Cause
     - Test that fails on release 1.4
   * - ``ref_idx_lX`` of 3 or more with 10 or 11 active references decodes as 2
     - ``step_tr`` took a 3-bit cMax, so NumRefIdxActive - 2 of 8 and 9 wrapped to 0 and 1
     - ``ref_idx_cmax``
   * - A record is lost when the record FIFO fills
     - The packer's space was registered from the pending register before the push of the same
       cycle, so a CU could end into a full packer
     - ``record_fill``
   * - A later row overtakes an earlier one after a narrower picture
     - A finished row showed 2,048 columns whatever its predecessor had retired
     - ``narrow_picture``
   * - The FIFOs rely on the 64x64 macro holding its read word
     - The prefetch buffer kept its third word on the macro's read port
     - every run, with the macro models that drive ``deadbeefdeadbeef`` between reads
   * - An MVD component of -2^17 is misparsed
     - The bypass decoder and the model read plain EG1, not the limited code of clause 9.3.3
     - ``mvd_escape``
   * - ``bin_rate_ratio`` above 1.0 on MVD rows and after short top-edge CUs
     - Bypass bins paired only within one request, and the next node's above word was asked for
       too late
     - ``mvd_rate`` (1.0445 on release 1.4), ``edge_rate`` (1.0168)

The line-buffer client's write space, which also gates the sequencer's issue, had the same lag
as the packer's space and is now taken after the write of the same cycle too. No case lost a write
through it, so that mend rests on reading the RTL, and an assertion in the client flags a write
into a full queue. A CU that ends with a bypass request pushes its record in the cycle in which
the next request is accepted, so while such a push is due the sequencer issues only into an empty
packer; without this, a subblock skip CU followed by a one-bin 4x16 skip CU still lost a record
in each of 72 stall patterns of a scratch run.

The tests were written from the specification and run on release 1.4's RTL first, where each
failed as the table says, and then on the mended RTL, where all pass. The workload now holds 84
AMVP CUs whose two MVD components both have magnitudes of 2 or more, and release 1.4 measures
1.0085 on it (0.9934 on the former workload).

Eco or new run
==============

Release 1.4 was an eco on release 1.3's routed block. The same method was measured for the mends:
``flow/eco_cones.py`` on release 1.4's synthesised netlist (digest ``137aa926``) and that of the
mended RTL at ``818f2da`` plans 600 new registers, 4,583 changed registers and 47,929 cone cells,
about half of the block, against 303, 3 and 1,415 for release 1.4's eco.

.. code-block:: text

   eco plan: 600 new registers, 4583 changed registers, 47929 cone cells, 12 new clock gates, 0 tie cells, 120 released registers gone

The changed registers sit in every engine's sequencer, arithmetic decoder and FIFOs, and the cones
run through the regular-bin loop, so copying them into a placed block with a few picoseconds of
setup margin cannot hold that placement. The mends therefore go into the sources, and the block is
built again by the full flow with the outline, pins and floorplan scripts of the RTL freeze.
Release 1.4's patch, eco scripts and sign-off configuration stay in the tree and run at
``547b8ee``.

Placement and repair
====================

Each run below went through synthesis, floorplan, power grid, placement and timing repair with
``make THREADS=8 build/repair/reports/timing.txt``. Timing is at SS with 5% OCV, 35 ps of setup
uncertainty, ideal clocks and placement-estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 12 14 20

   * - Run
     - RTL
     - Cells (synthesis)
     - Utilisation
     - WNS (ps)
     - TNS (ns)
     - Violating endpoints
   * - 33
     - release 1.4 (``603865a``)
     - 98,435
     - 54.62%
     - -61.3
     - -49.7
     - 1,701
   * - 34
     - mended (``818f2da``)
     - 101,050
     - 55.80%
     - -194.7
     - -553.6
     - 5,401
   * - 35
     - MVD components from registers (``9d65e3f``)
     - 101,825
     - 55.97%
     - -54.6
     - -53.7
     - 2,131
   * - 36
     - record slots written by a loop (``52bc33a``)
     - 101,667
     - 55.88%
     - -68.4
     - -98.7
     - 3,407
   * - 37
     - y sign read from the last step (``bf52156``, the sources now)
     - 102,219
     - 56.13%
     - -32.0
     - -8.6
     - 919

Run 34's worst paths were new ones. The MVD magnitude left the bypass decoder's next-state logic
and reached ``packer.rest`` and ``sequencer.record`` in the same cycle (-193 ps and -151 ps), the
magnitude registers took two bypass bins and the accumulation in one cycle (-179 ps), the hint mask
was formed from ``ctu_x`` into ``line_buffer.hinted`` (-150 ps), and ``held_bin`` gained loads in
the MVD run's seed logic that pulled it away from the context store (-195 ps into
``store.probability``, -53 ps in run 33 on the same logic). Release 1.4's run 33 reached -61 ps at
this stage and closed at +2 ps after the clock tree and the later repairs (run 32).

In the restructured RTL the bypass decoder latches each finished part and sign in the cycle after
its step, the sequencer writes the MVD into the record a cycle after the response from its own
component registers, the hint mask is registered, and the MVD run's seed no longer loads
``update_go`` or more than one flop on ``held_bin``. The bench gives the same figures, except that
``row_ends`` takes 2 cycles more (48,058), since a hint reaches the line-buffer client a cycle
later.

Runs 35 to 37 differ in no function, yet their worst slack spans 36 ps and their negative slack
90 ns, so one run of this stage judges a change only to that resolution. Run 34's repair also
stalled near -209 ps after 2,000 iterations from a start (-545 ps) better than run 33's (-612 ps),
so part of its miss was the repair, not the logic. Run 37, on the sources as they stand, is 29 ps
better than run 33 at the worst endpoint and has a sixth of its negative slack.

.. code-block:: text

   run 37, build/repair/reports/timing_summary.txt
   engine_loop        -30.8  g_slice[1].decoder.decoder.request_context[1]_reg/QN  g_slice[1].decoder.decoder.store.held_decay0[8]_reg/D
   crossbar_in         -0.9  g_slice[1].decoder.decoder.held_shift[2]_reg/QN       g_slice[1].decoder.line_buffer.hinted[1]_reg/D
   reg_to_reg         -32.0  g_slice[0].decoder.neighbors.read_a_x[2]_reg/QN       g_slice[0].decoder.decoder.request_context[4]_reg/D
   setup wns -32.0 ps
   setup tns -8609.3 ps

The mended synthesis is 3,784 cells and 550 um2 larger than release 1.4's, and fills 56.13% of
the core frozen at RTL freeze, outside the project's own rule of 54 +/- 1 points in
``checks/outline`` and ``checks/floorplan_check.py``. The outline stays frozen, and both rows stand
in the pending list.

After the tree
==============

Run 38 continued run 37's database (``bf52156``) through the clock tree, the scan chains and the
repair at SS and FF with ``make THREADS=8 build/postcts/reports/timing.txt``. The repair put in 377
slew buffers and 2,394 hold buffers and left setup at -5.1 ps at SS on the placement estimate, with
4 endpoints below 0 (-9.0 ps in all), and hold at +8.4 ps at FF and +38.1 ps at SS. SLVT cells are
5.2% (5,554 of 106,556), and the design area is 21,417 um2, 63% of the core. Release 1.3's run 19
left -20.1 ps of setup at this stage and closed after the global routes' repair and the eco.

.. code-block:: text

   run 38, build/postcts/reports/timing_summary.txt
   engine_loop         -5.1  g_slice[0].decoder.decoder.request_context[4]_reg/QN  g_slice[0].decoder.decoder.held_then_bypass_reg/D
   crossbar_out         8.5  neighbor_line_buffer.g_engine[2].read_head_valid_reg/QN  neighbor_line_buffer.g_engine[0].read_head_word[7]_reg/D
   crossbar_in          5.5  g_slice[1].decoder.sequencer.g_split[0].rules.child_log2_height[1]_reg/QN  g_slice[1].decoder.line_buffer.writes_queued_total[6]_reg/D
   setup wns -5.1 ps
   hold wns 8.4 ps

Run 39 continued run 38 through global routing and its repair with ``make THREADS=8
global_route`` in 16 minutes. The routes have no overflow after the extra iterations, with 937,724
um of wire and 27.9% of the tracks used (release 1.3's run 19: 914,269 um). Before repair the
global routes gave -96.8 ps of setup and -5.4 ps of hold (run 19: -62.6 ps and -2.0 ps). The
repair put in 197 slew buffers, resized 1,898 cells (228 up, 1,670 in Vt), swapped pins on 251 and
put in 491 hold buffers, which left setup at +2.0 ps, no hold endpoint within its 10 ps margin and
no antenna violation. SLVT cells are 6.7% (7,152 of 107,235). Detailed routing, the eco on the
routed block and sign-off have not run.

.. code-block:: text

   run 39, global_route.log
   before repair
   worst slack max -96.8
   worst slack min -5.4
   after repair
   worst slack max 2.0
   worst slack min 10.0
   tns max 0.0

Run 40 continued run 39 with ``make THREADS=8 route``, the detailed routing and the eco on the
routed block in one session. Detailed routing ended clean in 36 minutes at a peak of 19.9 GB, with
734,100 um of wire and 1,249,507 vias (release 1.3's run 19: 47 minutes, 718,561 um).

.. code-block:: text

   run 40, violations after each iteration of the detailed router
   35114  4669  3112  86  7  5  5  0
   extraction of the routed block, before the eco's repair
   worst slack max -21.4
   worst slack min 1.6
   tns max -38.2

The routed database was written. The extraction before the eco's repair gave -21.4 ps of setup at
SS and +1.6 ps of hold, where run 19 read +1.9 ps and -2.9 ps, so this eco has about 21 ps of setup
to repair. The run was stopped at the start of that repair, at the end of the working day, so the
eco, the final stage and sign-off have not run on the mended sources.

Review of the change
====================

The plan's new text was reviewed from the documents alone (design review, R21 to R26). The
throughput case of R21, a row of quad-split 64x64 CTUs of one-bin 16x16 skip CUs, estimated at
1.17 from the plan's text, measured 1.0000 on the RTL of ``bf52156`` in ``skip_rate``. That row
starts a slice and so reads no above word, and the case was not traced further then.

Top-edge nodes split by split_cu_flag alone
===========================================

Put below a row that runs ahead of it (row 0 of one 64x64 skip CU a CTU), the same row reads its
above words, and on the RTL of ``bf52156`` each CTU takes 54 cycles against 42 credited, 1.2840
(``quad_above``). The sequencer asked for the next top-edge child's word at the split decision,
and hinted words only after ``split_cu_flag`` = 1 when further split flags followed, so a quad
split decided by ``split_cu_flag`` alone was never hinted, and a word asked for at the decision
returned 8 to 10 cycles later, behind a first child of one bin. Rows of rising cost whose CTU node
can only quad-split, each first quadrant an unsplit skip CU, measured up to 1.0271 (``quad_rate``,
row 2). Both cases were added to the bench (run 12) in ``0a36f7e``, with the RTL unchanged, and
failed there. Release 1.4's RTL (as merged in ``603865a``) measures 1.3318 on ``quad_above``
and stops in ``quad_rate`` on the FIFO fault before its ratio is read.

No hint issued at a split decision can return in time: the 16x16 child at (16,0) needs its word
three cycles after the 32x32 node's decision, and even a read at the CTU's first request returns
after it. The mend (``5c6a465``) therefore reads the next CTU's top-edge words during the CTU before
it: the neighbour store holds up to 16 of them apart, with a valid bit each, and at the CTU boundary
they become the current CTU's words. The client reads them in column order after the first word,
and only with both read credits free and no span write queued, so that a read that a node needs
and a span write never wait behind them. The change covers every split type and every way a split
is decided; a top-edge node still waits when the CTU before it was too short for the reads, which
the bench's rows, every CTU of a row alike, do not show.

Bench run 12 after the mend, ``signoff run --only bench`` on ``5c6a465``:

.. code-block:: text

   test      before (0a36f7e)  after (5c6a465)
   quad_above        1.2840           1.0000
   quad_rate         1.0271           0.9978
   skip_rate         1.0000           1.0000
   edge_rate         1.0000           1.0000
   mvd_rate          1.0000           1.0000
   edge_close        0.9967           0.9932
   workload          0.9870           0.9870

Synthesis of ``5c6a465`` gives 105,541 cells (102,219 before), area 18,503 um2 in Yosys's count,
and a floorplan utilisation of 57.62% (56.13% before), run 41.

The function checks of ``5c6a465`` (``make bench``) pass the bench and coverage and leave the
mutant draw at 25 of 30; the control draw's survivors include a new one at ``neighbor_store.sv:78``
(on engine 1, the word whose response arrives in the cycle of the CTU boundary written as 0). The
bench then gained ``ahead_words`` (run 8, ``68a7658``), rows of quad-split CTUs of random
depth below rows of one skip CU a CTU, where such responses arrive at CTU boundaries often (20
times, 9 of them on engine 1, before the run below stops). A copy of the RTL in which every even
entry taken at the boundary on engine 1 is written as 0 fails it at engine 1's record 416, and
the unchanged RTL passes. The draw's survivor itself is narrower: in the netlist it holds back
only entry 23 (the odd half of word 11, samples 92 to 95 of a 128x128 CTU) on engine 1. With
``ahead_words``'s second picture of 128x128 CTUs, a response for word 11 met the boundary on
engine 1 once in a copy with that change, which passed: with CUs at least 8 samples wide no node
starts at an odd entry, so the entry is never read. A test for it needs a 4-sample-wide top-edge
CU at x = 92 right after such a boundary; none was written, and the survivor stands in the control
draw (16 of 20 against 14).

The bench's window does not yet close a cycle early after a final bypass bin, as the interface
specification's Bin rate window now states; for such a row its figure is one cycle a row higher
than the specification's.

Run 41: the full build of 5c6a465
=================================

``make signoff THREADS=8`` of a clean checkout of ``5c6a465`` (run 40's RTL with the next CTU's
top-edge words read ahead), with an empty build folder, on this machine.

.. code-block:: text

   synthesis         105,541 cells, utilisation of the frozen core 57.62%
   timing repair     setup -32.3 ps at SS (run 37: -32.0)
   after the tree    setup -16.4 ps, hold +10.0 ps (margin met)
   global route      no overflow, 947,361 um; after its repair setup -10.5 ps (one endpoint), hold +10.0 ps
   detailed route    35,318 -> 4,328 -> 2,783 -> 108 -> 8 -> 0 violations, 738,694 um, 1,284,364 vias,
                     32 min 53 s
   eco, extracted    setup -21.3 ps, hold -0.9 ps before its repair; +5.2 ps in the repair's estimate;
                     267 cells changed, 525 nets routed again, 0 violations
   sign-off slack    setup/func/SS -15.946 ps, 5 of 49,349 endpoints, -50.0 ps in all

The worst path runs from ``request_context[6]`` to ``store.held_decay1[12]`` of engine 1, the
endpoint that the eco's repair started from at -21.3 ps. The eco's repair judges the nets that it
changes without wires (EST-0027), so the cells it sized on this path looked faster than they are
once routed. The path still held RVT and LVT data cells (``OA222x2_R``, ``OA21x2_R``,
``AND4x2_L``). The other checks that ran passed: lock, design, bench, size, structure, placement,
coverage, equiv, grid, lvs, crossings, power, gatesim, macros, electrical, parasitics, corners, ir,
drc (76 windows), exceptions, clocks, constrained, sdc and routing; the mutants stayed open at 25
of 30. The run was stopped before ``rtl``, ``levels``, ``goals``, ``faults`` and ``record``, since
the final stage was to change.

Run 42: Vt swaps in the final stage
===================================

The final stage (``f4922e0``) now extracts the routed eco in a session of its own and swaps each
data cell on a path under the eco's setup margin of 5 ps to a faster Vt, which changes no wire,
the step that release 1.4's own final stage took. Run standalone on run 41's eco database at four
threads it made 14 swaps in four rounds and took setup at SS from -15.9 ps to +1.5 ps, with hold
at +3.0 ps before and after and SLVT cells at 7.7%; no cell was left to swap on the paths under
the margin. Run 42 is ``make signoff THREADS=8`` in run 41's checkout updated to ``f4922e0``, which
rebuilt the final stage and everything after it from run 41's routed eco.

Run 42's final stage at eight threads gave the same 14 swaps and +1.5 ps. Its sign-off run
(``build/signoff/full``, 27 checks passed) ended ``SIGNOFF FAIL goppingen_msd (not signed off): 27
passed; failed: goals, record; open: mutants``:

.. code-block:: text

   slack      setup/func/SS +0.001508 ns, TT +0.2077, FF +0.30523; hold FF +0.003002, TT +0.017049, SS +0.034481
   goals      fail die_aspect_ratio/min: 4.8012 (at least 4.99)
              fail pending/die_aspect_ratio: nothing fails under the pending row
              goppingen_msd:goals:die_aspect_ratio: remove the row
   record     fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
              bench_cycles 8839 (recorded 6806), cell_area_um2 18089 (16890), synth_cells 1.0552e+05 (98167),
              timed_endpoints 1.2475e+05 (1.1647e+05), wire_length_um 7.3887e+05 (7.1856e+05)
   mutants    25 of 30 (open), 16 of 20 in control
   figures    power_mw 122.17, die_aspect_ratio 4.8012, setup_slack_ns 0.001508, hold_slack_ns 0.003002

The die's aspect ratio misses as the pending list says, but its row named the goal and not its
failing item, ``die_aspect_ratio/min``; the row now names the item. The recorded figures in
``runs/signoff.csv`` were those of an earlier block. Every other check passed: lock, design,
bench, size, structure, placement, coverage (99.27% of lines, 97.72% of branches), equiv, lvs,
grid, crossings, power, gatesim, ir (VDD 2.00%, VSS 1.41%), drc (no marker in 76 windows), macros,
parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc, routing and rtl (37
of 70,888 compare points on random cycles); frozen, antenna, rebuilt and levels had nothing to
judge. The project's own checks: ``checks/outline`` and the floorplan check open on their pending
rows (die 4.801, utilisation 57.62%), ``checks/clock_report`` passes (spread 74.2 ps at SS, 73.2
ps at TT, 75.2 ps at FF, insertion 332.1 ps at SS), ``checks/hold_share`` passes (3,115 hold
buffers, 1.26% of cell area) and ``checks/cell_mix`` passes (SLVT 7.64%). ``checks/ir_map`` passes (VDD 2.26%, VSS
1.73%), ``checks/scan_shift`` finds no wrong bit in 4,120 over the 16 chains, the four-state check
passes, and ``make handoff`` collected the views. ``make signoff`` exits 1 on the sign-off verdict
after these.

Quad-split CTUs after short CTUs
================================

The read-ahead of ``5c6a465`` left a top-edge node waiting when the CTU before it was too short for
the reads. ``quad_after_short`` (bench run 12, ``77e69a6``) has six pictures of two rows: row 0 one
skip CU a CTU, row 1 alternating CTUs of one AMVP CU (16 to 49 credited cycles) and quad-split CTUs
of one-bin 16x16 skip CUs, with 128x128 CTUs in the first three pictures and 64x64 in the others.
The client issued a read-ahead only with both read credits free, one word about every five cycles,
so a CTU of 20 cycles read four of the next CTU's sixteen words, and the rest were asked for only at
the split decisions, five cycles behind a first sibling of one bin.

The mend (``8c096a1``) has the client read, after the words that nodes need and the hints, every
word of the current CTU not yet requested, in column order, and then the next CTU's words, both
with one read credit free and no span write queued. Bench run 12 on the RTL before the mend (the
sources of ``77e69a6``, by the bench's own build command) and ``signoff run --only bench`` on
``8c096a1``, row 1 of each picture:

.. code-block:: text

   picture  CTU      engine  before   after
   0        128x128  1       1.0509   0.9991
   1        128x128  0       1.0568   0.9990
   2        128x128  2       1.0590   0.9991
   3        64x64    1       1.0448   0.9964
   4        64x64    0       1.0467   0.9977
   5        64x64    2       1.0457   0.9968

Every other bench test passes on ``8c096a1`` with the figures of ``5c6a465``: ``workload``, with
its rows of 128x128 skip CTUs, 0.9870; ``quad_rate`` 0.9978; ``edge_close`` 0.9932; ``mvd_rate``,
``edge_rate``, ``skip_rate`` and ``quad_above`` 1.0000.

The four-state check (``tb/xcheck``, in ``make ci``) failed on ``8c096a1`` with unknown control
outputs from cycle 131: the reads of the current CTU's words were gated by ``above_available``, a
register without reset, so before the first configuration, and equally after a row's last CTU had
closed, the client could read words of a CTU that was not being decoded. ``6e4a1e6`` gates them
with a register set at the CTU's advance and cleared at its close and at the row start; the
four-state check passes and the bench's figures are unchanged. A full build of ``8c096a1`` had
reached global route and was stopped.

The function checks of ``8c096a1`` leave the mutant draw at 25 of 30, with the survivors of the
pending list, and the control draw at 15 of 20 against 14. Its new survivor,
``syntax_sequencer.sv:1870`` (``record_committed`` blind to the bypass response in flight on
engine 1), is caught by ``bypass_stall`` (bench run 12, ``32692d8``). That case holds engine 1's
words back in the middle of a subblock merge CU's bypass bins with the record FIFO full, so that
the response ends the CU in the cycle in which a one-bin CU is issued. A copy of the RTL with the
term stuck at 0 on engine 1 only fails at the packer's assertion (2,261 ns), and with assertions
compiled out at engine 1's record 89; the unchanged RTL passes. The case rests on the model's
choice of the stall point and on a record FIFO of 64 beats; its claims show that the engine
waited for its word on a held port, not that the subblock CU was the next record.

Run 43: the full build of 32692d8
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of a clean checkout of ``32692d8`` (the
current CTU's words read within the CTU, gated from advance to close, and ``bypass_stall`` in the
bench) with an empty build folder, on this machine, from 06:17 to 09:45.

.. code-block:: text

   synthesis         106,787 cells, utilisation of the frozen core 57.99%
   timing repair     setup -24.1 ps at SS, hold +10.0 ps
   global route      no overflow, 942,992 um; after its repair setup -11.5 ps, hold +10.0 ps
   detailed route    22,204 -> 3,541 -> 2,412 -> 31 -> 5 -> 5 -> 0 violations, 733,431 um,
                     1,293,394 vias
   eco, extracted    setup -57.8 ps, hold -7.4 ps before its repair; 172 cells changed, 327 nets
                     routed again, 121 hold buffers; +1.1 ps and +4.9 ps extracted after routing
   final stage       0 Vt swaps: no cell on the paths under the 5 ps margin had a faster Vt left
   sign-off          SIGNOFF OPEN goppingen_msd (not signed off): 27 passed; open: mutants, goals;
                     not applicable: frozen, antenna, rebuilt, levels, record
   slack             setup/func/SS +0.001105 ns, TT +0.19077, FF +0.29338;
                     hold FF +0.004896, TT +0.019009, SS +0.036338
   goals             fail die_aspect_ratio/min: 4.8012 (at least 4.99), open on its pending row
   mutants           25 of 30 (open on its pending row), 16 of 20 in control

The worst setup path runs from ``save_context[0]`` to ``store.held_decay1[12]`` of engine 2, the
endpoint family that runs 41 and 42 ended on. Every other check passed: lock, design, bench, size,
structure, placement, coverage (99.11% of lines, 97.72% of branches), equiv, lvs, grid,
crossings, power (122.2 mW, 101.9 mW in the SRAMs, estimate), gatesim, ir (VDD 1.66%, VSS 2.01%,
estimates), drc (no marker in the 76 of 378 windows the deck checks), macros, parasitics,
electrical, corners, exceptions, constrained, clocks (slew 44.5 ps), sdc, routing (733,224 um,
0 opens and shorts) and rtl (23,119 of 23,156 registers proved, the other 37 matched on 64 random
runs of 20,000 cycles). ``--record`` wrote the run's figures into ``runs/signoff.csv``, so
``record`` judged nothing in this run.

The project's own checks: ``checks/outline`` and the floorplan check open on their pending rows
(die 4.801, utilisation 57.99%), ``checks/clock_report`` passes (spread 65.5 ps at SS, 54.2 ps at
TT, 57.9 ps at FF, insertion 318.7 ps at SS, SRAM latencies modelled), ``checks/hold_share``
passes (2,996 hold buffers, 1.20% of cell area), ``checks/cell_mix`` passes (SLVT 8,023 of
112,724 cells, 7.12%) and ``checks/ir_map`` passes (VDD 1.99%, VSS 2.84%, estimates). ``checks/scan_shift`` finds no wrong bit in 4,117 over the 16
chains of 1,412 to 1,413 flops, the four-state check passes, and ``make handoff`` collected the
views.

The 8c096a1 build stopped at global route is not a run of this table. A stale line-buffer
response cannot reach the next row, because the last CU of a CTU always touches its bottom edge and
queues a span write, which waits for every outstanding read, and the row ends only once every
write is done.

Function checks
===============

``make ci`` in CI at ``48bf437`` (594 s), whose RTL is that of ``bf52156``: the bench
passes its 15 items with ``bin_rate_ratio`` 0.9870 on the workload, ``mvd_rate``, ``edge_rate``
and ``skip_rate`` at 1.0000 and ``edge_close`` at 0.9965 at worst. Coverage passes with 98.90% of lines and 97.09% of branches. The mutant
draw catches 25 of 30 against a bar of 26, and 16 of 20 in control. Tests aimed at the survivors
caught none of them: three are judged unreachable or free at the ports (the pending list gives
each), and two line-buffer survivors need a span write that arrives while the one before it is
still in progress, which no case gave. The miss stands in the pending list.

Not done
========

* The block of these sources (run 43) meets timing and fails no sign-off check outside the
  pending list (``SIGNOFF OPEN``); it is not signed off.
* The mutant draw catches 25 of 30 against 26 (pending).
* The die's aspect ratio (4.801 against 4.99 to 5.01) misses a locked goal, with the outline
  frozen, so no block of this outline can end ``SIGNOFF PASS``.
