# Goppingen-MSD

Goppingen-MSD decodes the coding-tree and inter-prediction syntax of H.266 slices coded with
wavefront parallel processing. Three engines each decode one CTU row at a time from their own
substream and send one CU record per coding unit to the motion-vector derivation to the south.
Intra, residual and in-loop filter syntax stay with the south neighbour, which receives the
arithmetic decoder state over a 48-bit state link and returns it. The block is one flat level in
ASAP7 at 900 MHz with 17 SRAM macros. The die is 417.420 by 86.940 um (4.80 : 1) and its core
413.100 by 82.620 um (5 : 1), fixed at RTL freeze.

The sources hold release 1.4 with the mends of six faults that tests at the ports found in it (a
reference index of 3 or more with 10 or 11 references, a record lost when the record FIFO fills,
a later row overtaking an earlier one after a narrower picture, FIFOs that relied on the 64x64
macro holding its read word, an MVD component of -2^17, and a bin rate above 1.0 on MVD rows and
after short top-edge CUs), and the next CTU's top-edge words read ahead, which brings the bin rate
to 1.0 where a top-edge node splits by `split_cu_flag` alone (run records, Mends after release
1.4). The mends change about half of the block's registers' cones, too much for an eco on release
1.4's routed block, so the block is built again by the full flow with the outline, pins and
scripts of the RTL freeze. **The block of these sources is not signed off.** Its full build (runs
41 and 42) meets timing and passes every sign-off check but three: the die's aspect ratio misses
the locked goal with the outline frozen (pending), the mutant draw catches 25 of 30 against 26
(pending), and the run's main figures were not yet recorded in `runs/signoff.csv`. The sign-off
run of run 42 ended `SIGNOFF FAIL` on `goals`, because the pending row then named
`die_aspect_ratio` and not the failing item `die_aspect_ratio/min` (now mended), and on `record`.
No block of the frozen outline can end `SIGNOFF PASS`. Release 1.4 (commit `547b8ee`) is the last
block that ended `SIGNOFF PASS`, under the limits of its day, and it holds the six faults.

![Routed layout](doc/images/routed.png)

The routed block of run 42, drawn by `flow/routed_image.py` from its GDS: M3 green, M4 orange, M5
violet, M6 yellow, M7 cyan, the SRAM macros in black.

## Targets

The mended sources' figures come from runs 41 and 42 of the run records: `make signoff THREADS=8`
of a clean checkout of `5c6a465` with an empty build folder (run 41), whose sign-off run found
setup at SS missed by 15.9 ps and was stopped, then the same checkout updated to `f4922e0`, whose
final stage swaps Vt on the routed eco, and `make signoff THREADS=8` again, which rebuilt the final
stage, GDS, views, sign-off and the project's own checks (run 42). Later commits change only
documents, run records, the pending list and the recorded figures. Release 1.4's figures come
from run 32, `make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release` of a clean checkout of `4b4c499`,
which ended `SIGNOFF PASS` with 31 checks passed under the limits of that day. Figures that rest on
the SRAM macros' typical-only views or on the statement of work's SRAM power are estimates.

