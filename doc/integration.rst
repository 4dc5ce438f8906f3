=================================
Goppingen-MSD integration notes
=================================

Goppingen-MSD is one flat hard block in ASAP7 with one clock, ``clk`` at 900 MHz, and one reset,
``rst_n``. It sits in a strip between the bitstream front end to the north and the motion-vector
derivation and residual decoder to the south. The die is 417.420 by 86.940 um (4.80 : 1) and its
core 413.100 by 82.620 um (5 : 1), fixed at RTL freeze. The block holds three engines, 17 SRAM
macros and 98,184 standard cells after synthesis in runs 17 to 22, against 97,673 at RTL freeze (run
records, RTL freeze and Closure). Signals are routed on M2 to M7, and M8 and M9 carry the supply.

Release 1.4 (commit ``547b8ee``) and release 1.3 (commit ``5408518``) were both signed off under
the limits of their day, before the die's aspect ratio joined them. Release 1.4 decodes
``bcw_idx`` by the weights of each CU's own references, and is release 1.3's routed block with an
eco; the section Release 1.4 below gives what it changes for the parent and its own figures. The
other routed figures in these notes are release 1.3's, those of run 22, an uninterrupted
``make signoff`` of a clean checkout of ``87a0496`` that ended ``SIGNOFF PASS`` (run records,
Closure). In run 22 the worst setup slack is +3.07 ps at SS, +215.0 ps at TT and +312.9 ps at FF,
and the worst hold slack +6.8 ps at FF, +19.2 ps at TT and +35.5 ps at SS, alike in both modes.
Paths through the SRAM macros rest on their typical-only views and are estimates. The worst flop
clock pin sees 35.8 ps of slew against a limit of 60 ps, and the DRC deck finds no marker in the
76 of 378 windows that it checks; the rest of the die is not checked by the deck.

The sources after release 1.4 mend six faults that release 1.4 shows at its ports. Their block is
laid out (run records, Mends after release 1.4, run 43) but not signed off, so every view and routed
figure in these notes is still release 1.4's or release 1.3's. A parent that uses release 1.4's block meets these faults:

* ``ref_idx_lX`` of 3 or more decodes as 2 when ``num_ref_idx_l0`` or ``num_ref_idx_l1`` is 10 or
  11, and the rest of the row is misparsed.
* A record is lost when the record FIFO fills while ``rec_ready`` is low.
* After a narrower picture, a later row can overtake an earlier one in the line buffer when the
  south neighbour holds a hand-off long.
* The FIFOs rely on the 64x64 macro holding its read word, which the kit does not promise.
* An MVD component of -2^17 is misparsed.
* ``bin_rate_ratio`` reaches 1.04 to 1.05 on rows of MVDs of magnitude 2 or more, 1.02 after one-bin
  CUs at a CTU's top edge, and 1.33 on rows of CTUs quad-split down to one-bin 16x16 skip CUs below
  a row that runs ahead of them.

The mended sources change the interface at one point: an engine takes its next row's configuration
only once its finished row shows 2,048 retired columns, so a finished row waits for the row before
it to end (interface specification, Row order). The ports, pins, outline and obligations are
otherwise unchanged.

Pins
====

There are 610 pins at ``ENGINES`` = 3. The north and south pins are on M5, 0.48 um apart on the
north edge and 0.24 um apart on the south edge, and the west pins are on M4. Buses run in ascending
bit order from west to east, or from south to north on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Pins
     - Order
   * - North
     - 75
     - Centred on the middle of the edge within about 40 um, from west to east:
       ``s_axis_space[0]``, ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tdest``, bits 0 to 31 of ``s_axis_tdata``, ``clk``, bits 32 to
       63 of ``s_axis_tdata``, ``s_axis_space[1]``, ``s_axis_space[2]``. ``clk`` is at the centre
       of the edge.
   * - South
     - 501
     - 167 pins for each engine k, below slice k (slice 0 west of the central column, 1 and 2 east
       of it), from west to east: ``rec_data`` bits of engine k, ``rec_last[k]``,
       ``rec_valid[k]``, ``rec_ready[k]``, ``link_out_state`` bits of engine k,
       ``link_out_valid[k]``, ``link_out_ready[k]``, ``link_in_state`` bits of engine k,
       ``link_in_valid[k]``, ``link_in_ready[k]``. No pins lie below the central column.
   * - West
     - 34
     - ``scan_in[i]`` and ``scan_out[i]`` side by side at the height of scan band i, band 0 at the
       south edge. ``rst_n`` and ``scan_en`` lie between bands 7 and 8.

