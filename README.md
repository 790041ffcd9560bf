# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Placed design, macro row in the north](runs/first-placement.png)

The design is not signed off. It has been synthesized, placed and globally
routed once with a first clock tree, which misses the insertion and skew
limits. Rebuilding the tree, detailed routing, GDS and the full sign-off run
are the next steps.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup WNS +42.3 ps, TNS 0, ideal clocks | [first placement](runs/first-placement.rst), b45b3d1 with flow d306456 |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) | `signoff --only bench`, b45b3d1 |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,475 cells | [first synthesis](runs/first-synthesis.rst), b45b3d1 |
| Starting utilization, cells and macros over the core | 48% | 48.0% from the synthesized netlist, 49.7% at the floorplan with the scan flops (missed, in `signoff/pending`), 52% after placement | first placement, `make utilization` |
| Outline | 3:2, long side east-west | core 270.9 x 180.6 um, die 275.2 x 185.0 um | first synthesis |
| Global-route overflow | none | 0 | first placement |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 x 1,301 or 1,302 flops on `core_clk` and 90 on `apb_pclk`, 0 wrong bits | `make scan-shift` on the placed database |
| SLVT share | 35% of cells | 5.3% at placement | first placement, `make vt-share` |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 425.9 ps, 127.2 ps (missed) | [first clock tree](runs/first-clock-tree.rst) |
| Clock trunks on M6 and M7 only | no trunk below M6 | not routed yet | |
| Maximum transition at SS | 90 ps data, 45 ps clock | not judged yet | |
| Static IR drop | 2% per rail | not run yet | |
| Bench coverage | 90% lines and branches | 100% lines, 99.7% branches | `signoff --only coverage`, b45b3d1 |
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

Misses of the project's own checks stand in `signoff/pending` with their figures.

- Clock tree (the first one misses 350 ps and 80 ps), detailed routing, GDS
  and the full sign-off run in both modes. The back-end targets `cts`, `grt`,
  `route` and `final` of `flow/Makefile` have run only through global route.
- Five mutants survive the bench. None changes what the interface constrains at
  the ports; the specification, section "Verification", gives each one.
- The worst placed path is the read side's group select fanning out to every
  lane (see the first placement record).
