# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Routed design of release 1.4, macro row in the north](runs/release-1.4.png)

Release 1.4 is commit `85d7221`. Its run is `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit, with `build/`
empty, at eight threads ([release 1.4 record](runs/release-1.4.rst)):
synthesis to GDS, the ECO stage on the routed database, the sign-off in both
modes at SS, TT and FF, the own checks and the views. It ended `SIGNOFF PASS
polar_decoder: 27 passed`, with setup met by +68.7 ps at SS and hold by
+11.2 ps at FF. It took about 3 hours 3 minutes to the sign-off verdict and 3 hours
24 minutes in all on this machine, with four-thread jobs beside it for most
of that time. The release's database, GDS and hand-off views are rebuilt from
`85d7221`, by `make layout`, `make views` and `make signoff
SIGNOFF_FLAGS=--record` at that commit. Commits `47bf6b3` and `ea70f83`
change the tree step and the ECO stage (`flow/clock_trunk.tcl`,
`flow/cts_finish.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`,
`flow/trunk_windows.tcl` and the ECO stage's key in `flow/Makefile`) and
add the clock report's list of pins over their limit
(`scripts/clock_report.tcl`). The head's tree step and ECO stage have had no
clean run to GDS: `make layout`, `make views` or `make signoff` on the head
runs a flow that has never produced the release.

A release 1.5 was attempted and not made: the clean run of commit `47bf6b3`
stopped in the ECO stage's third windowed rerouting round (FLW-1005, a trunk
net without saved guides), before any sign-off check, and the fix, commit
`ea70f83`, has had no clean run ([release 1.5 attempt](runs/release-1.5.rst)).
Release 1.4 stays the release, and every figure below is its own.

The block is not accepted in full. Two of the own checks fail, and both stand
in `signoff/pending` with their causes (see Open). The clock wire by layer
misses by 0.19 um of trunk wire below M6 on 1 of 591 trunk nets, the best of
eight runs (4.0 um on 3 nets in release 1.3). The clock report, which passed
in release 1.3, misses its clock-net slew limit at SS on 4 pins (worst
73.5 ps against 45), where the new strap-pair clearance left two clock gates
26 and 34 um from their first buffers; its insertion (332.0 ps) and skew
(74.7 ps) pass. Scan shift, the four-state run, the SLVT share, the
utilization and the views' check pass. The same database passes `signoff run --release` (`SIGNOFF PASS`, 28 checks), which does not run the own checks. The RTL is frozen
(specification, "RTL freeze"): P = 32, core 270.918 x 180.630 um, die
275.238 x 184.950 um.

## Targets and results

Figures from the release 1.4 run (commit `85d7221`).

| Target | Limit | Release 1.4 |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup +68.7 ps (func, SS); +176.6 ps at TT, +227.4 ps at FF; shift +736.5 ps at SS |
| Hold | 0 ps | +11.2 ps at FF, +18.2 ps at TT, +31.0 ps at SS, in both modes |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`: the interval per code word at a cap of 4, over 4, rounded up; an iteration itself takes 268) |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,593 logic cells, 46,561 after synthesis, 68,608 placed after the flow |
| Starting utilization, synthesized cells and macros over the core | 48% | 48.05% (`make utilization`); 49.72% at the floorplan with the scan flops, 55.37% routed |
| Outline | 3:2, long side east-west; die 50,905 to 50,906 um2 | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) |
| Global-route overflow | none | 0, after 3 extra iterations, 871,018 um |
| Detailed-route violations | none | 0 (before and after the ECO stage) |
| LVS, DRC | sign-off checks | pass; drc passed on 273 of the 532 windows of 10 um over the default draw and seeds 1 to 9 (`make drc-coverage`; seeds 6 to 9 in the release 1.5 attempt's session); the other 259 were not checked |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 chains of 1,303 or 1,304 flops on `core_clk` and 90 on `apb_pclk`, 10,519 flops, 0 wrong bits (`make scan-shift`) |
| Crossings, structure, equivalence, RTL comparison, gate-level bench | sign-off checks | pass |
| SLVT share | 35% of cells | 9.3% (`make vt-share`) |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 332.0 ps, 74.7 ps, extracted (`make clock-report`) |
| Clock slew | 45 ps on clock nets at SS, at register clock pins at TT | SS clock nets: 4 of 12,909 pins over, worst 73.5 ps (`make clock-report`; missed, in `signoff/pending`); TT register pins: 40.9 ps (sign-off `clocks`) |
| Port skew of `core_clk` | 45.45 ps | 26.0 ps at SS |
| Clock trunks on M6 and M7 only | no trunk below M6 outside pin access | 0.19 um on 1 trunk net, against 9,127.5 um on M6 and M7 (`make clock-layers`; missed, in `signoff/pending`) |
| Maximum transition | 90 ps | 0 pins over at every corner, worst 86.5 ps at SS |
| Static IR drop | 2% per rail | 1.43% VDD, 1.18% VSS |
| Power of the workload at TT | none set | 99.1 mW, 74.2 mW of it in the macros (estimate: typical-only SRAM model) |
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
--early` on the placed database in both modes. It took 20 minutes (1,200 s)
on 15 cores from a clean clone of commit `7ef12ed`, with an empty `HOME`,
while seeded drc runs and a `--release` sign-off ran beside it (16 minutes,
954 s, for commit `01ee97e` on an idle machine). The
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
| `make drc-seeds` | sign-off's drc alone once for each seed of `DRC_SEEDS` (1 to 5), each in `build/signoff_drc_N`, on the routed GDS |
| `make drc-coverage` | distinct 10 um windows that those runs and the sign-off run checked (`scripts/drc_coverage.py`, under `$PYTHON_EXE`); `make drc-coverage-case` must fail on a run whose windows are missing |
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

Two misses stand in `signoff/pending` with their figures and causes, and the
[release 1.4 record](runs/release-1.4.rst) gives them in full.

- Clock trunks: 0.19 um of trunk wire below M6 outside the 2 um pin-access
  window on 1 of 591 trunk nets in release 1.4, the best of eight runs (4.0 um
  in release 1.3, 11.8 um in release 1.2, 36.8 um in release 1.0). Trunk
  cells 2.08 um clear of every strap pair (specification, "Clock tree", step
  9) took away the root buffer's climb. The ECO stage's windowed rerouting
  round (step 10) now repeats with the clock wire check after each round, but
  it does not converge: it routes the trunk nets beside an offender again,
  and they get steps of their own. On release 1.4's ECO database two more
  rounds moved its one step from 0.19 to 0.33 um; in the release 1.5 attempt
  the second round left 6 nets failing (3.40 um), all routed in it. Another
  way to hold the trunks on M6 and M7 is needed.
- Clock-net slew at SS: release 1.4 has 4 pins over 45 ps, worst 73.5 ps,
  where release 1.3 had none. Its seating of trunk cells clear of the pairs
  left two `stop_unit` clock gates 34 and 26 um from their first buffers,
  which also made that branch the latest and raised insertion and skew by
  about 16 ps each (release 1.5 attempt record, "Release 1.4's skew and
  insertion"). Since commit `47bf6b3` every moved trunk cell stays within
  its clock nets' reach (8 um behind a gate, 45 um behind a buffer), and a
  cell with no free site in reach seats over cells that the legalizer pushes
  aside. The release 1.5 attempt's base route read 307.8 ps insertion,
  52.1 ps skew and 2 register clock pins at 45.5 and 45.4 ps, which the ECO
  stage's split takes, but no sign-off database has shown the check since.
  The sign-off's limit on register clock pins at TT is met in release 1.4
  (40.9 ps).
- Hold cells: the routed database holds 8,846 cells named `hold*`, 884.7 um2,
  8.6% of the cell area (8,849 in release 1.3). The
  [hold-buffers record](runs/hold-buffers.rst) finds four fifths of them on
  scan hops inside one clock leaf, padded because the tree step's hold repair
  aims at a 20 ps margin on placement parasitics where the routed hop has 15
  to 40 ps. Its fix, a smaller margin at the tree step with the last misses
  mended by the ECO stage on extracted parasitics, was not made.
- Global route: 3 extra iterations (10 in release 1.3, 13 in release 1.2).
  The congestion reports of this run were not sorted against the straps.
- The tree step's register split uses a `BUFx8` for the registers that a
  split leaf net keeps, and the ECO stage a `BUFx16f` (design review C18);
  the tree step was not changed, since the ECO stage repairs it on the
  extracted route.
- Scan re-stitch: the hop into each chain's fixed last flop can come from the
  earliest clock leaf (design review C7); the hold repair pads it.
- Sign-off's drc: on release 1.4's GDS it passed on the default draw and on seeds 1 to 9,
  273 distinct windows of 532 (51.3%). The other 259, mostly the sparser
  ones, were not checked; the draw favours dense windows, so more seeds add
  few new ones (3 to 12 each for seeds 6 to 9).
- Two mutants survive the bench: both are clock-gate faults inside the design
  that no port shows, and the bench may not reach inside the design
  (specification, section "Verification").
