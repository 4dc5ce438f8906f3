=====================
Synthesis and CI time
=====================

CI passed at ``bc18919`` in 1,677 s, and at the next landing in 1,937 s, against an aim of
about 20 minutes. Synthesis was the longest step at 18 minutes, and Yosys's own summary put two
passes at the top of it.

.. code-block:: text

   End of script. Logfile hash: 8eb0110969, time: 1091.86s, user: 873.59s, system: 7.73s, MEM: 3096.05 MB peak
   Time spent: 33% 1x share (396 sec), 25% 1x abc (302 sec), ...

Every stage after synthesis reads the netlist, so a faster synthesis is worth having only if it
writes the same netlist. Otherwise the signed-off block of runs 19 and 20 would have to be built
and closed again. Each variant below was run once with ``flow/synth.tcl``'s inputs of ``c054f38``
(the flow inputs of runs 19 and 20), and its netlist was compared by MD5 digest with that of run
20 (``fdc22336ab2e99db8b53aeb03c491ef3``). Pass times are from ``yosys --perffile``.

Allocator
=========

Under ``LD_PRELOAD``, the jemalloc allocator ran 3.6 minutes faster than the C library's
allocator and oneTBB's allocator 2.7 minutes faster, and both wrote the same netlist. The run on
the C library's allocator also wrote a time stamp on each log line, which costs a little, so the
gain is somewhat overstated. The Makefile now runs Yosys on jemalloc when ``libjemalloc.so.2``
is installed, and ``.ci/run`` installs it (Debian package ``libjemalloc2``).

Resource sharing
================

The ``share`` pass inside ``synth`` builds one SAT problem for each pair of candidate cells, with
up to 88,294 variables, from the full control logic of the flat design. Its ``-fast`` option
gives the solver only the simple part of the control logic. On this design the fast mode reaches
the same verdicts (753 pairs that cannot be shared, the same 45 cells removed) and the same
netlist, in 28 s instead of 261 s. ``synth`` has no option for the fast mode, so the script runs
``synth`` up to its coarse label, then the coarse steps written out with ``share -fast``, then
``synth`` from its fine label on. The written-out steps alone gave the same netlist too.

.. list-table::
   :header-rows: 1
   :widths: 44 12 11 11 22

   * - Variant
     - Wall time
     - ``share``
     - ``abc``
     - Netlist
   * - C library allocator, log time stamps on
     - 19:21
     - 400 s
     - 323 s
     - same as run 20
   * - jemalloc
     - 15:43
     - 294 s
     - 336 s
     - same
   * - oneTBB allocator
     - 16:41
     - 357 s
     - 315 s
     - same
   * - jemalloc, coarse steps written out, ``share``
     - 13:37
     - 261 s
     - 271 s
     - same
   * - jemalloc, coarse steps written out, ``share -fast``
     - 10:25
     - 28 s
     - 316 s
     - same

The first three ran side by side, and the last two side by side with CI 12, so wall times move
by a minute or two with the load. The ``share`` figure is the one that decides, and it fell
ninefold.

Flow order
==========

