# Goppingen-MSD

Goppingen-MSD decodes the coding-tree and inter-prediction syntax of H.266 slices coded with
wavefront parallel processing. Three engines each decode one CTU row at a time from their own
substream and send one CU record per coding unit to the motion-vector derivation to the south.
Intra, residual and in-loop filter syntax stay with the south neighbour, which receives the
arithmetic decoder state over a 48-bit state link and returns it. The block is one flat level in
ASAP7 at 900 MHz with 17 SRAM macros, in a strip five times as wide as it is tall.

Release 1.4 decodes `bcw_idx` by the weights of each CU's own two references, as H.266 does, where
release 1.3 read one flag for the slice (plan, Change after release 1.3). The change is an eco on
release 1.3's routed block: the RTL, model and case changes are a patch in `eco/`, and
`flow/bcw_eco.tcl` copies the resynthesised cones of the changed registers into the released
database. Release 1.4 is not signed off (Status), and the figures below are release 1.3's.

![Routed layout](doc/images/routed.png)

The routed block of release 1.3 (run 22), drawn by `flow/routed_image.py` from its GDS: M3 green, M4 orange, M5 violet, M6 yellow, M7 cyan, the SRAM macros in black.

## Targets

The figures come from run 22 of the run records (Closure), an uninterrupted `make signoff` of a
clean checkout of `87a0496` at eight threads, which ended `SIGNOFF PASS`, unless a row names
another run. Figures that rest on
the SRAM macros' typical-only views or on the statement of work's SRAM power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 | +3.07 ps at SS (run 21: +0.03 ps), +215.0 ps at TT, +312.9 ps at FF; paths through the SRAMs are estimates | sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack 0 | +6.8 ps at FF, +19.2 ps at TT, +35.5 ps at SS | sign-off `slack`, `checks/hold_share` |
| `bin_rate_ratio` (workload) | at most 1.0 | 0.9934 | sign-off `goals` |
| Hand-off turnaround, fixed part | 7 cycles (interface specification) | 7 | sign-off `bench` |
| Standard cells | about 52,000 (statement of work) | 98,184 at `ENGINES` = 3 after synthesis, accepted as measured (plan, Units) | synthesis |
| SRAM macros | 20 at four engines | 17 at three engines | synthesis |
| Outline | frozen at RTL freeze | 417.420 x 86.940 um die, core 413.100 x 82.620 um, 54.49% used | `checks/outline`, sign-off `goals` |
| Line and branch coverage | 90% | 98.8% and 96.3% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 in control; the four survivors of the full draw are reached by no legal input (run records, Closure) | sign-off `mutants` |
| SLVT cells | at most 28% | 7.65% (8,047 of 105,157 cells) | `checks/cell_mix` |
| Clock spread | 80 ps | 59.2 ps at SS, 50.2 ps at TT, 54.0 ps at FF, both modes; SRAM pins with their modelled latency (estimate) | `checks/clock_report` |
| Clock insertion | 350 ps | 317.5 ps at SS, 253.1 ps at TT, 225.7 ps at FF | `checks/clock_report` |
| Clock slew at flops | 60 ps at TT | met | sign-off `clocks` |
| Hold buffers | under 10% of cell area | 1.34% (3,102 buffers, 226.1 of 16,894.6 um2) | `checks/hold_share` |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 2.08% on the workload (sign-off); VDD 1.93%, VSS 2.37% with both SRAM power counts (own map); estimates | sign-off `ir`, `checks/ir_map` |
| DRC | none | no marker in 76 of 378 windows at sign-off; no marker in 333 of them in thirteen more draws with `--seed` on run 22's GDS; the other 45 windows are not checked by the deck | sign-off `drc` (run records, Closure) |
| LVS and routing | clean | clean | sign-off `lvs`, `routing` |
| Equivalence, final against synthesised netlist | proved | proved | sign-off `equiv` |
| Final netlist against the RTL | matches | matches; 37 of 65,536 compare points rest on 20,000 random cycles, not a full proof | sign-off `rtl` |
| Scan shift through 16 chains | no wrong bit | 16 chains of 1,302 to 1,303 flops, 257 or 258 bits a chain, none wrong | `checks/scan_shift` |
| Power on the workload | reported | 121.8 mW, 101.9 mW of it in the SRAMs (estimate) | sign-off `power` |
| Slew, capacitance and fan-out | Liberty and SDC limits | met | sign-off `electrical` |
| CI time | about 20 minutes | 15 minutes (912 s) at `2bb62f5` alone on the earlier machine; 7.1 minutes (426 s) at `aa087c5` alone on the next; 8.2 minutes (489 s) at `87a0496` on the present one, beside run 22 | `.ci/run` (run records, Synthesis and CI time) |

