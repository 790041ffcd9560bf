Release 1.3: clean-checkout sign-off with trunk cells clear of the strap pairs, SIGNOFF PASS
============================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``8dfc867``, with ``build/`` an empty cache folder, at eight threads, started
at 06:26:55. The tree step ended at 06:49, the base detailed route at 07:38,
the ECO stage's database at 08:31 and the sign-off verdict at 08:49. The own
checks and the views followed, and the run ended at 09:06:47 with exit status
2, from the failing clock-layer check (section "Own checks"). Two four-thread
trials ran beside it until 07:04 (section "Trials"). The release's database
and figures come from this run.

Against release 1.2 (``6f799d6``) the flow changes in one procedure, which
the tree step and the ECO stage call (commits ``148fb7a`` and ``8dfc867``;
the later commits change documents and run records only). Every cell with a
pin on a trunk net that stands within 1 um of an M6 or an M7 strap pair now
moves 1 um clear of it, onto a whole row and site, where release 1.2 moved
only the cells under a crossing of both pairs. The ECO stage does the same for
its new buffers and for the cells of the nets that its clock split turns into
trunk nets.

.. image:: release-1.3.png
   :width: 600

Cause
-----

Trunk nets route on M6 (across) and M7 (upright) only. Under an M7 pair the
trunk cannot come down onto a pin, and under an M6 pair it cannot run along
the pin's row. In release 1.2 the two longest trunk runs below M6 were of that
kind: 5.4 um of M5 under the M7 ``VSS`` strap at x = 49.888 um, to the dummy
load ``clkload524`` of ``clknet_leaf_1_core_clk_regs``, and 2.4 um under the
M7 ``VDD`` strap at x = 115.424 um, to ``cts_clock_split_7``. Another 1.1 um
ran on M4 beside the M6 ``VSS`` strap at y = 58.416 um.

