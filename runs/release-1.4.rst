Release 1.4: derived strap-pair clearance and a windowed rerouting round, SIGNOFF PASS, two own checks missed
=============================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``85d7221``, with ``build/`` an empty cache folder, at eight threads, started
at 17:15:31 and ended at 20:39:07 with exit status 2, from the two failing own
checks (section "Own checks"). The sign-off verdict was written at about
20:18. Beside it ran, at four threads, a trial of the windowed round on
release 1.3's database until about 17:55, two seeded drc runs (seeds 2 and 3)
on release 1.3's database from 18:02, and from about 20:23 the seeded drc runs and the
``--release`` run on this run's database (sections "drc beyond one sample"
and "Under --release"). A first clean run of the earlier commit ``ec346fd``
was started at 16:59 and stopped 16 minutes in, at placement, to add the
bounds and fallback of the windowed round below; nothing of it is used.

Against release 1.3 (``8dfc867``) the flow changes in three places (commits
``ec346fd`` and ``85d7221``):

* Trunk cells keep 2.08 um clear of every M6 and M7 strap pair, where release
  1.3 kept 1 um, and the cells that the legalizer puts back inside the
  clearance are seated on the nearest free clear site. The tree step and the
  ECO stage print the count of trunk pins that break it. The derivation is in
  the specification, section "Clock tree", step 9.
* The ECO stage has a second rerouting round for trunk nets whose wire still
  steps below M6 mid-run: a window round each such segment is closed below M6
  by obstructions on free track stretches, and the trunk nets whose M6 or M7
  wire runs through the window route again with it (specification, step 10).
* The ECO stage's clock-pin split takes register clock pins over 38 ps at SS,
  where it took those over 42 ps (section "Clock slew").

.. image:: release-1.4.png
   :width: 600

Root trunk net: the clearance
-----------------------------

In release 1.3 ``clknet_0_core_clk_regs`` left ``clkbuf_0_core_clk_regs``
(pin top at about y = 46.40 um, cell top 46.44 um) on M5 and climbed 2.95 um
to M6 at y = 49.424 um, across the M6 pair at 47.616 to 48.288 um. Read from
release 1.3's routed DEF at that column (x = 104.3 to 105.0 um):

* Its first M6 guide was on the pin's own side: the global route gave the pin
  cell (y = 46.17 to 46.74 um) a stack up to M7 and an M7 run north through
  the pair. The wire did use M6 at y = 46.672 um eastward from the pin.
* The M6 tracks between the pin and the pair were held by signal wires at
  that column (y = 46.544, 46.800, 46.864, 46.928, 47.184, 47.248, 47.376,
  47.504 um, among others), and with the trunk rule's double spacing each
  trunk wire needs its neighbour tracks free too.
* The M7 tracks of the column were held by two other trunk nets:
  ``clknet_0_core.left_side.first_clock_copy_2`` at x = 104.656 and 104.848 um
  with a jog at y = 47.056 um, and ``cts_tree_split_net_0`` at x = 104.464 um.
* Above the pair the M6 tracks from y = 48.400 to 49.360 um were held by
  signal wires too, so the climb ended at 49.424 um, 1 um outside the window.

With M6 and M7 at a pitch of 0.064 um and the trunk rule's double spacing, a
wire that crosses a pair lands at its joint width (0.672 um on M6, 1.28 um on
M7) plus 0.080 um beyond its near edge. From a pin d um from the pair that
lies inside the 2 um window only for d < 1.248 um on M6 and 0.640 um on M7,
and then on a few tracks; the root buffer stood at 1.18 um. The clearance
that puts every track of the window on the pin's own side is the window plus
the spacing and half a width, 2.08 um.