| Target | Limit | Mended sources (run 42) | Release 1.4 (run 32) | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 | +1.51 ps at SS, +207.7 ps at TT, +305.2 ps at FF | +2.23 ps at SS, +216.0 ps at TT, +313.2 ps at FF | sign-off `slack`; paths through the SRAMs are estimates |
| Hold at SS, TT and FF, both modes | slack 0 | +3.0 ps at FF, +17.0 ps at TT, +34.5 ps at SS | +0.07 ps at FF, +9.9 ps at TT, +21.7 ps at SS | sign-off `slack`, `checks/hold_share` |
| `bin_rate_ratio` (workload) | at most 1.0 | 0.9870 on the workload with two-component MVDs; `mvd_rate`, `edge_rate`, `skip_rate` and `quad_above` 1.0000, `quad_rate` 0.9978, `edge_close` 0.9932 | 0.9934 on the former workload; 1.0085 on today's, 1.3318 on `quad_above` | sign-off `goals`, bench |
| Hand-off turnaround, fixed part | 7 cycles (interface specification) | 7 | 7 | sign-off `bench` |
| Functional faults at the ports | none | none known; the bench's 23 tests in 12 runs pass | six, each failing a test of today's bench | sign-off `bench` |
| Standard cells | about 52,000 (statement of work) | 105,524 at `ENGINES` = 3 (sign-off `size`) | 98,418 | synthesis, accepted as measured (plan, Units) |
| SRAM macros | 20 at four engines | 17 at three engines | 17 | synthesis |
| Outline | frozen at RTL freeze | 417.420 x 86.940 um die, core 413.100 x 82.620 um | the same | `checks/outline`, sign-off `goals` |
| Die aspect ratio (`die_aspect_ratio`, die width over height) | 4.99 to 5.01 | 4.801, missed; the outline is frozen at RTL freeze, so the miss stands in `signoff/pending` | 4.801 | sign-off `goals`, `checks/outline`, `checks/floorplan_check.py` |
| Utilisation of the frozen core | 54 +/- 1 points (project rule from RTL freeze) | 57.62%, missed, pending | 54.62% at floorplan | `checks/outline`, `checks/floorplan_check.py` |
| Line and branch coverage | 90% | 99.27% and 97.72% | 98.86% and 96.37% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, missed, pending; 16 of 20 in control | 26 of 30, 15 of 20 | sign-off `mutants` |
| SLVT cells | at most 28% | 7.64% | 7.53% | `checks/cell_mix` |
| Clock spread | 80 ps | 74.2 ps at SS, 73.2 ps at TT, 75.2 ps at FF; SRAM pins with their modelled latency (estimate) | 61.5 ps at SS, 52.7 ps at TT, 55.9 ps at FF | `checks/clock_report` |
| Clock insertion | 350 ps | 332.1 ps at SS | 320.2 ps at SS | `checks/clock_report` |
| Clock slew at flops | 60 ps at TT | 39.3 ps | 40.8 ps | sign-off `clocks` |
| Hold buffers | under 10% of cell area | 1.26% | 1.38% | `checks/hold_share` |
| Static IR drop | 3% per rail | VDD 2.00%, VSS 1.41% on the workload (sign-off); VDD 2.26%, VSS 1.73% (own map); estimates | VDD 1.64%, VSS 2.09% (sign-off); estimates | sign-off `ir`, `checks/ir_map` |
| DRC | none | no marker in the 76 of 378 windows that the deck checks | no marker in 348 of 378 windows over 23 draws | sign-off `drc` |
| LVS and routing | clean | clean; 0 opens and shorts in 113,300 nets, 738,694 um before the eco | clean | sign-off `lvs`, `routing` |
| Equivalence and final netlist against the RTL | proved, matches | proved; matches, 37 of 70,888 compare points on random cycles | proved; matches, 37 of 66,481 | sign-off `equiv`, `rtl` |
| Scan shift through 16 chains | no wrong bit | none wrong (4,120 bits over 16 chains) | none wrong | `checks/scan_shift` |
| Power on the workload | reported | 122.2 mW, 101.9 mW of it in the SRAMs (estimate) | 122.0 mW, 101.9 mW in the SRAMs (estimate) | sign-off `power` |
| CI time | about 20 minutes | 12.2 minutes (731 s) at `619163b`, at four threads beside run 42 | 9.3 minutes at `1b3a011` | `.ci/run` |

## Status

