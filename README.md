# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Routed design of the clean-checkout run, macro row in the north](runs/closure-pass.png)

The design is not signed off, and release 1.0 is not made. The RTL is frozen
(specification, "RTL freeze"): P = 32, core 270.918 x 180.630 um, die
275.238 x 184.950 um. The last full run is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `aa2710d` ([closure pass](runs/closure-pass.rst)):
synthesis to GDS in eight threads, detailed route with 0 violations, and the
sign-off in both modes at SS, TT and FF. It ended `SIGNOFF FAIL`: setup misses
by 1.7 ps on two endpoints at SS, 44 data pins exceed 90 ps of slew at SS (9 at
TT), and three scan outputs lack a port buffer; `ir` and `clocks` passed every
item (1.53% drop, clock pin slew 44.9 ps at TT) and failed only on pending rows,
now removed. Of the own checks, the clock report (insertion 368.2 ps, skew
92.5 ps, 104 clock-net pins over 45 ps at SS) and the clock wire by layer
(32.6 um of trunk below M6) fail. Each miss stands in `signoff/pending`.

## Targets and results

Figures from the clean-checkout run of `aa2710d` unless the row names another.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup -1.7 ps on 2 of 22,815 endpoints (func, SS; missed, in `signoff/pending`); +118.6 ps at TT, +173.7 at FF | [closure pass](runs/closure-pass.rst), aa2710d |
| Hold at FF | 0 ps | +13.2 ps in func, +11.4 ps in shift; reset removal passes in both modes | closure pass |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) | closure pass |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,463 logic cells, 46,381 after synthesis, 68,977 placed after the flow | closure pass |
| Starting utilization, synthesized cells and macros over the core | 48% | 47.99% (`make utilization`); 49.7% at the floorplan with the scan flops, 55.4% routed | closure pass |
| Outline | 3:2, long side east-west | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) | closure pass |
| Global-route overflow | none | 0 | closure pass |
| Detailed-route violations | none | 0 (router; sign-off drc and routing pass) | closure pass |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 x 1,301 or 1,302 flops on `core_clk` and 90 on `apb_pclk`, 0 wrong bits | `make scan-shift` on the routed database, closure pass |
| Crossings, structure, equivalence, RTL comparison, gate-level bench, LVS | sign-off checks | pass | closure pass |
| SLVT share | 35% of cells | 7.0% | `make vt-share`, closure pass |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 368.2 ps, 92.5 ps (extracted; missed, in `signoff/pending`) | `make clock-report`, closure pass |
| Clock slew | 45 ps on clock nets at SS, at register clock pins at TT | TT register pins 44.9 ps (sign-off `clocks`); SS clock nets 104 pins over, 87.7 ps (missed, in `signoff/pending`) | closure pass |
| Clock trunks on M6 and M7 only | no trunk below M6 outside pin access | 32.6 um on 29 trunk nets, against 8,695 um on M6 and M7 (missed, in `signoff/pending`) | `make clock-layers`, closure pass |
| Maximum transition, data | 90 ps | 44 pins over at SS (114.1 ps), 9 at TT (92.2 ps) (missed, in `signoff/pending`) | closure pass |
| Static IR drop | 2% per rail | 1.53% VDD, 1.46% VSS | closure pass |
| Power of the workload at TT | none set | 98.4 mW, 74.2 mW of it in the macros (estimate: typical-only SRAM model) | closure pass |
| Bench coverage | 90% lines and branches | 100% lines, 99.65% branches | closure pass |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control | closure pass |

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

Misses stand in `signoff/pending` with their figures and causes; the [closure
pass](runs/closure-pass.rst) gives each one.

- Setup -1.7 ps and data slew at SS and TT: the flow repairs both with
  global-route parasitics. The ECO stage (`flow/eco.tcl`) repairs them with
  the extracted parasitics and is now the last stage of `make layout`; no full
  run from a clean checkout has gone through it yet. Its first run on the
  routed database of `aa2710d` routed 83 nets clean in 70 minutes but used a
  weak delay cell as a wire buffer and ended at setup -59.4 ps; the stage now
  keeps the platform's don't-use list (closure pass record).
- Port buffers on three scan outputs: the stitch now buffers every scan port
  (commit `a8fb373`); no full run has read it yet.
- Clock insertion 368.2 ps and skew 92.5 ps against 350 and 80 ps: the sibling
  clock split (commit `a164999`) cuts the tree step's latest arrival by
  17.7 ps, not enough on its own.
- Clock-net slew at SS: 104 pins over 45 ps, mostly leaf-buffer inputs on
  long trunk nets.
- Clock trunks: 32.6 um of trunk wire below M6 outside the 2 um pin-access
  window, on 29 nets.
- Hold cells: 9,449 on the routed database, most on scan hops inside one clock
  leaf that need none at sign-off ([hold buffers](runs/hold-buffers.rst)); the
  fix (a smaller hold margin in the tree step, the rest by the ECO stage) is
  not yet run.
- Views: `make views` on the routed database of `aa2710d` passed its check
  (every port arc within 2%); no release views exist, since there is no
  release.
- Sign-off's drc ran on its default sample of 107 of the die's 532 windows.
- Two mutants survive the bench: both are clock-gate faults inside the design
  that no port shows, and the bench may not reach inside the design
  (specification, section "Verification").