The tree step's own lines (``4_1_cts.log``)::

   [INFO FLW-0946] trunk strap pair: 1214 cells moved
   total displacement       6410.3 u
   max displacement            4.2 u
   [INFO FLW-1001] trunk strap pair: 404 trunk cells seated clear of the pairs, 4 found no clear site
   [INFO FLW-0998] trunk strap pair: 7 of 2375 trunk pins within 2.08 um (M6) or 2.08 um (M7) of a pair
   worst slack max 85.3
   worst slack min 4.2

The count runs on the tree-step database itself, on the pin boxes, and counts
a pin once for each layer whose pair it breaks. On release 1.3's tree-step
database (1 um clearance) the same query gave 1,640 (1,159 on M6, 481 on M7).
The 7 left are pins of 4 cells, all beside M7 pairs, for which no clear site
lay within 30 rows and 20 um: ``core.stop_unit.word[7].u_gate.gate``,
``output_buffer.buffer_gate.gate_copy_3`` and ``_copy_4``, and
``clkbuf_3_2_0_core.right_even.macro[2].data_gate.gated_clk``. The ECO stage
moved 10 cells and seated 9, and left 2 of 2,395 trunk pins in breach. The
root buffer's climb is gone: ``clknet_0_core_clk_regs`` has no wire below M6
outside pin access in this run.

The global route ended with no overflow after 3 extra iterations (10 in
release 1.3), at 871,018 um. The base detailed route took 37.7 minutes to 0
violations.

Mid-run jogs: what held the track
---------------------------------

Read from release 1.3's routed DEF at each jog:

* ``clknet_0_core.stop_unit.word[7].encoded_gate.gated_clk`` ran east on M6
  at y = 22.224 um to x = 204.636 um and stepped down through M5 and M4 to
  y = 21.840 um. Ahead of it, ``clknet_0_core.stop_unit.word[3]``'s trunk net
  took y = 22.160 um from x = 204.752 um east, next to its track, with its
  own M7 jog at x = 204.752 um (y = 21.840 to 22.160 um). The M7 tracks on
  either side were held by the macro read-data wires
  ``core.left_odd.macro[2].memory.read_data[6:9]`` (x = 204.496 to 205.072
  um, running up to 179 um long), so the change could not go up through M7.
* ``clknet_leaf_16_core_clk`` ran east at y = 55.056 um to x = 159.468 um and
  stepped down to M4 and back up to y = 55.248 um. Ahead of it,
  ``clknet_0_core_clk`` took y = 55.056 um from x = 159.632 um east, after two
  M7 jogs of its own at x = 159.440 and 159.632 um, whose double spacing
  closed the M7 tracks between.

Both are orders of routing: with every other wire fixed, the first rerouting
round routed each offender alone against the same blocker and gave the same
step. The fix routes the blocker again with the offender and closes the
window below M6 (specification, step 10).

The obstruction trial of release 1.3, which blocked M4 and M5 along the whole
of each net's guides, was not read back and was not repeated; its database
run is gone. A first version of the windowed round on release 1.3's ECO
database, with obstructions ending at the spacing from other shapes and
without the blockers, was still at 295 violations in its second router
iteration after 32 minutes at four threads and was stopped; its violations
were not read either. The version in the flow was tried on the same
database at four threads: 6 windows on 2 nets, 521 obstructions, 4 trunk
nets beside them; the router went 90, 6, 0 in 32 minutes. It removed the
0.62 um step of ``word[7]`` and left ``clknet_leaf_16_core_clk`` with a
0.13 um step at x = 158.70 um, just west of its 0.3 um window. The root
buffer's 2.95 um lies 0.06 um from its pin and gets no window: the clearance
is its fix.

ECO stage
---------

