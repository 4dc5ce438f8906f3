=====================
Clock tree by script
=====================

The clock tree is now built by the stage's own commands, without ``clock_tree_synthesis``. The
``clk`` pin at the north centre of the die drives one root buffer at the load centre of the
block. The root splits east and west, and each half splits again, so that the three upper levels
form a binary tree along the strip whose parents stand midway between their children. The two
lower levels split eight ways, into 32 and then 256 bottom buffers. Every buffer is a
``BUFx24``, and the seven of the top three levels are SLVT. The bottom buffers drive the leaves:
the clock gates, the leaf buffers of the free flops and the SRAM clock pins.

Each clock gate is cloned until every copy drives at most 24 flops within 24 um, and drives them
without buffers. A copy whose net (pins and estimated wire) is over 10 fF becomes
``ICGx8DC_ASAP7_75t_R``, the others stay ``ICGx4_ASAP7_75t_R``. The free flops are grouped the same
way behind ``BUFx4f`` leaf buffers, or ``BUFx6f`` over 10 fF. At each level the leaves are cut
into groups of equal input capacitance along the longer side of their box. The SRAM clock pins
(25 fF each) take part as leaves, so they arrive with the gates' clock inputs, about one gate
delay ahead of the flops. That delay is close to the shapes' modelled internal latency.

The tries below ran ``flow/cts.tcl`` on the repaired placement of the frozen netlist (97,673
cells) with the other files of d9283c0, at up to four threads in all. Each was measured with
placement parasitics (clock wires as the mean of M5 and M6, ``set_parasitic_estimates``),
without OCV derates, at SS, TT and FF. Insertion and spread count the flop clock pins and the
SRAM clock pins with their modelled internal latency added (45, 42 and 35 ps), so the SRAM part
of every figure is an estimate.

Cause
=====

Try 0 is the previous script on this placement. As in the clock tree studies, its flops lie
eight ``BUFx12`` stages below the port, or six and a gate, and the builder's leaf clusters and
long leaf nets set the slew. The largest leaf slews came from gates with 12 to 24 flops in a box
of 30 to 45 um (width plus height), and from leaf clusters whose box reached 118 um. At TT,
``ICGx4`` slew rose from about 13 ps for three flops within 10 um to 59 ps for 15 flops over 44
um. Run 15 read 100.6 ps routed where try 0 reads 66.5 ps on placement parasitics, so the routed
leaf nets were taken to be about 1.5 times as slow, and a placement estimate of 40 ps was set as
the aim.

In the first scripted tries most of the spread came from the bottom level. In try 1 each bottom
buffer drove 31 or 32 leaves, its output slew reached 68 ps and the gate delays ranged from 37 to
77 ps. SRAM taps hung on the level above the bottom added wire and load to some branches, so the
inputs of the bottom buffers spread over 22 ps. Lines from the per-level report of try 3 (SS,
in ps)::

    level             count  input arrival  input slew   delay
    clock_branch_3       16  161.7..168.3   37.6..43.0   37.2..40.3
    clock_branch_4      128  201.6..217.5   27.8..51.6   34.8..54.6
    ICGx4              1328  240.3..280.0   28.4..86.4   31.0..64.1
    ICGx8DC             428  245.4..277.3   37.9..83.0   36.4..46.8

Tries
=====

.. list-table::
   :header-rows: 1
   :widths: 5 37 11 11 11 11 9 8 7

   * - Try
     - Tree
     - SS insertion / spread (ps)
     - TT insertion / spread (ps)
     - FF insertion / spread (ps)
     - TT flop slew, worst (ps)
     - Flops over 60 ps at TT
     - Tree buffers
     - SLVT in tree
   * - 0
     - Previous script: builder with ``BUFx12``, gates as sinks, SRAM taps moved in four rounds
     - 365.0 / 64.7
     - 276.1 / 57.7
     - 228.6 / 56.2
     - 66.5
     - 9
     - 652
     - 0
   * - 1
     - Scripted tree with fan-outs 1, 2, 2, 4, 4 (64 bottom buffers), equal counts, SRAM taps above
       the bottom, all ``ICGx4``
     - 353.0 / 76.7
     - 263.3 / 55.6
     - 213.1 / 44.1
     - 60.8
     - 5
     - 370
     - 0
   * - 2
     - 128 bottom buffers, gates over 45 ps of slew at SS to ``ICGx8DC`` (764)
     - 349.5 / 74.0
     - 264.9 / 57.3
     - 227.7 / 58.4
     - 33.1
     - 0
     - 434
     - 0
   * - 3
     - Groups of equal input capacitance, SRAM pins as leaves, gates over 12 fF to ``ICGx8DC`` (428)
       before the tree is built
     - 340.5 / 69.1
     - 261.6 / 57.8
     - 225.1 / 59.7
     - 35.7
     - 0
     - 417
     - 0
   * - 4
     - Fan-outs 1, 2, 2, 8, 8 (256 bottom buffers), limit 10 fF (769 ``ICGx8DC``)
     - 335.6 / 54.4
     - 259.1 / 46.5
     - 222.0 / 48.6
     - 33.5
     - 0
     - 561
     - 0
   * - 5
     - As 4, top three levels SLVT
     - 312.9 / 53.3
     - 245.5 / 45.9
     - 215.0 / 48.2
     - 33.5
     - 0
     - 561
     - 7