The exact places are in ``goppingen_msd_pins.tsv``, which ``VIEW=pins`` in ``flow/views.tcl``
writes to ``build/views`` from the final database. It gives one pin a line with its edge, name,
direction, layer and centre in um, in order along each edge, and the view fails if a pin lies off
the die edge.

Clock
=====

``clk`` enters at the centre of the north edge and is modelled in both modes as driven by
``BUFx4_ASAP7_75t_R``. Inside the block it drives five levels of ``BUFx24`` buffers, and the bottom
level feeds the clock gates, the leaf buffers of the free flops and the SRAM clock pins. The SRAM
clock pins therefore arrive about one gate delay ahead of the flops, which is close to the modelled
internal latency of their macros (the plan, Clock).

The insertion delay is the latest arrival of the rising edge from ``clk`` at a flop or SRAM clock
pin, and the spread is the latest arrival less the earliest. Both are library delays at the corner
without OCV derates, and an SRAM clock pin counts with the modelled internal latency of its macro
(see Macros). The insertion delay must be at most 350 ps and the spread at most 80 ps at each corner
in both modes. The parent balances its registers against the block's mean arrival, because the port
budgets count from it. The clock report in the hand-off gives the earliest, latest and mean arrival
for each mode and corner, and the arrival at every sink.

.. list-table:: Clock tree of run 22, routed
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Insertion (ps)
     - Spread (ps)
   * - SS
     - 317.5
     - 59.2
   * - TT
     - 253.1
     - 50.2
   * - FF
     - 225.7
     - 54.0

These figures come from the project's clock report on the routed block of run 22 with its extracted
parasitics, and they are the same in both modes. The SRAM clock pins count with the modelled
latency of their macros, so the figures are in part estimates.

Reset
=====

``rst_n`` is sampled as data by a two-stage synchroniser, and the synchronised reset is registered
once more for each slice and for the central column before it reaches the flops as a synchronous
reset. ``rst_n`` may be asserted and released at any time. The assertion and the release take
effect three clock edges after ``rst_n`` is sampled at the new level, and ``rst_n`` must stay low
for at least four cycles with ``clk`` running (the interface specification, Reset).

Only the path from the pin to the first synchroniser stage is timed. It is limited to 55% of the
period inside the block, counted without clock latency (611 ps in ``func``, 5,500 ps in
``shift``), which leaves 45% to the parent. It has no hold check. In ``shift`` the first stage
also samples ``rst_n`` whenever ``scan_en`` is low, and sign-off lists the reset crossing in both
modes. Run 17's sign-off listed it in ``func`` alone and failed its crossing check, which passed on
run 17's database once the entry for ``shift`` was added; the crossing check passes in runs 19 to
22.

Modes and constraints
=====================

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 54

   * - Mode
     - Clock
     - File
     - ``scan_en``
   * - ``func``
     - 900 MHz
     - ``constraints/func.sdc``
     - Held at 0 by case analysis.
   * - ``shift``
     - 100 MHz
     - ``constraints/shift.sdc``
     - Not held. It is timed as an input with the 45% budget (4,500 ps), because it changes
       between the last shift edge and the capture edge.

In ``shift`` the functional ports keep their paths with the same 45% budget. Both files carry
35 ps of setup and 10 ps of hold uncertainty and 5% OCV on cells and nets. The SRAM macros are
derated by 10% because their views are typical-only. Sign-off times both modes at SS, TT and FF.

``scan_en`` is timed in ``shift``, and sign-off's exception, constraint and SDC checks pass on it
in run 22. Its tree in run 22 has 1,092 buffers over 23,751 pins, and sign-off's electrical check
passes. Run 16, before the tree was built, read up to 851 ps of slew on it.

Port budgets
============

