==================
Goppingen-MSD plan
==================

Goppingen-MSD decodes the coding-tree and inter-prediction syntax of H.266 slices coded with
wavefront parallel processing. Three engines each decode one CTU row at a time from their own
substream, and row r goes to engine r mod ``ENGINES``. An engine turns its row into CU records for
the motion-vector derivation to the south. Intra, residual and in-loop filter syntax belong to the
south neighbour, so the engine hands its arithmetic decoder state over the state link at those
points and resumes with the state that comes back.

The block is one flat level in ASAP7 at 900 MHz, about 95,000 standard cells and 17 SRAM macros. The
die is 417.420 by 86.940 um (4.80 : 1) and its core 413.100 by 82.620 um (5 : 1), fixed at RTL
freeze. Its ports, formats and ordering rules are given in the interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 50 20

   * - Unit
     - Count
     - Contents
     - Cells each (plan)
   * - ``stream_router``
     - 1
     - Stream input registers, engine decode, FIFO and queue counts, ``s_axis_space``
     - 1,500
   * - ``substream_fifo``
     - ``ENGINES``
     - 1R1W 64x64 SRAM, pointers, three read-ahead registers and a two-packet configuration queue
     - 200
   * - ``engine``
     - ``ENGINES``
     - Bitstream reader, arithmetic decoder, context store, syntax sequencer, neighbour store,
       record packer, state link, row control
     - 10,500
   * - ``line_buffer``
     - 1
     - Eight 128x64 banks and the pipelined crossbar
     - 4,500
   * - ``snapshot_bank``
     - ``ENGINES``
     - Single-port 64x28 SRAM written by engine k and read by engine k + 1
     - 150
   * - ``record_fifo``
     - ``ENGINES``
     - 1R1W 64x64 SRAM, pointers and three read-ahead registers, the first of which drives the port
     - 250
   * - Wrappers
     -
     - Reset synchroniser, clock gates, SRAM wrappers
     - 400

The plan's estimate was 3,700 cells for an engine's context store, 1,500 for the reader and
arithmetic decoder, 3,000 for the sequencer, 1,400 for the neighbour store and 900 for the record
packer, link and row control, about 11,100 cells for an engine with its FIFOs and snapshot bank and
about 52,000 cells at four engines. The first synthesis of the full-size RTL at four engines gave
126,919 standard cells, about 26,000 for each engine with its FIFOs and 22,800 shared, because the
context store, the sequencer and the crossbar registers came out two to three times larger than
estimated. Three engines give about 101,000 cells and five about 153,000, so ``ENGINES`` is set
to 3, the value nearest the statement of work's 52,000. The counts and the way each cell was given
to an engine are in the run records (Synthesis at four engines). The size of the block is taken as
measured at RTL freeze, with ``ENGINES`` = 3, 97,673 standard cells and 17 macros, in place of the
statement of work's 52,000 cells and 20 macros. No function is padded or cut to meet the estimate.
The sizes below follow the synthesis at three engines. The mends after release 1.4 (the FIFOs'
third read-ahead register, the MVD bypass run and its component registers, the top-edge hints and
the top-edge words held apart and read within the CTU) bring the synthesis to 106,787 cells, whose
area fills 57.99% of the frozen core against 54.62% before them (run records, Mends after release
1.4, run 43).

Engine
======

The regular-bin loop is two cycles long. It is not pipelined further, because each bin selects the
next context.

* In cycle A the registered context index selects one state through the read multiplexer, together
  with its stored MPS and 5-bit probability index. While the index is looked up, the LPS decision
  and the renormalising shift are formed from the range and offset for all 32 probability indices,
  so the looked-up index only selects among them. The bin, the shift and half of the LPS product are
  registered, and the selected state is decayed by both adaptation rates beside the lookup.
* In cycle B the decayed state is completed with the bin and written back, the new range and offset
  are formed from the registered shift and product, and the next syntax element and context index
  are registered. The sequencer forms the next index for both bin values during cycle A, so cycle B
  only selects between them. When the next bin is a bypass bin, cycle B also decodes it.

