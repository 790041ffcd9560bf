# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Routed design of release 1.3, macro row in the north](runs/release-1.3.png)

Release 1.3 is commit `8dfc867`. Its run is `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit, with `build/`
empty, at eight threads ([release 1.3 record](runs/release-1.3.rst)):
synthesis to GDS, the ECO stage on the routed database, the sign-off in both
modes at SS, TT and FF, the own checks and the views. It ended `SIGNOFF PASS
polar_decoder: 27 passed`, with setup met by +64.8 ps at SS and hold by
+7.3 ps at FF. It took 2 hours 22 minutes to the sign-off verdict and 2 hours
40 minutes in all on this machine, with four-thread trials beside it for its
first 37 minutes. At that commit `make layout` rebuilds the database, `make
views` the views and `make signoff SIGNOFF_FLAGS=--record` the whole run;
later commits change run records and documents only.

The design is not signed off in full. Of the own checks, scan shift, the
four-state run, the clock report (315.6 ps insertion, 58.6 ps skew, worst
clock-net slew 42.9 ps at SS), the SLVT share and the utilization pass. The
clock wire by layer fails, with 4.0 um of trunk wire below M6 outside the
2 um pin-access window on 3 of 589 trunk nets. It stands in `signoff/pending`
with its cause, after seven runs with different fixes (see Open). The RTL is
frozen (specification, "RTL freeze"): P = 32, core 270.918 x 180.630 um, die
275.238 x 184.950 um.

## Targets and results

Figures from the release 1.3 run (commit `8dfc867`).

| Target | Limit | Release 1.3 |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup +64.8 ps (func, SS); +183.1 ps at TT, +237.9 ps at FF; shift +737.6 ps at SS |
| Hold | 0 ps | +7.3 ps at FF, +15.9 ps at TT, +31.7 ps at SS, in both modes |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,593 logic cells, 46,561 after synthesis, 68,847 placed after the flow |
| Starting utilization, synthesized cells and macros over the core | 48% | 48.05% (`make utilization`); 49.72% at the floorplan with the scan flops, 55.43% routed |
| Outline | 3:2, long side east-west; die 50,905 to 50,906 um2 | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) |
| Global-route overflow | none | 0, after 10 extra iterations, 876,811 um |
| Detailed-route violations | none | 0 (before and after the ECO stage) |
| LVS, DRC | sign-off checks | pass (drc on its default sample of 107 of 532 windows) |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 chains of 1,303 or 1,304 flops on `core_clk` and 90 on `apb_pclk`, 10,519 flops, 0 wrong bits (`make scan-shift`) |
| Crossings, structure, equivalence, RTL comparison, gate-level bench | sign-off checks | pass |
| SLVT share | 35% of cells | 9.2% (`make vt-share`) |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 315.6 ps, 58.6 ps, extracted (`make clock-report`) |
| Clock slew | 45 ps on clock nets at SS, at register clock pins at TT | SS clock nets: 0 of 12,903 pins over, worst 42.9 ps (`make clock-report`); TT register pins: 39.0 ps (sign-off `clocks`) |
| Port skew of `core_clk` | 45.45 ps | 23.3 ps at SS |
| Clock trunks on M6 and M7 only | no trunk below M6 outside pin access | 4.0 um on 3 trunk nets, against 8,159.6 um on M6 and M7 (`make clock-layers`; missed, in `signoff/pending`) |
| Maximum transition | 90 ps | 0 pins over at every corner, worst 85.6 ps at SS |
| Static IR drop | 2% per rail | 1.23% VDD, 1.22% VSS |
| Power of the workload at TT | none set | 99.0 mW, 74.2 mW of it in the macros (estimate: typical-only SRAM model) |
| Bench coverage | 90% lines and branches | 100% lines, 99.65% branches |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control |
| Views and their check | abstract and models within 2% of the block's timing | built from the ECO database; check passed |

## Using the repository

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference-model tests, the four-state
Icarus run, `signoff run signoff/polar_decoder.toml --only
lock,design,bench,coverage,mutants`, the flow
through global placement, the floorplan and scan check, and `signoff run
--early` on the placed database in both modes. It took 16 minutes (954 s)
on 15 cores from a clean clone of commit `01ee97e`, with an empty `HOME`. The
flow sets the time, which in a run of commit `e3d545c` (18 minutes) went to
synthesis 1.4 minutes, floorplan and power grid 1.1, global placement 6.9, placement
repair 2.5, detailed placement 2.2, then the placed report, the floorplan check
and the early sign-off. The function checks (model, four-state run, bench,
coverage and mutants) run beside it. The global placement is timing-driven,
and its resizer runs at several of its overflow steps; how much of its time
that takes was not measured.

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

The one miss stands in `signoff/pending` with its figure and cause, and the
[release 1.3 record](runs/release-1.3.rst) gives it in full.

- Clock trunks: 4.0 um of trunk wire below M6 outside the 2 um pin-access
  window on 3 of 589 trunk nets (11.8 um in release 1.2, 36.8 um in release
  1.0, and 39.0 to 49.8 um in the four runs between). Mirrored M6/M7 guides
  at global route, lifted trunk guides for the nets that the ECO split turns
  into trunk nets, one rerouting round of the offending nets in the ECO
  stage, and trunk cells 1 um clear of every M6 and M7 strap pair brought it
  there. What is left is 2.95 um of M5 from the register tree's root buffer,
  which stands 1.2 um below an M6 strap pair, and two jogs of 0.46 and
  0.62 um through M4 and M5 in the middle of M6 runs. The detailed router
  takes such jogs off its guides, and temporary M4/M5 obstructions along the
  nets' guides did not converge in a trial.
- Global route: 10 extra iterations (13 in release 1.2). The routing cells at
  a usage of about 200 lay under M6 and M7 strap pairs, where trunk nets find
  no track. With trunk cells clear of the pairs, those under M6 pairs are
  gone. After five extra iterations 95 of the 150 left lie in rows where
  three or four trunk nets run side by side, which the router clears by
  detours, and 41 upright ones still under M7 pairs.
- The tree step's register split uses a `BUFx8` for the registers that a
  split leaf net keeps, and the ECO stage a `BUFx16f` (design review C18);
  the tree step was not changed, since the ECO stage repairs it on the
  extracted route.
- Scan re-stitch: the hop into each chain's fixed last flop can come from the
  earliest clock leaf (design review C7); the hold repair pads it.
- Sign-off's drc ran on its default sample of 107 of the die's 532 windows.
  The release run did not use `--release`.
- Two mutants survive the bench: both are clock-gate faults inside the design
  that no port shows, and the bench may not reach inside the design
  (specification, section "Verification").