Each budget is the delay taken outside the block, counted from the mean clock arrival at the
block's registers. Inputs are modelled as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 5 fF. The minimum delay is 0 in every case.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 450 ps
     - 4,500 ps
   * - ``s_axis_tready``, ``s_axis_space``
     - out
     - 500 ps
     - 4,500 ps
   * - ``rec_data``, ``rec_last``, ``rec_valid``, ``link_out_state``, ``link_out_valid``
     - out
     - 500 ps
     - 4,500 ps
   * - ``rec_ready``, ``link_out_ready``
     - in
     - 500 ps
     - 4,500 ps
   * - ``link_in_state``, ``link_in_valid``
     - in
     - 500 ps
     - 4,500 ps
   * - ``link_in_ready``
     - out
     - 500 ps
     - 4,500 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 500 ps
     - 4,500 ps
   * - ``scan_en``
     - in
     - held at 0
     - 4,500 ps

The statement of work sets the stream input, returned state, record and outgoing state budgets in
``func``. The others are 45% of the clock period of the mode. Every port is registered at the
boundary, so no port path reaches logic beyond its first or last flop. The SDC views name the
reference pin through which the timer counts each budget from the mean arrival.

Obligations of the neighbours
=============================

The front end must obey these rules (the interface specification, Stream port and Configuration
packet).

* Start a packet for engine k only in a cycle in which ``s_axis_space[k]`` is high.
* Send exactly one configuration packet ahead of every row's substream. Rows are numbered from
  reset across slices and pictures, row r goes to engine r mod ``ENGINES``, and each engine's
  packets keep the order of its rows.
* Start the first row after a reset with ``slice_start`` = 1.
* Never make one engine's packets wait for another engine's records or states. Row r starts each
  CTU only after row r - 1 has retired it, also at a slice or picture start.
* Send ``bcw_enable`` as ``sps_bcw_enabled_flag`` and the weight masks ``weighted_l0``,
  ``weighted_l1`` and ``weighted_smvd`` of every row's slice, taken from the luma and chroma weight
  flags of the prediction weight table in force for the slice, in the picture header or the slice
  header, whatever ``pps_weighted_bipred_flag`` says (the interface specification, Weight masks).
* Send configuration packets of 2 beats and data packets of 1 to 16 beats, and start each row on a
  new word.

The south neighbour must obey these rules (the interface specification, State link).

* Return one state for each state the engine sends, after it.
* Take the record of a hand-off from the record port if it needs it, since the state reaches the
  port first.

Both must treat ``rst_n`` low as the end of all open packets and pending hand-offs, offer no
transfer from then until the block runs again, and return no state for a hand-off sent before the
reset (the interface specification, Reset). This holds when the block is reset alone.

Power
=====

The supply pins are vertical M9 straps of VDD and VSS, 1.6 um wide (``m9_width`` in
``flow/config.tcl``). Each net has a strap every 15 um (``m9_pitch``) across the whole width of the
core, and a VDD strap and the next VSS strap are 7.5 um apart. The parent must feed each M9 strap at
points no more than 30 um apart along its length. Below M9 the block has horizontal M8 straps of
each net every 5.4 um, and straps on M5 to M7 with a denser grid over each SRAM (the plan, Power).
The LEF gives the straps as built.

The block's static drop budget is 3% of the supply on each rail (18.9 mV at 0.63 V, 21 mV at 0.7 V),
counted from the feed points, so any drop in the parent's grid up to them is outside it. Sign-off
and the project's IR map give the drop as a share of 0.7 V. Every figure below is an estimate,
because it rests on the SRAM power.

.. list-table:: Static drop on the workload's activity
   :header-rows: 1
   :widths: 60 20 20

   * - Analysis
     - VDD
     - VSS
   * - Run 22 sign-off (121.8 mW on the workload, 101.9 mW of it in the SRAMs)
     - 1.64% (11.5 mV)
     - 2.08% (14.6 mV)
   * - Run 22 IR map, SRAMs at their views' power plus the statement of work's figures (128.0 mW
       analysed)
     - 1.93% (13.5 mV)
     - 2.37% (16.6 mV)
   * - Run 22 IR map, SRAMs at the statement of work's figures alone (51.0 mW analysed)
     - 1.93% (13.5 mV)
     - 2.37% (16.6 mV)
   * - Run 16 sign-off on the previous grid, for comparison (119.7 mW analysed)
     - 3.44% (24.1 mV)
     - not recorded

