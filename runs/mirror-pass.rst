Mirror pass: clean-checkout sign-off with mirrored trunk guides, SIGNOFF PASS
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``f06f12b``, with ``build/`` an empty cache folder, at eight threads. It took
2 hours 11 minutes on this machine (placement done after 10 minutes, the
tree after 16, the base detailed route after 59, the ECO stage's database
after 1 hour 37 minutes, sign-off and the own checks after 2 hours 11),
against 5 hours 5 minutes for release 1.1 on the same kind of machine in the
session before. From the ECO stage on, a four-thread trial of the next ECO
stage ran beside it (section "Trials on this run's databases"). The run's
exit status was 2, from the failing own check.

Against release 1.1 (``909d32a``) the flow changes in one place (commit
``036f540``; ``f06f12b`` changes the README only): the global route's
finishing script (``flow/route_finish.tcl``) repeats every trunk net's M6
guides on M7 and its M7 guides on M6, so that a jog by which the detailed
router moves an M6 run over has a guide on M7 as well as M5 below::

   [INFO FLW-0925] route_finish: 14 trunk nets take their own guides
   [INFO FLW-0987] route_finish: 5762 guides mirrored between M6 and M7 on 588 trunk nets

.. image:: mirror-pass.png
   :width: 600

Base route and ECO stage
------------------------

Placement and the tree gave the same figures as in release 1.1. The global
route ran 13 extra iterations to no overflow (879,448 um, as in release 1.1).
The base detailed route converged in eight iterations (16,422, 2,401, 1,522,
105, 33, 22, 5, 0). The ECO stage moved the same twelve address ties (10.0 to
199.6 um) and split four slow leaf nets onto nine buffers (four of them
siblings of the leaf buffer), 34 cells changed; its full reroute converged in
eight iterations (16,325, 2,375, 1,688, 101, 42, 22, 5, 0). The flow's own
view after the stage: setup +32.0 ps, hold +6.0 ps, removal +29.6 ps at the
core reset synchronizer.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        45 of 45 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  ir           2 of 2 items passed, 490 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS polar_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack/setup/func/SS: 0.032009 ns (at least 0), core.left_side.slice[2].side_odd$_SDFFE_PP0P_/QN to core.left_side.unit[20].low_register[5]$_DFF_P_/D
   slack/hold/func/FF: 0.005984 ns (at least 0), loader.occupancy[0]$_SDFF_PP0_/QN to loader.occupancy[1]$_SDFF_PP0_/SI
   electrical/slew/func/SS: 0 pins over; worst place26454/A 0.08647 ns (at most 0.09)
   clocks/slew/func/TT: 32.333 ps (at most 45), core.writer.quarter[1].word_register[7]$_DFF_P_/CLK; 0 of 10523 pins over
   ir/drop/VDD: 1.2364 % (at most 2), 8.65 mV at clock_trunk_stage_72_buffer (118.746, 19.71)
   ir/drop/VSS: 1.2254 % (at most 2), 8.58 mV at clkbuf_leaf_19_core_clk_regs (124.956, 21.06)

The run was made without ``--release``. drc ran on its default sample of 107
of the die's 532 windows.

.. list-table:: Release 1.1 (909d32a) and this run (f06f12b)
   :header-rows: 1

   * - Item
     - Release 1.1
     - This run
     - Limit
   * - sign-off verdict
     - ``SIGNOFF PASS``, 27 checks
     - ``SIGNOFF PASS``, 27 checks
     -
   * - setup, func, SS
     - +31.9 ps
     - +32.0 ps
     - 0
   * - hold, worst of modes and corners (FF)
     - +8.5 ps
     - +6.0 ps
     - 0
   * - setup, shift, SS
     - +737.8 ps
     - +737.9 ps
     - 0
   * - slew, sign-off ``electrical``
     - 0 pins, worst 85.5 ps at SS
     - 0 pins, worst 86.5 ps at SS
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 42.9 ps, 0 pins
     - 32.3 ps, 0 pins
     - 45 ps
   * - port skew of ``core_clk``, SS
     - 24.5 ps
     - 25.0 ps
     - 45.45 ps
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.24% / 1.23%
     - 2%
   * - core_clk insertion / skew, SS with aging (own check)
     - 313.3 / 59.8 ps
     - 313.5 / 59.9 ps
     - 350 / 80 ps
   * - clock-net pins over 45 ps at SS (own check)
     - 0, worst 44.3 ps
     - 0, worst 37.9 ps
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 48.6 um on 31 nets
     - 49.8 um on 17 nets
     - 0
   * - SLVT share, utilization at sizing
     - 9.2%, 48.05%
     - 9.2%, 48.05%
     - 35%, 48%
   * - cells, cell area, wire
     - 68,970 cells, 10,277 um2, 754,337 um
     - 68,971 cells, 10,278 um2, 754,410 um
     -
   * - power of the workload, TT
     - 99.1 mW
     - 99.1 mW
     -