## Status

Release 1.3 is signed off, and release 1.4 is not. The eco's runs so far (run records, Release
1.4: the BCW eco):

- Runs 23 to 26 missed hold on the scan inputs of new flops behind late gate copies, and the slew
  limit on nets that the eco's placement estimate had met; runs 25 and 26 were `make signoff` of
  clean checkouts (`9945d82`, `b6a2c0c`), run 26 on run 25's release stages.
- Run 27, `make signoff` of `1b0ac5e` on run 25's release stages, with every gate copy the large
  gate, failed `slack` (hold -20.0 ps at FF on 36 new scan inputs) and `electrical` (8 pins, worst
  355 ps against 320 ps, on a gate's enable net), passed 28 checks and failed `record`, since
  `runs/signoff.csv` had no row for the patched block; among the passed checks `rtl`, `faults` and `goals` (1,986
  cells added against at most 2,113, none moved) ended for the first time. Its clock report
  missed the spread: 84.5 ps at SS against 80 ps, because the large copies loaded their branch.
- The eco's final stage now repairs the routed block on its own extraction (`flow/bcw_fix.tcl`):
  the driver of a net over a limit moves to its fastest Vt, the nets into endpoints under 5 ps of
  hold take hold buffers with every other net held and every cell locked, and the changed nets
  are routed and extracted again, up to three rounds. On run 27's eco (run 29) it moved one
  `INVx1` start cell to SLVT and added 52 hold buffers, and its extraction read setup +2.1 ps and
  hold +0.1 ps with no pin over a limit. Run 29's final stage stopped at its fill, which overlapped
  the fill that the repair had put back; its last steps ran by hand, the fill is now left to the
  final stage (`aca8acc`). Run 29's sign-off run (15:13 to 16:54) ended `SIGNOFF PASS` with 31
  checks passed: setup +2.09 ps at SS, hold +0.1 ps at FF, +11.8 ps at TT and +28.6 ps at SS, no
  pin over a limit, `lvs`, `drc` (76 windows), `frozen`, `rtl` and `record` (against the figures
  that a `--record` run on the same database wrote), and the goals: 2,038 cells added against at
  most 2,113, none moved. It does not make release 1.4: its final stage ended by hand, the
  project's clock report, run by hand on it, missed the spread as run 27's did (84.5 ps at SS),
  since its tree has the large gate copies, and its other project checks and `make handoff` did
  not run. The hold report passed on it (+0.1 ps at FF, hold buffers 1.36% of the cell area).
- Gate copies are the small gate again, upsized by load as in the tree (`41b858f`); run 26 had
  72.1 ps of spread with them. Run 30, `make signoff` of that commit on run 27's release stages
  and resynthesis, routed its eco (1,956 cells added, estimate +5.1 ps setup and +8.0 ps hold)
  and read hold at -9.3 ps at FF on its extraction (run 27: -20.0 ps); its routed repair added 15
  hold buffers, and its route was killed for memory beside run 29's sign-off run.

- Run 31 is `make signoff` of a clean checkout of `fca864e` with an empty build folder, on a
  newly set-up and faster machine, which rebuilt release 1.3's stages as in runs 22 and 25 in
  under two hours. Its eco (1,953 cells added) stopped twice in its route on a pin without an
  access point, and its session then reported the same 3,031 markers in four passes, which a
  route of the saved eco in a session of its own did not find. The final stage now routes the eco
  again in its own session when markers are left (`2ce1347`), and the same clone went on from the
  final stage at that commit: routed repair with 16 hold buffers and one Vt move, setup +1.5 ps
  and hold 0.0 ps on its own extraction. The clock report, run by hand on its final database,
  passed the spread with the small gate copies (72.3 ps at SS). Its sign-off run had passed 27
  checks, `slack` and `drc` among them, and was still in `rtl`, `rebuilt`, `levels`, `goals`,
  `faults` and `record` when the machine was shut down; the build folder was lost with it, so
  run 31 has no verdict and its block cannot be released.
- Run 32 is `make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release` of a clean checkout of
  `4b4c499` with an empty build folder, so that the patched block's sign-off run is the release
  run (`--release`, nothing may be open). Its results will be recorded here when it ends.

`signoff/pending` is empty: the clock spread that runs 27 and 29 missed passed on run 31's block.

Release 1.3's block is signed off. Run 22, an uninterrupted `make signoff` of a clean checkout of
`87a0496` at eight threads with an empty pending list, ended `SIGNOFF PASS` with 29 checks passed,
and the project's own checks, which the same `make signoff` ran after it, pass on its database.
Its setup margin at SS is 3.07 ps. The eco on the routed block now repairs setup to a margin of
5 ps; it judges the nets that it changes as wire-free, and sign-off's extraction of the routed
block took 2 ps of that margin back (run records, Closure).

Run 21, the same `make signoff` of `1bf11d4` with no margin in the eco, ended `SIGNOFF PASS` with
setup +0.03 ps at SS, and run 20, of `bc18919` on the earlier machine, with +2.2 ps. Run 19, built
from the flow inputs of run 20, passed its recorded sign-off run too, and `runs/signoff.csv` holds
its figures. Runs 21 and 22 repeat each other up to the eco in every logged figure; runs 20 and 21
differ by a few picoseconds, because the detailed placements after repair and after the tree
mirrored one or two instances differently (run records, Closure).

The run records (Closure) give the cause and fix of each miss of the first full pass. The last two
fixes were a second repair of setup and hold on the global routes before detailed routing, and
clock gate copies of at most 16 flops within 16 um. Nothing is left in `signoff/pending`.

The outline is that of the RTL freeze (`d4dd985`), a die of 417.420 x 86.940 um and core of
413.100 x 82.620 um, with the pin order of the integration notes. The RTL was changed after the
freeze to shorten the worst paths, with the repair record as the reason, and the design's size is
taken as measured (plan, Units): `ENGINES` = 3, 98,184 cells and 17 macros.

Every release is named by its commit, since tags do not travel with every copy of the
repository; the run records (Releases) give each release's commit, flow inputs, run and verdict.
Release 1.3 is commit `5408518`, which records run 22; its flow inputs are those of `87a0496`, the
commit that run 22 built and signed off. Release 1.2 is commit `0b702f1`, which records run 21; its
flow inputs are those of `1bf11d4`. Release 1.1 is commit `ff57569`, whose flow inputs are those of
runs 19 and 20 (`bc18919`). Release 1.0 is commit `eaf6f31`, whose flow inputs are those of run 17.
It is not signed off, and its misses are run 17's: setup -23.7 ps at SS, hold -3.0 ps at FF, clock
slew 81.4 ps on nine pins at TT and one DRC marker. Run 17 was stopped and resumed three times on
its way (run records, Closure), so no uninterrupted `make signoff` of that commit has been run.

CI (`.ci/run`, which calls `make ci`) passed on `2bb62f5` in 15 minutes (912 s) with an empty
home folder, alone on the earlier machine: synthesis 8.6 minutes, the flow after it with the early
sign-off run 6.6 minutes, and the function checks beside them 12 minutes, nearly all of it in the
mutants. It passed again on `1bf11d4` on the present machine in 8.5 minutes (512 s), synthesis
taking 4.9 minutes, while run 21 ran its synthesis and first placement stages, and on `aa087c5`, alone on it, in
7.1 minutes (426 s). On `87a0496`, on another newly set-up machine beside run 22, it passed in
8.2 minutes (489 s). On `9945d82`, with the bench, coverage and mutants on release 1.4's patched
RTL, it passed in 17.0 minutes (1,018 s) on the present machine beside run 25's synthesis and
placement, on `613ff42` in 17.8 minutes (1,068 s) beside run 26's eco, and on `1b0ac5e` in 13.5
minutes (807 s) beside run 27's eco. Later commits change the eco's and the final stage's
scripts, the pending list and the records, none of which CI runs other than by reading the
configuration. Synthesis became
faster without any change to its netlist, by running Yosys on jemalloc and resource sharing in its
fast mode (run records, Synthesis and CI time). The synthesised netlist is byte-identical in runs
19 to 22 and in every CI run since release 1.1 (`ff57569`).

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
| `make signoff` | Builds release 1.3's block from the sources to its routed and filled database and views, applies `eco/bcw.patch` to a copy in `build/bcw/src`, synthesises the copy, runs the eco on release 1.3's database and the eco's final stage, writes the patched block's GDS and views (`build/bcw/views`), then runs `signoff run signoff/goppingen_msd_bcw.toml` (`build/bcw/signoff/full`), the project's own checks on the patched block (`build/bcw/checks`) and `make handoff BLOCK=build/bcw`. It stays out of CI, because a build takes hours. |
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
