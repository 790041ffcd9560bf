Release 1.2: clean-checkout sign-off with trunk rerouting in the ECO stage, SIGNOFF PASS
========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``6f799d6``, with ``build/`` an empty cache folder, at eight threads, started
at 03:02. The base detailed route ended at 04:16, the ECO stage's database
at 05:24 and the sign-off verdict at 05:43; the own checks and the views
followed, and the run ended at 06:02 with exit status 2, from the failing
own check (section "Own checks"). Until 04:50 a four-thread trial ran beside
it (section "Trial stopped"). The release's database and figures come from
this run.

Against the mirror pass (``f06f12b``) the flow changes in its ECO stage only
(commits ``2294994`` and ``6f799d6``; later commits change run records and
documents only):

* every rerouted trunk net takes the trunk rule and guides lifted onto M6 and
  M7 (``flow/trunk_lift.tcl``), so that leaf nets that the clock split turns
  into trunk nets no longer route on their leaf guides;
* after the stage's route, the trunk nets that the clock-layer check names
  are routed again alone, with every other wire fixed, in one round.

The base stages' inputs are the mirror pass's, and they gave the same
figures (the base detailed route read 16,422, 2,401, 1,522, 105, 33, 22, 5
and 0 violations in both; global route 13 extra iterations, 879,448 um).

.. image:: release-1.2.png
   :width: 600

ECO stage
---------

The stage's own lines (``7_eco.log``)::

   [INFO FLW-0986] eco: 12 tie cells moved beside their loads
   [INFO FLW-0964] clock split: 9 new leaf buffers, 4 of them siblings of the leaf buffer
   [INFO FLW-0962] eco: 34 cells changed, 52 nets rerouted
   [INFO FLW-0991] eco: clknet_leaf_1_core_clk_regs is now a trunk net and takes the trunk rule
   [INFO FLW-0991] eco: clknet_2_0__leaf_core.writer.quarter\[3\].word_gate.gated_clk is now a trunk net and takes the trunk rule
   [INFO FLW-0991] eco: clknet_2_0_0_core.writer.quarter\[1\].word_gate.gated_clk is now a trunk net and takes the trunk rule
   [INFO FLW-0991] eco: clknet_leaf_5_core_clk_regs is now a trunk net and takes the trunk rule
   [INFO FLW-0992] eco: 7 rerouted trunk nets have guides on M6 and M7, 4 of them newly trunk
   [INFO FLW-0975] eco: every net routed again, 70080 nets
   core_clk  trunk    590        0.0    321.6    398.3    235.5    237.7   5362.1   2733.9   1155.8     37.2
   clock_layers: FAIL (18 failures)
   [INFO FLW-0997] eco: round 1 routes 18 trunk nets with wire below M6 again

The full reroute converged in eight iterations (16,328, 2,324, 1,614, 93,
28, 5, 5, 0), the rerouting round in three (156, 7, 0). The flow's own view
after the stage: setup +29.5 ps, hold +6.1 ps, removal +29.7 ps at the core
reset synchronizer.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 190 s
   PASS  slack        45 of 45 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 483 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS polar_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack/setup/func/SS: 0.029543 ns (at least 0), core.left_side.slice[2].side_odd$_SDFFE_PP0P_/QN to core.left_side.unit[20].low_register[5]$_DFF_P_/D
   slack/hold/func/FF: 0.006143 ns (at least 0), loader.occupancy[0]$_SDFF_PP0_/QN to loader.occupancy[1]$_SDFF_PP0_/SI
   electrical/slew/func/SS: 0 pins over; worst place26454/A 0.0862 ns (at most 0.09)
   clocks/slew/func/TT: 32.605 ps (at most 45), core.writer.quarter[1].word_register[7]$_DFF_P_/CLK; 0 of 10523 pins over
   clocks/port_skew/func/SS/core_clk: 0.024669 ns (at most 0.04545)
   ir/drop/VDD: 1.2366 % (at most 2), 8.66 mV at clock_trunk_stage_72_buffer (118.746, 19.71)
   ir/drop/VSS: 1.2256 % (at most 2), 8.58 mV at clkbuf_leaf_19_core_clk_regs (124.956, 21.06)

