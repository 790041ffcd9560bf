# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Routed design of the clean-checkout run, macro row in the north](runs/tree-pass.png)

The design is not signed off, and release 1.0 is not made. The RTL is frozen
(specification, "RTL freeze"): P = 32, core 270.918 x 180.630 um, die
275.238 x 184.950 um. The last full run is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `888b0f3` ([tree pass](runs/tree-pass.rst)):
synthesis to GDS in eight threads with the new clock tree, then the ECO stage,
then the sign-off in both modes at SS, TT and FF. It ended `SIGNOFF FAIL` on
routing, drc and lvs, all from the ECO stage's detailed route, which left 305
violations around its new buffers, and on slack (-37.2 ps at SS, from two weak
buffers that the ECO stage put into one net) and electrical (two clock pins at
91.1 ps at FF). Data slew, port buffers, IR drop (1.24%), clock pin slew at TT
(38.5 ps) and hold (+9.8 ps) pass. Of the own checks, clock insertion
(340.0 ps) and skew (65.8 ps) now pass, and the clock-net slew at SS (46 pins
over 45 ps) and the clock wire by layer (87.0 um of trunk below M6) fail. Each
miss stands in `signoff/pending`.

## Targets and results

Figures from the clean-checkout run of `888b0f3` ([tree pass](runs/tree-pass.rst))
unless the row names another.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup -37.2 ps on 4 of 22,873 endpoints (func, SS; missed, in `signoff/pending`); +136.0 ps at TT, +191.2 at FF | tree pass, 888b0f3 |
| Hold at FF | 0 ps | +13.0 ps in func, +9.8 ps in shift; reset removal passes in both modes | tree pass |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) | tree pass |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,463 logic cells, 46,381 after synthesis, 69,141 placed after the flow | tree pass |
| Starting utilization, synthesized cells and macros over the core | 48% | 47.99% (`make utilization`); 49.7% at the floorplan with the scan flops, 55.5% routed | tree pass |
| Outline | 3:2, long side east-west | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) | tree pass |
| Global-route overflow | none | 0 | tree pass |
| Detailed-route violations | none | 0 before the ECO stage; 305 after it (missed, in `signoff/pending`) | tree pass |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 x 1,301 or 1,302 flops on `core_clk` and 90 on `apb_pclk`, 0 wrong bits | `make scan-shift` on the routed database, tree pass |
| Crossings, structure, equivalence, RTL comparison, gate-level bench | sign-off checks | pass | tree pass |
| LVS, DRC | sign-off checks | 12 shorts and 8 M4 spacing markers at the ECO stage's buffers (missed, in `signoff/pending`); both passed in the [closure pass](runs/closure-pass.rst), aa2710d | tree pass |
| SLVT share | 35% of cells | 7.7% | `make vt-share`, tree pass |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 340.0 ps, 65.8 ps (extracted) | `make clock-report`, tree pass |
| Clock slew | 45 ps on clock nets at SS, at register clock pins at TT | TT register pins 38.5 ps (sign-off `clocks`); SS clock nets 46 pins over, 88.8 ps (missed, in `signoff/pending`) | tree pass |
| Clock trunks on M6 and M7 only | no trunk below M6 outside pin access | 87.0 um on 28 trunk nets, against 8,210 um on M6 and M7 (missed, in `signoff/pending`) | `make clock-layers`, tree pass |
| Maximum transition | 90 ps | data pins pass at every corner; 2 clock pins at 91.1 ps at FF (missed, in `signoff/pending`) | tree pass |
| Static IR drop | 2% per rail | 1.24% VDD, 1.18% VSS | tree pass |
| Power of the workload at TT | none set | 98.8 mW, 74.2 mW of it in the macros (estimate: typical-only SRAM model) | tree pass |
| Bench coverage | 90% lines and branches | 100% lines, 99.65% branches | tree pass |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control | tree pass |

## Using the repository

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference-model tests, the four-state
Icarus run, `signoff run signoff/polar_decoder.toml --only
lock,design,bench,coverage,mutants`, the flow
through global placement, the floorplan and scan check, and `signoff run
--early` on the placed database in both modes. It took 27 minutes on 15 cores
from a clean clone of commit `a8fb373`. The flow sets the time: synthesis 2
minutes, floorplan 2.5, global placement 10, placement repair 3.3, detailed
placement 3.3, then the placed report, the floorplan check and the early
sign-off about 5. The function checks (model, four-state run, bench, coverage
and mutants, about 4 minutes) run beside it, so they add nothing. The global
placement is timing-driven, and its resizer runs at several of its overflow
steps (two full repair tables in its log); how much of the 10 minutes that
takes was not measured.

| Target | What it does |
|---|---|
| `make model` | reference-model tests |
| `make fourstate` | four-state Icarus run after reset |
| `make bench` | the testbench under `signoff`, on the RTL |
| `make place` | synthesis, floorplan, power grid and global placement under `build/flow` |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make cases` | regenerate the bench vectors from the reference model |
| `make layout` | every flow stage to GDS under `build/flow`, ending with the ECO stage on the routed database (`build/flow/results/asap7/polar_decoder/eco`; eight threads; each stage keyed on its inputs) |
| `make signoff` | `make layout`, then `signoff run signoff/polar_decoder.toml` in both modes, the own checks on the routed database and the views; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make views` | hand-off views of the routed block under `build/views`: GDS, abstract LEF, netlists, SPEF, SDC per mode, timing models at SS, TT and FF (one session a corner), then `make check-views` |
| `make check-views` | reads the abstract and the models into OpenROAD as a macro and compares port arcs with the block's own timing (2%); `make check-views-case` must fail on a skewed arc |
| `make clock-layers` | clock wire by layer, trunk apart from leaf, under `build/` |
| `make own-checks` | the project's own checks: scan shift, four-state run, clock report, clock layers, SLVT share, utilization (see `scripts/README.rst`) |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs.

Tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with pytest. The kit
is ASAP7 as installed with the flow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | top-level testbench, model-generated cases, four-state run |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS configuration and hooks, floorplan, power grid, scan, checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Open

Misses stand in `signoff/pending` with their figures and causes; the [tree
pass](runs/tree-pass.rst) gives each one.

- The ECO stage (`flow/eco.tcl`), the last stage of `make layout`, fixed the
  data slew but broke the route and setup in the tree pass: it rerouted only
  the changed nets with every other wire fixed, and its router ended with 305
  violations, and its slew repair put BUFx2 cells into a long net, since new
  nets have no parasitics before the route. The stage now bars the small
  buffers and reroutes every net on its old guides. A trial of it on the tree
  pass's routed database routed with 0 violations and read setup 0.0 ps with
  no failing endpoint in its own report; no full run or sign-off has read it.
- Setup -37.2 ps at SS follows from the ECO stage; the routed database before
  it read -17.6 ps in the flow's view.
- Clock-net slew at SS: 46 pins over 45 ps, 27 of them on four trunk nets of
  the tree step (46 to 56 ps), and two at 91.1 ps at FF on one trunk net of a
  clock gate copy, whose cause was not found.
- Clock trunks: 87.0 um of trunk wire below M6 outside the 2 um pin-access
  window, on 28 nets.
- Scan re-stitch: the hop into each chain's fixed last flop can come from the
  earliest clock leaf (design review C7); the hold repair pads it.
- Views: `make views` ran on this run's ECO database; no release views
  exist, since there is no release.
- Sign-off's drc ran on its default sample of 107 of the die's 532 windows.
- Two mutants survive the bench: both are clock-gate faults inside the design
  that no port shows, and the bench may not reach inside the design
  (specification, section "Verification").