Own checks
----------

Scan shift through all nine chains (10,519 flops, 0 wrong bits), the
four-state run (with its run without reset failing as it must), the clock
report (313.5 ps insertion, 59.9 ps skew, 0 of 12,905 ``core_clk`` clock-net
pins over 45 ps, worst 37.9 ps at ``clkbuf_leaf_29_core_clk/A``), the SLVT
share (9.2%) and the utilization (48.05% at sizing) passed. The views were
built from the ECO stage's database, and their check passed
(``check_views: PASS (0 arcs off, 0 other failures)``).

The clock wire by layer failed::

   core_clk  trunk    590        0.0    325.9    404.7    248.3    229.3   5347.3   2731.1   1158.4     49.8
   clock_layers: FAIL (17 failures)

On the base route (``6_final.odb`` of the base variant, before the ECO
stage) the same check read 27.1 um on 11 nets, against 41.5 um on 35 nets in
release 1.1: the mirrored guides took away most of the one-pitch M5 jogs.
The ECO stage routes every net again, and its database has 49.8 um on 17
nets. 18.5 um of it lie on two nets that the ECO stage's split turned from
leaf into trunk nets and that kept their leaf guides
(``clknet_2_0__leaf_core.writer.quarter\[3\].word_gate.gated_clk`` 13.2 um on
M4 and M5, ``clknet_leaf_1_core_clk_regs`` 5.4 um on M5); the rest, 31.3 um on
15 nets, is M5 and M4 wire beside M6 and M7 guides: short jogs (0.13 to
0.3 um) and vertical M5 runs of 1 to 3.8 um from a pin's via stack, where the
router goes off its guide rather than up to M7.

So the design is not signed off in full, and ``clock_layers`` stays in
``signoff/pending``. This is the fourth full run with a different fix that
misses the target (36.8, 46.4, 39.0, 48.6 and now 49.8 um).

Trials on this run's databases
------------------------------

Both at four threads, beside the run, on copies of its databases; neither
was judged by sign-off.

* The ECO stage of commit ``2294994``, which gives every rerouted trunk net
  the trunk rule and lifts its guides onto M6 and M7 (``flow/trunk_lift.tcl``),
  on this run's base database: four nets turned trunk by the split took the
  rule and lifted guides (``FLW-0991``), the route converged in eight
  iterations (16,328, 2,324, 1,614, 93, 28, 5, 5, 0), and the flow's own view
  read setup +28.8 ps and hold +6.2 ps. The clock-layer check read 37.2 um on
  18 nets: the 13.2 um net was gone, and ``clknet_leaf_1_core_clk_regs`` kept
  a 5.0 um vertical M5 run beside its M6 and M7 guides.
* The rerouting round that commit ``6f799d6`` adds to the ECO stage, run
  alone on this run's ECO database (a script that reads the database and
  sources the stage's route procedures and round; not committed): the
  clock-layer check named 17 nets, whose wires were destroyed and whose
  guides were lifted, and ``detailed_route`` on them alone, with every other
  wire fixed, took 25 minutes (violations 183, 5, 2, 0). The check then read
  12.3 um on 7 nets, against 49.8 um on 17. A second round on those 7 nets
  (violations 60, 5, 2, 0, 25 minutes) left the same 12.3 um on the same
  nets, so the stage runs one.

Where the vertical M5 runs lie
------------------------------

The M7 straps of the power grid run in pairs (VSS 0.544 um, a gap of
0.192 um, VDD 0.544 um) every 21.6 um, for example from x = 49.888 to
51.168 um and from 114.688 to 115.968 um (read from this run's database).
Of the vertical M5 runs of more than 1 um in the ECO database, those of
``clknet_leaf_1_core_clk_regs`` (5.4 um at x = 50.17 um) and
``clknet_leaf_24_core_clk_regs`` (2.4 um at x = 115.74 um) lie under a strap
pair, and those of ``clknet_leaf_23_core_clk`` (x = 202.57 um) and
``cts_tree_split_net_3`` (x = 29.92 um) within 0.4 um of one; both nets under
a pair kept their runs after the rerouting round. A trunk pin under a strap
pair cannot climb to M7 where it stands, and the trunk rule's double spacing
keeps the M7 tracks beside the pair free of it too, so the router runs on M5
to where the net meets M6. This was found by reading the wires and the grid;
no run has yet tested a fix. The fix that follows from it is to keep the
trunk cells (tree buffers and clock gates) out of the M7 strap columns when
the tree is placed.
