=========================
Release 1.4: the BCW eco
=========================

Release 1.3 decoded ``bcw_idx`` from one slice flag, which is wrong in a B slice whose prediction
weight table weights some references and not others (plan, Change after release 1.3). Release 1.4
corrects it as an eco on release 1.3's routed block. The RTL, model, bench and case changes are one
patch, ``eco/bcw.patch``, which ``make`` applies to a copy in ``build/bcw/src``. Release 1.3's RTL,
constraints and flow scripts are unchanged, and ``make`` still builds its block from them.

The change
==========

The sequencer loads ``bcw_allowed`` from ``bcw_enable``, the SMVD pair's weight for an SMVD CU, and
otherwise the weights of the CU's two stored reference indices, which are cleared at every CU
start. While the bypass tail of ``ref_idx_l1`` is in flight, the list 1 weight is selected by the
registered response value, because the step logic can decide ``bcw_idx`` in the cycle after that
response (``ref_idx_l1`` = 14 of 15, ``mvp_l1_flag`` under ``mvd_l1_zero``, then ``bcw_idx``). An
assertion in the sequencer compares ``bcw_allowed`` with the stored indices' weights at every step
that can reach ``bcw_idx``. A Yosys proof of the release 1.3 and 1.4 sequencers with
``bcw_allowed`` cut in both matched all 4,213 other signals, so no other register's next state
changed.

Release 1.3 fails the ``contexts`` run on the new rows (engine 2, record 1080, row 11: a 16x16
affine PRED_BI CU whose ``ref_idx_l0`` = 2 is chroma-weighted, where the old rule decodes a
``bcw_idx`` that is not coded). The patched RTL passes all twelve runs. Four hand-made faults in the
new logic (no forwarding of the list 1 weight in the bypass tail, stored indices not cleared, bit
63 dropped, the SMVD bit ignored) were each caught by ``contexts``, two of them first by the
assertion.

Synthesis of the patched copy with the released script gives 98,418 cells against 98,167, with 303
more flops: 93 for each engine in the two configuration queue entries and the row register, each
on its own register's clock gate, and eight for the stored reference indices.

The eco stage
=============

``flow/eco_cones.py`` compares the released and the resynthesised netlists. A register is changed
when it is new, or when its fan-in cone reads a new register, which finds the three
``bcw_allowed`` registers. Each changed register's cone is traced back to registers, ports and
macros, and its cells are listed with their boundary named as the routed database names it. The
plan for release 1.4 holds 303 new registers, 3 changed ones and 1,415 cone cells (``plan.log``).
The cones are larger than the difference of the two netlists (251 cells), because the copy
duplicates logic that the resynthesised netlist shares with unchanged registers.

``flow/bcw_eco.tcl`` works on release 1.3's final database in a session of its own:

* Fill is taken out and put back after routing wherever it still fits.
* The plan's cells and registers are created, the changed registers take their new cones, and
  the old cones' dead cells are removed (three inverters, one for each ``bcw_allowed``).
* New cells start at the mean of the pins they join and are legalised with every start cell
  locked and a free site on either side of each new cell.
* A new register joins a copy of the released gate that clocks the older bits of its register,
  at most 16 flops within 16 um, as in the tree stage. The stored reference indices, which have no
  gate, get leaf buffers by the leaf rule.
* Each new register is stitched into the scan chain just ahead of the nearest released scan
  flop, on that flop's test enable branch. The chains are traced again and written for the shift
  simulation.
* Nets that are new or join other pins lose their wires, so that the block counts as unrouted and
  the repair estimates them from the placement. The other nets take release 1.3's extraction, with
  the changed nets left out of it (``flow/spef_without.py``).
* The design repair runs without margins, and a start cell that it resized would get its
  footprint back. The setup repair sizes new cells only. Setup left on start cells is met by Vt
  swaps along the worst paths, clock tree cells excepted. Hold is repaired in both modes.
* The global route is finished incrementally and the detailed route runs on the changed nets.

Trials on a copy of run 22's build
==================================

Two trials ran the stage on run 22's final database before the patch was complete, with a partial
RTL change and then with the patched sequencer. Both placed, clocked, stitched and repaired the
block, and both stopped at 90% of the first detailed-route iteration with ``DRT-1231`` on one pin::

  [ERROR DRT-1231] Pin g_slice\[1\].decoder.neighbors.above_entry\[29\]\[0\]_reg/SE does not have access point

The pin lies on a test enable branch that the stitching had extended, so its net was routed again
among the fixed wires of the nets around it. A free site beside each new cell did not change it.
The route now takes out the wires of every net on the cells within 2 um of such a pin and runs
again.

The Vt swaps of the second trial included clock buffers on the worst path, which lie on the launch
and the capture side alike and so gained nothing. Clock tree cells are now left out. Reading
``is_clock`` on a path pin for that crashed the timer (``Signal 11`` in
``sta::Properties::getProperty``), so the cells are found by their clock nets instead.

The design repair's four buffers on two nets with slew misses left one path at -6.3 ps, which 44
Vt swaps took back to +3.1 ps, the released block's worst path, whose data cells are already SLVT.

