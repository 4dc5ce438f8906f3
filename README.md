# Goppingen-MSD

Goppingen-MSD decodes the coding-tree and inter-prediction syntax of H.266 slices coded with
wavefront parallel processing. Three engines each decode one CTU row at a time from their own
substream and send one CU record per coding unit to the motion-vector derivation to the south.
Intra, residual and in-loop filter syntax stay with the south neighbour, which receives the
arithmetic decoder state over a 48-bit state link and returns it. The block is one flat level in
ASAP7 at 900 MHz with 17 SRAM macros, in a strip five times as wide as it is tall.

![Placed layout](doc/images/placed.png)

The picture is the placed block of the frozen RTL (run 10 of the run records): engine 0 in blue, 1 in green, 2 in red, the line buffer in dark grey, the stream router in yellow, macros in black with their pin keep-outs in orange.

![Routed layout](doc/images/routed.png)

The routed block of run 15, drawn by `flow/routed_image.py` from its GDS: M3 green, M4 orange, M5 violet, M6 yellow, M7 cyan, the SRAM macros in black.

## Targets

The RTL figures come from commit `d4dd985` (the frozen RTL) and the layout figures from the runs
in the run records (Runs) that the last column names. Run 15 was built from commit `f3f4421`, and run 16 took its routed database through the final stage of `353e962`. Figures that rest on the SRAM macros'
typical-only views, or on placement parasitics, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack 0 (plan: about -55 ps after placement) | -133.3 ps routed (-63.7 ps after placement and repair) | run 16, sign-off (runs 11) |
| Hold at SS, TT and FF | slack 0 | -18.0 ps at FF, -9.8 ps at TT, routed | run 16, sign-off |
| `bin_rate_ratio` (workload) | at most 1.0 | 0.9934 | run 16, sign-off `goals` |
| Hand-off turnaround, fixed part | 7 cycles (interface specification) | 7 | `+test=handoff` |
| Standard cells | about 52,000 (statement of work) | 97,673 at `ENGINES` = 3 after synthesis, 102,672 routed | RTL freeze, run 15 |
| SRAM macros | 20 at four engines | 17 at three engines | RTL freeze |
| Utilisation at the floorplan | 54% | 54.10% | run 15, `checks/outline` |
| Outline | 5:1 | 417.420 x 86.940 um die, core 5.0000 : 1 | run 15, `checks/outline` |
| Line and branch coverage | 90% | 98.8% and 96.5% | run 15, sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 | run 15, sign-off `mutants` |
| SLVT cells | at most 28% | 5.94% | run 15, `checks/cell_mix` |
| Clock spread | 80 ps | 105.6 ps at SS, 78.1 ps at TT, 68.7 ps at FF | run 16, `checks/clock_report` |
| Clock insertion | 350 ps | 373.1 ps at SS, 277.4 ps at TT, 230.8 ps at FF | run 16, `checks/clock_report` |
| Clock slew at flops | 60 ps at TT | 100.6 ps on 303 pins | run 16, sign-off `clocks` |
| Hold buffers | under 10% of cell area | 0.94% (2,103 buffers), hold not yet met | run 16, `checks/hold_share` |
| Static IR drop | 3% per rail | VDD 3.44% on the workload (sign-off); VDD 1.48%, VSS 2.19% at a toggle rate of 0.1 (own map); estimates | run 16, sign-off `ir`, `checks/ir_map` |
| DRC | none | 350 markers of two rules on the power grid's via stacks, in 76 of 378 windows | run 16, sign-off `drc` |
| LVS and routing | clean | clean | run 16, sign-off `lvs`, `routing` |
| Equivalence, final against synthesised netlist | proved | proved | run 16, sign-off `equiv` |
| Final netlist against the RTL | matches | 4,678 of 20,580 registers differ (cause not found) | run 16, sign-off `rtl` |
| Scan shift through 16 chains | no wrong bit | 257 bits a chain, none wrong | run 16, `checks/scan_shift` |
| Power on the workload | reported | 119.7 mW (estimate) | run 16, sign-off `power` |
| Slew at data pins | 320 ps | 851 ps on `scan_en`, 622 pins over at SS | run 16, sign-off `electrical` |

## Status

The block is not signed off. Run 15 built it from a clean checkout through routing, GDS, the
hand-off views and `make signoff`, and run 16 took the same route through the final stage again
with the netlist's naming fault mended (run records, First full pass). The route is clean;
LVS, the grid, routing, macros, constraints, equivalence, gate-level simulation, crossings,
structure, power and goals pass in sign-off; the project's outline, cell mix, IR map and scan
shift checks pass. Open: setup (-133.3 ps at SS) and hold (-18.0 ps at FF), the clock slew at
303 flop pins, the slews on `scan_en`, the clock spread and insertion at SS, IR drop on VDD
(3.44% on the workload), 350 DRC markers on the power grid's M5 to M8 via stacks, the `rtl`
check's mismatch between the RTL and the synthesised netlist, and the mutant bar (25 of 30).
The `eco` stage, which repairs timing and the clock gates' drive on the routed block, diverged
in the router twice and stands outside the path to sign-off. `signoff/pending` lists every open
item with its figure. CI (`.ci/run`) passed on a clean clone of `17aceb9` with an empty HOME in 13.6 minutes.

The RTL is frozen at `d4dd985`, with a die of 417.420 x 86.940 um (core 413.100 x 82.620 um,
5:1) and the pin order of the integration notes (run records, RTL freeze). Later RTL changes need a
reason from a report, a review finding or a failing test.

`ENGINES` is 3. The first synthesis at four engines gave 126,919 standard cells, about 26,000 for
each engine and 22,800 shared, so three engines (about 101,000) come nearest the statement of
work's 52,000 and five would be further away (run records, Synthesis at four engines).

## Use

Required tools: `signoff` (the sign-off command; the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make place timing` | Synthesis, floorplan, power grid, placement and the timing report by path class |
| `make floorplan_check` | Holds the placed design to the floorplan and scan targets |
| `make signoff` | Builds every stage from the sources to the routed, repaired and filled block, its GDS and hand-off views (`build/views`), then runs `signoff run signoff/goppingen_msd.toml` in both modes at every corner (`build/signoff/full`) and the project's own checks (`build/checks`). It takes about three hours at eight threads and needs about 36 GB of memory during detailed routing, so it stays out of CI. |
| `make routed_image` | Draws `doc/images/routed.png` from the GDS |
| `make eco` | Runs the ECO stage on the routed block (outside the sign-off path, see Status) |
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
