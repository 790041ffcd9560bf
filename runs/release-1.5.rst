Release 1.5 attempt: clock cells within reach of their nets; the clean run stopped in the ECO stage
==================================================================================================

No release 1.5 was made. ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``47bf6b3``, with ``build/`` an empty cache folder, at
eight threads, started at 22:58:22 and stopped with exit status 2 at
01:37:16, in the ECO stage's third windowed rerouting round, before any
sign-off check ran::

   trunk_windows: 20 windows on 6 nets, 1601 obstructions, 2 trunk nets beside them, 6428 shapes of other nets held clear
   [ERROR FLW-1005] eco: clknet_0_core.right_side.first_clock_copy_1 has no saved guides

The stage keeps each trunk net's guides from before the first rerouting
round, for the trunk nets that a window round routes again beside an
offender, but it saved them only for nets that a routing call did not route.
With every net routed again by the full reroute, a net that round 1 and
round 2 both routed never had its guides saved, and round 3 asked for them.
Release 1.4 had one window round and never met the case, and the trials
below did not either: their guides came from the base database. Commit
``ea70f83`` keeps every trunk net's first guides, routed or not; a scratch
session on release 1.4's base database, with the router stubbed, then held
the guides of all 588 trunk nets after a full-reroute call and after a
second call on ten of them. Release 1.4 (``85d7221``) stays the release.

Against release 1.4 the flow changes in three places (commit ``47bf6b3``):

* Every move of a trunk cell off a strap pair, and every seat, keeps each of
  the cell's clock nets within its driver's reach: the worst driver-to-load
  distance may not grow past the larger of its value before and 8 um behind
  a clock gate or 45 um behind a buffer. A gate and its one buffer may seat
  together, and a cell with no free clear site in reach takes a clear site
  over cells that the legalizer then pushes aside, with every trunk cell
  held. The derivation is in the specification, section "Clock tree",
  step 9.
* The ECO stage's windowed round repeats, two rounds at most, with the
  clock wire check on the whole die after each, which names each failing net
  and whether the round routed it (step 10).
* The clock report lists every pin over its slew limit, worst first.

Release 1.4's skew and insertion
--------------------------------

Release 1.4's clock report read insertion 332.0 ps and skew 74.7 ps, against
315.6 and 58.6 ps in release 1.3. Its latest register was
``core.stop_unit.word[3].decided[62]`` (release 1.3:
``loader.load_log2n[3]``), and its earliest arrival moved only from 256.9 to
257.3 ps, so both rises are the rise of one branch, behind the ``word[3]``
clock gate. ``report_checks -format full_clock_expanded`` to that register's
D pin, on each release's routed database with the clock report's SS
extraction and constraints, gives its capture clock path stage by stage
(ps, with the derates that report_checks applies to a capture path):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3
     - Release 1.4
     - Change
   * - edge to the gate's CLK pin (``clkbuf_leaf_21_core_clk`` and its wire)
     - 172.7
     - 176.2
     - +3.5 (wire 0.9 to 3.3)
   * - ``ICGx1`` CLK to GCLK, load 2.1 and 6.1 fF, output slew 25.0 and 66.9
     - 18.5
     - 34.8
     - +16.3
   * - wire to the first ``BUFx16f``
     - 0.2
     - 2.1
     - +1.9
   * - ``BUFx16f``, input slew 25.0 and 67.1
     - 22.5
     - 27.7
     - +5.2
   * - wire to ``clkbuf_3_6__f``, that buffer, wire to the register
     - 24.9
     - 31.8
     - +6.9
   * - register clock pin, after the edge
     - 238.8
     - 272.6
     - +33.8

Every stage that changed is a cell that the seating moved or a net of one:
between the two releases' routed databases the gate's output pin moved
13.6 um (Manhattan) and the ``BUFx16f``'s input pin 17.9 um the other way,
which stretched the gate's output net from 2.2 to 33.7 um of distance and
moved the buffer away from its own loads. The
seating explains the whole rise of insertion and skew in release 1.4; no
other part of the tree moved its latest or earliest register.

Trials
------

Both fixes were tried on release 1.4's saved databases before this run.

**Tree step.** The tree step of the release commit was run again on release
1.4's placed database (``3_place.odb`` of the clean run of ``85d7221``,
copied with its stage keys), at eight threads, and the clearance and seating
were then repeated alone on its saved repaired tree (``4_1_cts_repaired.odb``)
at four threads. Three versions, in order:

