# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Placed design, macro row in the north](runs/first-placement.png)

The design is not signed off. The RTL is frozen (specification, "RTL
freeze"): P = 32, core 270.918 x 180.630 um, die 275.238 x 184.950 um. The
second pass took it from the floorplan through a rebuilt clock tree and global
route to three iterations of detailed routing, which were stopped with 3,813
violations. A second global route with the fixes (M2 and M3 kept freer, trunk
rule double spacing only) met setup and hold in the flow's view with no
overflow, and its detailed route had not finished when this state was landed
(see [the second pass](runs/second-pass.rst)). There is no routed database, GDS
or full sign-off run yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup WNS +6.7 ps, TNS 0 after the second global route and repair (flow view, propagated clocks) | [second pass](runs/second-pass.rst), 5624051 |
| Hold at FF | 0 ps | +15.3 ps after the second global route and repair (flow view) | second pass |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) | `signoff --only bench`, b45b3d1 |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,475 cells | [first synthesis](runs/first-synthesis.rst), b45b3d1 |
| Starting utilization, synthesized cells and macros over the core | 48% | 47.99% (`make utilization`); 49.7% at the floorplan with the scan flops, 56% after global route | second pass |
| Outline | 3:2, long side east-west | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) | first synthesis |
| Global-route overflow | none | 0 | second pass |
| Detailed-route violations | none | 3,813 after three iterations, stopped (missed, in `signoff/pending`) | second pass |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 x 1,301 or 1,302 flops on `core_clk` and 90 on `apb_pclk`, 0 wrong bits | `make scan-shift`, second pass placement |
| Crossings, structure, equivalence, RTL comparison, gate-level bench | sign-off checks | pass on the globally routed netlist (`--only`, not a sign-off run) | second pass |
| SLVT share | 35% of cells | 5.3% at placement | first placement, `make vt-share` |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 375.4 ps, 66.8 ps in the flow's estimate (insertion missed, in `signoff/pending`) | [clock tree trial](runs/clock-tree-trial.rst), second pass |
| Clock trunks on M6 and M7 only | no trunk below M6 | not routed yet | |
| Maximum transition at SS | 90 ps data, 45 ps clock | 41 misses in the flow's view after the second global route; not judged by sign-off yet | second pass |
| Static IR drop | 2% per rail | not run yet | |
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

- Detailed routing, GDS and the full sign-off run in both modes. The first
  detailed route was stopped after three iterations (3,813 violations, most on
  M2 and under the double-width trunk rule on M6); the global route now keeps
  more of M2 and M3 free and the trunk rule is double spacing only. `make
  signoff` exists but has not yet run through, on a clean checkout or at all.
- The global router sits 30 iterations on one routing cell beside
  `core.right_side.group[4].permute_gate` (usage 200 against 20 on trunk
  nets) before it drops the trunk rule on one net; the cause is not known.
- Clock insertion: 375.4 ps against 350 ps in the flow's estimate. The tree
  step pads every clock gate up to the deepest gated subtree, and its options
  do not remove that padding (clock tree trial record); a trunk of the
  project's own is the next step.
- Hold on scan hops between branches of the tree: 10,198 hold buffers after
  the tree. The flow now re-stitches the scan chains by clock leaf after the
  tree, which halved the hold misses in a trial (clock tree trial record); no
  routed pass has used it yet.
- Five mutants survive the bench. None changes what the interface constrains at
  the ports; the specification, section "Verification", gives each one.
- The worst placed path is the read side's group select fanning out to every
  lane (see the first placement record).