The stage's own lines (``7_eco.log``)::

   [INFO FLW-0964] clock split: 13 new leaf buffers, 6 of them siblings of the leaf buffer
   [INFO FLW-0946] trunk strap pair: 10 cells moved
   [INFO FLW-1001] trunk strap pair: 9 trunk cells seated clear of the pairs, 2 found no clear site
   [INFO FLW-0998] trunk strap pair: 2 of 2395 trunk pins within 2.08 um (M6) or 2.08 um (M7) of a pair
   [INFO FLW-0962] eco: 40 cells changed, 63 nets rerouted
   [INFO FLW-0975] eco: every net routed again, 69717 nets
   core_clk  trunk    591        0.0    314.4    389.3    259.8    166.0   5588.9   3508.7   1099.8     29.8
   clock_layers: FAIL (12 failures)
   [INFO FLW-0997] eco: round 1 routes 12 trunk nets with wire below M6 again
   trunk_windows: 3 windows on 1 nets, 270 obstructions, 2 trunk nets beside them, 990 shapes of other nets held clear
   [INFO FLW-1006] eco: round 2 routes 1 trunk nets again through 3 windows closed below M6 by 270 obstructions, and 2 trunk nets beside them
   core_clk  trunk    591        0.0    314.7    389.3    243.0    154.9   5607.1   3520.4   1101.7      0.2
   FAIL: trunk net clknet_0_core.left_side.group\[3\].permute_gate.gated_clk has 0.19 um below M6 outside pin access

Before the rounds the check read 29.8 um on 12 nets (8.0 um on 6 in release
1.3). The full reroute converged in ten iterations (15,960 to 0), the first
round in two (86, 0) and the windowed round in two (22, 0), with no fallback.
The first round left one net with mid-run steps, ``clknet_2_2_0_core_clk``,
and the windowed round cleared it. The flow's own view after the stage was
setup +68.7 ps and hold +11.2 ps, with removal +28.2 ps at the core reset
synchronizer.

Sign-off
--------

::

   PASS  slack        45 of 45 items passed, 201 s
   PASS  clocks       16 of 16 items passed, 449 s
   PASS  ir           2 of 2 items passed, 672 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS polar_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack/setup/func/SS: 0.068663 ns (at least 0), core.right_even.decoder_enable$_SDFF_PP0_/QN to core.right_even.macro[0].memory.macro/wd_in[21]
   slack/hold/func/FF: 0.011156 ns (at least 0), loader.entry_data_1[164]$_DFF_P_/QN to core.writer.quarter[1].word_register[30]$_DFF_P_/SI
   electrical/slew/func/SS: 0 pins over; worst core.writer.quarter[3].word_register[14]$_DFF_P_/D 0.08654 ns (at most 0.09)
   clocks/slew/func/TT: 40.891 ps (at most 45), core.scheduler.token_decide_u[1][0]$_DFF_P_/CLK; 0 of 10523 pins over
   clocks/port_skew/func/SS/core_clk: 0.025996 ns (at most 0.04545)
   ir/drop/VDD: 1.4323 % (at most 2), 10 mV at clkbuf_leaf_5_core_clk (42.444, 55.89)
   ir/drop/VSS: 1.1786 % (at most 2), 8.25 mV at core.left_even.macro[1].memory.macro (102.592, 140.856)