The state written at the end of cycle B is read in the next cycle A, so no forwarding path is
needed. Cycle B also stores the MPS and the 5-bit probability index beside each state, which keeps
the adder of the probability estimate out of cycle A. Bypass bins are decoded two a cycle
by a separate path with fixed-length and truncated-unary modes. The magnitudes and signs of one
``mvd_coding`` call are decoded as one bypass run, which starts in cycle B of the call's last
``abs_mvd_greater1_flag`` and takes two bins a cycle across the boundaries of its elements, so an
element of one bin or of an odd number of bins wastes no half cycle. ``abs_mvd_minus2`` uses the
limited Exp-Golomb code of H.266 (Supported syntax). The bitstream reader holds two words from the
substream FIFO and supplies up to eight bits a cycle.

The context store holds the 66 contexts of the engine's syntax in flops, each with a 10-bit and a
14-bit probability state. The 4-bit shift index is a constant of the context and comes from the
initialisation table. At a row start the store is initialised from the table one context a cycle
(66 cycles), or loaded from the snapshot bank of the row above (60 words, one a cycle).

Throughput
==========

One engine decodes one context-coded bin every two cycles or two bypass bins a cycle, which at
900 MHz is 450 million context-coded bins a second per engine and 1.35 billion for three engines.
``bin_rate_ratio`` measures this in the workload run. For the worst engine and row it is the cycles
of the row's window divided by 2 x (context-coded and terminate bins) + 0.5 x (bypass bins) of the
same window, and it must stay at or below 1.0. The window opens with the first record of the row's
second CTU and closes with its last record (the interface specification, Supported syntax, Bin rate
window). The workload's rows are inter CUs without hand-offs, every CTU of a row is credited more
cycles than the CTU above it so that no row waits on its predecessor, every FIFO is kept supplied
and every ready input is held high. Hand-offs are bounded separately (the interface specification,
Hand-off turnaround).

A row of 128x128 skip CTUs is the hardest case for the line buffer. Such a CTU has at most five
context-coded bins (``split_cu_flag``, ``cu_skip_flag``, ``merge_subblock_flag``,
``mmvd_merge_flag`` and the first bin of ``merge_idx``, since ``regular_merge_flag`` is not coded
at a width or height of 128), so it lasts 10 cycles. Its line-buffer work is one read and one
write.

* The read fetches the word that holds the CTU's first column. It is issued during the previous CTU
  as soon as the row order allows, and it takes about six cycles without a conflict, so the CTU
  never waits for it. The CTU's other words are read during the previous CTU as well, and those
  not yet read when the CTU begins are read within it, but only with one of the engine's read
  credits free and no span write queued, so that they never hold back a write. Reads for top-edge
  node columns at split decisions and for the hints below come first.
* The write is one span of 32 columns, which is 16 words or two cycles at each bank. With all three
  engines in such rows, each bank's write port is busy 6 cycles in every 10.

A CTU boundary costs no cycle when the first word of the next CTU has returned, so such a row
meets the ratio as long as the sequencer presents every request in the cycle in which the previous
response arrives.

A node at the top edge of its CTU needs the above word of its first column before its first request,
and a short CU before it (a skip CU of one bin) gives a read issued at the split decision too little
time, whatever the split and whichever flag decides it. The neighbour store therefore holds the next
CTU's top-edge words apart, up to 16, and the line-buffer client reads them ahead as above, in
column order after the first. At the CTU boundary they become the current CTU's words, and the
client reads the current CTU's words still unread in column order, after the words that nodes need
and the hints, before any word of the next CTU. With two reads in flight it reads about one word
every two and a half cycles, so the top-edge nodes no longer depend on the CTU before having lasted
long enough for the reads ahead: in the bench's bin-rate cases, quad-split CTUs down to one-bin
16x16 skip CUs after CTUs of one CU among them, no row exceeds the ratio. When ``split_cu_flag`` of a top-edge node is 1 the sequencer also hints the words of
every vertical split that the node allows, when the above neighbour is available (``slice_start``
is 0). The line-buffer client reads hinted words after the words it needs and after the next CTU's
first word when the row order allows that read, and drops the hints at the node's split decision.
A next-CTU read that the row order still holds back does not hold back a hint. When an above word
is still late, the sequencer waits in its next-node step and resumes in the cycle the word
arrives.

