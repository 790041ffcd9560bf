# Veronica-BPD polar decoder

`polar_decoder` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits, for the downlink control channels of an automotive 5G modem
(AEC-Q100 Grade 2). It runs normalized min-sum over the full factor graph with
32 butterfly units and twelve `fakeram_256x128` message banks, and is built
flat on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts.

![Routed design of the release run, macro row in the north](runs/release-1.0.png)

Release 1.0 is commit `17c9f04`. It is not signed off. Its run is `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit, at eight threads
([release record](runs/release-1.0.rst)): synthesis to GDS, the ECO stage on
the routed database, the sign-off in both modes at SS, TT and FF, the own
checks and the views. At that commit `make layout` rebuilds the database,
`make views` the views and `make signoff SIGNOFF_FLAGS=--record` the whole run
(about three hours on 15 cores). It ended `SIGNOFF FAIL`. The one miss of the design is
setup at SS in `func`: -10.2 ps on 2 of 22,873 endpoints, at the end of the
buffer chain by which the one `core.right_side.side_odd` register reaches all
units of the right side. Routing, drc, lvs and electrical failed only because
`signoff/pending` at that commit still held rows from the tree pass under
which nothing failed any more. With those rows removed, a second sign-off of
the same database (`--only electrical,routing,drc,lvs,slack`) passed all four
and left slack open. Of the own checks, clock insertion (317.7 ps) and skew
(50.0 ps) pass, and the clock-net slew at SS (28 pins over 45 ps, worst
57.5 ps) and the clock wire by layer (36.8 um of trunk below M6 outside pin
access) fail. Each miss stands in `signoff/pending` with its cause. The RTL is
frozen (specification, "RTL freeze"): P = 32, core 270.918 x 180.630 um, die
275.238 x 184.950 um.

The latest full run is the [split pass](runs/split-pass.rst), `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `e1d6306` (2 hours
28 minutes). It added eight register copies of `side_odd` to each read
permutation (the one RTL change since the freeze, with its reason in the
specification), a split of slow tree nets, and a move of trunk-net cells off
the M6/M7 strap crossings. Setup is met there (+29.9 ps at SS, hold +9.6 ps),
but it ended `SIGNOFF FAIL` on clocks and electrical, because two split buffers
behind a detoured leaf net see 200 ps, and on the die-area goal, because the
floorplan resized the core to the larger netlist. The floorplan keeps the
frozen outline from the next commit on, which has had no full run. Release 1.0
stays the handed-off database until a run passes.

## Targets and results

Figures from the release run (commit `17c9f04`) unless the row names another,
and from the split pass (commit `e1d6306`) in the last column.