Run 23
======

Run 23 ran ``make signoff`` at eight threads in a clone of 66cbd43 whose build folder was a copy of
run 22's, so that release 1.3's stages were up to date by their input stamps and only the eco's
stages ran. Its eco placed each new register by its connections and routed in one pass. The
route ended after 24 iterations with 5,838 markers, 3,126 of them shorts, nearly all between a
rerouted net and a kept one. The sign-off run was killed by the kernel for memory at its ``ir``
check, while a route trial ran beside it, and the project's checks ran after it on the same
database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``equiv``, ``structure``, ``gatesim``, ``lvs``, ``crossings``, ``grid``, ``drc`` (76
       windows), ``clocks``, ``placement``, ``power``, ``ir``
     - pass
   * - ``frozen``
     - fail: the 303 new registers (``clock_tree``) and three removed inverters (``placement``) were
       not yet under ``except``, and ``FILLER*`` there matched nothing
   * - ``slack``
     - fail: setup -15.5 ps at SS, from ``g_slice[2].substream.config_read_slot_reg`` to the enable
       of a new gate copy; hold -100.7 ps at FF on 266 endpoints, from
       ``g_slice[0].substream.beat_data[61]_reg`` to the new ``config_entry[0][125]``
   * - ``electrical``
     - fail: 9 pins over the slew limit at SS, worst 352 ps at
       ``g_slice[0].decoder.row_config[124]_reg/D`` (limit 320 ps)
   * - ``checks/clock_report``
     - fail: spread 148.3 ps and insertion 407.1 ps at SS

The new gate copy of the hold path's capture flop took 128 ps from its branch buffer to its output
at FF, against 23 ps for the launch side's gate, because its flops and therefore the copy stood far
from the released gate and its branch. The eco's own figures had been +3.1 ps of setup and +8.0 ps
of hold. A new register with older bits on its gate now starts on one of them, and the copy stands
beside the released gate.

The route trial took run 23's routed database, removed the wires of the 3,930 nets named by the
markers, and routed again: 9,854, 292, 6 and 0 violations in four iterations. The eco now routes in
passes, each after the first on the nets of the last pass's markers (``flow/eco_route.tcl``).

Setup on run 23's layout with sign-off's SS extraction, against the eco's estimate, for the twenty
worst endpoints of the estimate (``flow/eco_timing.tcl``, ``flow/eco_compare.py``) moved by -6.5
to +10.5 ps, mean +1.4 ps, and release 1.3's worst path went from +3.07 to +0.91 ps. The kept nets
that the route passes and the markers disturb are not estimated by the eco at all, so the eco has a
final stage of its own that extracts the routed block and swaps Vt on paths under the margin
(``flow/bcw_final.tcl``).

Run 25
======

Run 25 ran ``make signoff`` at eight threads in a clean clone of 9945d82 with an empty build folder,
from 02:10, on a newly set-up machine whose detailed route took about two and a half times as
long as the last one's. Release 1.3's stages came out as in run 22 up to a hair: the synthesised
netlist is byte-identical (MD5 ``fdc22336``), the last placement after the tree has 589,542.8 um
of HPWL (run 22: 589,542.3 um), and the detailed route fell from 33,100 violations (run 22:
33,479) to none in seven iterations, 66 minutes, and its eco's route again to none. The patched
copy synthesised to 98,435 cells, and the plan holds 303 new registers, 3 changed ones and 1,415
cone cells, as in the trials.

The eco (05:21 to 06:15) added 1,885 cells and removed 3, moved no start cell, gave the new
registers 30 clock gate copies and 9 leaf buffers, and estimated setup at +5.1 ps and hold at
+8.0 ps after its repairs. Its route finished in one pass: 7,713, 1,560, 1,418, 165 and 0
violations. The final stage's own extraction read setup at -0.3 ps, which 6 Vt swaps took to
+0.6 ps, and hold at -46.8 ps.

The sign-off run (``signoff run signoff/goppingen_msd_bcw.toml -j 8``) was killed by the kernel for
memory at 07:50, while its ``rtl`` check ran beside run 26's detailed route, so ``rtl``,
``faults``, ``goals`` and ``record`` gave no verdict. Of the checks that ended, five failed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result and cause
   * - ``slack``
     - Setup met at every corner in both modes. Hold missed by 46.8 ps at FF (116 endpoints), 42.3
       ps at TT (58) and 37.5 ps at SS (31), alike in both modes, all on the scan inputs of new
       flops, such as ``g_slice[0].decoder.row_config[113]_reg/SI``. The capture clock reached the
       new flops 75 ps after their neighbours at FF: each new gate copy hung on the clock net of
       the gate that the released copies were made from (``_170195_`` at x = 36 um), not on that
       of the copy beside which it stood (``_170195__clone_7`` at x = 122 um), so its clock crossed
       80 um of wire. The eco's estimate did not see that wire's delay.
   * - ``frozen``
     - The 303 new registers were reported as ``clock_tree`` changes, since the ``except``
       patterns, written with ``?`` for each bracket, matched none of them; the gate copies, leaf
       buffers and the three removed inverters matched.
   * - ``lvs``, ``drc``
     - 23 M2 wires of the database were missing from the GDS, and the deck found 20,500
       ``V1.M2.EN.2`` markers, 1,628 ``M3.S.6``, 247 ``M2.S.6``, 19 ``V1.S.3`` and one ``M2.S.2``
       in the 76 drawn windows, all over the die. The eco's database holds 197,462 M2 patches of
       the router (``RECT`` in its DEF) and the final database 632: the final stage extracted the
       block in the session that then saved it, and the extractor rewrote the wire of every net
       it ordered without the patches. The GDS of a net that kept its route shows a V1 and V2
       stack with no M2 beyond the via's own pad.
   * - ``electrical``
     - 23 pins over the slew limit at SS, worst 387 ps against 320 ps: the QN nets of new flops
       (``g_slice[0].decoder.row_config[123]_reg``, driving two cone cells and the next flop of
       its chain) and the enable of gate ``_169966_``, which drives a new copy. The eco's design
       repair on placement estimates had found no net over the limit.