Tree buffers count every buffer that drives a clock net (branches, leaf buffers and, in tries 1
and 2, the 17 SRAM taps). Try 1 was measured on a build whose branch buffers had malformed names,
with the same tree. Try 5 is the flow's tree. The stage with its final script (the same tree, a
guard for gates without flops and a new SRAM report) gave the same figures again. Its arrivals at
SS fall as follows (10 ps bins)::

    bin (ps)   250  260    270    280    290    300  310
    sinks        1  1,254  6,031  8,324  4,206  834   37

Lowering the gate limit from 12 to 10 fF and spreading the bottom over 256 buffers took the
spread from 69.1 to 54.4 ps, because the bottom nets got lighter and the gate inputs' slew fell
from up to 86 to up to 61 ps. The SLVT top levels are common to every sink and took 22.7 ps off
the insertion at SS with no change in spread. The SRAM pins end 14 ps early to 19 ps late
against the flops' mean at SS (estimate), and the latest are pins of the line-buffer banks.

The project's clock report, which estimates clock wires on M5 alone and adds 50 ps to every SRAM
clock pin, passes on the same database in both modes::

    mode   corner  sinks  spread<=80  insertion<=350  result
    func   SS      20687  58.6        326.9           pass
    func   FF      20687  61.4        237.1           pass
    func   TT      20687  59.7        268.1           pass

Effects on timing
=================

Setup and hold of the tree's database before any repair, with 5% OCV, at SS for setup and FF
for hold, with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Before repair
     - Try 0
     - Try 5
   * - Worst setup slack
     - -197.6 ps
     - -197.8 ps
   * - Total negative slack
     - -231.9 ns
     - -201.0 ns
   * - Failing setup endpoints
     - 3,964
     - 3,653
   * - Worst hold slack at FF
     - -41.8 ps (539 endpoints)
     - -41.0 ps (409 endpoints)

The worst setup path still ends at a clock gate's enable, now on an ``ICGx8DC``. The gate's clock
leads its flops by one gate delay, as before. The design area after the tree is 20,413 um2
against 20,107, mostly for the 769 larger gates. The scan stitching stage ran on the new tree and
formed 16 chains of 1,291 flops.

The repair stage after the tree then ran unchanged on the stitched database, at four threads in
18 min 30 s. Its setup repair ended at -35.5 ps on 352 endpoints (``RSZ-0062``), where run 15
ended at -83.1 ps on 1,071. The hold repair inserted 1,203 buffers in the functional mode and 8
in shift and ended at +5.0 ps, against 2,103 in run 15. SLVT then stood at 5.5% of 100,961
cells and the design area at 20,529 um2. Run 15 started from a placement of the same netlist with
the earlier configuration, so the comparison is indicative only.

Not checked
===========

Every figure rests on placement parasitics. The tree was not routed, so the routed slew at TT,
the congestion of the 256 bottom nets and the long upper nets on M5 and M6, and the routed
insertion and spread were not measured. At the ratio between run 15 routed and try 0 (1.5),
this tree's worst leaf slew would come near 50 ps at TT. No non-default rule is
set on the upper nets, which carry every sink and are most exposed to coupling. The clones and
the ``ICGx8DC`` gates have not been through the equivalence and clock-gate checks of sign-off.
The ``ICGx8DC`` enable pin loads its net little more than the ``ICGx4`` one (0.49 against
0.43 fF), and the clone count is unchanged, but the worst setup path before repair still ends
at a gate enable. Hold and setup were repaired on placement parasitics only.