The run was made without ``--release``. drc ran on its default sample of 107
of the die's 532 windows.

.. list-table:: Mirror pass (f06f12b) and this run (6f799d6)
   :header-rows: 1

   * - Item
     - Mirror pass
     - This run
     - Limit
   * - sign-off verdict
     - ``SIGNOFF PASS``, 27 checks
     - ``SIGNOFF PASS``, 27 checks
     -
   * - setup, func, SS / TT / FF
     - +32.0 / +182.3 / +236.5 ps
     - +29.5 / +181.9 / +236.7 ps
     - 0
   * - hold, FF / TT / SS
     - +6.0 / +14.4 / +30.1 ps
     - +6.1 / +14.6 / +30.4 ps
     - 0
   * - setup, shift, SS
     - +737.9 ps
     - +737.9 ps
     - 0
   * - slew, sign-off ``electrical``
     - 0 pins, worst 86.5 ps at SS
     - 0 pins, worst 86.2 ps at SS
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 32.3 ps, 0 pins
     - 32.6 ps, 0 pins
     - 45 ps
   * - port skew of ``core_clk``, SS
     - 25.0 ps
     - 24.7 ps
     - 45.45 ps
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.24% / 1.23%
     - 2%
   * - trunk wire below M6 outside pin access (own check)
     - 49.8 um on 17 nets
     - 11.8 um on 7 nets
     - 0
   * - cell area, wire, power of the workload at TT
     - 10,278 um2, 754,410 um, 99.1 mW
     - 10,278 um2, 754,445 um, 99.1 mW
     -

Own checks
----------

The clock wire by layer, run on the ECO stage's ``6_final.odb`` of this run
(the same script as in the run's own checks)::

   core_clk  trunk    590        0.0    320.5    396.1    231.0    220.1   5367.9   2752.6   1155.9     11.8
   FAIL: trunk net clknet_0_core.stop_unit.word\[2\].u_gate.gated_clk has 0.57 um below M6 outside pin access
   FAIL: trunk net clknet_0_core.writer.quarter\[1\].word_gate.gated_clk has 1.50 um below M6 outside pin access
   FAIL: trunk net clknet_0_core.writer.wide.pair_clock_copy_4 has 1.40 um below M6 outside pin access
   FAIL: trunk net clknet_1_0__leaf_core_clk_regs has 0.47 um below M6 outside pin access
   FAIL: trunk net clknet_leaf_1_core_clk_regs has 5.36 um below M6 outside pin access
   FAIL: trunk net clknet_leaf_24_core_clk_regs has 2.40 um below M6 outside pin access
   FAIL: trunk net clknet_leaf_4_core_clk has 0.13 um below M6 outside pin access
   clock_layers: FAIL (7 failures)

11.8 um on 7 nets is the best figure of the six runs (36.8 um in release
1.0 was the best before). The two longest pieces are the vertical M5 runs
under M7 strap pairs that the mirror-pass record describes; the rest are
jogs of 0.13 to 1.5 um. ``clock_layers`` stays in ``signoff/pending``, and
the design is not signed off in full.

Scan shift through all nine chains (10,519 flops), the four-state run (with
its run without reset failing as it must), the clock report (313.4 ps
insertion, 59.8 ps skew, 0 of 12,905 ``core_clk`` clock-net pins over 45 ps,
worst 39.7 ps at ``clkbuf_leaf_29_core_clk/A``), the SLVT share and the
utilization (48.05% at sizing) passed in the run's own checks. The views were
built from the ECO stage's database, and their check passed
(``check_views: PASS (0 arcs off, 0 other failures)``).

Trial stopped
-------------

From 03:33 to 04:50, at four threads, the tree step and the routes were run
again on the mirror pass's placement with every trunk cell moved off each M7
strap column (not only off the M6/M7 crossings): ``trunk strap crossing:
375 cells moved``, with the tree step's own timing view unchanged (setup
+80.8 ps against +80.7, hold +8.7 ps against +8.3). It was stopped in the
second iteration of its detailed route so that this run could finish within
the session; it has no routed result.