Closed in the sources and laid out in runs 41 and 42: the six faults of release 1.4, each with a
test that fails on release 1.4 and passes now; the bin rate where a top-edge node splits by
`split_cu_flag` alone (`quad_above`, `quad_rate`; design review R21); the model's MVD binarisation;
the workload's two-component MVDs; the documents' corrections (the die's shape, the turnaround
bound, the order of packets across engines, the MVD bit order, the words that the turnaround bound
assumes, the bin-rate window's cycles and its end after a final bypass bin, the workload's
CTU-by-CTU credit, the engine count, the row order and the FIFOs' read-ahead registers); and the
review of the change (design review, R21 to R26). Setup and hold are met at every corner on the
routed block of run 42.

Open, each in `signoff/pending` or the run records:

- The die's aspect ratio, 4.801 against the locked 4.99 to 5.01, with the outline frozen.
- The utilisation of the frozen core, 57.62% against the project's 54 +/- 1 points.
- The mutant draw, 25 of 30 against 26; the pending list gives each survivor and why no test
  caught it.
- The sign-off run of run 42 ended `SIGNOFF FAIL` on `goals` (the pending row's name, since mended)
  and on `record` (the figures of the mended block were not in `runs/signoff.csv`).
  `runs/signoff.csv` now holds run 42's figures, written by `signoff run --only
  bench,size,parasitics,slack,routing,goals,record --record` and `--only placement,goals,record
  --record` on run 42's build, all but `timed_endpoints` (124,750 against the recorded 116,471),
  which no such run measured; the full run that would judge `record` again has not run. In those
  runs the die's aspect ratio failed as the pending row says (`[open: ...]`).
- The bench's bin-rate window does not close a cycle early after a final bypass bin, as the
  interface specification now states, so for such a row its figure is one cycle a row high.
- A top-edge node still waits for its above word when the CTU before it is too short for the words
  to be read ahead; no bench row, each with CTUs alike, shows it.

Release 1.4's eco is merged into the sources and no longer built: `eco/bcw.patch` and
`eco/design.json`, `flow/bcw_*.tcl`, `flow/eco_route.tcl`, `flow/eco_timing.tcl`,
`flow/eco_cones.py`, `flow/eco_changes.py`, `flow/eco_compare.py`, `flow/spef_without.py` and
`signoff/goppingen_msd_bcw.toml`. Its scripts and patch stay in the tree and run at `547b8ee` (flow
inputs `4b4c499`), where `make signoff` builds release 1.3's block and the eco on it. Two of its
scripts are built again by the final stage: `flow/eco_vt.tcl` and `flow/extract.tcl` (named
`flow/bcw_extract.tcl` at `547b8ee`).

Every release is named by its commit, since tags do not travel with every copy of the
repository; the run records (Releases) give each release's commit, flow inputs, run and verdict.
Release 1.4 is commit `547b8ee`, which records run 32; its flow inputs are those of `4b4c499`.
Release 1.3 is commit `5408518`, which records run 22; its flow inputs are those of `87a0496`.
Release 1.2 is commit `0b702f1`, which records run 21; its flow inputs are those of `1bf11d4`.
Release 1.1 is commit `ff57569`, whose flow inputs are those of runs 19 and 20 (`bc18919`).
Release 1.0 is commit `eaf6f31`, whose flow inputs are those of run 17. It is not signed off.

The outline is that of the RTL freeze (`d4dd985`), with the pin order of the integration notes.
The RTL was changed after the freeze to shorten the worst paths and to mend the faults above, and
the design's size is taken as measured (plan, Units): `ENGINES` = 3 and 17 macros.

CI (`.ci/run`, which calls `make ci`) passed on `619163b` in 12.2 minutes (731 s) with an empty
home folder on the present machine, at four threads while run 42 ran beside it. Later commits
change only documents, run records, the pending list and the recorded figures.

## Use

Required tools: `signoff` (the sign-off command; the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis runs on jemalloc (Debian package `libjemalloc2`)
when it is installed, and on the C library's allocator otherwise, which is slower but writes the
same netlist.

| Command | Does |
|---|---|
| `make ci` | The test command: the model self-test, `signoff run signoff/goppingen_msd.toml --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make place timing` | Synthesis, floorplan, power grid, placement and the timing report by path class |
| `make build/repair/reports/timing.txt` | The same through timing repair after placement, with its timing report at SS and FF (runs 33 to 37) |
| `make floorplan_check` | Holds the placed design to the floorplan and scan targets |
| `make signoff [SIGNOFF_FLAGS=--release]` | Builds the block from the sources to its routed and filled database, GDS and views, then runs `signoff run signoff/goppingen_msd.toml` (`build/signoff/full`; with `--release` it is the release run, in which nothing may be open), the project's own checks (`build/checks`) and `make handoff`. It stays out of CI, because a build takes hours. |
| `make handoff` | Collects the GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, the pin order, the clock and hold reports and the IR maps of the final database in `build/handoff` |
| `make routed_image` | Draws `doc/images/routed.png` from the block's GDS |
| `python3 model/generate.py` | Regenerates the cases in `tests/cases` |
| `$PYTHON_EXE flow/drc_windows.py 42 9 FOLDER ... [--need FILE]` | Counts the windows that sign-off's `drc` runs (each with its own `--seed` and `--out`) checked together, from the `drc` folders they wrote, and names the windows of FILE's boxes that none covered |

| Folder | Holds |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking), the interface specification, the design review and the integration notes |
| `rtl/`, `sim/sram/` | The RTL, one module per file, and the behavioural SRAM models |
| `tb/` | The self-checking testbench, the four-state check and the scan shift bench |
| `model/`, `tests/cases/` | The Python reference model and the cases it writes, the planted faults of the BCW selection (`tests/cases/faults/`) and the bad inputs of the project's checks (`tests/cases/checks/`) |
| `eco/` | Release 1.4's patch and the design file of its patched copy, which run at `547b8ee` and are no longer built |
| `constraints/`, `flow/`, `checks/` | Constraints by mode, the flow scripts and the project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
