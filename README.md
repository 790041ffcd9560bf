# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Routed design, macro row in the north](runs/routed-pass.png)

The design is not signed off. The RTL is frozen (specification, "RTL
freeze"): P = 32, core 270.918 x 180.630 um, die 275.238 x 184.950 um. The
routed pass took it from the floorplan through the clock tree, global and
detailed route (0 violations) to GDS, and the full sign-off in both modes at
SS, TT and FF ended `SIGNOFF FAIL` on four checks: removal and hold of the
APB reset input in scan shift, clock pin slew on 11 registers, data slew on 41
pins at SS, and static IR drop of 2.5% against 2% (see [the routed
pass](runs/routed-pass.rst)). Setup and hold in the functional mode pass at
every corner. Each miss stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup +9.4 ps (sign-off, func, SS); +143.1 at TT, +195.2 at FF | [routed pass](runs/routed-pass.rst), dda8eb5 |
| Hold at FF | 0 ps | +7.5 ps in func; in shift, removal -20.1 ps and hold -1.0 ps on the APB reset input (missed, in `signoff/pending`) | routed pass |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) | `signoff --only bench`, b45b3d1 |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,475 cells | [first synthesis](runs/first-synthesis.rst), b45b3d1 |
| Starting utilization, synthesized cells and macros over the core | 48% | 47.99% (`make utilization`); 49.7% at the floorplan with the scan flops, 56% after global route | second pass |
| Outline | 3:2, long side east-west | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) | first synthesis |
| Global-route overflow | none | 0 | routed pass |
| Detailed-route violations | none | 0 (router and sign-off routing check) | routed pass |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 x 1,301 or 1,302 flops on `core_clk` and 90 on `apb_pclk`, 0 wrong bits | `make scan-shift` on the routed database, routed pass |
| Crossings, structure, equivalence, RTL comparison, gate-level bench | sign-off checks | pass | routed pass |
| SLVT share | 35% of cells | 6.7% | `make vt-share`, routed pass |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 338.9 ps, 66.6 ps (extracted) | `make clock-report`, routed pass |
| Clock trunks on M6 and M7 only | no trunk below M6 | 46.8 um below M6 outside pin access on 43 trunk nets, against 8,737 um on M6 and M7 (missed, in `signoff/pending`) | `make clock-layers`, routed pass |
| Maximum transition at SS | 90 ps data, 60 ps clock pins at TT | 41 data pins over at SS (136.7 ps worst), 11 clock pins over at TT (81.1 ps) (missed, in `signoff/pending`) | routed pass |
| Static IR drop | 2% per rail | 2.47% VDD, 2.50% VSS (missed, in `signoff/pending`) | routed pass |
| Bench coverage | 90% lines and branches | 100% lines, 99.7% branches (in CI) | `signoff --only coverage`, b45b3d1 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | `signoff --only mutants`, b45b3d1 |

## Using the repository

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference-model tests, the four-state
Icarus run, `signoff run signoff/polar_decoder.toml --only
lock,design,bench,coverage,mutants`, the flow
through global placement, the floorplan and scan check, and `signoff run
--early` on the placed database in both modes. It takes about 30 minutes on 15
cores.

| Target | What it does |
|---|---|
| `make model` | reference-model tests |
| `make fourstate` | four-state Icarus run after reset |
| `make bench` | the testbench under `signoff`, on the RTL |
| `make place` | synthesis, floorplan, power grid and global placement under `build/flow` |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make cases` | regenerate the bench vectors from the reference model |
| `make layout` | every flow stage to GDS under `build/flow` (eight threads; each stage keyed on its inputs) |
| `make signoff` | `make layout`, then `signoff run signoff/polar_decoder.toml` in both modes and the own checks on the routed database; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | the project's own checks: scan shift, clock report, clock layers, SLVT share, utilization (see `scripts/README.rst`) |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs.

Tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with pytest. The kit
is ASAP7 as installed with the flow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | top-level testbench, model-generated cases, four-state run |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS configuration and hooks, floorplan, power grid, scan, checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Open

Misses stand in `signoff/pending` with their figures.

- Scan shift: removal at the APB reset synchronizer (-25.2 ps at SS) and hold
  into `apb_reset_sync.delayed` (-1.0 ps at FF). The functional constraints
  drop the resets' hold, so the flow never repaired these paths.
- The routed-database ECO (`make -f flow/Makefile eco`, see [its
  record](runs/eco.rst)) mends the reset paths and both slew misses before
  routing, but its detailed route stops on a flop pin without an access point
  (`DRT-1231`) in every try, so it is not yet part of `make layout`.
- Slew: 41 data pins over 90 ps at SS and 11 register clock pins over 60 ps at
  TT, on nets that the routed wire made longer than the global route's.
- Static IR drop of 2.5% against 2%. The straps below M8 are too narrow and
  far apart, and the grid is redone at the floorplan in the next pass.
- Clock trunks: 46.8 um of trunk wire below M6 outside the 2 um pin-access
  window, on 43 nets.
- `make signoff` has run through on cached stages to placement, not yet from a
  clean checkout. Sign-off's drc ran on its default sample of 107 of the
  die's 532 windows.
- The global router sits 29 iterations on one routing cell beside
  `core.right_side.group[4].permute_gate` (usage 200 against 20 on one trunk
  net) before it drops the trunk rule on that net; the cause is not known.
- Clock insertion is 338.9 ps against 350 ps on the routed database. A trial
  with copied clock gates and our own branch balancing reached 339.8 ps in the
  tree step's estimate, against 375.4 ps (clock trunk trial record); no routed
  pass has used it.
- Five mutants survive the bench. None changes what the interface constrains at
  the ports; the specification, section "Verification", gives each one.
