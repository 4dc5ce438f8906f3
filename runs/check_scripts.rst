=====================================
Project checks on development inputs
=====================================

Six scripts in ``checks/`` measure the targets that sign-off does not: clock spread and insertion
with the SRAM clock latency added, the hold buffers' share of the cell area, the SLVT share, the
utilisation and outline rules of the floorplan, the static drop on the bench's workload, and a scan
shift through every chain. Each reads the built results, prints a table and exits with 1 when a
figure misses its limit or cannot be read. No clock tree or routed database existed when they were
written, so they were run on development inputs built from an earlier placement trial with four
engines, in ``build/checks_dev``.

Development inputs
==================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Made from
   * - ``place.odb``
     - Placed database of the trial, scan flops in place and no chain stitched
   * - ``scan.v``
     - ``place.odb`` with ``stitch_scan_chains`` of the flow's scan script, legalised and written
       as Verilog without taps
   * - ``cts.odb``
     - The stitched database with a tree built from the root in LVT ``BUFx12`` and the clock wires
       estimated on M5, with the SRAM clock pins off the tree while it was built and then joined to
       the input net of the nearest free leaf buffer, one stage ahead of the flops
   * - ``hold_gc.odb``
     - ``cts.odb`` after ``repair_timing -hold`` at SS and FF together, then ``global_connect``

The tree of ``cts.odb`` is not the clock-tree stage of the flow and is far from the plan's, so the
clock, hold and drop figures below judge the scripts, not the design. The routed database of run 16
came later and has a section of its own.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 18 24 40 18

   * - Script
     - Input
     - Figure
     - Result
   * - ``clock_report``
     - ``cts.odb``, func and shift, SS, FF, TT
     - SS spread 245.6 ps, insertion 633.6 ps; FF 206.1 and 434.1 ps; TT 216.6 and 503.0 ps; both
       modes alike. 26,524 flops (22,449 gated) and 36 SRAM clock pins
     - fail
   * - ``hold_share``
     - ``hold_gc.odb``
     - 20,674 ``hold<N>`` buffers (``BUFx2_ASAP7_75t_R``), 1,507.1 of 22,085.2 um2, 6.82%. Hold
       slack -345.0 ps at SS and -234.4 ps at FF in both modes
     - fail (hold missed)
   * - ``cell_mix``
     - ``place.odb``
     - SLVT 0 of 125,202 cells, LVT 14,463, RVT 110,739
     - pass
   * - ``cell_mix``
     - ``hold_gc.odb``
     - SLVT 1,390 of 152,962 cells (0.91%), LVT 19,479, RVT 132,093
     - pass
   * - ``outline``
     - floorplan database of the trial
     - 54.06% utilisation, core 465.750 x 93.150 um, 5.0000 : 1
     - pass
   * - ``outline``
     - ``hold_gc.odb``
     - 61.21% utilisation (tree, repair and hold buffers included), 5.0000 : 1
     - fail
   * - ``ir_map``
     - ``hold_gc.odb``, SS at 0.63 V
     - 210.0 mW of logic at a toggle rate of 0.1 a cycle and 27.6 mW in the SRAMs (estimate), 84 feed
       points a rail. VDD 28.4 mV (4.51%), VSS 25.3 mV (4.02%), limit 18.9 mV
     - fail
   * - ``scan_shift``
     - ``scan.v``
     - 16 chains of 1,657 or 1,658 flops, the four of odd length inverting. 257 or 258 bits checked
       at each output, none wrong. 27,456 of 125,222 cells in the shift cone
     - pass

On VDD the drop is highest along the north edge of the slices, most in the two east slices, where
the M9 straps are 30 um apart. On VSS it is highest in the upper half of the east slices. The
central column, with straps 15 um apart, stays well under the limit on both rails.

Routed database of run 16
=========================

``clock_report``, ``hold_share`` and ``ir_map`` were run on the final database of run 16 with its
SPEF from OpenRCX, at four threads in all.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Script
     - Figure
     - Result
   * - ``clock_report``
     - 20,656 flops (3,435 free, 17,221 gated) and 31 SRAM clock pins, all free. SS spread
       113.6 ps, insertion 373.1 ps; FF 65.8 and 227.9 ps; TT 78.1 and 277.4 ps; both modes alike
     - fail (SS)
   * - ``hold_share``
     - Hold slack 1.1 ps at SS with no failing endpoint, -18.0 ps at FF with 266, in both modes.
       2,103 ``hold<N>`` buffers, 153.3 of 16,231.5 um2, 0.94%
     - fail (hold at FF)
   * - ``ir_map``
     - TT at 0.70 V on the workload. SRAMs at the stated figures (49.0 mW in all): VDD 11.4 mV
       (1.63%), VSS 6.3 mV (0.91%). SRAM views' power added (126.0 mW): VDD 23.5 mV (3.36%),
       VSS 19.0 mV (2.71%)
     - fail (VDD)

