Release 1.1: clean-checkout sign-off, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``909d32a``, with ``build/`` an empty cache folder, at eight threads. It took
5 hours 5 minutes on this machine, against 2 hours 11 minutes for the
leaf-trunk pass on the machine before it. The placement and tree steps gave
the same results as there (the detailed route's first iterations read 16,431
and 2,276 violations in both runs), and the base flow alone, which ran with
nothing beside it, took 2 hours 22 minutes to the end of detailed routing; from
the ECO stage on, a four-thread trial (section "Trunk wire below M6") ran
beside it. The run's exit status was 2, from the failing own check. The
release's database, views and figures all come from this run.

Against the leaf-trunk pass (``a69d593``) the flow changes only in its ECO
stage (commit ``12a8fce``; later commits up to ``909d32a`` change run records
and documents only):

* every tie cell more than 10 um from its load moves beside it (outside the
  macro, for a macro pin) and is counted as a changed cell, so that it is
  legalized and its net routed again;
* register clock pins over 42 ps at SS on the extracted route move onto split
  buffers with the tree step's procedure, and the registers that their leaf
  net keeps move onto a ``BUFx16f`` (design review C18).

.. image:: release-1.1.png
   :width: 600

ECO stage
---------

The stage's own lines (``7_eco.log``)::

   [INFO FLW-0985] eco: core.left_odd.macro\[0\].memory.macro_25 moves 199.6 um to core.left_odd.macro\[0\].memory.macro/addr_in[7]
   [INFO FLW-0986] eco: 12 tie cells moved beside their loads
   [INFO FLW-0963] clock split: clknet_leaf_5_core_clk_regs, 9 clock pins (9 of them over 42 ps) onto eco_clock_split_0, below the leaf net's driver
   [INFO FLW-0963] clock split: clknet_leaf_5_core_clk_regs, 21 clock pins (0 of them over 42 ps) onto eco_clock_split_1, beside clkbuf_leaf_5_core_clk_regs
   [INFO FLW-0964] clock split: 6 new leaf buffers, 3 of them siblings of the leaf buffer
   [INFO FLW-0962] eco: 33 cells changed, 52 nets rerouted
   [INFO FLW-0975] eco: every net routed again, 70079 nets

