=======
Closure
=======

The first full pass (runs 15 and 16) left setup at -133.3 ps at SS and hold at -18.0 ps at FF,
the clock 23 ps over its insertion limit and 26 ps over its spread at SS, 303 flop clock pins over
the clock slew limit, 622 slew misses led by ``scan_en``, 3.44% of drop on VDD, 350 DRC markers on
the grid's via stacks, the ``rtl`` check's mismatch and 25 of 30 mutants. This record gives the
cause and the fix of each, the probes that judged the fixes before the rebuild, and run 17, the
rebuild from a clean checkout with all of them.

Causes and fixes
================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Miss
     - Cause
     - Fix
   * - Setup
     - Paths of 20 to 24 logic levels in the engines where sizing and Vt had nothing left
       (Timing repair at three engines), and high-fan-out control flops such as
       ``write_tail_valid`` and ``pending_valid``
     - RTL changes after the freeze, listed below, with the repair record as their reason
   * - Clock
     - The tree builder put eight ``BUFx12`` stages above the flops and long leaf nets below
       clock gates whose flops lay far apart
     - A tree built level by level from the north-centre pin (Clock tree by script)
   * - ``scan_en``
     - The clock-gate clones of the tree stage hung on their original gate's enable branch,
       far from it, and the enable was held by case analysis in both modes
     - Its buffers are taken out and its tree is built again by location in the scan stage
       (1,095 buffers out, 1,092 in over 22,412 pins on run 15's tree, worst SE slew 94 ps at
       SS on placement parasitics). In shift it is now a timed input with the 45% budget.
   * - Grid DRC and IR
     - pdngen's stacked vias from the M5 to the M8 straps, and one M5 VDD strap over the pins of
       the 64x64 register file of engine 0
     - M6 and M7 straps so that every via joins adjacent straps, M8 at 5.4 um and M9 at 15 um
       everywhere, and a grid of its own over each SRAM (plan, Power)
   * - ``rtl``
     - Yosys's memory and FSM passes reshape register arrays and recode two state machines while
       the flops keep their RTL names (Register names and the RTL)
     - Arrays are mapped to flops ahead of the generic synthesis, which runs with ``-nofsm``
   * - Hold
     - The repair after the tree kept 5 ps, and routing took 23 ps
     - 25 ps of hold margin and 40 ps of setup margin after the tree, and the eco on the routed
       block
   * - Own IR map
     - A fixed toggle rate of 0.1 and the SRAMs at the statement of work's figures alone
     - The workload's activity and both SRAM power counts (Project checks on development inputs)
   * - Mutants
     - The reader's position bit 24 was never set by any test
     - The ``far_return`` testbench run (Supported syntax, Cases)

RTL path shortening
===================

Each change keeps the ports, the testbench's results and the bin rate (``bin_rate_ratio``
0.9934 on the workload, 6,806 cycles, unchanged).

* The line-buffer span split is formed apart for the tail and for the input register and chosen
  at the end, so ``write_tail_valid`` only drives the last multiplexers.
* A held decoder request keeps a registered one-hot select of its context, and the held half
  product is picked from the 32 that cycle A forms.
* A stack entry is written one cycle late from the top entry. An entry is read only as the frame
  below the top, which needs a further push and a pop, so it is never read in the cycle it is
  written.
* Six split-rule instances, one for each split code, work from the node alone, and the late
  split only selects among them.
* The sequencer sends a 16-bit top-edge mask built from the node in place of the want and index
  pairs.
* The bypass decoder carries the accumulator minus one beside it, so the Exp-Golomb value needs
  no subtractor after the bins.

Logic levels on the synthesised netlists at SS without wires, frozen against changed RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - From
     - Frozen (levels, slack)
     - Changed (levels, slack)
   * - ``write_tail_valid``
     - 16, +305.8 ps
     - 9, +623.8 ps
   * - ``pending_valid``
     - 22, +80.4 ps
     - 21, +169.5 ps
   * - ``element`` to ``request_context``
     - 23, +106.6 ps
     - 18, +185.2 ps
   * - node geometry
     - 24, +125.7 ps
     - 21, +152.2 ps
   * - ``range`` to ``response_value``
     - 21, +134.1 ps
     - 19, +211.2 ps
   * - ``node_allow``
     - 23, +106.0 ps
     - 20, +200.5 ps