.. list-table:: Release 1.3 (8dfc867) and this run (85d7221)
   :header-rows: 1

   * - Item
     - Release 1.3
     - This run
     - Limit
   * - sign-off verdict
     - ``SIGNOFF PASS``, 27 checks
     - ``SIGNOFF PASS``, 27 checks
     -
   * - setup, func, SS / TT / FF
     - +64.8 / +183.1 / +237.9 ps
     - +68.7 / +176.6 / +227.4 ps
     - 0
   * - hold, FF / TT / SS
     - +7.3 / +15.9 / +31.7 ps
     - +11.2 / +18.2 / +31.0 ps
     - 0
   * - setup, shift, SS
     - +737.6 ps
     - +736.5 ps
     - 0
   * - slew, sign-off ``electrical``
     - 0 pins, worst 85.6 ps at SS
     - 0 pins, worst 86.5 ps at SS
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 39.0 ps, 0 pins
     - 40.9 ps, 0 pins
     - 45 ps
   * - port skew of ``core_clk``, SS
     - 23.3 ps
     - 26.0 ps
     - 45.45 ps
   * - static IR drop, VDD / VSS
     - 1.23% / 1.22%
     - 1.43% / 1.18%
     - 2%
   * - global route, extra iterations
     - 10
     - 3
     -
   * - clock insertion and skew, SS (own check)
     - 315.6 ps, 58.6 ps
     - 332.0 ps, 74.7 ps
     - 350 ps, 80 ps
   * - worst clock-net slew, SS (own check)
     - 42.9 ps, 0 pins over
     - 73.5 ps, 4 pins over
     - 45 ps
   * - trunk wire below M6 outside pin access (own check)
     - 4.0 um on 3 nets
     - 0.19 um on 1 net
     - 0
   * - cells, cell area, wire, power of the workload at TT
     - 68,847, 10,270 um2, 753,159 um, 99.0 mW
     - 68,608, 10,243 um2, 749,416 um, 99.1 mW
     -
   * - hold cells (``hold*``)
     - 8,849, 884.9 um2, 8.6% of the cell area
     - 8,846, 884.7 um2, 8.6%
     -

Clock slew
----------

From release 1.2 to 1.3 the clock pin slew at TT rose from 32.6 to 39.0 ps
and the worst clock-net slew at SS from 39.7 to 42.9 ps. In release 1.3 both
were at the same pin, ``core.writer.quarter[1].word_register[7]``, on the
leaf net ``clknet_2_3_0_core.writer.quarter[1].word_gate.gated_clk`` (one
``BUFx16f``, 9 registers over 55 um). Its driver and loads had not moved; the
net's wire grew from 75.8 to 82.8 um and its run moved from M4 to M2 (M2,
M3, M4: 7.6, 20.8, 47.3 um in release 1.2; 28.1, 27.9, 26.8 um in release
1.3). The strap-pair move shifted its clock gate 1.6 um, which lengthened the
gate's own net from 1.4 to 5.8 um ahead of a buffer, but the pin's rise came
from the leaf run's layers. On release 1.3's base route the pin read 40.2 ps
at SS, under the ECO split's limit of 42 ps then used, and 42.9 ps after the
ECO stage's full reroute. The split now takes pins over 38 ps; this run split
13 groups (7 in release 1.3), and the worst register clock pin at TT is
40.9 ps, 4.1 ps inside 45.

