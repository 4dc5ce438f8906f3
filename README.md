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
after short top-edge CUs), and the top-edge words read ahead during the CTU before and within
the CTU, which bring the bin rate to 1.0 where a top-edge node splits by `split_cu_flag` alone or
follows a short CTU (run records, Mends after release 1.4). The mends change about half of the
block's registers' cones, too much for an eco on release 1.4's routed block, so the block is built
again by the full flow with the outline, pins and scripts of the RTL freeze. **The block of these
sources is not signed off.** Its full build (run 43) meets timing at every corner and ends
`SIGNOFF OPEN`: every sign-off check passes but two, both in `signoff/pending`. The die's aspect
ratio misses the locked goal with the outline frozen, and the mutant draw catches 25 of 30 against
26. No block of the frozen outline can end `SIGNOFF PASS`. Release 1.4 (commit `547b8ee`) is the
last block that ended `SIGNOFF PASS`, under the limits of its day, and it holds the six faults.

![Routed layout](doc/images/routed.png)

The routed block of run 43, drawn by `flow/routed_image.py` from its GDS: M3 green, M4 orange, M5
violet, M6 yellow, M7 cyan, the SRAM macros in black.

## Targets

The mended sources' figures come from run 43 of the run records: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` of a clean checkout of `32692d8` with an empty build folder, which built
the block, ran the sign-off (`SIGNOFF OPEN`, 27 checks passed, `goals` and `mutants` open on their
pending rows), the project's own checks and the hand-off. `--record` wrote the run's figures into
`runs/signoff.csv`, so `record` did not judge them in that run. Later commits change only
documents, run records, the pending list and the recorded figures. Release 1.4's figures come
from run 32, `make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release` of a clean checkout of `4b4c499`,
which ended `SIGNOFF PASS` with 31 checks passed under the limits of that day. Figures that rest on
the SRAM macros' typical-only views or on the statement of work's SRAM power are estimates.

| Target | Limit | Mended sources (run 43) | Release 1.4 (run 32) | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 | +1.11 ps at SS, +190.8 ps at TT, +293.4 ps at FF | +2.23 ps at SS, +216.0 ps at TT, +313.2 ps at FF | sign-off `slack`; paths through the SRAMs are estimates |
| Hold at SS, TT and FF, both modes | slack 0 | +4.9 ps at FF, +19.0 ps at TT, +36.3 ps at SS | +0.07 ps at FF, +9.9 ps at TT, +21.7 ps at SS | sign-off `slack`, `checks/hold_share` |
| `bin_rate_ratio` (workload) | at most 1.0 | 0.9870 on the workload with two-component MVDs; `mvd_rate`, `edge_rate`, `skip_rate` and `quad_above` 1.0000, `quad_after_short` 0.9991, `quad_rate` 0.9978, `edge_close` 0.9932 | 0.9934 on the former workload; 1.0085 on today's, 1.3318 on `quad_above` | sign-off `goals`, bench |
| Hand-off turnaround, fixed part | 7 cycles (interface specification) | 7 | 7 | sign-off `bench` |
| Functional faults at the ports | none | none known; the bench's 25 tests in 12 runs pass | six, each failing a test of today's bench | sign-off `bench` |
| Standard cells | about 52,000 (statement of work) | 106,770 at `ENGINES` = 3 (sign-off `size`) | 98,418 | synthesis, accepted as measured (plan, Units) |
| SRAM macros | 20 at four engines | 17 at three engines | 17 | synthesis |
| Outline | frozen at RTL freeze | 417.420 x 86.940 um die, core 413.100 x 82.620 um | the same | `checks/outline`, sign-off `goals` |
| Die aspect ratio (`die_aspect_ratio`, die width over height) | 4.99 to 5.01 | 4.801, missed; the outline is frozen at RTL freeze, so the miss stands in `signoff/pending` | 4.801 | sign-off `goals`, `checks/outline`, `checks/floorplan_check.py` |
| Utilisation of the frozen core | 54 +/- 1 points (project rule from RTL freeze) | 57.99%, missed, pending | 54.62% at floorplan | `checks/outline`, `checks/floorplan_check.py` |
| Line and branch coverage | 90% | 99.11% and 97.72% | 98.86% and 96.37% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, missed, pending; 16 of 20 in control | 26 of 30, 15 of 20 | sign-off `mutants` |
| SLVT cells | at most 28% | 7.12% of cells (8,023 of 112,724) | 7.53% | `checks/cell_mix` |
| Clock spread | 80 ps | 65.5 ps at SS, 54.2 ps at TT, 57.9 ps at FF; SRAM pins with their modelled latency (estimate) | 61.5 ps at SS, 52.7 ps at TT, 55.9 ps at FF | `checks/clock_report` |
| Clock insertion | 350 ps | 318.7 ps at SS | 320.2 ps at SS | `checks/clock_report` |
| Clock slew at flops | 60 ps at TT | 44.5 ps | 40.8 ps | sign-off `clocks` |
| Hold buffers | under 10% of cell area | 1.20% (2,996 buffers) | 1.38% | `checks/hold_share` |
| Static IR drop | 3% per rail | VDD 1.66%, VSS 2.01% on the workload (sign-off); VDD 1.99%, VSS 2.84% (own map); estimates | VDD 1.64%, VSS 2.09% (sign-off); estimates | sign-off `ir`, `checks/ir_map` |
| DRC | none | no marker in the 76 of 378 windows that the deck checks | no marker in 348 of 378 windows over 23 draws | sign-off `drc` |
| LVS and routing | clean | clean; 0 opens and shorts in 113,946 nets, 733,224 um | clean | sign-off `lvs`, `routing` |
| Equivalence and final netlist against the RTL | proved, matches | proved; matches, 23,119 of 23,156 registers proved and the other 37 matched on 64 random runs of 20,000 cycles | proved; matches, 37 of 66,481 | sign-off `equiv`, `rtl` |
| Scan shift through 16 chains | no wrong bit | none wrong (4,117 bits over 16 chains of 1,412 to 1,413 flops) | none wrong | `checks/scan_shift` |
| Power on the workload | reported | 122.2 mW, 101.9 mW of it in the SRAMs (estimate) | 122.0 mW, 101.9 mW in the SRAMs (estimate) | sign-off `power` |
| CI time | about 20 minutes | 12.3 minutes (739 s) at `51a3df8`; 11.5 minutes (689 s) at `32692d8`, at four threads beside run 43 | 9.3 minutes at `1b3a011` | `.ci/run` |

