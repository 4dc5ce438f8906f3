# Goppingen-MSD

Goppingen-MSD decodes the coding-tree and inter-prediction syntax of H.266 slices coded with
wavefront parallel processing. Three engines each decode one CTU row at a time from their own
substream and send one CU record per coding unit to the motion-vector derivation to the south.
Intra, residual and in-loop filter syntax stay with the south neighbour, which receives the
arithmetic decoder state over a 48-bit state link and returns it. The block is one flat level in
ASAP7 at 900 MHz with 17 SRAM macros. The die is 417.420 by 86.940 um (4.80 : 1) and its core
413.100 by 82.620 um (5 : 1), fixed at RTL freeze.

Release 1.4 decodes `bcw_idx` by the weights of each CU's own two references, as H.266 does, where
release 1.3 read one flag for the slice (plan, Change after release 1.3). The change is an eco on
release 1.3's routed block: the RTL, model and case changes are a patch in `eco/`, and
`flow/bcw_eco.tcl` copies the resynthesised cones of the changed registers into the released
database. Release 1.4 is signed off: run 32, an uninterrupted `make signoff` of a clean checkout
of `4b4c499` whose sign-off run was the release run (`--release`), ended `SIGNOFF PASS`, and the
project's own checks and the hand-off passed on the same block (Status). The figures below are
release 1.4's, with release 1.3's beside them.

![Routed layout](doc/images/routed.png)

The routed block of release 1.4 (run 32), drawn by `flow/routed_image.py` from its GDS: M3 green, M4 orange, M5 violet, M6 yellow, M7 cyan, the SRAM macros in black.

## Targets