The twelve address ties moved 10.0 to 199.6 um. The split took three leaf
nets (``clknet_leaf_5_core_clk_regs``, ``clknet_leaf_1_core_clk_regs`` and a
leaf net of ``core.writer.quarter[3]``'s gate) onto six buffers. The detailed
route converged in eight iterations (16,788, 2,355, 1,577, 98, 26, 3, 3, 0).
The flow's own view after the stage: setup +31.9 ps, hold +8.5 ps, removal
+28.0 ps at the core reset synchronizer.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 550 s
   PASS  slack        45 of 45 items passed, 556 s
   PASS  clocks       16 of 16 items passed, 975 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS polar_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Items that the leaf-trunk pass failed::

   slew/func/SS: 0 pins over; worst place26454/A 0.0855 ns (at most 0.09)
   slew/func/TT: 42.943 ps (at most 45), core.writer.quarter[1].word_register[19]$_DFF_P_/CLK; 0 of 10523 pins over

The run was made without ``--release``. drc ran on its default sample of 107
of the die's 532 windows.

.. list-table:: Leaf-trunk pass (a69d593) and this run (909d32a)
   :header-rows: 1

   * - Item
     - Leaf-trunk pass
     - This run
     - Limit
   * - sign-off verdict
     - ``SIGNOFF FAIL`` (clocks, electrical)
     - ``SIGNOFF PASS``, 27 checks
     -
   * - setup, func, SS
     - +25.4 ps
     - +31.9 ps
     - 0
   * - hold, worst of modes and corners (FF)
     - +13.1 ps
     - +8.5 ps
     - 0
   * - setup, shift, SS
     - not taken from that run
     - +737.8 ps
     - 0
   * - slew, sign-off ``electrical``
     - 1 pin, 99.0 ps (a tie net)
     - 0 pins, worst 85.5 ps at SS
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 48.1 ps, 5 pins
     - 42.9 ps, 0 pins
     - 45 ps
   * - port skew of ``core_clk``, SS
     - not taken from that run
     - 24.5 ps
     - 45.45 ps
   * - static IR drop, VDD / VSS
     - pass
     - 1.24% / 1.23%, worst at ``clock_trunk_stage_72_buffer`` (118.7, 19.7) um
     - 2%
   * - die area
     - 50,905 um2
     - 50,905 um2
     - 50,905 to 50,906
   * - core_clk insertion / skew, SS with aging (own check)
     - 301.8 / 48.5 ps
     - 313.3 / 59.8 ps
     - 350 / 80 ps
   * - clock-net pins over 45 ps at SS (own check)
     - 10, worst 52.2 ps
     - 0, worst 44.3 ps
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 39.0 um on 32 nets
     - 48.6 um on 31 nets
     - 0
   * - SLVT share, utilization at sizing
     - 9.2%, 48.05%
     - 9.2%, 48.05%
     - 35%, 48%
   * - cells, cell area, wire
     - 10,276 um2
     - 68,970 cells, 10,277 um2, 754,337 um
     -
   * - power of the workload, TT
     - 99 mW
     - 99.1 mW (74.2 mW in the macros)
     -

Own checks
----------

Scan shift through all nine chains (10,519 flops, 0 wrong bits), the
four-state run (with its run without reset failing as it must), the clock
report (313.3 ps insertion, 59.8 ps skew, 0 of 12,902 clock-net pins over
45 ps, worst 44.3 ps), the SLVT share (9.2%) and the utilization (48.05% at
sizing) passed. The views were built from the ECO stage's database, and
their check passed (``check_views: PASS (0 arcs off, 0 other failures)``;
hold of ``core_clk`` at FF 8.55 ps in the models as in the block).

The clock wire by layer failed::

   core_clk  trunk    589        0.0    321.3    400.0    252.2    248.7   5317.6   2705.8   1173.7     48.6
   clock_layers: FAIL (31 failures)

So the design is not signed off in full: the statement of work asks for
SIGNOFF PASS and every own script passing, and ``clock_layers`` stays in
``signoff/pending``.

Trunk wire below M6: what it is
-------------------------------

A script that lists each offending segment with its nearest pin (run on the
base route ``5_2_route.odb`` of this run, and on the ECO stage's database;
not committed, since it repeats the own check with more printing) split the
wire into two kinds. On the base route, 41.5 um on 35 nets:

* 42 short M5 pieces, 7.3 um in all, most of them 0.13 to 0.26 um long, one
  or two M6 pitches, lying 2.5 to 9 um from the nearest pin: the detailed
  router moves an M6 run over by a track or two with a vertical jog on M5.
  M6 runs east-west, so the jog must go to a vertical layer, and the router
  takes M5, below, rather than M7, above.
* 13 vertical runs of 0.8 to 3.8 um on M5 (and one of 3.1 um on M4), 34.2 um
  in all, from a pin's via stack to where the net meets M6.

The trunk nets' guides give M7 only where the global route turned, so a jog
on M7 is off its guide as much as one on M5, and M5's finer pitch makes it the
cheaper way. The ECO stage adds a third case: a leaf net that its split turns
into a trunk net keeps its leaf guides on M2 to M5
(``clknet_2_0__leaf_core.writer.quarter\[3\].word_gate.gated_clk``, 13.4 um,
and ``clknet_leaf_1_core_clk_regs``, 5.4 um).

A trial on this run's base route, at four threads, destroyed the wires of the
35 offending trunk nets, added to each an M7 guide over every one of its M6
guides and an M6 guide over every M7 guide, and ran ``detailed_route`` on
them alone (the other nets keep their wires). It routed to 0 violations in
three iterations (125, 5, 0), and the same listing then read 10.8 um on 9
nets (17 short jogs with 2.8 um, three runs with 7.9 um), against 41.5 um on
35. Neither timing nor the ECO stage's database was judged on it. This is the
fix for the next run: mirrored M6/M7 guides for every trunk net, and trunk
guides for the nets that the ECO stage's split turns into trunk nets.