The record packer reports its space and whether it is empty as they will be after the push of the
current cycle, and the sequencer registers its issue permission from them, so a record is never
pushed into a full packer. The line-buffer client's write space is taken the same way.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 16 36

   * - Use
     - Macro
     - Count
     - Size (um)
     - Place
   * - Line buffer
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - South edge of the central column, in back-to-back pairs
   * - Substream FIFO
     - ``fakeregfile_64x64``
     - 3
     - 8.36 x 28.0
     - North edge of slice k
   * - Record FIFO
     - ``fakeregfile_64x64``
     - 3
     - 8.36 x 28.0
     - South edge of slice k
   * - Context snapshot
     - ``fakeram7_64x28``
     - 3
     - 14.63 x 6.0
     - Between its writer and its reader

The line buffer holds one 32-bit entry for each 4-sample column of a picture up to 8,192 samples
wide, which is 2,048 columns or 65,536 bits, exactly eight banks of 128 x 64 bits. Two columns share
a word, and consecutive words go to consecutive banks, so the columns of a CTU are spread over all
eight banks. The snapshot bank holds 66 contexts of 24 bits, packed seven contexts to six 28-bit
words, in 60 of its 64 words. Each substream FIFO holds 64 words (512 bytes), and each record FIFO
64 beats.

The read output of a macro is valid only in the cycle after a read, as the kit's models define it,
so every word that a unit still needs is held in a register of its own. Each FIFO reads ahead into
three registers (the output, a second and a third), and it reads only when one of them is sure to
be free for the word, so the consumer's ready never reaches the read enable. The line-buffer banks
and the snapshot banks register their read word in the cycle after the read.

Every macro sits behind a wrapper, and both clocks of the 1R1W macros are tied to ``clk``. All
pins of a macro lie on its left edge on M4, so a macro is placed R0 or MY with its pins towards the
logic that uses them. The kit's views of these macros are typical-only (0.7 V, 25 C), with a
clock-to-output of 218 ps and a setup and hold of 50 ps for every shape. Every timing and power
figure that rests on them is an estimate, and the constraints derate the macros by 10% instead of
5% for that reason.

Floorplan
=========