The clock nets at SS did not keep their margin. The clock report reads 4
pins over 45 ps, worst 73.5 ps at
``clkbuf_0_core.stop_unit.word[3].u_gate.gated_clk/A``. Read from this run's
routed database: the ``ICGx1`` gate ``core.stop_unit.word[3].u_gate.gate``
stands at (248.89, 21.87) um and its first ``BUFx16f`` at (226.85, 32.67) um,
33.8 um of wire apart (2.1 um in release 1.3), and ``word[7]``'s gate and
buffer 26.1 um apart (0.1 um). The ``stop_unit`` gates lie between the M7
pairs near x = 221 and 243 um and the M6 pairs near y = 24 and 35 um (from
the grid's offsets and pitches), whose 2.08 um clearances leave free bands
of about 6 um by 17 um there, crowded with the unit's 16 clock gates and
their buffers. The seating step moves each cell alone to
the nearest free clear site, so a gate and its buffer can go opposite ways.
The other two pins over 45 ps were not identified. The clock skew rose to
74.7 ps, within 80. This is a miss of the specification's clock-net limit at
SS, entered in ``signoff/pending``; a seating step that moves a clock gate
together with the buffers that it drives, or that bounds the wire from a
gate to its buffer, is the fix that this run shows, and it was not made.

Own checks
----------

::

   SCAN SHIFT PASS            (9 chains, 10,519 flops, 0 wrong bits)
   run without reset failed as expected: FATAL: ... FOURSTATE FAIL: 3361 unknown control output samples
   clock_report: FAIL (1 failures)
   FAIL: core_clk slew over 45 ps on 4 pins, worst 73.5 ps at clkbuf_0_core.stop_unit.word\[3\].u_gate.gated_clk/A
   core_clk  trunk    591        0.0    314.7    389.3    243.0    154.9   5607.1   3520.4   1101.7      0.2
   FAIL: trunk net clknet_0_core.left_side.group\[3\].permute_gate.gated_clk has 0.19 um below M6 outside pin access
   clock_layers: FAIL (1 failures)
   vt_share: PASS                SLVT 9.3% of 68608 cells, limit 35%
   utilization 48.05% (standard cells and macros over the core, fill and taps aside)
   check_views: PASS (0 arcs off, 0 other failures)

The clock wire by layer misses by 0.19 um, the best of eight runs. The
segment is an M5 step at x = 155.58 um (y = 39.50 to 39.70 um), 6.2 um from
any pin, on ``clknet_0_core.left_side.group[3].permute_gate.gated_clk``. That
net was one of the two trunk nets that the windowed round routed again beside
``clknet_2_2_0_core_clk``; it had no step before, and the flow checks no
round after the windowed one. A further windowed round for the nets that a
round creates is the next step; it was not run. ``clock_layers`` stays in
``signoff/pending`` with this figure.

drc beyond one sample
---------------------

The default sign-off run and five seeded runs (``make drc-seeds``, seeds 1 to
5, each ``signoff run signoff/polar_decoder.toml --only drc --seed N``) ran
the deck on this run's GDS. ``make drc-coverage`` counts the distinct windows
from the window files that they leave:

::

   build/signoff/polar_decoder: 107 windows, 107 not in the runs before
   build/signoff_drc_1: 107 windows, 56 not in the runs before
   build/signoff_drc_2: 107 windows, 34 not in the runs before
   build/signoff_drc_3: 107 windows, 20 not in the runs before
   build/signoff_drc_4: 107 windows, 17 not in the runs before
   build/signoff_drc_5: 107 windows, 15 not in the runs before
   build/signoff_release: 107 windows, 0 not in the runs before
   drc_coverage: 249 distinct windows of 532 (46.8%) over 7 runs

Each seeded run took 1,059 to 1,417 s at three or four threads. The draw
favours windows with more signal wire, so each new seed adds fewer new
windows (56, 34, 20, 17, 15); the ``--release`` run drew the default
sample again. 283 of the 532 windows, mostly the sparser ones, were never
checked.

Every rule that the check judges passed in every run; the markers of the
rules that stock blocks break too are noted and not judged, as in every run.
No marker class appeared, so none was fixed. The rest of the die's windows
was not checked. On release 1.3's database, seeds 1 to 3 also passed.

Under --release
---------------

``signoff run signoff/polar_decoder.toml --release -j 4 --out
build/signoff_release`` on the same database, after the release run::

   PASS  drc          3 of 3 items passed, 1930 s
   SIGNOFF PASS polar_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Exit status 0. The release bars pass: every check of the sign-off passes, and
the record check, not applicable without ``--record``, passed here. The
sign-off does not run the project's own checks, so its verdict does not
cover the two own-check misses above; the block is not accepted in full.
drc under ``--release`` ran on the same default draw of 107 windows.

The windowed round's reading of the router's report (``::drc_markers`` in
``flow/trunk_windows.tcl``) was tried in a scratch Tcl session before the
run: it counted 2 violations in a two-entry report and 0 in an empty one, and
stopped with an error on a report of one unparsed line and on a missing one.

What was not run
----------------

* No second windowed round, and no seating that keeps a clock gate with its
  buffers: the two misses above stand.
* The clock report prints only its worst pin: the other two of the four
  pins over 45 ps at SS were not identified.
* The hold cells were not reduced (README, "Open").