.. list-table::
   :header-rows: 1

   * - Reach rule
     - Seated
     - No site in reach
     - Trunk pins within the clearance
   * - release 1.4: none
     - 404
     - 4
     - 7 of 2,375
   * - 8 um on every clock net
     - 279
     - 382
     - not counted (stopped)
   * - 8 um behind a gate, 45 um behind a buffer, free sites only
     - 399
     - 11
     - 20 of 2,375
   * - the same, then over cells that the legalizer pushes aside
     - 410 (11 over pushed cells)
     - 0
     - 0 of 2,375

A single 8 um reach on every net held back the leaf buffers, whose nets
already spread 20 to 40 um, so the reach follows the driver. With free sites
only, the ``stop_unit`` gates found no clear site within 8 um of their
buffers: the nearest free clear run of an ``ICGx1``'s width lay 12.6 um from
``word[3]``'s gate, and none of a ``BUFx16f``'s width lay within reach of any
of its first 400 sites, so the pair move found nothing either. Seating over
cells that the legalizer then pushes aside, with every trunk cell held,
cleared all of them, with a push of 40.4 um in all and 1.3 um at most. The
lines of the last version in the tree step::

   [INFO FLW-0946] trunk strap pair: 1209 cells moved, 5 stay for their clock nets' reach
   [INFO FLW-1001] trunk strap pair: 410 trunk cells seated clear of the pairs, 0 pairs of them together, 11 over cells that the legalizer pushed aside, 0 found no clear site within reach
   [INFO FLW-1011] trunk strap pair: seating, worst clock driver-to-load distance on the moved cells' 585 nets 64.3 um before (net33682), 64.3 um after (net33682), largest growth 17.8 um (clknet_3_2__leaf_output_buffer.buffer_clock_copy_3), reach 8.0 um behind a clock gate, 45.0 behind a buffer
   [INFO FLW-0998] trunk strap pair: 0 of 2375 trunk pins within 2.08 um (M6) or 2.08 um (M7) of a pair

The worst distance (64.3 um) is the port repeater's net, which no seating
moved; the largest growth, 17.8 um, is on a leaf net behind a buffer. The
``stop_unit`` gates stood 1.4 to 7.2 um from their ``BUFx16f`` (``word[3]``
2.2, ``word[7]`` 1.4, ``word[6]`` 7.2, ``word[2]`` 2.7 um; release 1.4:
33.7, 25.9, 19.4 um and not read). On the placement estimate with M5's clock
wire figures (``make clock-report`` on ``4_cts.odb``, which binds only on the
routed database):

