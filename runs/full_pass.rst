==============
First full pass
==============

Run 15 is the first build of the frozen RTL from a clean checkout through routing, GDS and the
sign-off command. It ran ``make signoff`` at eight threads in a fresh clone of commit f3f4421,
with its build folder empty. The chain was stopped once during timing repair after placement, at
20:24, so that it would wait before global routing, and went on from that stage with the same
files. The sign-off configuration of commit e03e069 (``patience = 4``, nothing else changed) was
taken into the clone before the sign-off step. Synthesis gave the same netlist as at the freeze
(97,673 cells).

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Clock tree
     - SS arrival 233.4 ps at the earliest SRAM clock pin to 383.3 ps at the latest flop
       (placement parasitics), SRAM taps within 27.2 ps of their target after four rounds
   * - Repair after the tree
     - setup -83.1 ps at SS (``RSZ-0062``, 1,071 endpoints), hold repaired with 2,103 buffers
       (``RSZ-0033``), SLVT 6.0% of cells, 20,286 um2 and 59% of the core
   * - Global route
     - no overflow after 5 extra iterations, 936,071 um, 59 s; setup -162.8 ps, hold +5.8 ps with
       global-route parasitics; no antenna violation
   * - Detailed route
     - 1 h 8 min at eight threads, 35.4 GB at its peak, 731,462 um and 1,190,060 vias, no
       violation after the seventh iteration
   * - Final and GDS
     - fill, netlist and GDS written, no cell without layout apart from the three SRAM shapes

The route converged as follows (``DRT-0199``)::

    iteration   0       1      2     3    4    5    6
    violations  33,268  4,619  3,001 53   3    3    0

Against run 14, which routed the tree before the gate cloning, the global route needed 5 extra
iterations instead of 50 and 59 s instead of 31 min 52 s, and the wire fell from 1,126,485 to
936,071 um. The clock nets of run 14 included leaf nets 250 um long that fed single clock gates
across an engine, with 108 fF of wire and up to 596 ps from one leaf buffer to a gate's output,
which explains its -435.7 ps of hold.

Sign-off
========

``signoff run`` took about 2,100 s and ended ``SIGNOFF FAIL``: 15
checks passed, mutants stayed open and 13 failed. The project's checks ran after it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - lock, design, bench, size, placement, coverage
     - pass
     - as in CI
   * - lvs, grid, macros, routing, corners
     - pass
     - the GDS's metal traced to every pin and port (the kit has no LVS deck), every supply
       pin on its net, no open or short
   * - exceptions, constrained, sdc, goals
     - pass
     - ``bin_rate_ratio`` 0.9934
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - error
     - the netlist written from the database could not be read (see below)
   * - parasitics
     - fail
     - 2,611 of 103,487 loaded nets without parasitics, all fan-out nets (same cause)
   * - slack
     - fail
     - setup -133.3 ps at SS (1,491 of 44,476 endpoints, 35.7 ns in all), hold -18.0 ps at FF
       (266 endpoints) and -9.8 ps at TT (57), both modes alike
   * - clocks
     - fail
     - clock slew 100.6 ps at TT against 60 ps on 303 of 20,656 flop clock pins
   * - electrical
     - fail
     - 364 pins over the slew limit, worst 457 ps at a clock gate's enable (limit 320 ps)
   * - drc
     - fail
     - M6.W.2 (329 markers) and V7.M7.EN.1 (21) in 76 of 378 windows
   * - mutants
     - open
     - 25 of 30 caught, as listed
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet

.. list-table:: Project checks on the final database, SPEF from OpenRCX
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - outline
     - pass
     - 54.10% and 5.0000 : 1
   * - cell_mix
     - pass
     - SLVT 5.94% of 102,672 cells
   * - clock_report
     - fail
     - SS: spread 107.3 ps, insertion 373.1 ps; FF 66.8 and 228.9 ps; TT 78.1 and 277.4 ps
   * - hold_share
     - fail
     - 2,103 hold buffers, 0.94% of cell area; hold read as -232.0 ps at SS (wrong, see below)
   * - ir_map
     - pass
     - VDD 1.47%, VSS 2.19% of 0.63 V at SS (estimate, SRAM powers from the statement of work)
   * - scan_shift
     - fail
     - could not compile the netlist (same cause as the sign-off errors)

Causes and fixes
================

The flow's fan-out trees (placement) and the buffers beside the SRAM pins named each new
buffer and the net it drives alike, ``fanout_tree_N`` and ``macro_fanoutN``. Verilog keeps one
name space for both, so Yosys stopped on ``Failed to detect width for identifier
\macro_fanout1285``, Icarus on ``'fanout_tree_2578' has already been declared``, and the SPEF
named nets that the timer took for instances. The final stage now renames every such net with a
``_net`` suffix (2,611 nets, commit 9aff851), and the renamed netlist reads in Yosys.

The DRC markers sit at the M5 strap pitch of 5.4 um on the rows of the M8 straps. pdngen joins
the M5 straps to the 1.6 um M8 straps with stacked vias whose M6 pad is as tall as the M8 strap
(``VIA56_20_1_78_78``, M6 from -0.768 to +0.768 um), against 0.64 um for a horizontal M6 shape,
and whose V7 is enclosed on one pair of sides only. This needs a change of the grid, which
rebuilds the placement, and is left to the next pass.

