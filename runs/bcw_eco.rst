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