``equiv``, ``structure``, ``gatesim``, ``crossings``, ``grid``, ``placement``, ``power``, ``ir``,
``macros``, ``parasitics``, ``corners``, ``clocks``, ``sdc``, ``coverage``, ``bench`` and
``mutants`` passed.

The project's checks, which ``make signoff`` ran after the killed sign-off run, passed
``checks/outline`` and ``checks/cell_mix`` (SLVT 7.52%, 8,044 of 106,945 cells) and failed
``checks/clock_report`` (spread 110.0 ps and insertion 359.9 ps at SS, 88.6 and 251.9 ps at FF, from
the same late gate copies) and ``checks/hold_share`` (hold buffers 1.33% of the cell area, but hold
missed).

Setup of the eco's estimate against sign-off's SS extraction of the same layout, for the twenty
worst endpoints of the estimate (``flow/eco_timing.tcl`` and ``flow/eco_compare.py``, the commands of
``make bcw_compare``, run by hand on run 25's build): the change runs from -5.67 to +12.29 ps, mean
+1.07 ps, and the worst endpoint went from +5.09 ps in the estimate to +0.62 ps, on
``g_slice[0].decoder.line_buffer.wanted[11]_reg/D``, an endpoint of release 1.3; which of its
nets the eco rerouted was not read. The final stage's own extraction, after its 6 Vt swaps, gave the
same slack as sign-off's at every one of its twenty worst endpoints (change 0.00 ps), so the final
stage judges setup as sign-off does.

Three changes followed, each from one of these causes:

* Each new gate copy hangs on the clock net of the released copy that clocks its register's older
  bits (66d7a6a). A trial of the eco with it, stopped before its route, gave the same estimates
  (+5.1 ps setup, +8.0 ps hold) with 1,809 cells added.
* The routed eco is extracted in a session of its own that saves nothing
  (``flow/bcw_extract.tcl``, 07bd729), and the ``except`` patterns match a name with its brackets
  escaped or not.
* The eco repairs the nets that it changes once more to 70% of the slew and capacitance limits,
  with every other net held (d79d38d). It has not been run yet.

Run 26 is ``make signoff`` in a clean clone of b6a2c0c (the first change) whose build folder is a
copy of run 25's up to release 1.3's final stage and views, so that only the eco's stages run. The
second change was pulled into it before its final stage; the third came too late for it.

Run 26
======

Run 26 ran ``make signoff`` at eight threads from 07:13 in a clean clone of b6a2c0c whose build
folder was a copy of run 25's up to release 1.3's final stage and views, so that only the eco's
stages ran; 07bd729 (the extraction in a session of its own) was pulled into it before its final
stage. Its eco gave each new gate copy the clock net of the released copy beside it, added 1,809
cells and removed 3, moved no start cell, and estimated +5.1 ps of setup and +8.0 ps of hold. Its
route finished in one pass (7,731, 1,594, 1,437, 150, 2 and 0 violations) at 08:13. The final
stage's extraction read setup at -2.4 ps, which 6 Vt swaps took to +3.9 ps, and hold at -12.6 ps on
45 endpoints, and its database kept the router's patches (196,790 ``RECT`` in its DEF). The chains
hold 1,302 to 1,352 flops, 21,148 in all.

A whole sign-off run after the eco was not expected to end in the time left, so ``signoff run
signoff/goppingen_msd_bcw.toml --only frozen,lvs,drc,slack,electrical,clocks,parasitics,routing,equiv
-j 6`` was started on the final database and GDS as soon as the GDS was written, beside the views,
and ``make`` was stopped once it reached its sign-off step. The sign-off run that ``make`` had
started by then (``build/bcw/signoff/full``) went on. By 09:37 it had passed ``lock``, ``design``,
``bench``, ``size``, ``structure``, ``grid``, ``placement``, ``equiv``, ``coverage``,
``crossings``, ``lvs``, ``gatesim``, ``parasitics``, ``corners``, ``macros``, ``power``, ``drc``,
``mutants``, ``exceptions``, ``constrained``, ``clocks`` and ``sdc``, and failed ``frozen``,
``electrical`` and ``slack`` as below; at 09:49 ``ir`` had passed too, and ``rtl``, ``routing``,
``faults``, ``goals`` and ``record`` had not ended. The ``--only`` run, stopped after its ``drc`` to free memory, and the
project's clock report gave:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``equiv``, ``lvs``, ``parasitics``
     - pass
   * - ``drc``
     - pass: no marker in a judged rule in the 76 drawn windows, and 43,139 in the 17 rules that
       stock blocks break too
   * - ``slack``
     - Setup met at every corner in both modes. Hold missed by 12.6 ps at FF (45 endpoints) and
       4.3 ps at TT (5), met at SS, alike in both modes, on the scan inputs of new flops such as
       ``g_slice[0].substream.config_entry[1][112]_reg/SI``: its gate copy, an ``ICGx4`` of 14
       flops on the released copy's branch, clocked it 50 ps after the flop that feeds it at FF,
       48.5 ps of it through the copy and its input wire.
   * - ``electrical``
     - 22 pins over the slew limit at SS, worst 423 ps against 320 ps, on the same QN nets of new
       flops as in run 25
   * - ``frozen``
     - failed on the same except patterns; a rerun with the patterns of 0971e8b, which put ``*``
       around each bit number, allowed all 342 changes of the clock tree and failed only on the
       pending row that it left without a miss
   * - ``checks/clock_report``
     - pass: spread 72.1 ps and insertion 321.4 ps at SS, 65.3 and 228.4 ps at FF, 62.5 and
       256.0 ps at TT, in both modes (run 22: 59.2 and 317.5 ps at SS)

The other project checks and ``make handoff`` were not run on run 26.

The hold miss comes from the gate copies: estimated under the tree's 10 fF, they stayed the small
gate, and drove 12.8 fF once routed. Every new gate copy is now created as the large gate, and the
changed nets are repaired for hold once more to a margin of 15 ps with every other net held. Two
trials that swapped the copies to the large gate after the parasitics were read, by the database
and by ``replace_cell``, stopped the design repair with ``EST-0104``; at 30 ps the second hold
repair took 517 buffers in another trial, over the eco's target for the cells added. A trial of
the eco with both changes and the second design repair, on run 25's release stages and stopped
before its route, added 1,986 cells (76 buffers of the second design repair, 89 of the second hold
repair), moved no start cell, and estimated +5.1 ps of setup after 10 Vt swaps (-10.7 ps after
the design repair, at the enable of a large gate copy) and +8.0 ps of hold. None of this has run
on a routed block yet.

Run 27
======

Run 27 ran ``make signoff`` at eight threads from 10:05 in a clean clone of 1b0ac5e whose build
folder held run 25's release stages, copied without its ``bcw`` folder and stamps, so that the
stamps found release 1.3's stages up to date and only the eco's stages ran. Its eco repeated the
trial above to the figure: 1,986 cells added and 3 removed, no start cell moved, +5.1 ps of setup
after 10 Vt swaps and +8.0 ps of hold in its estimate. It ended at 11:02 after one route pass
(7,944, 1,737, 1,659, 243, 8 and 0 violations). The final stage's extraction read setup at
+2.1 ps (no Vt swap) and hold at -20.0 ps at FF.

The sign-off run passed ``lock``, ``design``, ``bench``, ``size``, ``structure``, ``placement``,
``equiv``, ``coverage``, ``frozen`` (with the except patterns of 0971e8b), ``lvs``, ``crossings``,
``grid``, ``gatesim``, ``parasitics``, ``corners``, ``power``, ``drc``, ``mutants``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``macros``, ``ir`` and ``routing`` by 12:37,
and failed two:

* ``slack``: setup met at every corner; hold missed by 20.0 ps at FF on 36 endpoints and by 7.6 ps
  at TT on 5, alike in both modes, on scan inputs of new flops such as
  ``g_slice[0].substream.config_entry[0][127]_reg/SI``. The new gate copies, now ``ICGx8DC``, hang
  on the branch buffer ``clock_branch_4_43``, which the copies took to 23 loads and 96 fF (its
  sibling branches drive 28 to 32 fF; the large gate's clock pin is 5.9 fF against the small
  gate's 2.2 fF in the typical Liberty), and reach the new flops 54 to 57 ps after that buffer at
  FF, where a released gate copy of the same cell takes 16 ps after its own. The flop that feeds
  the scan input sits behind a released gate copy of about 20 ps on a lighter branch, so the
  capture clock arrives 59 ps after the launch clock.
* ``electrical``: 8 pins over the slew limit at SS, worst 355 ps against 320 ps, on the enable net
  of a released gate and its copies, to which the eco added a new copy's pin and wire on a net that
  a start cell drives.

The eco's estimates met both: the copies' long clock wires and the enable net's extra load show
only on the routes. The fix is a last repair on the routed database in the eco's final stage
(``flow/bcw_fix.tcl``, 7d50ba0): on the extraction of the routed eco it buffers, for hold, the nets
into endpoints under 5 ps of hold and, for slew and capacitance, the nets over the limits, to a
margin of 20%, with every other net held; a cell that the repair resized gets its master back, the
new cells are legalised with every other cell locked, the nets with new pins are routed again,
and the block is extracted once more before the final stage's Vt swaps and fill. A trial on run
27's eco, stopped before its route, buffered the one enable net (1 buffer, its driver's resize
undone) and put 57 hold buffers on the 36 nets, 58 cells in all, with no cell moved. Two errors
of the first trials are handled in the script: the repair stopped with ``EST-0104`` after the fill
was taken out until the estimate and the extraction were read again, and with ``RSZ-3006`` while
every cell was held, which is why resized cells are restored instead.

Run 27's sign-off run went on beside the runs below, with the kernel told to kill it first for
memory, and ended ``SIGNOFF FAIL`` at 13:22: 28 checks passed, among them ``rtl`` (6,826 s),
``faults`` and ``goals`` (1,986 cells added, none moved), which no earlier run of the patched block
had finished; ``slack`` and ``electrical`` stood open on their pending rows; and ``record`` failed,
since ``runs/signoff.csv`` held no row for ``goppingen_msd_bcw`` yet.

Run 28
======

Run 28 was ``make signoff`` in a clean clone of 7d50ba0 whose build folder was a copy of run 27's
up to the eco, so that the stamps ran the final stage first. Its repair matched the trial: the
design repair resized the enable net's driver, an ``INVx1`` start cell, and put one buffer behind
it; with the driver's master given back, the estimate still read 346 ps at its output. It was
stopped in its route at 13:20, since the slew miss would stand, and its figures are those of the
trial. The final stage now first moves the driver of each net over a limit to its fastest Vt,
which a start cell may take, and repeats the routed repair up to three rounds while hold or a
limit still misses on the new extraction (c34a08d).

Run 29
======

Run 29 ran ``make signoff`` at eight threads from 13:20 in a clean clone of c34a08d whose build
folder held run 27's release stages and eco, so that only the final stage and what follows ran.
The final stage's extraction read setup at +2.1 ps and hold at -20.0 ps at FF, as in run 27. Its
routed repair then:

* moved the enable net's driver, the start cell ``_160797_`` (``INVx1``), from RVT to SLVT, after
  which no net was over the slew or capacitance limit;
* put 52 hold buffers on the 36 nets into endpoints under 5 ps of hold, with every other net held,
  for an estimate of +0.3 ps, and resized and moved no cell;
* routed the 88 nets with new pins again. The first pass stopped on a scan enable pin left without
  an access point (``DRT-1231``), and with the wires of the 179 nets around it taken out, the
  second pass ended clean (766, 25, 17 and 0 violations).

The extraction of the repaired block read setup at +2.1 ps and hold at +0.1 ps at SS and FF, with
no pin over the slew or capacitance limits, so no second round and no Vt swap followed. The stage
then stopped at its fill: the fill that the repair had put back was unknown to the placer's grid,
which the repair's legaliser had built in that session, and the final fill overlapped it 448,690
times (``DPL-0033``). The fill is now left to the final stage (aca8acc). For run 29 the stage's last
steps (fill, placement and supply checks, net names, save) ran in a session of their own on the
saved ``fix`` stage with its fill taken out first, from a one-off script holding those lines of
``flow/bcw_final.tcl``; ``check_placement`` passed, and 449,205 fill cells were placed. ``make
signoff`` then went on in the same clone, which had taken aca8acc and 2aa2c37 (the pending list
without the slack and electrical rows) before its sign-off run; the clone's stamps found the final
stage current and wrote the GDS, the views and the sign-off run.

By 15:53 its sign-off run (from 15:13) had passed ``lock``, ``design``, ``bench``, ``size``,
``structure``, ``coverage``, ``equiv``, ``grid``, ``frozen``, ``placement``, ``lvs``, ``gatesim``,
``crossings``, ``power``, ``electrical``, ``parasitics``, ``slack``, ``corners``, ``drc`` and
``mutants``. ``slack`` met setup by 2.09 ps at SS and hold by 0.1 ps at FF (``func``, from
``g_slice[0].decoder.line_buffer.wanted[11]_reg/D`` and the FF hold report), 11.8 ps at TT and
28.6 ps at SS; ``electrical`` found no pin over a limit, the worst slew at SS 307 ps against 320 ps.

The sign-off run ended ``SIGNOFF PASS`` at 16:54 with 31 checks passed (``antenna``, ``rebuilt``
and ``levels`` not applicable), ``rtl`` in 6,052 s, ``goals`` with 2,038 cells added and none
moved, and ``record`` against the rows below.

The project's checks that ``make signoff`` runs next did not run on run 29's block: the clone had
taken 41b858f, which changes the eco's script, so their target's stamps began the eco again, and
that ``make`` was stopped at 17:29 in the new eco's route; ``make handoff`` did not run either.
Only the clock report and the hold report then ran by hand on run 29's final database and views
(below, where they ended in time). Run 29 keeps run 27's clock tree, with its large gate copies,
and the clock report, run by hand at 17:30, missed the spread as in run 27: 84.5 ps at SS
against 80 ps (insertion 334.2 ps), 64.6 ps at FF and 71.5 ps at TT, in both modes. The hold
report, run by hand too, passed: hold +0.1 ps at FF and +28.6 ps at SS in both modes, and 3,213
hold buffers, 1.36% of the standard-cell area.

Beside its sign-off run, ``signoff run signoff/goppingen_msd_bcw.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 4`` recorded the
figures that the ``record`` check compares with, on the same database, for ``runs/signoff.csv``.
It passed its eight checks in 3,257 s and wrote the patched block's rows, which are committed:
setup +2.09 ps and hold +0.05 ps, 750,141 um of wire, 122.0 mW, 98,418 cells after synthesis and
118,076 timed endpoints.

Run 30
======

Run 30 is ``make signoff`` at eight threads from 13:49 in a clean clone of 41b858f (small gate
copies again) whose build folder held run 27's release stages and resynthesis, so that the eco
and all after it ran. It took aca8acc before its final stage began. Its eco added 1,956 cells and
removed 3, moved no start cell, upsized no new clock cell, and estimated +5.1 ps of setup and
+8.0 ps of hold; its route ended clean in one pass. With the small copies, the final stage's
extraction read setup at +3.2 ps and hold at -9.3 ps at FF (run 27: -20.0 ps), and one net over
the slew limit; the routed repair moved that net's driver to its fastest Vt and put 15 hold
buffers on 14 nets, for an estimate of +0.3 ps, with no cell moved (1,971 cells added with the
eco's). Its route of the 29 changed nets was killed by the kernel for memory at about 15:55,
beside run 29's sign-off run, as it had been told to be first; so run 30 gave no routed figure
after the repair and no clock report.

Run 31
======

Run 31 is ``make -j2 signoff THREADS=8`` of a clean clone of fca864e with an empty build folder,
from 18:00 on a newly set-up machine, so that release 1.3's stages were built again from the
committed files. This machine is faster: synthesis took 337 s, and release 1.3's stages were done
to their views by 19:50. They came out as in runs 22 and 25: the netlist has the digest of run 20
(``fdc22336``), the last placement after the tree has 589,542.9 um of HPWL, and the detailed route
fell from 33,181 violations to none in seven iterations. The patched copy synthesised to 98,435
cells, and the plan again holds 303 new registers, 3 changed ones and 1,415 cone cells.

The eco added 1,953 cells and removed 3, with 30 gate copies and 9 leaf buffers, moved no start
cell, and estimated +1.9 ps of setup and +8.0 ps of hold. Its route stopped twice on a pin without
an access point, in its second iteration each time, on the scan enable pin of a released flop:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[0\].decoder.decoder.store.state1\[63\]\[1\]_reg/SE does not have access point
   eco: no access point on g_slice\[0\].decoder.decoder.store.state1\[63\]\[1\]_reg, 226 wires of 250 nets around it removed
   [ERROR DRT-1231] Pin g_slice\[1\].decoder.decoder.store.state0\[44\]\[9\]_reg/SE does not have access point
   eco: no access point on g_slice\[1\].decoder.decoder.store.state0\[44\]\[9\]_reg, 213 wires of 231 nets around it removed

The third start settled at 3,031 markers on 1,679 nets from its fifth iteration on, and each of
the four passes, which removed those nets' wires before the next, ended with exactly the same
report. The markers are spread over the die (1,875 shorts, 740 end-of-line keep-outs, 171 spacing),
many of them between a wire and a new flop of the configuration entries. The eco saved its
database with the warning, and ``make`` was stopped at the start of the final stage.

A detailed route of the saved eco in an OpenROAD session of its own, at eight threads, found no
violation in its first iteration. The markers of the eco's session were therefore against shapes
that the router kept from the stopped passes, not against the database. The final stage now
routes the eco once more in its own session whenever the eco's last report holds a marker, and
fails if any remains (``2ce1347``). The same clone then took that commit, and ``make`` went on
from the final stage, since the stamps found release 1.3's stages, the resynthesis and the eco
current.

.. code-block:: text

   final: the eco's route left 3031 markers on 1679 nets
   [INFO DRT-0199]   Number of violations = 0.
   eco: route pass 1, 0 markers on 0 nets

The final stage's extraction read setup at -3.7 ps and hold at -4.1 ps, with one net over the
slew limit. The routed repair moved that net's driver to its fastest Vt and put 16 hold buffers on
16 nets, with no cell moved, and its route went from 73 violations to none. On the new
extraction hold was 0.0 ps with nothing over a limit, and 6 Vt swaps took setup to +1.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run 31
     - Eco estimate
     - Routed
     - After the repair and Vt swaps
   * - Setup at SS (ps)
     - +1.9
     - -3.7
     - +1.5
   * - Hold (ps)
     - +8.0
     - -4.1
     - 0.0
   * - Cells added
     - 1,953
     - 1,953
     - 1,969

The clock report, run by hand on the final database and the SS view as soon as they were written,
passed with the small gate copies: 72.3 ps of spread at SS (run 29: 84.5 ps), 64.9 ps at FF and
62.2 ps at TT, insertion 321.8 ps at SS, in both modes.

The sign-off run began at about 22:57. At 23:59, 27 of its checks had passed (lock, design, bench,
size, structure, placement, equiv, coverage, frozen, crossings, lvs, power, parasitics,
electrical, corners, slack, grid, gatesim, drc, mutants, ir, macros, exceptions, clocks,
constrained, sdc and routing), antenna had nothing to judge, and rtl, rebuilt, levels, goals,
faults and record were still running. The machine was then shut down, and its build folder was
lost with it, so run 31 has no verdict, no project checks and no hand-off, and its block cannot be
released. The scan chains of its block held 1,302 to 1,352 flops each (16 chains).

Four DRC draws on its GDS (``--only drc --seed N``, seeds 1 to 4, about 20 minutes each at three
threads) passed. ``make bcw_drc_windows`` with them found cells or wires changed by the eco in 275
of the 378 windows (1,976 cells and 3,979 nets changed), 187 of them drawn by the sign-off run or a
seed, and 249 windows drawn in all; it failed on the other 88, as it should. The seeds added 53,
48, 40 and 32 new windows, so a dozen or more draws are needed to reach every changed window.

Run 32
======

Run 32 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release`` of a clean clone of ``4b4c499``
with an empty build folder, on another newly set-up machine, from 00:39 to 05:09. The flag makes
the patched block's sign-off run the release run, in which nothing may be open, so that one run
gives both the verdict of ``make signoff`` and that of ``signoff run
signoff/goppingen_msd_bcw.toml --release``; the pending list was empty. Nothing ran beside it but
CI 23 during its eco, and the DRC draws below and the drawing of the routed picture during its
sign-off run.

Release 1.3's stages were built again from the committed files and came out as in runs 22 and 31
up to a hair: the synthesised netlist has the digest of run 20 (``fdc22336``), the last placement
after the tree has 589,542.1 um of HPWL (run 31: 589,542.9), and the detailed route fell from
33,162 violations to none in seven iterations (run 31: 33,181). The patched copy synthesised to
98,418 cells (``137aa926``), and the plan again holds 303 new registers, 3 changed ones and 1,415
cone cells.

The eco added 1,959 cells and removed 3, with 29 gate copies and 9 leaf buffers, moved no start
cell, swapped 35 cells' Vt and estimated +3.3 ps of setup and +8.1 ps of hold. Its route had no
stop this time and ended with no violation in its first pass (8,297 violations to none in six
iterations), so the final stage's second route in a session of its own was not needed.

The final stage's extraction read setup at +2.2 ps and hold at -5.8 ps, with 16 nets into
endpoints under 5 ps of hold and one net over the slew limit. The routed repair moved that net's
driver to its fastest Vt and put 16 hold buffers on the 16 nets, with no cell moved; their route
went from 11 violations to none, and on the new extraction hold was +0.1 ps with nothing over a
limit. No Vt swap after the route was needed. The block has 1,975 cells added against at most
2,113, and no start cell moved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run 32
     - Eco estimate
     - Routed
     - After the repair
   * - Setup at SS (ps)
     - +3.3
     - +2.2
     - +2.2
   * - Hold (ps)
     - +8.1
     - -5.8
     - +0.1
   * - Cells added
     - 1,959
     - 1,959
     - 1,975

The sign-off run, 03:29 to 04:52 at eight threads, ended as follows. Its ``rtl`` check ran beside
the others and took 4,877 s of the run's 4,960 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  rtl          7 of 7 items passed, 4877 s
           note: not a full proof: 37 of 66481 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 81 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS goppingen_msd_bcw: 31 passed; not applicable: antenna, rebuilt, levels

Its report gives ``release: true`` and nothing not run. Its main figures:

* Setup +2.23 ps at SS, +216.0 ps at TT and +313.2 ps at FF; hold +21.7 ps at SS, +9.9 ps at TT
  and +0.07 ps at FF, alike in both modes. The worst setup path runs from
  ``g_slice[1].decoder.decoder.held_shift[0]_reg`` to ``g_slice[1].decoder.packer.record_data[56]_reg``,
  and the worst hold path at FF into the scan input of
  ``g_slice[2].substream.config_entry[1][32]_reg``, a new flop of the configuration entries.
  Paths through the SRAM macros rest on their typical-only views and are estimates.
* Clock slew at the flops 40.8 ps at TT against 60 ps; port skew 20.7 ps at SS against 55.6 ps.
* No pin over a slew or capacitance limit (worst slew 291 ps at SS against 320 ps).
* Goals: 1,975 cells added (at most 2,113), no start cell moved, ``bin_rate_ratio`` 0.9934,
  the die 36,290 um2 as frozen. ``frozen`` found no change to ports, pins, pin order, outline,
  placement or clock tree beyond the listed exceptions.
* Coverage 98.86% of lines and 96.37% of branches; mutants 26 of 30 (85% needed) and 15 of 20 in
  control logic (70% needed). None of the nine survivors lies on a line that the patch changes.
* Static IR drop 1.64% on VDD and 2.09% on VSS on the workload; 122.0 mW on the workload at TT,
  101.9 mW of it in the SRAMs; both estimates, since they rest on the SRAMs' figures.
* 748,694 um of wire and 1,242,234 vias, no router violation, no open or short; 76 windows of the
  deck with no marker that stock blocks do not make too.
* ``record`` passed against the figures of run 29 in ``runs/signoff.csv`` (setup 2.09 ps, wire
  750,141 um, 122.05 mW), all within 2%, so the file was left as it is.

The project's checks, which the same ``make`` then ran on the patched block, passed:

.. code-block:: text

   outline: pass            54.49% used, outline 5.0000 : 1
   cell_mix: pass, SLVT 8066 of 107115 cells, 7.53% against at most 28%
   clock_report: pass       spread 61.5 ps at SS, 55.9 at FF, 52.7 at TT; insertion 320.2 ps at SS
   hold_share: pass         3236 buffers, 235.9 of 17149.6 um2, 1.38%; worst hold 0.1 ps at FF
   ir_map: pass             VDD 1.93%, VSS 2.39% with both SRAM power counts (estimate)
   scan_shift: pass         16 chains of 1,302 to 1,352 flops, 257 to 307 bits each, none wrong
   xcheck: passed           1362 cycles checked, 0 unknown

``make bcw_compare`` after the run held the eco's estimate and the final stage's routed
extraction against sign-off's SS parasitics, path by path for the 20 worst endpoints of each
(the review of release 1.3, second finding). The eco's estimate, which takes its new and changed
nets from the placement, was 1.0 ps optimistic at the worst endpoint (3.27 ps against 2.23 ps),
and its 20 endpoints moved by -4.46 to +8.13 ps, mean -0.26 ps. The final stage's own extraction
equals sign-off's on all 20 of its endpoints.

.. code-block:: text

   endpoint                                                  estimate extracted   change
   g_slice[0].decoder.decoder.held_then_bypass_reg/D             3.27     11.40     8.13
   g_slice[2].decoder.decoder.store.held_decay1[12]_reg/D        3.70      3.77     0.07
   g_slice[1].decoder.packer.record_data[56]_reg/D               5.60      2.23    -3.37
   g_slice[0].decoder.sequencer.advanced_top[22]_reg/D           6.93      2.93    -4.00
   20 endpoints in both: change from -4.46 to 8.13 ps, mean -0.26 ps; 0 not in the extracted list
   worst: estimate 3.27 ps, extracted 2.23 ps

``make handoff BLOCK=build/bcw`` then wrote the hand-off with its digests, and ``make`` ended with
status 0. The clock spread at SS, 61.5 ps, is lower than the 72.3 ps that the clock report gave by
hand on run 31's block; the two blocks differ in their eco placements and hold buffers, and the
cause of the 11 ps was not looked into.

DRC draws
---------

22 draws of the deck on run 32's GDS (``signoff run signoff/goppingen_msd_bcw.toml --only drc
--seed N -j 3``, each with its own ``--out``), with seeds 1 to 12, 25 to 32, 37 and 39, ran during and after the
sign-off run, up to five at a time, in about 20 to 27 minutes each. Each passed, with no marker
in its 76 windows beyond the rules that stock blocks break. ``make bcw_drc_windows`` with them found
2011 cells new, moved or resized and 3507 nets with new wiring, in 276 of the 378 windows.
The sign-off run and the draws checked 348 windows together, 265 of the changed ones, and
the target failed on the other 11, as it should. The draws after the first eight added
fewer than ten new windows each, so the windows that are left need many more draws. These changed
windows are checked by no draw (column and row of the 42 by 9 windows of about 10 um, counted from
the die's lower left,
the first changed cell or net in each):

.. code-block:: text

   column  5 row 2   net net9754, 1 changes
   column  5 row 6  cell bcw_144641, 155 changes
   column  5 row 8   net _055208_, 4 changes
   column 20 row 0   net _052933_, 2 changes
   column 20 row 1   net _052933_, 2 changes
   column 20 row 2   net _052933_, 2 changes
   column 20 row 3   net _084820_, 3 changes
   column 21 row 2   net _052933_, 2 changes
   column 22 row 0   net _052933_, 2 changes
   column 26 row 6   net _003950_, 26 changes
   column 36 row 2   net fanout_tree_1199_net, 1 changes

Open
====

Release 1.4 is signed off by run 32. What stays open:

* DRC: 11 of the 276 windows that the eco changed are checked by no draw of the deck (Run 32, DRC draws); the sign-off run and 22 draws with ``--seed`` found no marker in the other 265.
* ``rtl`` proves 66,444 of the 66,481 compare points and rests the other 37 on 20,000 random
  cycles in 64 runs, as in release 1.3; it is not a full proof.
* The clock report gave 72.3 ps of spread at SS on run 31's block and 61.5 ps on run 32's. The two
  blocks differ in their eco placements (1,953 and 1,959 cells added) and hold buffers, and the
  cause of the difference was not looked into; both are under 80 ps.
* The eco's route stopped on a pin without an access point twice in run 31 and not in run 32. The
  final stage's second route in a session of its own, which mended run 31, did not run in run 32,
  so it has run once only, in run 31.
* The worst hold slack of the patched block at FF is +0.07 ps, inside the block alone; a parent's
  flat timing has no margin there (integration notes, Release 1.4).