| Target | Limit | Measured | Split pass |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV, aging and uncertainty | 909 ps | setup -10.2 ps on 2 of 22,873 endpoints (func, SS; missed, in `signoff/pending`); +134.9 ps at TT, +188.7 ps at FF; shift +744.7 ps | +29.9 ps at SS |
| Hold at FF | 0 ps | +6.3 ps in both modes; reset removal +18.0 ps in shift at FF | +9.6 ps |
| Iteration time, N = 512, P = 32 | 324 cycles | 269 cycles (`bench_iteration_cycles`) | 269 cycles |
| Size, buffers and ties aside | about 50,000 (check: 150,000) | 43,463 logic cells, 46,381 after synthesis, 69,136 placed after the flow | 46,561 after synthesis |
| Starting utilization, synthesized cells and macros over the core | 48% | 47.99% (`make utilization`); 49.66% at the floorplan with the scan flops, 55.65% routed | 47.95% |
| Outline | 3:2, long side east-west | core 270.918 x 180.630 um (48,935.9 um2), die 275.238 x 184.950 um (50,905.3 um2) | core 271.080 x 180.900 um, die 51,009.6 um2 (missed, in `signoff/pending`) |
| Global-route overflow | none | 0 | 0 |
| Detailed-route violations | none | 0 (before and after the ECO stage) | 0 (before and after the ECO stage) |
| LVS, DRC | sign-off checks | pass (in the second sign-off, without the stale pending rows) | pass |
| Scan shift through every chain | 9 chains, pattern after exactly each length | 8 x 1,301 or 1,302 flops on `core_clk` and 90 on `apb_pclk`, 0 wrong bits (`make scan-shift`) | 9 chains, 10,519 flops, 0 wrong bits |
| Crossings, structure, equivalence, RTL comparison, gate-level bench | sign-off checks | pass | pass |
| SLVT share | 35% of cells | 7.6% (`make vt-share`) | 9.1% |
| Clock insertion and skew at SS with aging | 350 ps, 80 ps | 317.7 ps, 50.0 ps, extracted (`make clock-report`) | 388.8 ps, 117.0 ps (missed, in `signoff/pending`) |
| Clock slew | 45 ps on clock nets at SS, at register clock pins at TT | TT register pins 37.8 ps (sign-off `clocks`); SS clock nets 28 pins over, 57.5 ps (missed, in `signoff/pending`) | TT register pins 188.3 ps, 19 over; SS clock nets 31 over, 203.5 ps (missed) |
| Clock trunks on M6 and M7 only | no trunk below M6 outside pin access | 36.8 um on 21 trunk nets, against 7,747.5 um on M6 and M7 (`make clock-layers`; missed, in `signoff/pending`) | 46.4 um on 33 trunk nets (missed) |
| Maximum transition | 90 ps | 0 pins over at every corner, worst 85.9 ps at SS | 9 pins over at SS, worst 203.5 ps (missed) |
| Static IR drop | 2% per rail | 1.23% VDD, 1.18% VSS | pass (sign-off `ir`) |
| Power of the workload at TT | none set | 98.8 mW, 74.2 mW of it in the macros (estimate: typical-only SRAM model) | 99.6 mW |
| Bench coverage | 90% lines and branches | 100% lines, 99.65% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control | pass, the same 2 survivors |
| Views and their check | abstract and models within 2% of the block's timing | built from the ECO database; check passed | built; check passed |

## Using the repository

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference-model tests, the four-state
Icarus run, `signoff run signoff/polar_decoder.toml --only
lock,design,bench,coverage,mutants`, the flow
through global placement, the floorplan and scan check, and `signoff run
--early` on the placed database in both modes. It took 18 minutes (1,074 s)
on 15 cores from a clean clone of commit `e3d545c`. The flow sets the time:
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

Misses stand in `signoff/pending` with their figures and causes, and the
[release record](runs/release-1.0.rst) and the [split pass
record](runs/split-pass.rst) give each one.

- Release 1.0: setup at SS in `func`, -10.2 ps on 2 endpoints, at the end of
  the 13 buffers by which the one `core.right_side.side_odd` register reached
  every unit of the right side. The split pass met setup with a copy of that
  register for each 48-bit slice.
- Split pass: `cts_clock_split_2` and `cts_clock_split_3` see 203.5 and
  198.4 ps at SS, and the registers behind them up to 188.3 ps at TT, because
  the global route detoured their leaf net `clknet_leaf_7_core_clk_regs`
  (187.5 um of guide for pins within 42 x 17 um). They also set its clock
  insertion (388.8 ps) and skew (117.0 ps). Why the router detoured that net
  is not found yet.
- Split pass: the die grew to 51,009.6 um2, since the floorplan sized the core
  from the netlist. The floorplan keeps the frozen outline from the next
  commit on (no full run yet).
- Clock trunks: 46.4 um of trunk wire below M6 outside the 2 um pin-access
  window in the split pass (36.8 um in release 1.0), each a detailed-route
  escape of a few um beside a pin.
- Global route: routing cells at a usage of 200 on trunk nets beside M6 strap
  pairs; moving trunk cells off the M6/M7 crossings cut the extra iterations
  from 30 to 12, and the cells under an M6 pair alone are not explained.
- Scan re-stitch: the hop into each chain's fixed last flop can come from the
  earliest clock leaf (design review C7); the hold repair pads it.
- Sign-off's drc ran on its default sample of 107 of the die's 532 windows.
- Two mutants survive the bench: both are clock-gate faults inside the design
  that no port shows, and the bench may not reach inside the design
  (specification, section "Verification").