The core holds the synthesised cell area with scan flops and the macros at 54% utilisation, and the
outline is fixed at RTL freeze. The sizes below come from the synthesis of the frozen RTL at three
engines (run records, RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Standard cells with scan flops and ties
     - 14,549.5 um2
   * - Macros (8 x 8.36 x 33.6 + 6 x 8.36 x 28.0 + 3 x 14.63 x 6.0)
     - 2,247.2 + 1,404.5 + 263.3 = 3,915.0 um2
   * - Core area, (14,549.5 + 3,915.0) / 0.54
     - 34,193 um2
   * - Core height, square root of 34,193 / 5, in whole rows of 0.27 um
     - 82.62 um (306 rows)
   * - Core width, 5 x height, in whole sites
     - 413.10 um (54.10% utilisation after rounding)
   * - Die, with 2.16 um on each side
     - 417.42 x 86.94 um

The strip holds a central column and three engine slices. The column carries the stream router
under the stream pins at the north edge and the eight line-buffer banks at the south edge. It must
stand near the middle of the strip, because the router writes every substream FIFO from under the
pins at the middle of the north edge, and the line buffer serves every engine over crossbar
segments registered at both ends. With three slices the column cannot be centred, so slice 0 lies
alone to the west and slices 1 and 2 to the east. The other order (0, 1, column, 2) is the mirror
image in every wire length.

A macro is flush with the core edge or at least 14 um from the end of a row, to avoid short row
segments. The banks stand in four back-to-back pairs of 16.72 um with their pins facing outwards,
and the three channels between the pairs carry the bank logic. Each channel keeps a 14 um row
between the 0.432 um halos of its two banks, so it is 15.12 um wide and the column is
4 x 16.72 + 3 x 15.12 = 112.24 um. That leaves (413.10 - 112.24) / 3 = 100.29 um for each slice.

Each slice holds its substream FIFO at the north edge and its record FIFO at the south edge, both
centred in the slice with their pins towards the column, and its engine between them, with the
slice's record and link pins on the south edge below it. Snapshot bank 0 lies in the column above
the banks, where its writer (slice 0) and reader (slice 1) both adjoin the column. Bank 1 lies on
the boundary of slices 1 and 2. In a ring of three engines any order along the strip puts two ring
neighbours at opposite ends, so bank 2, written by engine 2 at the east end and read by engine 0 at
the west end, lies in the column, and it and the row-order signals from engine 2 to engine 0 take
one more register stage each way.

The longest crossbar segment runs from an engine register at the east edge of slice 2 to the
bank-side registers of the west pair of banks, 2 x 100.3 + 112.2 = 313 um across and up to 83 um
down, about 395 um in all. With the kit's mean signal wire (32.3 ohm and 0.173 fF per um) that is
12.8 kohm and 68 fF, which needs repeaters to fit one cycle (an estimate). The segment carries no
logic and is registered at both ends. The pins and their order are given in the integration notes,
Pins.

Timing budget
=============

Setup is checked at SS (0.63 V, 100 C) with 5% OCV. The logic left in one cycle follows from the
kit's RVT scan flop (``SDFHx1_ASAP7_75t_R``) at 20 to 40 ps of clock slew and a few fF of load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,111
   * - Setup uncertainty
     - -35
   * - Setup of the capturing flop
     - -36
   * - OCV on the clock paths below the common point (5% of about 100 ps each side, estimate)
     - -10
   * - Clock-to-output of the launching flop, derated by 5%
     - -105
   * - Logic and wire as reported by the timer (derated)
     - 925
   * - The same as library delay
     - 881

The regular-bin loop must fit cycle A into these 880 ps of library delay. It is not measured
yet, and placed timing at the slow corner will show it.

A path into a macro needs 50 ps of setup at the macro pin, and the macro clock arrives 35 to 45 ps
early by its shape's modelled latency (see Clock), so data must settle 85 to 95 ps before the
flops' clock edge. Macro read data appears
218 ps after the macro's clock, or 168 ps after the flops' edge before derating, and is registered
at once. Both figures are estimates from the typical-only views. The port budgets are listed in the
integration notes, Port budgets, and are counted from the mean clock arrival at the registers.
Input flops of the stream port lie within 40 um of its pins, and the output flops of the south
ports within 40 um of theirs.

Clock
=====

The clock enters at the centre of the north edge. The clock tree stage builds the tree level by
level with its own commands and does not use the tree builder. The leaves of the tree are the clock
gates, the leaf buffers of the free flops and the 17 SRAM clock pins.

Synthesis gives each register bank with one enable a clock gate, 699 in the frozen RTL, some of them
driving several hundred flops. Each gate becomes an ``ICGx4_ASAP7_75t_R`` and is cloned until each
copy drives at most 16 flops within 16 um, placed at the centre of its flops. Run 17 cloned to 24
flops within 24 um, and its nine flop clock pins over the slew limit lay behind copies whose flops
had spread over up to 22 x 38 um by the time they were routed. The tree stage lists the widest
copies after legalisation. A copy drives its
flops without buffers, so a gated flop lies one gate delay below the bottom of the tree. The free
flops are grouped the same way behind LVT ``BUFx4f`` leaf buffers. A gate or leaf buffer whose net
(pins and estimated wire) is over 10 fF is replaced by ``ICGx8DC_ASAP7_75t_R`` or ``BUFx6f``. The
larger gate is also faster than ``ICGx4``, which brings heavy and light gates closer in delay.

Above the leaves five levels of ``BUFx24`` fan out by 1, 2, 2, 8 and 8, which gives 1, 2, 4, 32 and
256 buffers. At each level the leaf inputs below a buffer are cut along the longer side of their box
into parts of equal input capacitance, and the buffer of each part is placed at its
capacitance-weighted centre. All leaves then lie the same number of buffers below the pin, and each
parent stands midway between its children, which matches the long upper wires along the strip. The
seven buffers of the top three levels are SLVT and the rest LVT. They are common to all sinks and
shorten the insertion without changing the spread.

The SRAM clock pins join the bottom level beside the gates' clock inputs. They arrive about one gate
delay (about 40 ps at SS) ahead of the flops, which is close to the internal clock latency modelled
for their macros. Because the views give no internal clock, the latency of each shape is an
estimate. It counts one internal driver of 25 ps and a spine from the clock pin to the far corner of
the array at 0.5 ps a micron, which gives 45 ps for the 128x64 register file (40.1 um), 42 ps for
the 64x64 (34.0 um) and 35 ps for the 64x28 SRAM (20.5 um). The 50 ps hold window of the views at a
macro input is met by the launching flop's clock-to-output (about 42 ps at FF) and the hold repair.

The spread of arrivals over the flops and the SRAM clock pins, with the modelled latency added, must
stay within 80 ps, and the insertion delay must be at most 350 ps, at each corner in both modes.
Sign-off also limits the clock slew at a flop to 60 ps at TT. Run 15 read 100.6 ps of slew routed
where the previous tree reads 66.5 ps on placement parasitics, so the routed leaf nets are taken to
be about 1.5 times as slow, and the tree aims at 40 ps of slew on placement parasitics. A flop lies
six cells below the pin (five ``BUFx24`` and its gate or leaf buffer), at about 40 ps each at SS.
That gives about 240 ps of the insertion, and the driver of the port and the wires along the strip
give the rest.

.. list-table:: Clock tree on placement parasitics, without OCV derates
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Insertion (ps)
     - Spread (ps)
     - Worst flop slew (ps)
   * - SS
     - 312.9
     - 53.3
     -
   * - TT
     - 245.5
     - 45.9
     - 33.5
   * - FF
     - 215.0
     - 48.2
     -

The figures come from the tree stage on the repaired placement of the frozen netlist, with clock
wires estimated as the mean of M5 and M6 (run records, Clock tree by script). The SRAM part of each
figure is an estimate. At SS the tree leaves 37.1 ps of the insertion limit and 26.7 ps of the
spread limit to routing, and the SLVT levels took 22.7 ps off the insertion. The SRAM clock pins end
14 ps early to 19 ps late against the flops' mean arrival at SS. The tree holds 561 clock buffers,
counting the leaf buffers, and 769 ``ICGx8DC`` gates. The project's clock report, which estimates
clock wires on M5 alone and adds 50 ps at each SRAM clock pin, reads 326.9 ps of insertion and
58.6 ps of spread at SS on the same database.

Routed in run 19, with gate copies of at most 16 flops within 16 um, the tree gives 319.2 ps of
insertion and 70.2 ps of spread at SS (254.4 and 60.3 ps at TT, 227.0 and 62.6 ps at FF), and every
flop's clock slew is within the limit (run records, Closure). Run 20, built from the same inputs,
reads 318.7 ps and 60.8 ps at SS (254.2 and 52.0 ps at TT, 226.7 and 55.3 ps at FF), because its
detailed placement mirrored one instance more and the tree was built on slightly different places.
Run 21 reads 317.3 ps and 59.0 ps at SS (253.0 and 50.2 ps at TT, 225.7 and 54.0 ps at FF), and run
22, whose eco swapped the Vt of 21 more cells, 317.5 and 59.2 ps at SS (253.1 and 50.2 ps at TT,
225.7 and 54.0 ps at FF). Run 17, with copies of 24 flops within 24 um, read 81.4 ps of slew at TT
on 9 of 20,845 pins.

Reset
=====

``rst_n`` passes through a two-stage synchroniser, and the synchronised reset is registered again
for each slice and for the central column before it reaches the flops as a synchronous reset. The
assertion and the release both take effect three edges after ``rst_n`` is sampled at its new level
(the interface specification, Reset). The per-slice register limits the fan-out of each reset net to
one slice, so the reset path is an ordinary one-cycle path.

Flops with a reset hold every valid bit, pointer, count, credit, state machine, published row
number and column count, and every ready and valid output. The flops without a reset are data
registers that are written before they are used. These are the data halves of the port registers,
skid buffers and pipeline registers (qualified by their valid bits), the context store (initialised
or loaded at every row start), the neighbour store and record packer contents (written as each CU
is decoded), and the SRAM contents.

Scan
====

Every flop is a scan flop. Sixteen chains of about 1,290 flops (20,656 flops in the frozen RTL) are stitched by location in horizontal bands of about 5 um (19 rows), each leaving
and returning at the west edge. Shift runs at 100 MHz with ``scan_en`` = 1, so a full load takes
about 1,290 cycles (12.9 us). Clock gates are
integrated gating cells with their test enable on ``scan_en``, so every gate is open in shift.
``scan_en`` is 0 throughout functional mode.

Cell choice and hold
====================

Logic is mapped to LVT and RVT cells, with flops and clock gates in RVT and clock buffers in LVT,
apart from the seven SLVT buffers at the top of the tree. Other SLVT cells come only from timing
repair, mostly on the regular-bin loop, and all SLVT cells together must stay within 28%
of all cells (about 26,500 cells at 95,000).

Hold buffers must stay under 10% of the standard-cell area, which is about 1,400 um2 at 14,200 um2,
room for about 19,000 of the smallest buffer in use (``BUFx2_ASAP7_75t_R``, 0.073 um2). The early SRAM clocks, the port
budgets counted from the mean clock arrival and the short scan connections within a band keep the
need small. Hold is checked at SS and FF.

Timing repair
=============

Timing is repaired four times, each time on the best parasitics the stage has.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - Parasitics
     - Setup
     - Hold
   * - After placement
     - placement estimate
     - buffering, sizing, Vt and pin swaps, cloning, no margin
     -
   * - After the tree
     - placement estimate, built tree
     - sizing, Vt and pin swaps, 40 ps margin
     - SS and FF, both modes, 10 ps margin
   * - After global routing
     - global routes
     - sizing, Vt and pin swaps, 10 ps margin
     - SS and FF, both modes, 10 ps margin
   * - Eco on the routed block
     - extraction
     - sizing, Vt and pin swaps, no margin
     - SS and FF, both modes, 8 ps margin

The repair after the tree moves only existing cells, since a buffering move on a clock-gate enable
ran for minutes there. The placement estimate is optimistic on this block. In run 17 it read
-19.7 ps of setup after the tree where the extraction read -129.6 ps, while the global routes read
-121.0 ps, so the repair on the global routes is the one that closes setup. Every repair after the
tree stops its hold buffers at 20% of the instances, and the eco reroutes the nets that it changes
in the router's own session. The eco's timer takes those nets as wire-free until the final
extraction.

Power
=====

The grid has rails on M1 and M2 along the rows and straps on M5 to M9 in alternating directions.
From M5 up, each via joins two straps of adjacent layers where they cross. The M9 straps are the
block's supply pins, and the SoC feeds them at points no more than 30 um apart along each strap.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 28 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Pitch over the SRAMs (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rows)
     - none
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 2.16
   * - M6
     - horizontal
     - 0.288
     - 21.6
     - 5.4
   * - M7
     - vertical
     - 0.288
     - 21.6
     - 4.32
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 15
     - 15

The VDD and VSS straps of M5 stand in pairs 0.072 um apart. On the other layers the two nets
alternate at half the pitch. Outside the SRAMs the M2 rails join M5, and over the SRAMs the M4
supply pins join M5.

Run 16's grid joined M5 to M8 with stacked vias. Each stack left an M6 pad 1.54 um tall, nearly the
height of the M8 strap, against the deck's 0.64 um limit for a horizontal M6 shape, and enclosed its
V7 on one pair of sides only. Sign-off of run 16 counted 329 M6.W.2 and 21 V7.M7.EN.1 markers there
(run records, First full pass). The M6 and M7 straps take the place of the stacks. They are 0.288 um
wide, which takes the kit's bar vias to M5 and between M6 and M7, and 21.6 um apart to leave most
signal tracks free. The V6 and V7 cuts are laid at a pitch of 0.078 um and the V8 cuts at 0.114 um,
because the deck asks for 45 nm between V6 or V7 cuts and 57 nm between V8 cuts.

M8 and M9 carry no signals and are laid dense. The M8 straps of each net are 5.4 um apart, less than
the 6.0 um height of the smallest SRAM. Straps of both nets therefore cross each macro and join its
M7 straps directly. The M9 straps of each net are 15 um apart over the whole width. In run 16, M8
was at 10.8 um and M9 at 30 um, and only the central column had M9 at 15 um and M5 at 2.7 um.

The supply pins of an SRAM are M4 stripes across the macro. In run 16 a single core M5 VDD strap
crossed the pins of the substream SRAM of engine 0 (52.3, 70.7 um), joined to them by single V4
cuts, and carried 8.8 mA between them and M8. Sign-off found the worst VDD drop there. Each SRAM now
has a separate grid. Its M5 straps are 2.16 um apart, which puts three or four of each net across an
8.36 um wide register file where the core pitch gives one or two, and they keep at least 0.55 um
from the pin edge. Vias join M4 to M5 and each layer above up to the core's M8 straps. The halo of
the SRAM grid is 0.6 um above and below the macro, more than the rows' 0.27 um, so that the halos of
the two snapshot banks stacked in the central column meet. With a narrower halo, pdngen trims a core
M6 strap in the gap between them to a sliver.

The static drop must stay within 3% of the supply on each rail. At the SS supply of 0.63 V that is
18.9 mV, and at the nominal 0.7 V it is 21 mV. Sign-off gives the drop as a share of 0.7 V (run 16
reported 24.1 mV as 3.44%). The block is a single level, so the whole 3% is its own, counted from
the M9 feed points. The macros are taken at the statement of work's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Macro
     - Count
     - mW each
     - mA each at 0.63 V
     - mW
   * - ``fakeregfile_128x64``
     - 8
     - 2.0
     - 3.2
     - 16.0
   * - ``fakeregfile_64x64``
     - 6
     - 1.2
     - 1.9
     - 7.2
   * - ``fakeram7_64x28``
     - 3
     - 0.5
     - 0.8
     - 1.5
   * - Total
     -
     -
     -
     - 24.7

The macros draw 39.2 mA at 0.63 V. The whole block drew 119.7 mW on the workload in run 16's
sign-off, an estimate because the macro power is the statement of work's.

The block has not been rebuilt with the present grid. Its drop was estimated by a probe that rebuilt
the grid on run 16's routed placement, at the workload power of run 16 (119.7 mW). On the old grid
the same probe reproduced run 16's 3.44% on VDD.

.. list-table:: Static drop from the probe on run 16's placement (estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD
     - VSS
   * - Run 16
     - 3.44% (24.1 mV)
     - 2.80%
   * - Present
     - 1.52% (10.6 mV)
     - 1.35% (9.4 mV)

The worst drop of the present grid, 10.6 mV on VDD, is about half of the budget. On the pdn stage
alone the sign-off deck finds no M6.W.2 or V7.M7.EN.1 marker, and the kit's deck run on M4 to M9 by
the grid DRC check finds none either. On the same stage the grid takes 7.5% of the signal tracks on
M5, 3.2% on M6 and 4.9% on M7. Routed in run 17, the block drops 1.51% on VDD and 1.72% on VSS on
the workload in sign-off, an estimate, and the deck finds no marker on the grid.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Budget
     - Limit
     - Plan
   * - Logic in one cycle at SS
     - 1,111 ps period, 35 ps uncertainty, 5% OCV
     - about 925 ps derated
   * - Regular-bin loop
     - two cycles
     - one register between the bin and the next context index
   * - Crossbar
     - one cycle a segment
     - registered at both ends, at most 395 um
   * - Throughput
     - ``bin_rate_ratio`` at most 1.0
     - no cycle lost at CU and CTU boundaries
   * - Hand-off turnaround
     - the interface specification, Hand-off turnaround
     - 3 cycles out, 5 + S cycles back
   * - Clock spread
     - 80 ps over flops and SRAM pins
     - 53.3 ps at SS on the placed design (Clock)
   * - Clock insertion
     - 350 ps
     - 312.9 ps at SS on the placed design (Clock)
   * - SLVT cells
     - at most 28% of cells
     - repair and the top of the tree
   * - Hold buffers
     - under 10% of cell area
     - about 1,400 um2
   * - Static drop
     - 3% on each rail
     - 18.9 mV at 0.63 V

The plan column gives planned values, and placement figures where it names a section. The routed
figures are in the README's targets table, and the runs that measure them are listed in the design
review.