Release 1.4's figures come from run 32 of the run records (Release 1.4: the BCW eco), `make -j2
signoff THREADS=8 SIGNOFF_FLAGS=--release` of a clean checkout of `4b4c499` at eight threads,
which ended `SIGNOFF PASS` with 31 checks passed. Release 1.3's come from run 22 (Closure), `make
signoff` of a clean checkout of `87a0496`. Figures that rest on the SRAM macros' typical-only views
or on the statement of work's SRAM power are estimates.

| Target | Limit | Release 1.4 (run 32) | Release 1.3 (run 22) | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 | +2.23 ps at SS, +216.0 ps at TT, +313.2 ps at FF | +3.07 ps at SS, +215.0 ps at TT, +312.9 ps at FF | sign-off `slack`; paths through the SRAMs are estimates |
| Hold at SS, TT and FF, both modes | slack 0 | +0.07 ps at FF, +9.9 ps at TT, +21.7 ps at SS | +6.8 ps at FF, +19.2 ps at TT, +35.5 ps at SS | sign-off `slack`, `checks/hold_share` |
| `bin_rate_ratio` (workload) | at most 1.0 | 0.9934 | 0.9934 | sign-off `goals` |
| Hand-off turnaround, fixed part | 7 cycles (interface specification) | 7 | 7 | sign-off `bench` |
| Standard cells | about 52,000 (statement of work) | 98,418 at `ENGINES` = 3 after synthesis of the patched RTL | 98,184 | synthesis, accepted as measured (plan, Units) |
| Cells added by the eco | no more than the resynthesised cones need: at most 2,113 | 1,975, no start cell moved | | sign-off `goals` |
| SRAM macros | 20 at four engines | 17 at three engines | 17 | synthesis |
| Outline | frozen at RTL freeze | 417.420 x 86.940 um die, core 413.100 x 82.620 um, 54.49% used | the same | `checks/outline`, sign-off `goals` and `frozen` |
| Die aspect ratio (`die_aspect_ratio`, die width over height) | 4.99 to 5.01 | 4.801, missed; the outline is frozen at RTL freeze, so the miss stands in `signoff/pending` | 4.801 | sign-off `goals`, `checks/outline`, `checks/floorplan_check.py` |
| Line and branch coverage | 90% | 98.86% and 96.37% | 98.8% and 96.3% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 in control; the four survivors of the full draw are release 1.3's, reached by no legal input (run records, Closure), and no survivor lies on a line that the patch changes | 26 of 30, 15 of 20 | sign-off `mutants` |
| SLVT cells | at most 28% | 7.53% (8,066 of 107,115 cells) | 7.65% | `checks/cell_mix` |
| Clock spread | 80 ps | 61.5 ps at SS, 52.7 ps at TT, 55.9 ps at FF, both modes; SRAM pins with their modelled latency (estimate) | 59.2 ps at SS | `checks/clock_report` |
| Clock insertion | 350 ps | 320.2 ps at SS, 255.4 ps at TT, 227.8 ps at FF | 317.5 ps at SS | `checks/clock_report` |
| Clock slew at flops | 60 ps at TT | 40.8 ps | 35.8 ps | sign-off `clocks` |
| Hold buffers | under 10% of cell area | 1.38% (3,236 buffers, 235.9 of 17,149.6 um2) | 1.34% | `checks/hold_share` |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 2.09% on the workload (sign-off); VDD 1.93%, VSS 2.39% with both SRAM power counts (own map); estimates | VDD 1.64%, VSS 2.08% (sign-off) | sign-off `ir`, `checks/ir_map` |
| DRC | none | no marker in 76 of 378 windows at sign-off, nor in 22 more draws with `--seed`; together 348 windows, 265 of the 276 that the eco changed; the other 11 changed windows are not checked (run records, Release 1.4: the BCW eco) | no marker in 76 windows at sign-off and 333 with thirteen more draws | sign-off `drc` and its `--seed` draws |
| LVS and routing | clean | clean; 748,694 um of wire, 1,242,234 vias | clean | sign-off `lvs`, `routing` |
| Frozen ports, pins, outline, placement and clock tree | unchanged but the listed exceptions | unchanged | | sign-off `frozen` |
| Equivalence, final against synthesised netlist | proved | proved | proved | sign-off `equiv` |
| Final netlist against the RTL | matches | matches; 37 of 66,481 compare points rest on 20,000 random cycles, not a full proof | matches; 37 of 65,536 on random cycles | sign-off `rtl` |
| Scan shift through 16 chains | no wrong bit | 16 chains of 1,302 to 1,352 flops, 257 to 307 bits a chain, none wrong | 1,302 to 1,303 flops | `checks/scan_shift` |
| Power on the workload | reported | 122.0 mW, 101.9 mW of it in the SRAMs (estimate) | 121.8 mW | sign-off `power` |
| Slew, capacitance and fan-out | Liberty and SDC limits | met | met | sign-off `electrical` |
| CI time | about 20 minutes | 9.3 minutes (556 s) at `1b3a011`, beside run 32's eco | | `.ci/run` (run records, Synthesis and CI time) |

## Status

Release 1.4 is signed off, and so is release 1.3. Release 1.4 is commit `547b8ee`, which records
run 32 (run records, Releases); its flow inputs are those of `4b4c499`, the commit that run 32
built and signed off. Later commits add only records.

- Run 32, `make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release` of a clean checkout of `4b4c499`
  with an empty build folder and an empty pending list, rebuilt release 1.3's block as in runs 22
  and 31 (netlist digest `fdc22336`), ran the eco (1,959 cells added, no start cell moved, route
  clean in its first pass) and the final stage's routed repair (16 hold buffers, one Vt move;
  setup +2.2 ps and hold +0.1 ps on its own extraction), and its sign-off run ended `SIGNOFF
  PASS` with 31 checks passed and antenna, rebuilt and levels not applicable, with `release:
  true` in its report. The project's checks (outline, cell mix, clock report, hold share, IR map,
  scan shift, four-state check) and `make handoff BLOCK=build/bcw` passed after it, and `make`
  ended with status 0, in 4 hours 30 minutes in all.
- The eco's placement estimate was 1.0 ps optimistic at the worst endpoint against sign-off's
  extraction, and the final stage's own extraction equalled sign-off's on its 20 worst endpoints
  (`make bcw_compare`, run records).
- DRC: the sign-off run and 22 draws with `--seed` (1 to 12, 25 to 32, 37 and 39) found no marker. Together they checked 348 of the 378 windows and 265 of the 276 windows that hold a cell or a wire that the eco changed; the other 11 changed windows are not checked by any draw, and the run records name them.
- `signoff/pending` is empty.

Open, and listed in the run records (Release 1.4: the BCW eco, Open): the DRC windows that no draw
has checked, the 37 compare points of `rtl` that rest on random cycles, the cause of the clock
spread's 11 ps between run 31's hand report and run 32's, and the worst hold slack of +0.07 ps
at FF, which leaves a parent's flat timing no margin inside the block.

Earlier runs of the eco, all recorded in the run records: runs 23 to 26 missed hold on the scan
inputs of new flops behind late gate copies and the slew limit; run 27 failed `slack`,
`electrical` and `record`, and its large gate copies missed the clock spread; run 29 passed
sign-off with a final stage ended by hand on those large copies; run 30 was killed for memory;
run 31 lost its build folder with its machine in its sign-off run, and showed the route markers
that a fresh session did not find (`2ce1347`).

Release 1.3's block is signed off by run 22, an uninterrupted `make signoff` of a clean checkout
of `87a0496` at eight threads with an empty pending list, which ended `SIGNOFF PASS` with 29
checks passed, and the project's own checks passed on its database. Runs 20 and 21 signed off
releases 1.1 and 1.2 (run records, Closure).

Every release is named by its commit, since tags do not travel with every copy of the
repository; the run records (Releases) give each release's commit, flow inputs, run and verdict.
Release 1.4 is commit `547b8ee`, which records run 32; its flow inputs are those of `4b4c499`.
Release 1.3 is commit `5408518`, which records run 22; its flow inputs are those of `87a0496`.
Release 1.2 is commit `0b702f1`, which records run 21; its flow inputs are those of `1bf11d4`.
Release 1.1 is commit `ff57569`, whose flow inputs are those of runs 19 and 20 (`bc18919`).
Release 1.0 is commit `eaf6f31`, whose flow inputs are those of run 17. It is not signed off, and
its misses are run 17's: setup -23.7 ps at SS, hold -3.0 ps at FF, clock slew 81.4 ps on nine
pins at TT and one DRC marker.

The outline is that of the RTL freeze (`d4dd985`), a die of 417.420 x 86.940 um and core of
413.100 x 82.620 um, with the pin order of the integration notes. The RTL was changed after the
freeze to shorten the worst paths, with the repair record as the reason, and the design's size is
taken as measured (plan, Units): `ENGINES` = 3 and 17 macros.

CI (`.ci/run`, which calls `make ci`) passed on `1b3a011` in 9.3 minutes (556 s) with an empty
home folder on the present machine, beside run 32's eco, and on each earlier commit that the run
records list (Synthesis and CI time). It runs the bench, coverage and
mutants on release 1.4's patched RTL. The synthesised netlist of release 1.3's RTL is
byte-identical in runs 19 to 22, 31 and 32 and in every CI run since release 1.1 (`ff57569`).

## Use

Required tools: `signoff` (the sign-off command; the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis runs on jemalloc (Debian package `libjemalloc2`)
when it is installed, and on the C library's allocator otherwise, which is slower but writes the
same netlist.

| Command | Does |
|---|---|
| `make ci` | The test command: the model self-test of both releases' cases, `signoff run signoff/goppingen_msd_bcw.toml --only lock,design,bench,coverage,mutants` on the patched RTL, the four-state check on it, the flow through global placement with its checks, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make place timing` | Synthesis, floorplan, power grid, placement and the timing report by path class |
| `make floorplan_check` | Holds the placed design to the floorplan and scan targets |
| `make signoff` | Builds release 1.3's block from the sources to its routed and filled database and views, applies `eco/bcw.patch` to a copy in `build/bcw/src`, synthesises the copy, runs the eco on release 1.3's database and the eco's final stage, writes the patched block's GDS and views (`build/bcw/views`), then runs `signoff run signoff/goppingen_msd_bcw.toml` (`build/bcw/signoff/full`; with `SIGNOFF_FLAGS=--release` it is the release run, in which nothing may be open), the project's own checks on the patched block (`build/bcw/checks`) and `make handoff BLOCK=build/bcw`. It stays out of CI, because a build takes hours. |
| `make signoff_release` | Release 1.3's own sign-off: its block, `signoff run signoff/goppingen_msd.toml`, the project's checks and hand-off in `build/`. Run 22 took 2 hours 41 minutes at eight threads and peaked at 21.7 GB. |
| `make handoff [BLOCK=build/bcw]` | Collects the GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, the pin order, the clock and hold reports and the IR maps of a final database (release 1.3's by default, the patched block's with `BLOCK`) in `BLOCK/handoff` |
| `make routed_image` | Draws `doc/images/routed.png` from the patched block's GDS |
| `make bcw_compare` | After `make signoff`: the eco's setup estimate and its final stage's extraction against sign-off's SS extraction, endpoint by endpoint, in `build/bcw/compare` |
| `make bcw_drc_windows DRC_FOLDERS="..."` | The windows that hold a cell or wire that the eco changed, and whether the sign-off run's DRC draw and the given `--seed` draws covered them all |
| `python3 model/generate.py` | Regenerates the cases in `tests/cases` |
| `$PYTHON_EXE flow/drc_windows.py 42 9 FOLDER ... [--need FILE]` | Counts the windows that sign-off's `drc` runs (each with its own `--seed` and `--out`) checked together, from the `drc` folders they wrote, and names the windows of FILE's boxes that none covered |
| `python3 flow/eco_changes.py BEFORE.def AFTER.def FILE --lef ...` | Writes the boxes of the cells and wires that an eco changed, for `drc_windows.py --need` |

| Folder | Holds |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking), the interface specification, the design review and the integration notes |
| `rtl/`, `sim/sram/` | The RTL, one module per file, and the behavioural SRAM models |
| `tb/` | The self-checking testbench, the four-state check and the scan shift bench |
| `model/`, `tests/cases/` | The Python reference model and the cases it writes, and the planted faults of the BCW change (`tests/cases/faults/`) |
| `eco/` | Release 1.4's patch of the RTL, model, bench and cases, and the design file of the patched copy |
| `constraints/`, `flow/`, `checks/` | Constraints by mode, the flow scripts and the project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
