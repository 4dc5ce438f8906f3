====
Runs
====

Each run of the physical flow that settled something is listed here, oldest first. Runs 1 to 4
ran at ``ENGINES`` = 4 and the later runs at ``ENGINES`` = 3, all with ``make`` (eight threads)
except run 13, which ran the tree's script alone on a copy at four threads.
Each row names the RTL it was built from, as the time of a snapshot or as the commit. Setup
slack is taken at the SS corner with 5% OCV and 35 ps of setup uncertainty, with ideal clocks up
to timing repair after placement and with the built tree after it. Hold is taken at SS with ideal
clocks before the tree, and at the worse of SS and FF after it. A row without a DRC count was not
routed.

.. list-table::
   :header-rows: 1
   :widths: 9 8 12 10 11 8 14 11 17

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - 14:26
     - synthesis
     -
     -
     -
     -
     -
     - 16,875 cells, 4,471 macros
   * - 2
     - 15:10
     - detailed placement
     - -1,048.1
     - -6,865
     - -7.0
     - 0.10 density
     - not routed
     - 23,941
   * - 3
     - 15:47
     - detailed placement
     - -1,024.7
     - -4,293
     - +18.3
     - 0.10 density
     - not routed
     - 24,600
   * - 4
     - 15:47
     - detailed placement
     - -757.6
     - -4,239
     - +18.3
     - 0.10 density
     - not routed
     - 24,845
   * - 5
     - 16:43
     - synthesis
     -
     -
     -
     -
     -
     - 16,948 (94,711 cells)
   * - 6
     - 16:43
     - detailed placement
     - -1,004.2
     - -3,285
     - +18.3
     - 0.10 density
     - not routed
     - 19,119
   * - 7
     - 16:43
     - timing repair after placement
     - -107.7
     - -199
     - +18.3
     - 0.10 density
     - not routed
     - 19,230
   * - 8
     - 16:43
     - detailed placement, fan-out trees
     - -795.3
     - -3,135
     - +18.3
     - 0.10 density
     - not routed
     - 19,021
   * - 9
     - d4dd985
     - synthesis
     -
     -
     -
     -
     -
     - 17,361 (97,673 cells)
   * - 10
     - d4dd985
     - detailed placement
     - -723.4
     - -2,059
     - +18.3
     - 0.10 density
     - not routed
     - 19,505
   * - 11
     - d4dd985
     - timing repair after placement
     - -63.7
     - -69.7
     - +18.3
     - 0.10 density
     - not routed
     - 19,593
   * - 12
     - d4dd985
     - clock tree, chains, repair at SS and FF
     - -99.6
     - -18.7
     - -47.0
     - 
     - not routed
     - 21,298
   * - 13
     - d4dd985
     - clock tree alone, on a copy (study), before repair, hold at SS only
     - -190.1
     - -232.8
     - -56.1
     -
     - not routed
     - 20,107
   * - 14
     - d4dd985
     - global route on the tree of run 12, antenna repair
     - -363.8
     - 
     - -435.7
     - 0 (34.7% of tracks used)
     - not routed
     - 
   * - 15
     - d4dd985
     - clean checkout to GDS and sign-off, timing by sign-off
     - -133.3
     - -35.7
     - -18.0
     - 0 (28.2% of tracks used)
     - 0 routing, 350 deck markers in 76 windows
     - 20,286 after the tree
   * - 16
     - d4dd985
     - run 15's route, nets renamed, sign-off recorded
     - -133.3
     - -38.8
     - -18.0
     - 0 (28.2% of tracks used)
     - 0 routing, 350 deck markers in 76 windows
     - 20,286 after the tree
   * - 17
     - a5c9385
     - GDS, views and sign-off, eco in the router's session
     - -23.7
     - -0.30
     - -3.0
     - 0 (28.6% of tracks used)
     - 0 routing, 1 deck marker in 76 windows
     - 20,723 after the tree
   * - 18
     - a5c9385
     - detailed route as run 17, then eco rounds that stopped (one try) or crashed the router (two)
     - -129.6 before the eco
     - -3.73
     - -27.5
     - 0
     - 0 after the first route
     - as run 17
   * - 19
     - a5c9385
     - GDS, views and sign-off, repair on the global routes
     - +2.4
     - 0
     - +2.7
     - 0 (27.3% of tracks used)
     - 0 routing, 0 deck markers in 76 windows
     - 20,882 after the tree
   * - 20
     - a5c9385
     - GDS, views and sign-off, SIGNOFF PASS
     - +2.2
     - 0
     - +6.2
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - 20,882 after the tree
   * - 21
     - a5c9385
     - GDS, views and sign-off, SIGNOFF PASS
     - +0.03
     - 0
     - +6.1
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - 20,882 after the tree
   * - 22
     - a5c9385
     - GDS, views and sign-off, eco setup margin 5 ps, SIGNOFF PASS
     - +3.07
     - 0
     - +6.8
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - 20,882 after the tree
   * - 23
     - eco patch of 5cd1af5
     - release 1.4's eco on a copy of run 22's build, one route pass, sign-off killed at ``ir``
     - -15.5
     - not read
     - -100.7
     - 0
     - 5,838 routing, 0 deck markers in 76 windows
     - not read
   * - 24
     - eco patch of 5cd1af5
     - release 1.4's eco on a copy of run 22's build, stopped in its route when the machine was
       shut down; no result
     -
     -
     -
     -
     -
     -
   * - 25
     - eco patch of 5cd1af5
     - ``make signoff`` of a clean checkout of 9945d82; ``slack`` (hold), ``frozen``, ``lvs``,
       ``drc`` and ``electrical`` failed
     - met
     - 0
     - -46.8
     - 0
     - 0 routing, 22,395 deck markers in 76 windows
     - not read
   * - 26
     - eco patch of 5cd1af5
     - ``make signoff`` of a clean checkout of b6a2c0c on a copy of run 25's release stages, to its
       views, and sign-off's layout and timing checks; ``slack`` (hold) and ``electrical`` failed
     - +3.9
     - 0
     - -12.6
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - not read
   * - 27
     - eco patch of 5cd1af5
     - ``make signoff`` of a clean checkout of 1b0ac5e on a copy of run 25's release stages;
       ``slack`` (hold) and ``electrical`` failed, the clock report missed the spread
     - +2.1
     - 0
     - -20.0
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - not read
   * - 28
     - eco patch of 5cd1af5
     - final stage of 7d50ba0 on run 27's eco, stopped in its route
     -
     -
     -
     -
     -
     -
   * - 29
     - eco patch of 5cd1af5
     - final stage of c34a08d on run 27's eco with the routed repair, its last steps by hand, and
       sign-off (Release 1.4: the BCW eco)
     - +2.1
     - 0
     - +0.1
     - 0
     - 0 routing
     - not read
   * - 30
     - eco patch of 5cd1af5
     - ``make signoff`` of 41b858f (small gate copies) on a copy of run 27's release stages and
       resynthesis; eco routed
     - +5.1 (estimate)
     -
     - +8.0 (estimate)
     - 0
     - 0 routing
     - not read
   * - 31
     - eco patch of 5cd1af5
     - ``make signoff`` of a clean checkout of fca864e with an empty build folder, its final stage
       and all after it at 2ce1347; sign-off run cut off with 27 checks passed when the machine
       was shut down
     - +1.5
     - 0
     - 0.0
     - 0
     - 0 routing
     - not read
   * - 32
     - eco patch of 5cd1af5
     - ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release`` of a clean checkout of 4b4c499 with
       an empty build folder; release sign-off run, SIGNOFF PASS
     - +2.23
     - 0
     - +0.07
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - 17,150 cells without taps and fill, 3,915 macros (sign-off)
   * - 33
     - 603865a (release 1.4's RTL)
     - timing repair after placement
     - -61.3
     - -49.7
     - +18.3
     -
     -
     - 19,734
   * - 34
     - 818f2da (mended)
     - timing repair after placement
     - -194.7
     - -553.6
     - +18.4
     -
     -
     - 20,037
   * - 35
     - 9d65e3f
     - timing repair after placement
     - -54.6
     - -53.7
     - +18.4
     -
     -
     - 20,059
   * - 36
     - 52bc33a
     - timing repair after placement
     - -68.4
     - -98.7
     - +18.3
     -
     -
     - 20,018
   * - 37
     - bf52156
     - timing repair after placement
     - -32.0
     - -8.6
     - +18.4
     -
     -
     - 20,124
   * - 38
     - bf52156
     - clock tree, chains, repair at SS and FF (run 37 continued)
     - -5.1
     - -0.009
     - +8.4
     -
     -
     - 21,417
   * - 39
     - bf52156
     - global route and its repair (run 38 continued)
     - +2.0
     - 0
     - +10.0
     - 0
     - not routed
     - not read
   * - 40
     - bf52156
     - detailed route (run 39 continued); stopped at the start of the eco's repair
     - -21.4 (extracted, before the eco)
     - -0.038
     - +1.6
     - 0
     - 0 routing
     - not read
   * - 41
     - 5c6a465
     - ``make signoff THREADS=8`` of a clean checkout of 5c6a465 with an empty build folder; the
       sign-off run was stopped before ``rtl``, ``levels``, ``goals``, ``faults`` and ``record``;
       of the others 24 passed, ``slack`` failed on setup at SS and ``mutants`` stayed open
     - -15.95 (sign-off)
     - -0.050
     - +3.0 (extracted)
     - 0
     - 0 routing
     - not read
   * - 42
     - 5c6a465
     - run 41's checkout at f4922e0: final stage with Vt swaps, GDS, views, ``make signoff``;
       SIGNOFF FAIL on ``goals`` (a pending row's name) and ``record``, mutants open
     - +1.51
     - 0
     - +3.0
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - 18,089 cells (sign-off)
   * - 43
     - 32692d8
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of a clean checkout of 32692d8 with an
       empty build folder; SIGNOFF OPEN, ``goals`` (the die's aspect ratio) and ``mutants`` open,
       both pending
     - +1.11
     - 0
     - +4.9
     - 0
     - 0 routing, 0 deck markers in 76 windows
     - 18,165 cells (sign-off)

Area is that of every placed instance with the macros, as ``report_design_area`` gives it. The
records of the deciding runs are these.

* Synthesis at four engines gives the cell count and the choice of ``ENGINES``.
* Placement at four engines gives the floorplan, the placed timing by path class and the flow
  changes between runs 2 and 4.
* Flow checks on bad inputs shows each flow check and the floorplan check failing once.
* Floorplan at three engines gives the order of the slices, the macro places and the sizes.
* Timing repair at three engines gives the placed and repaired timing by path class (runs 6 to
  11) and the fan-out trees.
* Clock tree at three engines gives the tree, the SRAM clock joins and the clock gates' moves,
  and why the chains are stitched after the tree (run 12).
* Clock tree studies gives the causes of the missed clock limits, the tries against them and the
  tree's present settings (run 13).
* First full pass gives the clean build to GDS, the sign-off verdicts and their causes (runs 15
  and 16), and the two stopped tries of the ECO stage.
* Closure gives the cause and fix of each miss of the first full pass, the probes that judged the
  fixes, the eco's move into the router's session, the rebuild from a clean checkout (run 17), the
  cause of the eco's optimistic figures, the eco rounds that failed (run 18) and the repair on the
  global routes that closed setup and hold (run 19), the run of record that ended ``SIGNOFF
  PASS`` (run 20), the same ``make signoff`` at 1bf11d4 on a new machine, which ended
  ``SIGNOFF PASS`` too (run 21), and ``make signoff`` at 87a0496 with a setup margin of 5 ps in the
  eco, which ended ``SIGNOFF PASS`` with 3.07 ps of setup margin at SS (run 22), with thirteen
  more draws of the DRC windows on run 22.
* Clock tree by script gives the tree's tries on placement parasitics, and Register names and the
  RTL the cause of the ``rtl`` check's mismatch.
* Synthesis and CI time gives the faster synthesis with an unchanged netlist and the CI times.
* Release 1.4: the BCW eco gives the change, the eco stage, its trials on run 22's build, runs 23
  and 25 to 31 and the changes that followed each, and run 32, which signed off release 1.4.
* Mends after release 1.4 gives the six faults and their tests, why the mends are built by the
  full flow and not as an eco, and the placed and repaired timing of release 1.4's RTL and of the
  mended RTL (runs 33 to 37), and the mended RTL after the clock tree, the global routes and detailed routing (runs 38 to 40), the
  full build of the mend of the top-edge words (run 41) and its final stage with Vt swaps (run 42).

Releases
========

A release is a commit of this repository. Tags name them in the repository where they were made,
but a copy does not always carry its tags, so every release is named here by its commit. The flow
inputs are the commit whose RTL, constraints and flow scripts the signed-off run built; a release
commit that only adds the run's record has the same flow inputs.

.. list-table::
   :header-rows: 1
   :widths: 9 11 22 10 48

   * - Release
     - Commit
     - Flow inputs
     - Run
     - Verdict
   * - 1.0
     - eaf6f31
     - those of run 17, which started from 5045949 and was resumed three times
     - 17
     - not signed off: setup -23.7 ps at SS, hold -3.0 ps at FF, clock slew 81.4 ps on nine pins
       at TT and one DRC marker
   * - 1.1
     - ff57569
     - bc18919
     - 20 (and 19)
     - ``SIGNOFF PASS``, setup +2.2 ps at SS
   * - 1.2
     - 0b702f1
     - 1bf11d4
     - 21
     - ``SIGNOFF PASS``, setup +0.03 ps at SS
   * - 1.3
     - 5408518
     - 87a0496
     - 22
     - ``SIGNOFF PASS`` with 29 checks passed, setup +3.07 ps at SS
   * - 1.4
     - 547b8ee
     - 4b4c499
     - 32
     - ``SIGNOFF PASS`` of the release run (``--release``) with 31 checks passed, setup +2.23 ps at
       SS, hold +0.07 ps at FF, 1,975 cells added and none moved; the project's checks and the
       hand-off passed. Runs 23 to 31 did not make the release (Release 1.4: the BCW eco)

RTL freeze
==========

The RTL is frozen at commit d4dd985. It passes the eleven testbench runs, reaches 98.8% of lines
and 96.5% of branches, and its placed and repaired timing at SS is within 64 ps of the period
(run 11). The outline follows from the synthesis of that RTL at 17:22 (97,673 cells, 20,656
flops, 17,360.5 um2 with the macros), with the cell area after scan replacement and the macros at
54.10% of the core. From here on these are fixed, and an RTL change needs a reason from a report, a
review finding or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 417.420 x 86.940 um (36,290.5 um2)
   * - Core
     - 413.100 x 82.620 um, 5.000 : 1
   * - Pins
     - 610, in the order and on the edges of the integration notes (Pins)
   * - Coverage in CI
     - from the freeze on, ``make ci`` runs the coverage check with the function checks

Run 14 ran the global route on the database of run 12 (the tree before the gate cloning of run 13)
at ten threads. The route has no overflow after its extra iterations (``GRT-0096``, 1,126,485 um of
wire, 113,775 nets) and the antenna check finds no violation. Timing with global-route parasitics
is far worse than after the tree (``worst slack max -363.8``, ``worst slack min -435.7``). Its paths
were not read in this run. Detailed routing of the same database (``make route`` at ten threads)
reached half of its first iteration in 15 minutes with 9,952 violations open and 30 GB of memory,
and was stopped there, so no DRC count or routed timing exists yet. The next full pass starts from
the clock tree with the settings of run 13.