The hold check read the constraints without marking the tree as built, so the port budgets
counted from an ideal clock and the inputs' hold came out by about the insertion delay too
short. With the mark (commit 1652e5c) the same database gives +1.1 ps at SS and -18.0 ps at FF,
as sign-off does.

Setup, hold, the clock slew and the enable slews are repaired on the routed block by the new
``eco`` stage (run 16).

Not checked in this run: the scan shift simulation, the gate-level simulation, the equivalence,
structure and crossing checks, power and IR drop from sign-off, all for the naming fault above.

ECO on the routed block
=======================

Run 16 starts from the routed database of run 15 (its stages up to ``route`` copied into a second
clone at commit 9aff851, with the own-check fix of 1652e5c) and runs the new ``eco`` stage, then
``make signoff`` again. The stage reads the routed wires through OpenRCX at SS and FF and, before
any change, times the block as sign-off did: setup -133.3 ps (TNS -35.7 ns), hold -18.0 ps.

The first try ran at six threads. It swapped 344 clock gates whose flops saw more than 60 ps of
clock slew at SS for ``ICGx8DC_ASAP7_75t_R``, mended 118 slew misses with 182 buffers, and
resized 2,393 cells for setup (341 larger, 2,052 to a faster Vt) with 278 pin swaps. The repair's
own estimate ended at -32.4 ps on 41 endpoints (``RSZ-0062``), and 934 hold buffers cleared hold
at both corners (``RSZ-0033``); SLVT rose to 7.9%. The legaliser then moved 38,843 cells, mostly
by a site or two, so 68,197 nets lost their wires. The router stood at 327,947 violations at 60%
of its first iteration after 22 minutes (the full route of run 15 ended that iteration with
33,268), and the try was stopped. The stage now locks every cell that the repair left in place
and at its size while it legalises (commit 0276ad9).

The second try ran at eight threads and repeated the repair exactly (the same 344 gates, 2,393
resized cells, 934 hold buffers and -32.4 ps estimate). With the lock the legaliser moved only
1,778 cells and 4,052 nets lost their wires, yet the router stood at 1,140,737 violations at 40%
of its first iteration and had reached 41 GB, so it was stopped too. In neither try did
``global_route -end_incremental`` report a rerouted net: the stage starts from a saved database,
without a global route in the session, and the nets whose wires were removed most likely reached
the router without fresh guides. The stage is now out of the path to sign-off (commit 353e962);
its next try first runs a global route in the session.

Run 16 proper is therefore run 15's routed database through the final stage again, now with the
2,611 fan-out nets renamed, and ``make signoff`` with ``--record``, so that the netlist checks
run for the first time.

Run 16
======

Run 16 took the routed database of run 15 through the final stage of commit 353e962 (the 2,611
fan-out nets renamed with ``_net``), the GDS and views, and ``make signoff`` with ``signoff run
--record``, at eight threads. ``runs/signoff.csv`` holds the 16 figures it recorded. The verdict
is ``SIGNOFF FAIL``: 15 checks pass, and the netlist checks that could not run in run 15 now run.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Measured
   * - equiv, gatesim, crossings, power, parasitics
     - pass
     - the final netlist is proved equal to the synthesised one, all eleven runs pass on both
       netlists, every loaded net has parasitics, 119.7 mW on the workload (estimate: the SRAMs'
       power is the statement of work's)
   * - structure
     - pass (with ``--only``)
     - the 12 constant outputs and 12 unread inputs are bits 47:44 of the state link, reserved by
       the interface specification and now listed under ``[[allow]]``
   * - rtl
     - open
     - 4,678 of 20,580 registers' next states and 945 of 2,143 macro inputs differ from the RTL
   * - ir
     - open
     - VDD 3.44% (24.1 mV) at the substream SRAM of engine 0 (52.3, 70.7 um)
   * - electrical
     - open
     - 622 pins over 320 ps at SS, worst 851 ps at clock-gate SE pins on ``scan_en``
   * - slack, clocks, drc
     - open
     - as in run 15 (setup now counts 1,704 endpoints, since the renamed nets carry parasitics)

The ``rtl`` result is new and not yet explained. The final netlist equals the synthesised one
(``equiv``), and the testbench passes on both, so the differences lie between the RTL and the
synthesised netlist as the checker reads them, on the context index registers of the decoders
and the write addresses of the line-buffer banks among others. The slews at the clock gates'
SE pins come from ``scan_en``: the fan-out trees of the placement leave it out, and the repair
does not buffer a net that the functional constraints hold at 0. The IR miss sits where the grid
is thinned outside the central column; the own IR map, with its fixed toggle rate of 0.1 (66.3 mW
in all), reads 1.48% on VDD and 2.19% on VSS at the same place.

The project's checks on run 16: outline and cell mix pass as before; the IR map passes; the
scan shift simulation passes for the first time, with 257 bits shifted through each of the 16
chains of 1,291 flops (inverting, none wrong); the clock report gives a spread of 105.6 ps and an
insertion of 373.1 ps at SS (FF 68.7 and 230.8 ps, TT 78.1 and 277.4 ps); the hold check reads
-18.0 ps at FF with 2,103 hold buffers (0.94% of cell area).
