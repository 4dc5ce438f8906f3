# Goppingen-MSD

Goppingen-MSD decodes the coding-tree and inter-prediction syntax of H.266 slices coded with
wavefront parallel processing. Three engines each decode one CTU row at a time from their own
substream and send one CU record per coding unit to the motion-vector derivation to the south.
Intra, residual and in-loop filter syntax stay with the south neighbour, which receives the
arithmetic decoder state over a 48-bit state link and returns it. The block is one flat level in
ASAP7 at 900 MHz with 17 SRAM macros, in a strip five times as wide as it is tall.

![Routed layout](doc/images/routed.png)

The routed block of run 17, drawn by `flow/routed_image.py` from its GDS: M3 green, M4 orange, M5 violet, M6 yellow, M7 cyan, the SRAM macros in black.

## Targets

The figures come from run 17 of the run records (Closure), a `make signoff` from a clean checkout
at eight threads, whose build inputs are those of commit `b188e78` and whose sign-off step ran at
`d431918`. Figures that rest on the SRAM macros' typical-only views or on the statement of work's
SRAM power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 | -23.7 ps, 39 of 44,941 endpoints, 0.30 ns in all | sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack 0 | -3.0 ps at FF on one scan input, met at SS and TT | sign-off `slack` |
| `bin_rate_ratio` (workload) | at most 1.0 | 0.9934 | sign-off `goals` |
| Hand-off turnaround, fixed part | 7 cycles (interface specification) | 7 | sign-off `bench` |
| Standard cells | about 52,000 (statement of work) | 98,184 at `ENGINES` = 3 after synthesis, accepted as measured (plan, Units) | synthesis |
| SRAM macros | 20 at four engines | 17 at three engines | synthesis |
| Outline | frozen at RTL freeze | 417.420 x 86.940 um die, core 413.100 x 82.620 um, 54.49% used | `checks/outline`, sign-off `goals` |
| Line and branch coverage | 90% | 98.8% and 96.3% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 in control; the four survivors are reached by no legal input (run records, Closure). With the 8x8 quad splits added to `contexts_all`, 26 of 30 and 15 of 20 (function-only run at `fcdce5f`) | sign-off `mutants` |
| SLVT cells | at most 28% | 6.28% (6,472 of 103,136 cells) | `checks/cell_mix` |
| Clock spread | 80 ps | 56.6 ps at SS, 48.5 ps at TT, 52.2 ps at FF, both modes; SRAM pins with their modelled latency (estimate) | `checks/clock_report` |
| Clock insertion | 350 ps | 309.9 ps at SS, 245.0 ps at TT, 217.7 ps at FF | `checks/clock_report` |
| Clock slew at flops | 60 ps at TT | 81.4 ps on 9 of 20,845 pins | sign-off `clocks` |
| Hold buffers | under 10% of cell area | 1.06% (2,428 buffers), hold not yet met | `checks/hold_share` |
| Static IR drop | 3% per rail | VDD 1.51%, VSS 1.72% on the workload (sign-off); VDD 1.93%, VSS 2.40% with both SRAM power counts (own map); estimates | sign-off `ir`, `checks/ir_map` |
| DRC | none | one V1.S.2 marker at (354.30, 47.89) um in 76 of 378 windows | sign-off `drc` |
| LVS and routing | clean | clean | sign-off `lvs`, `routing` |
| Equivalence, final against synthesised netlist | proved | proved | sign-off `equiv` |
| Final netlist against the RTL | matches | matches; 37 of 65,536 compare points rest on 20,000 random cycles, not a full proof | sign-off `rtl` |
| Scan shift through 16 chains | no wrong bit | 16 chains of 1,302 to 1,303 flops, 257 or 258 bits a chain, none wrong | `checks/scan_shift` |
| Power on the workload | reported | 121.4 mW, 101.9 mW of it in the SRAMs (estimate) | sign-off `power` |
| Slew, capacitance and fan-out | Liberty and SDC limits | met | sign-off `electrical` |