The IR map of run 22 takes 26.3 mW of logic power from the workload's activity. Its worst VDD point
lies at (10.31, 2.97) um and its worst VSS point at (45.28, 83.16) um. The IR map in the hand-off
gives the drop across the block with the feed points marked.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 20 26

   * - Macro
     - Count
     - Size (um)
     - Power each (mW)
     - Internal clock latency (ps)
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2.0
     - 45
   * - ``fakeregfile_64x64``
     - 6
     - 8.36 x 28.0
     - 1.2
     - 42
   * - ``fakeram7_64x28``
     - 3
     - 14.63 x 6.0
     - 0.5
     - 35

Every figure in this table apart from count and size is an estimate. The power is the statement of
work's, 24.7 mW for all macros (39.2 mA at 0.63 V), 17 mW of it in the central column with the
line-buffer banks and snapshot banks 0 and 2. The kit's views are typical-only (0.7 V, 25 C) and
give no internal clock, so the latency is modelled in ``flow/config.tcl`` as one internal driver
of 25 ps and a spine from the clock pin to the far corner of the array at 0.5 ps a micron (40.1,
34.0 and 20.5 um).

Scan
====

Every flop is a scan flop. The block has 16 scan chains, each in a horizontal band that leaves and
returns at the west edge, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at
100 MHz with ``scan_en`` at 1, which also opens every clock gate through its test enable.

In run 22 the chains hold 1,302 to 1,303 flops, 20,845 in all (three of 1,302 and thirteen of
1,303). The scan shift check traced them on the final netlist, in agreement with the scan stage's
report, and shifted 257 or 258 bits through each chain with none wrong. Chains 0, 5 and 10 keep
the bit shifted in, and the other 13 invert it, so their ``scan_out[i]`` gives its complement. A
full load takes 1,303 shift cycles, 13.03 us at 100 MHz.

Release 1.4
===========

Release 1.4 changes the block by an eco on release 1.3's routed database: the same outline, pins,
pin order, placement of every released cell and clock tree, with 303 new flops and their logic,
1,975 cells added in all. Its figures are those of run 32, ``make signoff SIGNOFF_FLAGS=--release``
of a clean checkout of ``4b4c499``, whose release sign-off run ended ``SIGNOFF PASS`` (run
records, Release 1.4: the BCW eco). For the parent it changes these things.

* The configuration packet: bit 97 is ``bcw_enable``, and the reserved bits 63:62 and 127:99 carry
  the weight masks (the interface specification, Configuration packet and Weight masks, and the
  obligations above). A front end written for release 1.3 sends those bits as 0, which release 1.4
  reads as unweighted references; the interface specification says for which slices it then keeps
  working.
* The scan chains take the new flops. In run 32 they hold 1,302 to 1,352 flops, 21,148 in all, so
  a full load takes 1,352 shift cycles (13.52 us at 100 MHz). Each new flop stands just ahead of
  the released scan flop nearest to it, and inverts the bit as every scan flop does, so the
  chains' polarity changes: chains 0, 5, 7, 9, 10, 12, 14 and 15 keep the bit shifted in, and
  chains 1, 2, 3, 4, 6, 8, 11 and 13 give its complement. The scan shift check traced every chain
  on the final netlist and shifted 257 to 307 bits through each with none wrong.

  .. list-table::
     :header-rows: 1

     * - Chain
       - 0
       - 1 to 4
       - 5
       - 6
       - 7
       - 8
       - 9
       - 10
       - 11
       - 12
       - 13
       - 14
       - 15
     * - Flops
       - 1,302
       - 1,303 each
       - 1,302
       - 1,341
       - 1,352
       - 1,345
       - 1,340
       - 1,330
       - 1,339
       - 1,322
       - 1,329
       - 1,326
       - 1,308

* Timing at the ports and inside: the worst setup slack is +2.23 ps at SS, +216.0 ps at TT and
  +313.2 ps at FF, and the worst hold slack +0.07 ps at FF, +9.9 ps at TT and +21.7 ps at SS, alike
  in both modes. The worst hold path at FF ends at the scan input of a new configuration flop, in
  the shift and the functional mode alike; it is met inside the block, with no margin left for a
  parent's flat timing. The port skew of the clock is 20.7 ps at SS against 55.6 ps, and the worst
  flop clock pin sees 40.8 ps of slew at TT.