Two waits in ``make ci`` were removed. The power grid no longer waits for the constraint check
on the floorplan, which now runs beside it and must pass before detailed placement and in CI.
The early sign-off run starts as soon as global placement has saved its database, beside the
constraint check and floorplan check on the same database. A CI run at twelve threads instead of
six (CI 11) gave a byte-identical placement and was no faster, so CI stays at six.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - CI run
     - Commit
     - Change
     - Time
   * - 9
     - ``bc18919``
     - none, beside run 20's routing
     - 1,677 s
   * - 10
     - ``26b09d1``
     - jemalloc, flow order
     - 1,441 s
   * - 11
     - ``8a60d1f``
     - twelve threads, global placement beside the floorplan's constraint check
     - 1,468 s
   * - 12
     - ``8d94bd4``
     - six threads again, beside two synthesis runs
     - 1,255 s
   * - 13
     - ``2bb62f5``
     - ``share -fast``
     - 912 s
   * - 14
     - ``1bf11d4``
     - none (records only); a newly set-up machine, beside run 21's synthesis and first placement
       stages
     - 512 s
   * - 15
     - ``aa087c5``
     - none (records only); alone on the new machine
     - 426 s
   * - 16
     - ``87a0496``
     - none to the steps that CI runs (the eco's setup margin only); another newly set-up machine,
       beside run 22's synthesis and placement stages
     - 489 s
   * - 17
     - ``3e8f1e7``
     - none to the steps that CI runs (records and a counting script); the same machine as CI 16,
       beside a sign-off ``rtl`` check with another seed
     - 500 s
   * - 19
     - ``9945d82``
     - the bench, coverage and mutants on release 1.4's patched RTL; beside run 25's synthesis and
       placement
     - 1,018 s
   * - 20
     - ``613ff42``
     - none to the steps that CI runs; beside run 26's eco
     - 1,068 s
   * - 21
     - ``1b0ac5e``
     - none to the steps that CI runs (the eco's scripts and records); beside run 27's
       resynthesis and eco placement
     - 807 s
   * - 22
     - ``fca864e``
     - none to the steps that CI runs (the eco's scripts and records); a newly set-up machine,
       beside run 31's synthesis and placement stages (its own synthesis 345 s)
     - 719 s
   * - 23
     - ``1b3a011``
     - ``SIGNOFF_FLAGS`` for ``make signoff``, which CI does not run; a newly set-up machine,
       beside run 32's eco of the patched block
     - 556 s
   * - 24
     - ``48bf437``
     - the mended RTL, merged with release 1.4's BCW change into the sources, and the bench's eight
       new tests; beside a clock-tree stage of the same RTL
     - 594 s

Every run in the table ran ``.ci/run`` on a fresh clone with an empty home folder on the
15-core machine and passed, and each synthesised netlist up to CI 23 had the digest of run 20.
CI 24 synthesised the mended sources, whose netlist differs. CI 14 ran on
a newly set-up machine of the same size, where synthesis took 294 s, so its time is not
comparable with the others. CI 15 ran alone on that machine. CI 16 ran on another newly set-up
machine of the same size, where synthesis took about 270 s beside run 22's. In CI 13,
alone on the machine, synthesis took 8.6 minutes, the floorplan, power grid and global placement
4.1 minutes and the early sign-off run 2.5 minutes. The function checks ran beside them and
ended after 12 minutes, the mutants taking 717 s of it, so they are now close to the longest
path.

Rebuild to global route
=======================

A clean clone of ``6f4ff73`` was built at eight threads with ``make repair`` and then ``make
global_route`` (1,794 s and 3,169 s). The netlist and the DEF of the floorplan, power grid,
global placement, detailed placement, timing repair, clock tree and scan stitching are
byte-identical to those of run 20. The repair after the tree differs in the orientation of two
cells, which its last detailed placement mirrored the other way, as between runs 19 and 20.

.. code-block:: text

   rebuild  [INFO DPL-0022] HPWL after           589543.0 u
   run 20   [INFO DPL-0022] HPWL after           589542.5 u

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Global route
     - Rebuild
     - Run 20
   * - Wire (``GRT-0018``)
     - 914,312 um
     - 914,302 um
   * - Setup and hold slack before its repair
     - -62.6 and -1.9 ps
     - -62.6 and -1.9 ps
   * - Instances resized by the repair
     - 1,604
     - 1,602
   * - Setup slack, TNS and hold slack after it
     - -4.0 ps, -5.0 ps, +10.0 ps
     - -4.0 ps, -5.0 ps, +10.0 ps

Not checked
===========

The rebuild stopped at the global route, so its detailed route, eco and sign-off were not run. Run
21 (Closure) later ran the whole ``make signoff`` at ``1bf11d4``, which has the flow inputs of
these commits, and ended ``SIGNOFF PASS``; run 22 repeated its figures up to the eco. The fast
sharing mode matches the full analysis for this RTL only. After an RTL change it may miss a merge,
which would show as a larger cell count in synthesis and needs a full build anyway.