The SRAM clock pins carry the modelled internal latency of the flow settings (45.0 ps for
``fakeregfile_128x64``, 42.0 ps for ``fakeregfile_64x64`` and 35.0 ps for ``fakeram7_64x28``, all
estimates). At SS the latest sink is a gated flop of the context store of engine 2 and the
earliest an SRAM read clock of engine 0. The FF hold figure equals sign-off's (-17.95 ps). The worst
endpoint is the scan input of a context store flop in engine 1.

Workload activity
-----------------

``ir_map`` builds the bench with Verilator as sign-off's ``bench`` check builds it, with one more
top module that dumps the design's signals, and runs its workload test at the clock period of the
design description (6,812 cycles). Arrays and wide vectors are traced whole, because synthesis
keeps a register for every bit. Each register of the netlist is looked up by its synthesis name,
the RTL name and bit with ``_reg`` added (an element of an unpacked array is also tried flattened
into one index), and its output takes that bit's toggles per clock cycle and its duty, inverted on
``QN``. SRAM outputs and inputs take theirs the same way. OpenSTA propagates the activity through
the logic, and every clock net toggles at the SDC's rate, gated branches included. The script
fails when fewer than 95% of the registers are found.

On run 16, 20,548 of the 20,656 registers were found, with every SRAM output and input. Of the 108
left, 45 flops have no name (``_169613_`` to ``_169657_``), 36 are bits of the line buffer's
``write_head_left``, which synthesis names bit first and bank second, and 27 are bits that
synthesis added or renamed in each engine (``rows.state[4]`` to ``[8]`` among them). OpenSTA
propagates their activity from their inputs. The 12 ``write_head_left`` bits of banks 0 and 1 are
found under a name that means another bit of the same array.

.. list-table:: Power of run 16, mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - ``ir_map``, workload, TT
     - Sign-off, workload, TT
     - Earlier ``ir_map``, rate of 0.1, SS
   * - Clock
     - 9.5
     - 9.4
     - 14.6
   * - Sequential
     - 7.6
     - 6.1
     - 19.6
   * - Combinational
     - 7.2
     - 2.3
     - 7.4
   * - Logic in all
     - 24.3
     - 17.8
     - 41.6
   * - SRAMs, stated figures (estimate)
     - 24.7
     - 24.7
     - 24.7
   * - SRAMs, views' own power (estimate)
     - 77.3
     - 77.2
     - not counted

The logic draws less on the workload than at a fixed rate of 0.1, and OpenSTA's propagation gives
it more than sign-off's gate-level count (24.3 against 17.8 mW), mostly in the combinational
logic.

The gap between the earlier map's 1.48% (at SS) and sign-off's 3.44% comes from the SRAMs.
Sign-off adds each SRAM view's own power on the workload (4.97 mW for a register file, 2.55 mW for
a ``fakeram7_64x28``) to the statement of work's figure, and the earlier map did not read the
views. The map now reports both counts, and the worse one is judged. With the views' power added
it reads 23.5 mV on VDD and 19.0 mV on VSS. Sign-off reads 24.1 and 19.6 mV with the same SRAM
power and 6.5 mW less in the logic. The worst points are the nodes of the 64x64 register files at
the west and east edges, where the solver draws each SRAM's whole current and where sign-off finds
its worst drop too. At the stated figures alone the worst point lies in the cell rows at the
north-west corner of the core.

The grid is solved in a session of its own that reads no Liberty. A first version solved it in the
power session, with the SRAM views read, and there the solver drew each view's own power at the
SRAM's node on top of the power set for it, while the total it reported held only the set power.
It read 23.5 mV on VDD with the stated figures set and 42.3 mV with the views' power added.

Each rail is fed over every box of its block pins on M9, 18 straps for VDD and 19 for VSS, the
length of the core, as sign-off feeds a net that has no sources of its own. The maps
(``VDD_stated.png``, ``VDD_views.png`` and the same for VSS) paint each SRAM's node as a square.

Bad inputs
==========