The same cells explain the global router's extra iterations. Its congestion
reports read a usage of about 200 against a capacity of 13 to 22 on single
routing cells. Sorted against the straps (release 1.2's ``congestion-5.rpt``),
211 of the 218 upright cells lay under M7 pairs, and 214 of the 249 level ones
under M6 pairs.

Tree step and global route
--------------------------

::

   [INFO FLW-0946] trunk strap pair: 838 cells moved
   max displacement            4.2 u
   worst slack max 83.0
   worst slack min 8.6

Release 1.2's tree step read +80.7 ps and +8.3 ps. The global route ended
with no overflow after 10 extra iterations (13 in release 1.2), at 876,811 um.

.. list-table:: Congestion cells of the global route, sorted against the strap pairs
   :header-rows: 1

   * - Report
     - Release 1.2
     - This run
   * - after 5 extra iterations, all
     - 469
     - 150
   * - level, under an M6 pair
     - 214
     - 0
   * - upright, under an M7 pair
     - 211
     - 41
   * - level, under no pair
     - 29
     - 95
   * - after 10 extra iterations, all
     - 78
     - 3

The level cells under no pair are new as a class. They lie in rows where
three or four trunk nets run side by side, such as those of the
``stop_unit`` clock gates at y = 21.7 to 22.8 um. That is real M6 demand,
and the router cleared it by detours.

ECO stage
---------

The stage's own lines (``7_eco.log``)::

   [INFO FLW-0964] clock split: 7 new leaf buffers, 3 of them siblings of the leaf buffer
   [INFO FLW-0946] trunk strap pair: 242 cells moved
   [INFO FLW-0962] eco: 267 cells changed, 494 nets rerouted
   [INFO FLW-0992] eco: 236 rerouted trunk nets have guides on M6 and M7, 3 of them newly trunk
   [INFO FLW-0975] eco: every net routed again, 69956 nets
   core_clk  trunk    589        0.0    327.8    386.3    232.0    165.4   5275.8   2878.5   1103.5      8.0
   clock_layers: FAIL (6 failures)
   [INFO FLW-0997] eco: round 1 routes 6 trunk nets with wire below M6 again

Most of the 242 cells that the stage moved had been left within 1 um of a
pair by the tree step's legalization. Before the rerouting round the check
read 8.0 um on 6 nets, against 37.2 um on 18 in release 1.2. The full reroute
converged in eight iterations (16,285, 2,203, 1,602, 84, 30, 7, 7, 0), the
round in three (60, 1, 0). The flow's own view after the stage was setup
+64.8 ps and hold +7.3 ps, with removal +28.1 ps at the core reset
synchronizer.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 150 s
   PASS  slack        45 of 45 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 357 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS polar_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack/setup/func/SS: 0.064803 ns (at least 0), core.left_side.slice[2].side_odd$_SDFFE_PP0P_/QN to core.left_side.unit[10].low_register[5]$_DFF_P_/D
   slack/hold/func/FF: 0.007293 ns (at least 0), loader.occupancy[0]$_SDFF_PP0_/QN to loader.occupancy[1]$_SDFF_PP0_/SI
   electrical/slew/func/SS: 0 pins over; worst core.right_side.hold_first[152]$_DFF_P_/D 0.08556 ns (at most 0.09)
   clocks/slew/func/TT: 38.985 ps (at most 45), core.writer.quarter[1].word_register[7]$_DFF_P_/CLK; 0 of 10523 pins over
   clocks/port_skew/func/SS/core_clk: 0.023276 ns (at most 0.04545)
   ir/drop/VDD: 1.2314 % (at most 2), 8.62 mV at core.right_even.macro[2].memory.macro (232.912, 140.856)
   ir/drop/VSS: 1.22 % (at most 2), 8.54 mV at clkbuf_leaf_19_core_clk_regs (124.956, 21.06)

The run was made without ``--release``. drc ran on its default sample of 107
of the die's 532 windows.

.. list-table:: Release 1.2 (6f799d6) and this run (8dfc867)
   :header-rows: 1

   * - Item
     - Release 1.2
     - This run
     - Limit
   * - sign-off verdict
     - ``SIGNOFF PASS``, 27 checks
     - ``SIGNOFF PASS``, 27 checks
     -
   * - setup, func, SS / TT / FF
     - +29.5 / +181.9 / +236.7 ps
     - +64.8 / +183.1 / +237.9 ps
     - 0
   * - hold, FF / TT / SS
     - +6.1 / +14.6 / +30.4 ps
     - +7.3 / +15.9 / +31.7 ps
     - 0
   * - setup, shift, SS
     - +737.9 ps
     - +737.6 ps
     - 0
   * - slew, sign-off ``electrical``
     - 0 pins, worst 86.2 ps at SS
     - 0 pins, worst 85.6 ps at SS
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 32.6 ps, 0 pins
     - 39.0 ps, 0 pins
     - 45 ps
   * - port skew of ``core_clk``, SS
     - 24.7 ps
     - 23.3 ps
     - 45.45 ps
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.23% / 1.22%
     - 2%
   * - global route, extra iterations
     - 13
     - 10
     -
   * - clock insertion and skew, SS (own check)
     - 313.4 ps, 59.8 ps
     - 315.6 ps, 58.6 ps
     - 350 ps, 80 ps
   * - worst clock-net slew, SS (own check)
     - 39.7 ps
     - 42.9 ps
     - 45 ps
   * - trunk wire below M6 outside pin access (own check)
     - 11.8 um on 7 nets
     - 4.0 um on 3 nets
     - 0
   * - cells, cell area, wire, power of the workload at TT
     - 68,971, 10,278 um2, 754,445 um, 99.1 mW
     - 68,847, 10,270 um2, 753,159 um, 99.0 mW
     -

The clock pins' slew rose by 6.4 ps at TT and the clock nets' by 3.2 ps at
SS, and both stay inside 45 ps. The worst pin at TT is the same register as
in release 1.2. Why its slew rose was not traced.

Own checks
----------

The clock wire by layer on the ECO stage's ``6_final.odb``::

   core_clk  trunk    589        0.0    327.5    385.4    228.6    165.1   5279.7   2879.9   1102.5      4.0
   FAIL: trunk net clknet_0_core.stop_unit.word\[7\].encoded_gate.gated_clk has 0.62 um below M6 outside pin access
   FAIL: trunk net clknet_0_core_clk_regs has 2.95 um below M6 outside pin access
   FAIL: trunk net clknet_leaf_16_core_clk has 0.46 um below M6 outside pin access
   clock_layers: FAIL (3 failures)

The offending segments were read from the routed wires:

* ``clknet_0_core_clk_regs`` leaves the output of ``clkbuf_0_core_clk_regs``
  (top edge at y = 46.44 um, 1.2 um below the M6 pair at 47.616 to
  48.288 um) on M5 and climbs 2.95 um across the pair, to y = 49.42 um,
  before it reaches M6. The cell was 1 um clear of the pair, as the rule
  asks. That was not enough here.
* The other two are jogs in the middle of M6 runs, 4 to 6 um from any pin:
  the wire steps down to M5 and M4 for 0.24 um and back up to another M6
  track. In release 1.2's database, signal nets beside such a jog made the
  same steps. The detailed router's options hold no layer range for a
  single net, and it leaves the M6/M7 guides where such a step costs less.

4.0 um on 3 nets is the best figure of the seven runs (11.8 um in release
1.2, 36.8 um in release 1.0). ``clock_layers`` stays in
``signoff/pending``, and the design is not signed off in full.

Scan shift through all nine chains (10,519 flops, 0 wrong bits), the
four-state run (with its run without reset failing as it must), the clock
report (315.6 ps insertion, 58.6 ps skew, 0 of 12,903 ``core_clk`` clock-net
pins over 45 ps, worst 42.9 ps), the SLVT share (9.3%) and the utilization
(48.05% at sizing) passed. The views were built from the ECO stage's
database, and their check passed (``check_views: PASS (0 arcs off, 0 other
failures)``).

Trials
------

From 06:27 to 06:40, the ECO stage of this commit was started on release
1.2's routed database at four threads, to exercise the new call. It moved the
cells and legalized them without error, and was then stopped, before its
route.

From about 06:41 to 07:04, at four threads, the seven trunk nets that
release 1.2 left below M6 were routed again alone on release 1.2's ECO database, with
temporary routing obstructions on M4 and M5 along their M6/M7 guides outside
each pin's 2 um window. The detailed route found 5,882 violations in its
first iteration and still 5,839 at 80% of the second, where it was stopped.
The violations were not read. The likely cause is that the obstructions lie
over other nets' fixed wires, which the router cannot move. The approach was
dropped, and the flow does not use it.