## Status

Closed in the sources and laid out in run 43: the six faults of release 1.4, each with a test
that fails on release 1.4 and passes now; the bin rate where a top-edge node splits by
`split_cu_flag` alone (`quad_above`, `quad_rate`) and where a quad-split CTU follows a short CTU
(`quad_after_short`; design review R21), each with a test that fails on the sources before its
mend; the model's MVD binarisation; the workload's two-component MVDs; the documents'
corrections (the die's shape, the turnaround bound and its case after a CU without engine bins,
the order of packets across engines, the MVD bit order, the words that the turnaround bound
assumes, the bin-rate window's cycles and its end after a final bypass bin, the workload's
CTU-by-CTU credit, the engine count, the row order and the FIFOs' read-ahead registers); and the
review of the change (design review, R21 to R26). Setup and hold are met at every corner on the
routed block of run 43, and its sign-off run fails on nothing outside the pending list.

Open, each in `signoff/pending` or the run records:

- The die's aspect ratio, 4.801 against the locked 4.99 to 5.01, with the outline frozen.
- The utilisation of the frozen core, 57.99% against the project's 54 +/- 1 points.
- The mutant draw, 25 of 30 against 26; the pending list gives each survivor and why no test
  caught it.
- The bench's bin-rate window does not close a cycle early after a final bypass bin, as the
  interface specification now states, so for such a row its figure is one cycle a row high.
- `bypass_stall` reaches its hazard only through the model's choice of the stall point and a
  record FIFO of 64 beats; its claims show that the engine waited for a word on a held record
  port, not that the CU of the hazard was the next record (run records, Mends after release 1.4).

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

CI (`.ci/run`, which calls `make ci`) passed on `51a3df8` in 12.3 minutes (739 s) with an empty
home folder on the present machine, at eight threads, and on `32692d8`, the checkout of run 43, in
11.5 minutes (689 s) at four threads while run 43 ran beside it. Later commits change only the
README.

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