## Status

The block is not signed off. Run 17 rebuilt it from a clean checkout with the closure's fixes:
the RTL path shortening, the synthesis fix for register names, the tree built along the strip, the
`scan_en` tree and its timing in shift, the new power grid and the eco in the router's session
(run records, Closure). Sign-off passes every check but four. Setup misses by 23.7 ps at SS on 39
endpoints and hold by 3.0 ps at FF on one scan input. Nine flop clock pins see up to 81.4 ps of
clock slew at TT against 60 ps. The DRC deck finds one V1.S.2 marker that the router made. The
crossings check failed in run 17 because the configuration listed the reset crossing for the
functional mode only, and `scan_en` is now free in shift. The entry for shift was added after
the run and `signoff run --only crossings` on run 17's database passes. The `rtl` check, which failed in run 16, passes after the synthesis fix.

The project's outline, cell mix, clock report, IR map and scan shift checks pass on run 17's
database, and the hold report fails with the same hold miss. `signoff/pending` lists each open
item with its figure and the tries behind it.

Run 18 tried to close setup, hold and clock slew with eco rounds on the extracted block, and each
of its three tries failed in the eco: one stopped on a stale parasitic estimate and two crashed the
router at the end of the incremental global route (run records, Closure). The eco is back to run
17's single round, so the figures above are still run 17's. Run 18 found why run 17's eco read
+0.02 ps where sign-off reads -23.7 ps: the eco's repair takes the nets that it changes as
wire-free, while its extraction equals sign-off's. Since run 17, `contexts_all` drives 8x8 quad
splits into 4x4 CUs on every engine, and the hold margin and budget after the tree moved into the
configuration, which changes every stage's inputs, so the next `make signoff` builds from the
floorplan.

The outline is that of the RTL freeze (`d4dd985`), a die of 417.420 x 86.940 um and core of
413.100 x 82.620 um, with the pin order of the integration notes. The RTL was changed after the
freeze to shorten the worst paths, with the repair record as the reason, and the design's size is
taken as measured (plan, Units): `ENGINES` = 3, 98,184 cells and 17 macros.

Release 1.0 is the commit tagged `v1.0`, whose flow inputs are those of run 17. It is not signed
off, and its misses are those listed above: setup -23.7 ps at SS, hold -3.0 ps at FF, clock slew
81.4 ps on nine pins at TT and one DRC marker. Run 17 was stopped and resumed three times on its
way (run records, Closure), so no uninterrupted `make signoff` of the tagged commit has been run.

## Use

Required tools: `signoff` (the sign-off command; the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make place timing` | Synthesis, floorplan, power grid, placement and the timing report by path class |
| `make floorplan_check` | Holds the placed design to the floorplan and scan targets |
| `make signoff` | Builds every stage from the sources to the routed, repaired and filled block, its GDS and hand-off views (`build/views`), then runs `signoff run signoff/goppingen_msd.toml` in both modes at every corner (`build/signoff/full`), the project's own checks (`build/checks`) and `make handoff`. It takes about four hours at eight threads and needs about 36 GB of memory during detailed routing, so it stays out of CI. |
| `make handoff` | Collects the GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, the pin order, the clock and hold reports and the IR maps of the last build in `build/handoff` |
| `make routed_image` | Draws `doc/images/routed.png` from the GDS |
| `python3 model/generate.py` | Regenerates the cases in `tests/cases` |

| Folder | Holds |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking), the interface specification, the design review and the integration notes |
| `rtl/`, `sim/sram/` | The RTL, one module per file, and the behavioural SRAM models |
| `tb/` | The self-checking testbench, the four-state check and the scan shift bench |
| `model/`, `tests/cases/` | The Python reference model and the cases it writes |
| `constraints/`, `flow/`, `checks/` | Constraints by mode, the flow scripts and the project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