In a build to the repair stage of its own at four threads, the changed RTL gave -26.8 ps of setup
at SS after placement and repair (run 11: -63.7 ps), 4.7 ns of negative slack and 739 failing
endpoints, most of them context-store writes that fan out to all 66 contexts. Two further
rewrites (the table initialisation one context ahead, and the reader's refill) passed every test
but repaired to -64.8 ps and were not kept. The mapping swings by tens of picoseconds from one
synthesis to the next, so the gain is partly a single-run figure.

Mutants
=======

On the changed RTL with ``far_return`` the draw catches 26 of 30 (bar 26) and 14 of 20 in control
(bar 14), with coverage at 98.8% of lines and 96.5% of branches, in a function-only sign-off run at
commit a5c9385 that every bench run passed. The survivors are these, none reached by a legal input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - 0, ``split_rules.sv:71``, bit 2 of a child's quad-tree depth stuck at 0
     - The adder feeds only the first child of a quad split. It matters only when an 8x8 node splits
       into 4x4 (depth 4 in a 128x128 CTU, legal with MinQtSizeY = MinCbSizeY = 4). The wrong depth
       is read only by the ``split_qt_flag`` context of the left and above neighbours, which are
       its 4x4 siblings and code no split flag (H.266 clause 6.4.1), and a top-left 4x4 never
       reaches the CTU bottom, since picture heights are multiples of 8. A probe picture with 12
       such splits on engine 2 passed with the mutant in and failed with an engine-2 decoder mutant.
   * - 3, ``line_buffer.sv:257``, the high-half skip lost for a span ending on an even column
     - A span ending on an even column c also writes column c + 1 of the same word. Picture and CTU
       widths are multiples of 8, so the CU covering c + 1 comes later in coding order from the same
       engine, whose writes complete in order, and overwrites it before the CTU retires (interface
       specification, Row order and Where requests meet).
   * - 5, ``syntax_sequencer.sv:1921``, ``child_inside[1]`` stuck at 0
     - ``node_inside`` is read only in the node state, which a child entered with bin 1 reaches only
       while its above entry is not ready. Its parent shares its top-left corner and had that entry
       ready before its first split bin was requested. This is a property of the sequencer rather
       than of the syntax.
   * - 31, ``line_buffer.sv:176``, ``write_tail_valid`` inverted in the tail capture
     - The inversion matters only when a write arrives while the head finishes and the tail is full,
       three writes at once, and the client issues writes against two credits only.

``contexts_all`` now ends with two pictures whose MinQtSizeY is 4, with 70, 55 and 74 quad splits of
8x8 nodes on engines 0, 1 and 2. A function-only sign-off run with them (bench, coverage and
mutants, commit fcdce5f) passed every bench run and caught 26 of 30 and 15 of 20 in control, with
coverage at 98.8% of lines and 96.3% of branches. Mutant 0 survives although its quad splits are
now driven, as its reason above expects. In a scratch copy of the RTL, the depth of every split's
child held below 4 (line 71 in every instance) failed the ``contexts`` run in the old rows already,
and the first child's depth alone held below 4 failed it only in the new pictures, where an 8x8
node codes its own ``split_qt_flag``.

Grid probe
==========

The new grid was judged before the rebuild on its own and on run 16's routed placement. Sign-off's
DRC on a GDS of the grid stage alone found 327 M6.W.2 and 29 V7.M7.EN.1 markers on the old grid
and none on the new one, and the kit's deck on M4 to M9 (``checks/grid_drc.py``) found 1,470 and
none. With the grid rebuilt under run 16's placement and the instance power of run 16's workload
(119.7 mW, SRAM figures estimates), the static drop was:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - Old, as run 16
     - 24.08 mV, 3.44%
     - 19.61 mV, 2.80%
     - engine 0's 64x64 register file (52.3, 70.7 um)
   * - New
     - 10.62 mV, 1.52%
     - 9.44 mV, 1.35%
     - a leaf clock buffer (VDD), engine 0's snapshot SRAM (VSS)

The grid takes 7.5% of the M5 tracks (8.2% before), 3.2% of M6 (0.4%) and 4.9% of M7 (0.9%)
(``checks/grid_tracks.py``).

ECO on the routed block
=======================

The eco stage of the first full pass loaded the routed database in a new session, repaired it and
routed the changed nets again. Two tries in the first full pass diverged (327,947 violations at
60% of the first iteration, and 1,140,737 at 40% with the unchanged cells locked). A third try on
run 16's route ran a full global route in the session first and set the routing layers before it.
Its repair reached -32.4 ps of setup at SS on the extracted block (from -133.3 ps), put in 1,573
hold buffers and changed 2,417 cells and 5,235 nets. The router's first iteration then read no
violation up to 20% and 1,135,120 at 30%, at 36.6 GB with four threads, and the try was stopped.
About 90% of the router's marker warnings named fan-out nets that carried their buffers' names
in that database.

The eco now runs in the router's own session after the first detailed route, as the kit flow
does with its antenna repairs, so that the second detailed route is incremental. The database of
the first route is kept as the route stage and the repaired one as the eco stage.

Run 17
======

Run 17 ran ``make signoff`` at eight threads in a fresh clone with an empty build folder. It
started from commit 5045949 at 03:50 and was stopped three times, each time going on in the same
build folder from the stage that changed, with the commits pulled into the clone:

* after synthesis, for the core outline of the RTL freeze, which the floorplan had sized from the
  netlist (4aa06ec). Synthesis was kept, since its inputs did not change.
* at the tree, which stopped on an empty group in its equal-load cuts (62f29c7), and again for the
  eco in the router's session (0477baf), pulled before the route began.
* in the repair after the tree, whose hold margin of 25 ps put 16,341 endpoints under it and spent
  the buffer budget of 10% of the instances with 10,539 buffers, leaving -48.7 ps at FF
  (``RSZ-0060``). The stage now keeps 10 ps with a budget of 20% (b188e78).

The views stage took the pin order's area pins (bec08fe), and the sign-off step took the pending
list without run 16's rows (d431918). The sign-off configuration's entry for the reset crossing in
shift (4d9da58) came after the run. No later commit changes a file that a stage reads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Synthesis
     - 98,184 cells, 17,476.3 um2 with the macros (frozen RTL: 97,673)
   * - Floorplan
     - the frozen core of 413.100 x 82.620 um at 54.49% utilisation
   * - Repair after placement
     - setup -51.2 ps at SS (``RSZ-0062``, 1,647 endpoints), SLVT 2.9%, 19,664 um2
   * - Clock tree
     - 1,843 gate copies (810 of them ``ICGx8DC``), 271 leaf buffers, 1, 2, 4, 32 and 256 tree
       buffers; every SRAM clock pin within 21 ps of its target
   * - Scan
     - 16 chains of 1,302 to 1,303 flops; ``scan_en`` tree of 1,092 buffers over 22,688 pins
   * - Repair after the tree
     - setup -19.7 ps at SS, 2,171 hold buffers with no hold miss left at 10 ps of margin, SLVT
       6.0%, 20,723 um2 and 61% of the core
   * - Global route
     - no overflow after 6 extra iterations, 946,882 um; setup -121.0 ps and hold +22.1 ps with
       global-route parasitics; no antenna violation
   * - Detailed route
     - 48 minutes, 22.0 GB at its peak, no violation after the eighth iteration
       (34,162, 4,165, 2,538, 67, 8, 6, 19, 0)
   * - Eco
     - extracted before repair: setup -129.6 ps, hold -27.5 ps; 22 gates to ``ICGx8DC``, 142 slew
       buffers, 312 cells resized and 73 pin swaps to +0.02 ps (estimate for the changed nets),
       257 hold buffers to 8 ps of margin, SLVT 6.3%; 491 cells and 1,138 nets changed, routed
       again in 20 minutes with no violation after the seventh iteration (11,768, 764, 368, 14, 1,
       1, 0); 39 minutes in all
   * - Final
     - 736,337 um of wire and 1,194,322 vias, no net renamed

Sign-off of run 17
==================

``signoff run --record`` took 4,057 s, most of it in the ``rtl`` check, and ended ``SIGNOFF
FAIL`` with 24 checks passed and crossings, drc, slack and clocks failed (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - lock, design, bench, size, structure, coverage, equiv, gatesim, mutants, goals
     - pass
     - 98.8% of lines and 96.3% of branches; 26 of 30 mutants and 14 of 20 in control caught;
       ``bin_rate_ratio`` 0.9934; die 36,290.5 um2
   * - rtl
     - pass
     - every register and macro input matches the RTL, 37 of 65,536 compare points on 20,000
       random cycles rather than a proof (run 16: 4,678 registers and 945 macro inputs differed)
   * - lvs, grid, placement, macros, routing, corners, parasitics, power
     - pass
     - 121.4 mW on the workload, 101.9 mW of it in the SRAMs (estimate)
   * - electrical
     - pass
     - the 622 slew misses of run 16, led by ``scan_en`` at 851 ps, are gone
   * - ir
     - pass
     - VDD 1.51% (10.6 mV), VSS 1.72% (12.0 mV) on the workload, an estimate (run 16: 3.44% on
       VDD)
   * - exceptions, constrained, sdc
     - pass
     - ``scan_en`` timed in shift
   * - crossings
     - fail
     - the reset pin reaches the synchroniser in shift too, now that ``scan_en`` is free there,
       and the configuration listed the crossing for ``func`` only. The entry for shift was added
       after the run, and ``signoff run --only crossings`` on run 17's database then passed.
   * - slack
     - fail
     - setup -23.7 ps at SS, 39 of 44,941 endpoints and 0.30 ns in all, from ``pending_valid`` to
       the context store's held decay registers; hold -3.0 ps at FF on one scan input,
       ``probability[12][2]_reg/SI``, in both modes (run 16: -133.3 ps and -18.0 ps)
   * - clocks
     - fail
     - clock slew 81.4 ps at TT on 9 of 20,845 flop clock pins (run 16: 100.6 ps on 303)
   * - drc
     - fail
     - one V1.S.2 marker (corner spacing of two V1 cuts) at (354.30, 47.89) um, which the router
       did not report, in 76 of 378 windows

.. list-table:: Project checks on run 17's final database
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - outline
     - pass
     - 54.49% of the frozen core, 5.0000 : 1
   * - cell_mix
     - pass
     - SLVT 6.28%, 6,472 of 103,136 cells
   * - clock_report
     - pass
     - spread 56.6 ps and insertion 309.9 ps at SS, 48.5 and 245.0 ps at TT, 52.2 and 217.7 ps at
       FF, alike in both modes; SRAM pins with their modelled latency (estimate)
   * - hold_share
     - fail
     - -3.0 ps at FF on one endpoint in both modes, +27.2 ps at SS; 2,428 hold buffers, 1.06% of
       the standard-cell area
   * - scan_shift
     - pass
     - 16 chains of 1,302 to 1,303 flops, 257 or 258 bits a chain, none wrong
   * - ir_map
     - pass
     - VDD 1.93%, VSS 2.40% with the SRAMs at their views' power plus the statement of work's
       figures, the same with the stated figures alone; 25.9 mW of logic on the workload's
       activity; estimates

The run's own ``make project_checks`` then gave the same verdicts in ``build/checks``, the
four-state check passed, and ``make handoff`` collected the GDS, LEF, Liberty and SPEF at SS, TT
and FF, the netlist, both SDC files, the pin order, the clock arrivals, the hold report and the IR
maps with their digests. ``make signoff`` ended with an error, as the sign-off verdict and the hold
report require. The figures in the table above were first taken from a separate checkout while the sign-off
step ran, writing to a folder of their own. Before that, a ``make project_checks`` in that
checkout with the build folder of run 17 rewrote the stage stamps with absolute paths and started
the floorplan again before it was stopped. The floorplan database was written again from the same
inputs (the same 54.49% in its log), the stamps were written back from the run's own checkout and
the later stage databases were marked newer than them, so the run's own project checks take the
stages as built.

Eco rounds
==========

Run 17's eco read +0.02 ps of setup and +8 ps of hold on its own figures, and sign-off read
-23.7 ps and -3.0 ps on the same block. The flow's extraction is not the cause. On run 17's final
database it writes the same parasitics as sign-off (the two SPEF files differ only in their date
line), and the flow's timer then reads -23.7 ps and -3.0 ps as sign-off does. The cause is the
repair's estimate. The eco sets no estimate source, so each net that the repair changes is taken
as wire-free (``EST-0027``, seen when the eco's repair was replayed on run 17's database with the
router left out). Estimating every net from its placement and then reading the extraction over it
leaves the unchanged nets as extracted (the same -23.7 ps and -3.0 ps on run 17's database) and
gives the changed nets their wires. The flow does not do this yet, since the eco that carried it
crashed the router in run 18.

The nine pins over the clock slew limit in run 17 lie behind ``ICGx8DC`` gates, the kit's largest
gate, whose 8 to 15 flops lie far apart. ``_092416_`` drives 15 flops over 22 x 38 um, the farthest
through 36 um of M3, at 95.4 ps at SS and 81.4 ps at TT.

A probe showed that reading the shift constraints over the functional ones keeps the clock
propagated, so the shift-mode hold repairs after the tree and in the eco saw the built tree.

Run 18
======

Run 18 was to carry the eco as up to two rounds in the router's session, each extracting the
block, repairing with 10 ps of setup margin and routing the changed nets again, with the estimate
above, and with a slow ``ICGx8DC`` gate split in two by location. It went on from run 17's build
folder at the route stage, since no earlier stage changed. The detailed route repeats exactly at
eight threads (34,162, 4,165, 2,538, 67, 8, 6, 19 and 0 violations, as in run 17), and every try
failed in the eco:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Eco
     - Result
   * - d5d3322
     - estimate from the global routes, then 22 gate swaps and 19 splits
     - the repair stopped with ``EST-0104`` (inconsistent parasitics state), since the splits were
       made outside the repair and left the estimate stale
   * - 72f5db1
     - estimate from the placement, read again after the gate edits, incremental global route
       started ahead of them
     - extracted before repair -129.6 ps and -27.5 ps (as run 17); the repair ran, then the
       router crashed (signal 11) at the end of the incremental global route, in the pin access of
       the changed cells (``FlexPA::updateDirtyInsts``)
   * - b5d3c51
     - as 72f5db1 without the splits, gate swaps ahead of the incremental global route as in run 17
     - 22 gate swaps, 149 slew buffers, 382 cells resized and 103 pin swaps to +10.0 ps in the
       estimate, 255 hold buffers, SLVT 6.3%; 520 cells and 1,278 nets changed; the same crash

Run 17's eco, which routed clean, differs from the last try in the estimate and the second reading
of the extraction, in the 10 ps of setup margin, in the timing reports of both modes and in the
loop around the round. Which of these brings the crash is not known, and the eco is back to run
17's single round.
Each failed try lost the route database, which make removes together with the eco's on an
error. Before the first try, a ``make -n signoff`` in the run's clone ran the sign-off recipe,
because the recipe calls make, and emptied run 17's sign-off folder before it was stopped a minute
later. Run 17's figures had been recorded already.

Run 19
======

Run 18 showed that the eco could not carry the whole of the routing's loss, and run 17's own
stages showed where that loss came from. The placement estimate read -19.7 ps of setup after the
tree, the global routes -121.0 ps and the extraction -129.6 ps, so the repairs after the tree aimed
at a block that routing then slowed by about 110 ps. Run 19 (4991be9) repairs setup and hold again
in the global-route stage on the global routes' parasitics, at SS and FF and in both modes, with
10 ps of setup and hold margin, and routes the changed nets again incrementally before the
detailed route. The clock gate copies drive at most 16 flops within 16 um (24 and 24 before), and
the tree stage lists the widest copies after legalisation. The eco is run 17's.

Run 19 ran ``make signoff`` at eight threads in a fresh clone with an empty build folder, without a
stop, from 13:26 to 17:26 for the stages. The sign-off step was started by hand with ``--record``
as soon as the GDS was written, with make's own sign-off run stopped, so that the new figures
are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Synthesis to repair after placement
     - as run 17: 98,184 cells, setup -51.2 ps at SS (``RSZ-0062``), SLVT 2.9%
   * - Clock tree
     - 2,906 gate copies (242 of them ``ICGx8DC``), 271 leaf buffers (84 ``BUFx6f``), 1, 2, 4, 32
       and 256 tree buffers; the widest copy spans 16.5 x 9.2 um after legalisation; SRAM clock
       pins 6.9 ps early to 25.8 ps late against their target
   * - Repair after the tree
     - setup -20.1 ps at SS on the placement estimate, 2,542 hold buffers with no hold miss left at
       10 ps of margin, SLVT 6.5%, 20,882 um2 and 61% of the core
   * - Global route and its repair
     - no overflow after the extra iterations, 914,269 um, 27.3% of the tracks. Before repair
       setup -62.6 ps and hold -2.0 ps on the global routes; 137 slew buffers, 1,626 cells resized
       (266 up, 1,360 in Vt), 206 pin swaps and 8 buffers removed to setup -3.8 ps (4.8 ps in
       all), 413 hold buffers in the functional mode and none needed in shift, SLVT 7.7%; no
       antenna violation; 41 minutes
   * - Detailed route
     - 47 minutes, 21.9 GB at its peak, no violation after the seventh iteration (33,181, 4,216,
       2,516, 42, 6, 6, 0)
   * - Eco
     - extracted before repair: setup +1.9 ps, hold -2.9 ps; no clock gate over 60 ps of slew at
       SS, 42 slew buffers on 30 nets, 2 cells resized, 74 hold buffers to 8 ps of margin, SLVT
       7.7%; 118 cells and 221 nets changed, routed again with no violation after the seventh
       iteration (2,334, 169, 40, 14, 2, 4, 0); 56 minutes
   * - Final
     - 718,561 um of wire and 1,209,307 vias, no net renamed

Sign-off of run 19
==================

The first sign-off run on run 19's database, started by hand at 4991be9, failed slack, clocks and
drc for one reason only: nothing failed under their rows of the pending list, which therefore had
to be removed (``fail pending/*: nothing fails under the pending row``). The rows came off in
b4219e1. The recorded run was then repeated on the same database in a checkout at bc18919, whose
flow inputs are those of 4991be9, with the locked limits beside it (``signoff run
signoff/goppingen_msd.toml -j 7 --record``, 19:55 to 21:49). It ended ``SIGNOFF PASS goppingen_msd:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and its figures are
the ones in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - lock, design, bench, size, structure, coverage, placement, equiv, crossings, lvs, grid,
       electrical, parasitics, corners, gatesim, exceptions, constrained, sdc, macros, routing,
       goals
     - pass
     -
   * - mutants
     - pass
     - 26 of 30 and 15 of 20 in control, the same survivors as before
   * - slack
     - pass
     - setup +2.4 ps at SS, +231.3 ps at TT and +324.8 ps at FF; hold +35.4 ps at SS, +16.2 ps at
       TT and +2.7 ps at FF, alike in both modes
   * - clocks
     - pass
     - no flop clock pin over 60 ps of slew at TT
   * - drc
     - pass
     - no marker in 76 of 378 windows
   * - power
     - pass
     - 121.8 mW on the workload, 101.9 mW of it in the SRAMs (estimate)
   * - ir
     - pass
     - VDD 1.64% (11.5 mV), VSS 2.08% (14.6 mV) on the workload, an estimate
   * - rtl
     - pass
     - compared with ``scan_en`` at 0 and without the scan outputs; 37 of 65,536 compare points
       (``bypass.held_length[4]`` of each engine and 34 more) rest on 20,000 random cycles, not a
       full proof
   * - levels, faults, record
     - not applicable
     - a flat block with no fault of its own listed; the run wrote the figures instead of
       comparing them

.. list-table:: Project checks on run 19's final database
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - outline
     - pass
     - the frozen die and core
   * - cell_mix
     - pass
     - SLVT 7.66%, 8,048 of 105,090 cells
   * - clock_report
     - pass
     - spread 70.2 ps and insertion 319.2 ps at SS, 60.3 and 254.4 ps at TT, 62.6 and 227.0 ps at
       FF, alike in both modes; SRAM pins with their modelled latency (estimate)
   * - hold_share
     - pass
     - +2.7 ps at FF and +35.4 ps at SS in both modes; 3,029 hold buffers, 1.31% of the
       standard-cell area
   * - scan_shift
     - pass
     - 16 chains of 1,302 to 1,303 flops, none wrong
   * - ir_map
     - pass
     - VDD 1.93%, VSS 2.37% with both SRAM power counts; 26.3 mW of logic on the workload's
       activity; estimates
   * - four-state check
     - pass
     - the ``handoff_phases`` case, 1,362 cycles with no unknown on a judged output

Run 19's ``make signoff`` ended with an error, since its own sign-off step was stopped. Its
project checks and ``make handoff`` ran as usual.

Run 20
======

Run 20 is the sign-off run of record. It ran ``make signoff`` at eight threads in a fresh clone of
bc18919 with an empty build folder, from 19:55, without a stop. Its GDS was written at 23:09 and its sign-off step ended at 01:39. While its detailed route
ran, the checkout was moved on to 85928fc, which changes only ``runs/signoff.csv`` (run 19's
recorded figures). No stage reads that file, and the sign-off step, which compares the figures
against it, started afterwards.

Run 20 is not an exact copy of run 19, although the flow inputs and the thread count are the same.
Synthesis, floorplan, grid and placement gave identical files, but the mirroring step of the
detailed placement after repair turned one instance more (``DPL-0020 Mirrored 30092 instances``
against 30,091), and every later stage differs by a little from there on. Such a run therefore
reproduces the figures of another only to within a few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Synthesis to the tree and its repair
     - as run 19: 98,184 cells, 2,542 hold buffers after the tree, SLVT 6.5% and 20,882 um2 after
       its repair
   * - Global route and its repair
     - no overflow, 914,302 um. Before repair setup -62.6 ps and hold -1.9 ps; 137 slew buffers,
       1,602 cells resized (264 up, 1,338 in Vt), 200 pin swaps to setup -4.0 ps, 414 hold
       buffers, SLVT 7.7%
   * - Detailed route
     - no violation after the seventh iteration (33,162, 3,773, 2,435, 44, 2, 2, 0), 721,572 um
       after the first
   * - Eco
     - extracted before repair: setup -4.8 ps on three endpoints, hold -4.5 ps; 37 slew buffers on
       29 nets, three cells moved to a faster Vt to setup +1.0 ps, 131 hold buffers to 8 ps of
       margin, SLVT 7.7%; 170 cells changed and 330 nets routed again with no violation after the
       sixth iteration (2,712, 133, 43, 3, 3, 0); 43 minutes
   * - Final
     - 718,049 um of wire and 1,209,259 vias, no net renamed, GDS at 23:09

Sign-off of run 20
==================

The sign-off step of ``make signoff`` started at 23:30 and ended ``SIGNOFF PASS goppingen_msd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` after 2 hours 9 minutes, most of it in
the ``rtl`` check. The figures lie
within 2% of run 19's recorded ones, so the ``record`` check passed without a new recording.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - lock, design, bench, size, structure, coverage, placement, equiv, crossings, lvs, grid,
       electrical, parasitics, corners, gatesim, exceptions, constrained, sdc, macros, routing,
       goals, record
     - pass
     -
   * - mutants
     - pass
     - 26 of 30 and 15 of 20 in control, the same survivors as before
   * - slack
     - pass
     - setup +2.2 ps at SS, +217.8 ps at TT and +314.2 ps at FF; hold +36.1 ps at SS, +19.8 ps at
       TT and +6.2 ps at FF, alike in both modes
   * - clocks
     - pass
     - no flop clock pin over 60 ps of slew at TT
   * - drc
     - pass
     - no marker in 76 of 378 windows
   * - power
     - pass
     - 121.8 mW on the workload, 101.9 mW of it in the SRAMs (estimate)
   * - ir
     - pass
     - VDD 1.64% (11.5 mV), VSS 2.08% (14.6 mV) on the workload, an estimate
   * - rtl
     - pass
     - as in run 19, 37 of 65,536 compare points rest on 20,000 random cycles
   * - levels, faults
     - not applicable
     - a flat block with no fault of its own listed

.. list-table:: Project checks on run 20's final database
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - outline
     - pass
     - the frozen die and core
   * - cell_mix
     - pass
     - SLVT 7.63%, 8,025 of 105,143 cells
   * - clock_report
     - pass
     - spread 60.8 ps and insertion 318.7 ps at SS, 52.0 and 254.2 ps at TT, 55.3 and 226.7 ps at
       FF, alike in both modes; SRAM pins with their modelled latency (estimate)
   * - hold_share
     - pass
     - +6.2 ps at FF and +36.1 ps at SS in both modes; 3,087 hold buffers, 1.33% of the
       standard-cell area
   * - scan_shift
     - pass
     - 16 chains of 1,302 to 1,303 flops, none wrong
   * - ir_map
     - pass
     - VDD 1.92%, VSS 2.37% with both SRAM power counts; 26.3 mW of logic on the workload's
       activity; estimates
   * - four-state check
     - pass
     - the ``handoff_phases`` case with no unknown on a judged output

``make signoff`` ran these checks after its sign-off step, every one passed with the figures above,
and it ended with ``make handoff`` and exit status 0 at 02:09.

Run 21
======

Run 21 ran ``make signoff`` at eight threads in ``/work/main`` at 1bf11d4, with an empty build
folder on a newly set-up machine, from 09:46 to 12:14 without a stop (8,859 s, exit status 0). Its
synthesised netlist is byte-identical to that of runs 19 and 20 (MD5 ``fdc22336``), and 1bf11d4
changes no script after synthesis against run 20's bc18919, only the Makefile's order of
synthesis and checks and the synthesis script's split into steps. The stages took 1 hour 28
minutes and the sign-off step about 50 minutes (its longest check, ``rtl``, ended after 2,968 s), against 4 hours 7 minutes and 2 hours 9 minutes in run
20 on the earlier machine. The detailed route peaked at 19.4 GB against about 36 GB.

Up to the global route it gave the figures of the rebuild of 6f4ff73 (Synthesis and CI time),
whose last detailed placement after the tree mirrored two cells the other way from run 20: the
same HPWL after that placement, 914,312 um of global route against run 20's 914,302 um, and run
20's slack after the repair on the global routes (-4.0 ps setup, 5.0 ps TNS, +10.0 ps hold). The
rebuild's own files were lost with the earlier machine, so run 21 was compared with it by these
logged figures only, not file by file. From the detailed route on it differs from run 20 by a
few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Global route and its repair
     - no overflow, 914,312 um; before repair setup -62.6 ps and hold -1.9 ps, after it setup
       -4.0 ps (5.0 ps TNS) and hold +10.0 ps
   * - Detailed route
     - no violation after the seventh iteration (33,479, 3,946, 2,465, 35, 1, 1, 0), 721,632 um
       after the first; 22 minutes 50 seconds
   * - Eco
     - extracted before repair: setup -6.6 ps (13.9 ps TNS), hold -5.3 ps; 36 slew buffers on
       27 nets, two cells moved to a faster Vt and one pin swap to setup +0.27 ps, 146 hold
       buffers to +8.0 ps; 184 cells changed and 359 nets routed again with no violation after
       the sixth iteration (2,573, 130, 95, 9, 3, 0)
   * - Final
     - 718,125 um of wire and 1,209,001 vias, no net renamed

Sign-off of run 21
==================

The sign-off step started at 11:14 and ended ``SIGNOFF PASS goppingen_msd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. The ``record`` check compared the figures
with run 19's recorded ones and passed without a new recording.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - lock, design, bench, size, structure, coverage, placement, equiv, crossings, lvs, grid,
       electrical, parasitics, corners, gatesim, exceptions, constrained, sdc, macros, routing,
       goals, record
     - pass
     -
   * - slack
     - pass
     - setup +0.03 ps at SS (``save_context[4]`` to ``held_decay1[9]`` in engine 0's context
       store), +214.9 ps at TT and +312.8 ps at FF; hold +35.5 ps at SS, +19.2 ps at TT and
       +6.1 ps at FF, alike in both modes; paths through the SRAMs are estimates
   * - mutants
     - pass
     - 26 of 30 and 15 of 20 in control, the same survivors as before
   * - coverage
     - pass
     - 98.8% of lines and 96.3% of branches
   * - clocks
     - pass
     - worst flop clock pin 35.7 ps of slew at TT, none over 60 ps
   * - drc
     - pass
     - no marker in 76 of 378 windows
   * - power
     - pass
     - 121.8 mW on the workload, 101.9 mW of it in the SRAMs (estimate)
   * - ir
     - pass
     - VDD 1.64% (11.5 mV), VSS 2.08% (14.6 mV) on the workload, an estimate
   * - rtl
     - pass
     - as in runs 19 and 20, 37 of 65,536 compare points rest on 20,000 random cycles
   * - levels, faults
     - not applicable
     - a flat block with no fault of its own listed

.. list-table:: Project checks on run 21's final database
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - outline
     - pass
     - the frozen die and core, 54.49% used
   * - cell_mix
     - pass
     - SLVT 7.63%, 8,026 of 105,157 cells
   * - clock_report
     - pass
     - spread 59.0 ps and insertion 317.3 ps at SS, 50.2 and 253.0 ps at TT, 54.0 and 225.7 ps at
       FF, alike in both modes; SRAM pins with their modelled latency (estimate)
   * - hold_share
     - pass
     - +6.1 ps at FF and +35.5 ps at SS in both modes; 3,102 hold buffers, 1.34% of the
       standard-cell area
   * - scan_shift
     - pass
     - 16 chains of 1,302 to 1,303 flops, 257 or 258 bits a chain, none wrong
   * - ir_map
     - pass
     - VDD 1.93%, VSS 2.37% with both SRAM power counts; 26.3 mW of logic on the workload's
       activity; estimates
   * - four-state check
     - pass
     - the ``handoff_phases`` case with no unknown on a judged output

``make signoff`` ran these checks after its sign-off step, every one passed, and it ended with
``make handoff`` and exit status 0.

Run 21's setup margin at SS is 0.03 ps, against 2.2 ps in run 20. Both come from the same flow
inputs; the eco's own estimate of +0.27 ps, with the changed nets taken as wire-free, was met by
sign-off's extraction only just. A rebuild that mirrors cells differently may end a few
picoseconds either side of zero, so the margin is listed as a weakness, not as headroom.

Run 22
======

Run 22 ran ``make signoff`` at eight threads at 87a0496 in a fresh clone on another newly set-up
machine, with an empty build folder, from 14:59 to 17:39 without a stop (9,635 s, exit status 0).
87a0496 differs from run 21's flow inputs in one setting: the eco's setup repair keeps a margin of
5 ps (``eco_setup_margin``) where it kept none, since run 21 ended at +0.03 ps at sign-off after an
eco estimate of +0.27 ps. The synthesised netlist is again byte-identical (MD5 ``fdc22336``).

Up to the eco it repeats run 21 in every logged figure: 589,542.3 um of HPWL after the last
placement after the tree (run 21: 589,543.0 um), 914,312 um of global route, -62.6 ps and -1.9 ps
before the repair on the global routes and -4.0 ps (5.0 ps TNS) and +10.0 ps after it, and the
detailed route's violations by iteration (33,479, 3,946, 2,465, 35, 1, 1, 0) in 23 minutes 56
seconds at a peak of 19.4 GB.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Eco
     - extracted before repair: setup -6.6 ps (13.9 ps TNS), hold -5.3 ps, as in run 21; 36 slew
       buffers on 27 nets and two cells resized; the setup repair found 7 endpoints, reached
       +0.27 ps after two Vt swaps and a pin swap as in run 21, and went on to the margin with
       21 more Vt swaps (23 in all); its last row reads 7.5 ps; 146 hold buffers to +8.0 ps;
       SLVT 8,047 of 104,441 cells (7.7%); 184 cells changed and 359 nets routed again, with no
       violation after the fifth iteration (2,980, 156, 123, 8, 0), at a peak of 21.7 GB
   * - Final
     - 718,124 um of wire and 1,209,077 vias (run 21: 718,125 um and 1,209,001)

A Vt swap keeps the cell's footprint, so the 21 extra swaps changed no wire, and the eco routed
the same number of nets as in run 21.

Sign-off of run 22
==================

The sign-off step ended ``SIGNOFF PASS goppingen_msd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The ``record`` check compared the figures with run 19's
recorded ones and passed without a new recording.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - lock, design, bench, size, structure, coverage, placement, equiv, crossings, lvs, grid,
       electrical, parasitics, corners, gatesim, exceptions, constrained, sdc, macros, routing,
       goals, record
     - pass
     -
   * - slack
     - pass
     - setup +3.07 ps at SS (``pending_valid`` to ``held_decay1[12]`` in engine 2's context
       store), +215.0 ps at TT and +312.9 ps at FF; in shift +4.7 ns at SS; hold +35.5 ps at SS,
       +19.2 ps at TT and +6.8 ps at FF, alike in both modes; paths through the SRAMs are
       estimates
   * - mutants
     - pass
     - 26 of 30 and 15 of 20 in control, the same survivors as before
   * - coverage
     - pass
     - 98.8% of lines and 96.3% of branches
   * - clocks
     - pass
     - worst flop clock pin 35.8 ps of slew, none over 60 ps
   * - drc
     - pass
     - no marker in 76 of 378 windows
   * - power
     - pass
     - 121.8 mW on the workload, 101.9 mW of it in the SRAMs (estimate)
   * - ir
     - pass
     - VDD 1.64% (11.5 mV), VSS 2.08% (14.6 mV) on the workload, an estimate
   * - rtl
     - pass
     - as in runs 19 to 21, 37 of 65,536 compare points rest on 20,000 random cycles
   * - levels, faults
     - not applicable
     - a flat block with no fault of its own listed

.. list-table:: Project checks on run 22's final database
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - outline
     - pass
     - the frozen die and core, 54.49% used
   * - cell_mix
     - pass
     - SLVT 7.65%, 8,047 of 105,157 cells
   * - clock_report
     - pass
     - spread 59.2 ps and insertion 317.5 ps at SS, 50.2 and 253.1 ps at TT, 54.0 and 225.7 ps at
       FF, alike in both modes; SRAM pins with their modelled latency (estimate)
   * - hold_share
     - pass
     - +6.8 ps at FF and +35.5 ps at SS in both modes; 3,102 hold buffers, 1.34% of the
       standard-cell area
   * - scan_shift
     - pass
     - 16 chains of 1,302 to 1,303 flops, 257 or 258 bits a chain, none wrong
   * - ir_map
     - pass
     - VDD 1.93%, VSS 2.37% with both SRAM power counts; 26.3 mW of logic on the workload's
       activity; estimates
   * - four-state check
     - pass
     - the ``handoff_phases`` case with no unknown on a judged output

``make signoff`` ran these checks after its sign-off step, every one passed, and it ended with
``make handoff`` and exit status 0.

The margin of 5 ps in the eco gave 3.07 ps at sign-off, against 0.03 ps in run 21 from the same
placement and route. The 2 ps between the eco's aim and sign-off is the same kind of loss as in
run 21 (0.24 ps there): the repair judges the changed nets as wire-free and sign-off extracts the
routed block anew. Hold at FF rose from +6.1 to +6.8 ps. The cost was 21 cells moved to a faster
Vt, 0.02 points of SLVT share. The setup margin is still small, and a rebuild whose placements
mirror cells otherwise may lose part of it.

DRC on more windows of run 22
=============================

Sign-off's ``drc`` check runs the kit's deck on a draw of 76 of the die's 378 windows, and
``--seed`` draws others. After run 22, ``signoff run signoff/goppingen_msd.toml --only drc --seed N
-j 3`` ran on its final database and GDS with seeds 1 to 13, each in a folder of its own, four or
five side by side (885 to 963 s each). Every one passed: no marker in a judged rule, and between
41,306 and 44,571 markers in the 15 to 17 rules that sign-off counts as broken by the kit's stock
blocks too and does not judge.

``flow/drc_windows.py`` counted the windows that the draws covered. Sign-off writes each window's
layout as its own GDS with the shapes near the window; the script takes the centre of each layer's
bounding box in it and names the window of a 42 by 9 grid of the die that most layers put their
centre in. The grid is inferred, not read from sign-off: it gives 378 windows, and the centre of
the V1 shapes of one layout, read by hand, falls on the middle of one of its windows (382.6,
72.5 um). Every draw's 76 layouts fell in 76 different windows. Given a layout with only the die's outline it
stops with "no shapes inside the die", and given a folder with no window layout it stops too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - New windows
     - Together
   * - run 22's sign-off
     - 76
     - 76
   * - seeds 1 to 4
     - 54, 48, 39, 35
     - 252
   * - seeds 5 to 8
     - 22, 15, 16, 10
     - 315
   * - seeds 9 to 13
     - 5, 4, 4, 4, 1
     - 333

The fourteen draws together ran the deck on 333 of the 378 windows of run 22 with no marker in a
judged rule. The other 45 windows, spread over the die, were not drawn and are not checked.

The ``rtl`` check ran once more on run 22 with ``--only rtl --seed 1`` (2,756 s) and passed with
the same 37 of 65,536 compare points left to random cycles. Its ABC command and counter-example
file are the same as in run 22's sign-off and its AIG differs, so whether the seed drew other
random cycles was not established; the run is not counted as a second draw.

Not checked
===========

The eco's setup and hold figures take the changed nets as wire-free until the final extraction,
which read -23.7 ps and -3.0 ps in run 17 where the eco read +0.02 ps and +8 ps. In run 19 the eco
changed 221 nets and in run 20 it changed 330 and in runs 21 and 22 359, and only sign-off's
extraction judged them. Which change to the eco crashed the router in run 18 is still not known.
The DRC deck ran on 76 of 378 windows in every run, and on 333 of them in fourteen draws for run
22. The kit's deck on V1 and the M2 around it over the whole die of run 17 did not finish within an
hour on two cores, in two tries (the whole of M2, then M2 within 60 nm of a cut), so the V1 markers
outside the drawn windows are not known. The SRAM power and every IR figure are estimates.