Each script was run on broken inputs to see it fail. The edits for the database checks are kept in
``tests/cases/checks`` and are sourced after the database is read (``--tamper``). Every script
also fails when its database, netlist or SDC is missing.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Script
     - Bad input
     - Result
   * - ``clock_report``
     - ``flop_clock_open.tcl``, the clock pin of one flop left open
     - ``func SS: _212988_/CLK is unconnected, neither free nor behind an ICG``, exit 1 (run 16:
       ``_169613_/CLK``)
   * - ``clock_report``
     - ``macro_latency_missing.tcl`` as ``--config``, flow settings without a latency for
       ``fakeram7_64x28``, on run 16
     - ``tests/cases/checks/macro_latency_missing.tcl gives fakeram7_64x28 no modelled clock
       latency``, exit 1
   * - ``hold_share``
     - ``hold_heavy.tcl``, 30,000 more buffers named ``hold<N>``, on run 16 at SS in func
     - ``hold buffers: 32103, 2340.3 of 18418.5 um2 ... 12.71% against under 10%``, exit 1
   * - ``cell_mix``
     - ``slvt_heavy.tcl``, every third logic cell swapped for its SLVT twin
     - ``SLVT 41445 of 125202 cells, 33.10% against at most 28%``, exit 1
   * - ``outline``
     - ``core_narrow.tcl``, the core cut to 90% of its width
     - ``utilisation 60.07% ... FAIL`` and ``outline 4.5000 : 1 ... FAIL``, exit 1
   * - ``ir_map``
     - ``cts.odb``, whose tree buffers were never joined to the supplies
     - ``VDD carries 200.0 mW of the 236.6 mW that the design draws; some cells are not on the
       grid``, exit 1
   * - ``ir_map``
     - ``ir_feed_half.tcl``, every second box of the VDD block pin taken off, on run 16
     - VDD 28.70 mV (4.10%) with the views' power, 23.50 mV without the edit, ``FAIL``, exit 1
   * - ``ir_map``
     - ``--vcd`` naming a dump that does not exist
     - ``activity dump build/bad/missing.vcd is missing or empty``, exit 1
   * - ``scan_shift``
     - ``--break-chain 5``, SE of the middle flop of chain 5 tied low in a copy of the netlist
     - ``chain 5: 1658 flops, true, 257 bits checked, 257 wrong``, ``BENCH FAIL``, exit 1
   * - ``scan_shift``
     - ``scan.v`` with the SI pin of one flop of chain 14 tied low
     - ``chain 14 after 373 flops: 0 scan inputs follow _002819_``, exit 1
   * - ``scan_shift``
     - ``--chains`` with a chain report that gives chain 3 one flop more than the netlist
     - ``the chain report ... and the netlist differ in (chain, flops) [(3, 1658), (3, 1659)]``, exit 1

The hold case held 15,000 buffers at first, which reached 11.22% of the development database's
cell area but only 7.20% of run 16's (``hold_share: pass``). It now holds 30,000. A first cut of
the feed case kept only the westmost VDD strap fed and read 821 mV, more than the supply, since
the solver is linear. It halves the feed points now.

The first ``ir_map`` run on ``cts.odb`` reported 25.5 mV on VDD and passed the power it could see,
200 mW of 236.6 mW, without a warning, because the cells that the tree added had no supply
connection. The script now compares the power in each rail's analysis with the design's and fails
when they differ by more than 1%.

Not covered
===========

* The clock figures are taken without OCV derates and with wires estimated from placement unless
  ``--spef`` is given. Shift and functional mode give the same arrivals because the clock gates'
  test enables are held at 0 in both to let OpenSTA pass the clock.
* The SRAM clock latencies of the flow settings, the SRAM powers and every drop that rests on them
  are estimates. The SRAM views are typical-only and are read at every corner.
* The logic power takes the workload's activity at the registers, SRAM outputs and inputs only.
  OpenSTA propagates it through the logic without glitches, and counts every gated clock branch
  at the full clock rate. Registers that synthesis renamed or re-encoded take propagated activity.
* ``ir_map`` runs at TT and 0.70 V, the corner of sign-off's power check, and needs Verilator for
  the workload.
* ``outline`` holds the utilisation rule on the floorplan database only, where the plan defines it.
* ``scan_shift`` simulates the fan-in of the scan outputs with D and ENA left open, so it shows
  neither capture nor the functional logic. The lengths are traced from the netlist and compared
  with the flow's chain report when one is given. The simulation took 4 minutes 20 seconds in
  Icarus, far over the bench's 40 s, so it stays a check of its own and is no run of the bench.
* Only ``clock_report``, ``hold_share`` and ``ir_map`` are recorded here on a routed database.
  The other checks' figures on run 16 are in the run records (First full pass, Run 16).