* Clock: insertion 320.2 ps at SS, 255.4 ps at TT and 227.8 ps at FF, spread 61.5, 52.7 and
  55.9 ps, from the clock report of the patched block; the new flops hang on new copies of the
  released clock gates (sign-off ``frozen`` lists them).
* Supply: static drop 1.64% on VDD and 2.09% on VSS on the workload at sign-off, and 1.93% and
  2.39% in the project's map with both SRAM power counts; power 122.0 mW on the workload at TT,
  101.9 mW of it in the SRAMs. All of these rest on the SRAMs' figures and are estimates.
* DRC: no marker in the 76 windows of the sign-off run. The further draws over the windows that
  the eco changed are in the run records (Release 1.4: the BCW eco).
* ``make signoff`` writes the patched block's views to ``build/bcw/views`` and its hand-off to
  ``build/bcw/handoff`` (``make handoff BLOCK=build/bcw``), with the same files, names and
  sessions as below: each Liberty and SPEF file in a session of its own for its corner, and the
  Liberty files from the constraints without driving cells.

Hand-off views
==============

``make views`` writes the views of the final database to ``build/views``. ``make handoff`` copies
them with the GDS, the clock report, the hold report and the IR maps into ``build/handoff``, named
after the design and the corner or mode, and writes their SHA256 digests to ``SHA256SUMS``. The
reports are those of the last ``make project_checks`` on the same final database, whatever their
verdict, and a missing file stops the target. Each Liberty and SPEF file is written in its own
session for its corner. The kit has one set of extraction rules, so the three SPEF files differ
only in the corner name.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Use
   * - ``goppingen_msd.gds``
     - Routed block merged with the kit's cell layouts by KLayout. The kit has no layout for the
       three macro shapes, so they appear as empty cells under their own names.
     - Layout of the parent
   * - ``goppingen_msd.lef``
     - Abstract of the routed block (``write_abstract_lef``) with outline, signal and supply pins
       and obstructions
     - Placement and routing of the parent
   * - ``goppingen_msd_SS.lib``, ``goppingen_msd_TT.lib``, ``goppingen_msd_FF.lib``
     - Timing model of the routed block in ``func`` with extracted parasitics
       (``write_timing_model``), built without the constraints' driving cells so that the parent's
       drivers are timed into it
     - Timing of the parent with the block as one cell. ``shift`` is not modelled.
   * - ``goppingen_msd_SS.spef``, ``goppingen_msd_TT.spef``, ``goppingen_msd_FF.spef``
     - Parasitics extracted from the routed block with the kit's rules
     - Flat timing of the block with the netlist, in either mode
   * - ``goppingen_msd.v``
     - Final Verilog netlist with the scan chains stitched, without fill and tap cells
     - Gate-level simulation, equivalence and flat timing
   * - ``goppingen_msd_func.sdc``, ``goppingen_msd_shift.sdc``
     - Constraints of each mode as the timer resolves them on the routed block, with the reference
       pin of the port budgets named
     - Flat timing of the block, and the port budgets
   * - ``goppingen_msd_pins.tsv``
     - Edge, name, direction, layer and centre of every pin, with the supply straps as area pins
     - Pin order and places in the parent's floorplan
   * - ``goppingen_msd_clock_report.txt``, ``goppingen_msd_clock_arrivals.tsv``
     - Insertion delay and spread for each mode and corner, and the arrival at every sink
     - Balancing ``clk`` in the parent
   * - ``goppingen_msd_hold_report.txt``
     - Worst hold slack and failing endpoints for each mode at SS and FF, and the hold buffers'
       share of the standard-cell area
     - Hold margin inside the block
   * - ``goppingen_msd_ir_map.txt``, ``goppingen_msd_ir_VDD_stated.png`` and the three other maps
     - Static drop of each rail from the M9 feed points on the workload's activity, with the SRAMs
       at the statement of work's figures alone (``stated``) and with their views' power added
       (``views``), all estimates
     - Feed points and the supply budget of the parent's grid