.. list-table::
   :header-rows: 1

   * - Placement estimate
     - Release 1.4's tree step
     - Trial
   * - insertion, skew
     - 370.3, 84.2 ps
     - 340.2, 56.3 ps
   * - clock-net pins over 45 ps at SS
     - 18, worst 89.4 ps (``word[3]``'s ``BUFx16f``)
     - 2, 45.4 ps (``clkbuf_leaf_29_core_clk/A``) and 45.1 ps
       (``clkbuf_3_2_0_core.right_even.macro[2].data_gate.gated_clk/A``)
   * - tree step setup, hold (flow's view)
     - +85.3, +4.2 ps
     - +82.0, +6.4 ps
   * - global route
     - 3 extra iterations, 871,018 um; +59.8, +20.0 ps
     - 4 extra iterations, no overflow, 873,302 um; +62.5, +20.0 ps

Release 1.4's routed clock report read 332.0 ps and 74.7 ps against its
estimate's 370.3 and 84.2, and its routed pins at ``clkbuf_leaf_29`` were
under 45 ps.

**ECO windowed rounds.** The rounds of the release commit were run on
release 1.4's ECO database (``eco/6_1_fill.odb``, fill cells removed) at four
threads, from round 3, with the guides that each trunk net had before the
first round read from release 1.4's base database (the ECO database keeps
only the last round's guides)::

   [INFO FLW-1012] eco: before round 3, 1 trunk nets with 0.19 um below M6 outside pin access
   [INFO FLW-1006] eco: round 3 routes 1 trunk nets again through 1 windows closed below M6 by 66 obstructions, and 2 trunk nets beside them
   [INFO FLW-1012] eco: before round 4, 1 trunk nets with 0.33 um below M6 outside pin access
   [INFO FLW-1014] eco: after round 3, clknet_0_core.left_side.group\[3\].permute_gate.gated_clk has 0.33 um below M6 outside pin access, routed in the round
   [INFO FLW-1006] eco: round 4 routes 1 trunk nets again through 3 windows closed below M6 by 238 obstructions, and 1 trunk nets beside them
   [INFO FLW-1012] eco: before round 5, 1 trunk nets with 0.33 um below M6 outside pin access
   [INFO FLW-1014] eco: after round 4, clknet_0_core.left_side.group\[3\].permute_gate.gated_clk has 0.33 um below M6 outside pin access, routed in the round

Round 3 routed in two iterations (28, 0) and round 4 in two (7, 0), about 30
minutes each at four threads, with no fallback. Each round moved the step of
``clknet_0_core.left_side.group[3].permute_gate.gated_clk`` rather than
removing it: 0.19 um before, 0.33 um after round 3 and again after round 4,
where round 4 found the same three windows that round 5 then listed, so a
fifth round would have repeated the fourth; it was stopped. A window of
0.3 um round the segment leaves the router a step just outside it, as the
release 1.3 trial already showed on ``clknet_leaf_16_core_clk``.

A copy with the window grown by 2 um round the segment, in place of 0.3 um,
was tried on the same database: round 3 closed 2,312 stretches, with 3 trunk
nets beside, and the router held at 3 violations through its six iterations;
the fallback route of the same nets without windows then ended with 6
violations, and the stage's error for that case (FLW-1008) stopped the
trial. The flow keeps the 0.3 um window.

The clean run up to the stop
----------------------------

The stages ran in 1.1 minutes (synthesis), 1.1 (floorplan and grid), 6.2
(global placement), 1.9 (placement repair), 1.9 (detailed placement), 8.7
(tree step), 13.9 (global route), 40.2 (detailed route, 16,173 violations in
its first iteration, 0 at the end) and 3.6 (final report). The tree step
gave the same lines as the last trial version above, as a fixed thread count
should: 1,209 cells moved off the pairs and 5 kept in place for their reach,
410 seated, 11 of them over pushed cells, and 0 of 2,375 trunk pins within
the clearance; the flow's own view after it was setup +82.0 ps and hold
+6.4 ps. The global route took 4 extra iterations to no overflow (873,302
um), and the base route's final report read setup +60.2 ps and hold +9.7 ps
(flow view, scan controls free).

The clock report of commit ``47bf6b3`` on the base routed database
(``CLOCK_ODB=.../base/6_final.odb``, extracted, before the ECO stage)::

   core_clk     10443   2238           307.8             255.7       52.1
   core_clk latest: core.writer.wide.second_high\[62\]$_DFF_P_/CLK
   core_clk     12896          2            45.5  loader.read_pointer$_SDFFE_PP0P_/CLK
   pins over the clock slew limit, worst first:
     core_clk      45.5 ps  loader.read_pointer$_SDFFE_PP0P_/CLK
     core_clk      45.4 ps  loader.head_first$_DFF_P_/CLK

Insertion 307.8 ps and skew 52.1 ps are within release 1.3's 315.6 and 58.6
ps, and no clock gate or buffer input is over 45 ps. The two pins over are
register clock pins, which the ECO stage's split moves onto buffers of their
own from 38 ps up; release 1.4's base route had such pins too. This is the
base route, not the sign-off database, and the limits bind after the ECO
stage.

The ECO stage's lines up to the stop (``7_eco.log``)::

   [INFO FLW-0964] clock split: 11 new leaf buffers, 5 of them siblings of the leaf buffer
   [INFO FLW-0946] trunk strap pair: 6 cells moved, 0 stay for their clock nets' reach
   [INFO FLW-1001] trunk strap pair: 5 trunk cells seated clear of the pairs, 0 pairs of them together, 0 over cells that the legalizer pushed aside, 0 found no clear site within reach
   [INFO FLW-1017] eco: 0 cells moved by the seating join the changed cells
   [INFO FLW-0998] trunk strap pair: 0 of 2391 trunk pins within 2.08 um (M6) or 2.08 um (M7) of a pair
   [INFO FLW-0962] eco: 27 cells changed, 37 nets rerouted
   [INFO FLW-1012] eco: before round 1, 16 trunk nets with 27.32 um below M6 outside pin access
   [INFO FLW-0997] eco: round 1 routes 16 trunk nets with wire below M6 again
   trunk_windows: 10 windows on 3 nets, 968 obstructions, 8 trunk nets beside them, 4553 shapes of other nets held clear
   [INFO FLW-1006] eco: round 2 routes 3 trunk nets again through 10 windows closed below M6 by 968 obstructions, and 8 trunk nets beside them
   [INFO FLW-1012] eco: before round 3, 6 trunk nets with 3.40 um below M6 outside pin access

Round 1 routed in four iterations (89, 11, 2, 0) and round 2 in three (62,
9, 0). The six nets that failed after round 2 were all routed in it:
``clknet_0_core.right_side.second_clock`` 0.71 um,
``clknet_0_core.stop_unit.word[1].u_gate.gated_clk`` 0.45,
``clknet_0_core.writer.quarter[1].word_gate.gated_clk`` 0.91,
``clknet_0_core.writer.quarter[2].word_gate.gated_clk`` 0.94,
``clknet_0_output_buffer.buffer_clock_copy_4`` 0.26 and
``clknet_leaf_3_core_clk`` 0.13 um. The check did not run between round 1
and round 2, so how many nets round 1 left failing is not known; the window
list found mid-run segments on 3 of them. With the trial on release 1.4's
database, where two rounds moved one net's step without removing it, this
run shows that the windowed round, which routes the trunk nets beside an
offender again, can give those nets steps of their own faster than it
removes the offender's. The ninth attempt at the trunk layers therefore
stands at its stop: release 1.4's 0.19 um on 1 net stays the best figure.

The ECO stage again, with the fix
---------------------------------

In the same checkout, pulled to ``ea70f83``, ``make signoff`` (without
``--record``) started at 01:52:32; the stage keys reran only the ECO stage.
Up to round 3 it gave the same lines as the clean run (16 nets and 27.32 um
before round 1, 6 nets and 3.40 um after round 2), and round 3 then started
where the clean run had stopped::

   trunk_windows: 20 windows on 6 nets, 1601 obstructions, 2 trunk nets beside them, 6428 shapes of other nets held clear
   [INFO FLW-1006] eco: round 3 routes 6 trunk nets again through 20 windows closed below M6 by 1601 obstructions, and 2 trunk nets beside them

Its route had not ended at 03:27, and the run was stopped for the session's
end. This run is not a clean-checkout run and would not have made a release;
its ECO database, sign-off and own checks were not reached.

drc on more seeds
-----------------

With no release 1.5 GDS, seeds 6 to 9 ran on release 1.4's GDS, the
standing release (``make drc-seeds DRC_SEEDS="6 7 8 9" DRC_CORES=4`` in
that run's clean checkout of ``85d7221``), beside the runs above. Each
passed every judged rule (978 to 1,112 s at four threads); the markers of
the rules that stock blocks break too were noted and not judged, as in
every run, and no marker class appeared to fix. ``make drc-coverage`` over
the sign-off run and seeds 1 to 9::

   build/signoff_drc_6: 107 windows, 3 not in the runs before
   build/signoff_drc_7: 107 windows, 4 not in the runs before
   build/signoff_drc_8: 107 windows, 12 not in the runs before
   build/signoff_drc_9: 107 windows, 5 not in the runs before
   drc_coverage: 273 distinct windows of 532 (51.3%) over 10 runs

Four more seeds added 24 windows (249 before). The draw favours the same
dense windows, so further seeds add few; 259 of the 532 windows, mostly the
sparser ones, were never checked on release 1.4's GDS.

What was not run
----------------

* No sign-off, own checks, views or ``--release`` run: the clean run stopped
  before them, and the fix has had no clean run. The figures set for this release for the
  clock-net slew (at most 42 ps at SS), the register clock pins at TT (at
  most 42 ps) and the skew and insertion margins are not shown on a sign-off
  database.
* The ECO stage's clock split and repairs ran in the clean run, but its
  database was not written, so the clock report after the ECO stage was not
  read.
* The hold cells were not reduced (README, "Open"), as the release's scope
  set.
* The fallback of a windowed round (a route without windows) can itself end
  with violations, and the stage then stops (FLW-1008): the trial with 2 um
  windows did, at 6 violations after 64 iterations. No flow run has met it.
