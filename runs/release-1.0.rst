Release 1.0: clean-checkout sign-off
====================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``17c9f04``, with ``build/`` an empty cache folder, at eight threads. The
release's database, views and figures all come from this run. Against the
tree pass it has two changes in the flow and none in the RTL:

* The ECO stage bars BUFx2 and BUFx3 from its repair, leaves the clock
  drivers as the tree step built them, and routes every net again on its old
  guides (tree pass record, section "ECO stage trial").
* The global route keeps the trunk nets on their direct paths. The trunk nets
  are routed alone in a session of their own (``flow/trunk_guides.tcl``), and
  after the full route each trunk net that came out more than 8 um and 10%
  longer on M6 and M7, or with guide runs below M6, takes its guides from
  that route (``flow/route_finish.tcl``).

Global route of the trunk nets
------------------------------

The tree pass left the slew on the east loads of
``clknet_0_core.left_side.second_clock_copy_1`` without a cause. Its global
route gave the cause. The router negotiates all nets at once, and where the
butterfly band's M6 is full the trunk net gave way: its guide ran 26 um south
and back to cross 44 um, 99.2 um of M6 and M7 for 46.2 um when the trunk nets
are routed alone. After the stage's repairs the full route had 13 such nets,
the port's own net among them::

   [INFO FLW-0921] trunk guides: 16485 guides of 547 trunk nets
   [INFO FLW-0924] route_finish: clknet_0_core_clk takes its own guides, 71.8 um of M6 and M7 for 161.3, 0.0 um of runs below M6 for 0.0
   [INFO FLW-0924] route_finish: clknet_1_0__leaf_core_clk_regs takes its own guides, 106.0 um of M6 and M7 for 201.2, 0.0 um of runs below M6 for 0.0
   [INFO FLW-0924] route_finish: clknet_0_core.left_side.second_clock_copy_1 takes its own guides, 46.2 um of M6 and M7 for 122.5, 0.0 um of runs below M6 for 0.0
   [INFO FLW-0924] route_finish: clknet_leaf_32_core_clk takes its own guides, 46.7 um of M6 and M7 for 0.0, 0.0 um of runs below M6 for 45.0
   [INFO FLW-0925] route_finish: 13 trunk nets take their own guides

``clknet_leaf_32_core_clk`` drives only clock gates, so the router took it for
a leaf net and routed it with the signals. It held 34.7 um of the tree pass's
87.0 um of trunk wire below M6.

A first version blocked two M6 or M7 tracks along every trunk run during the
full route. Its global route had no overflow, but the signals detoured so far
that a macro output net reached 94 fF and the stage's setup fell to -621.1 ps,
so it was stopped and dropped before detailed routing.

Results
-------

Stage times (ORFS logs and the run's log): floorplan 56 s, global placement
410 s, placement repair 145 s, detailed placement 121 s, clock tree and its
repair 268 s, global route with repair and the trunk pass 1,132 s, detailed
route 2,021 s, final report 196 s, ECO stage with its report and GDS about
37 minutes (30 of them in its detailed route), sign-off about 17 minutes, own
checks and views about 23 minutes: 2 hours 42 minutes in all.

The clock tree step is the tree pass's, unchanged (``FLW-0943 clock trunk: 48
stage buffers, branches end from 304.1 to 333.6 ps``, 8,577 hold cells).
Global route ended with no overflow at 886,986 um, as in the tree pass, and
13 trunk nets took their own guides. Detailed route converged in seven
iterations (17,068, 2,599, 1,919, 76, 4, 4, 0 violations). The routed
database read setup -5.2 ps and hold +1.3 ps in the flow's view (tree pass:
-17.6 ps and +7.5 ps).

The ECO stage repaired 13 slew misses with 11 buffers and 4 resizes and the
two setup endpoints with one buffer and one resize, then routed every net
again on its old guides, to 0 violations in five iterations::

   [INFO FLW-0962] eco: 17 cells changed, 32 nets rerouted
   [INFO FLW-0975] eco: every net routed again, 70252 nets

Its own report after the route read setup -10.2 ps and hold +6.3 ps.

Sign-off::

   SIGNOFF FAIL polar_decoder (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, drc, lvs and electrical failed on one item each, the same one::

   fail pending/*: nothing fails under the pending row polar_decoder:routing: remove the row

``signoff/pending`` at commit ``17c9f04`` still held the tree pass's rows for
them. The rows were removed after the run, and ``signoff run
signoff/polar_decoder.toml --only electrical,routing,drc,lvs,slack`` on the
same build folder (``--out build/signoff_pending``) then read:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 331 s
   OPEN  slack        44 of 45 items passed, 332 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1437 s
   SIGNOFF PARTIAL polar_decoder (not signed off): 4 passed; open: slack; not run: lock, design, ...

The one miss of the design is setup at SS in ``func``::

   fail setup/func/SS: -0.010203 ns (at least 0), core.right_side.side_odd$_SDFFE_PP0P_/QN to core.right_side.unit[5].high_register[3]$_DFF_P_/D; 2 of 22873 endpoints miss, by 0.01243 ns in all

The launching register drives every unit of the right side. Its path leaves
it at 372 ps and passes 13 buffers (about 450 ps) before the unit's logic.
Its clock comes through the balanced register branch at 290.7 ps, while the
capture register's comes through a clock gate of the permute group at
230.8 ps, 60 ps earlier. The causes are the single register in the RTL, which
a copy for each half of the side would relieve, and that skew, which a later
leaf for the capture side or an earlier one for ``side_odd`` would take back.
The RTL is frozen for this release, and the tree step was left as it is.

.. list-table:: Tree pass (888b0f3) and this run (17c9f04)
   :header-rows: 1

   * - Item
     - Tree pass
     - This run
     - Limit
   * - setup, func, SS
     - -37.2 ps on 4 endpoints
     - -10.2 ps on 2 of 22,873 endpoints
     - 0
   * - setup, func, TT / FF
     - +136.0 / +191.2 ps
     - +134.9 / +188.7 ps
     - 0
   * - hold, worst of modes and corners
     - +9.8 ps (shift, FF)
     - +6.3 ps (FF, both modes)
     - 0
   * - slew, every corner (sign-off ``electrical``)
     - 2 clock pins over at FF, 91.1 ps
     - 0 pins over, worst 85.9 ps (SS)
     - 90 ps
   * - router violations, drc, lvs
     - 305, 8 markers of M4.S.2, 12 shorts
     - 0, pass, pass
     - none
   * - static drop, VDD / VSS
     - 1.24% / 1.18%
     - 1.23% / 1.18%
     - 2%
   * - clock pin slew, TT (sign-off ``clocks``)
     - 38.5 ps
     - 37.8 ps
     - 45 ps
   * - core_clk insertion / skew, SS with aging (own check)
     - 340.0 / 65.8 ps
     - 317.7 / 50.0 ps
     - 350 / 80 ps
   * - clock net pins over 45 ps at SS (own check)
     - 46, 88.8 ps
     - 28, 57.5 ps
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 87.0 um on 28 nets
     - 36.8 um on 21 nets
     - 0
   * - mean core_clk arrival at the registers, SS / TT / FF
     - 277.7 / 220.4 / 191.0 ps
     - 262.8 / 206.8 / 178.0 ps
     - none
   * - power, workload at TT
     - 98.8 mW
     - 98.8 mW (74.2 mW in the macros, estimate)
     - none

Own checks and views
--------------------

Scan shift PASS (nine chains, 0 wrong bits), four-state run PASS, clock
report FAIL (clock-net slew only), clock wire by layer FAIL, SLVT share PASS
(7.6%), utilization PASS (47.99%). ``make views`` built the views from the
ECO database::

   LEF: 275.238 x 184.95 um, 367 signal pins on their edges, VDD and VSS on M8 and M9, 9 layers obstructed over the outline, which holds the macro row keep-out (13 boxes)
   ss     max  core_clk       -10.20      -10.2  PASS
   ff     min  core_clk         6.32       6.32  PASS
   check_views: PASS (0 arcs off, 0 other failures)

The clock report on the ECO database::

   core_clk     10429   2184           317.7             267.7       50.0
   apb_pclk        92     15            71.3              66.2        5.0
   core_clk     12828         28            57.5  clkbuf_leaf_22_core_clk/A
   FAIL: core_clk slew over 45 ps on 28 pins, worst 57.5 ps at clkbuf_leaf_22_core_clk/A

27 of the 28 pins are the inputs of the leaf buffers that the four nets
``clknet_2_*_0_core_clk`` drive. Each of those nets is one level of the tree
builder's own tree and reaches 8 to 10 leaf buffers over up to 99 um, and the
inputs read 45.1 to 57.5 ps; larger drivers did not help (tree pass record,
section "ECO stage trial"), so the wire sets the slew. The 28th is
``cts_clock_split_0/A`` (56.9 ps): the clock split moved two far registers of
one leaf net to a buffer of their own, placed beside them, 47 um from the
leaf net that feeds it. Both need a change to the tree step, which this
release leaves as it is.

The clock-wire-by-layer report (``make clock-layers``) on the ECO database::

   clock     kind    nets         M1       M2       M3       M4       M5       M6       M7   access  outside
   core_clk  trunk    545        0.0    312.0    379.4    240.8    209.3   5145.6   2601.9   1104.6     36.8
   core_clk  leaf    1184        0.0   6867.5   8285.4   2400.9     69.6      8.2      0.0      0.0      0.0
   apb_pclk  trunk      2        0.0      2.3      2.9      3.6      0.2     13.4     19.6      9.0      0.0
   apb_pclk  leaf       8        0.0     47.5     57.9      4.6      0.0      0.0      0.0      0.0      0.0
   clock_layers: FAIL (21 failures)

The 36.8 um outside pin access lie on 21 trunk nets, 6.5 um at most on one
(``clknet_0_core.left_side.second_clock_copy_1``), the rest 0.1 to 5.0 um. The
global route gave no trunk net a run below M6 outside the routing cells of
its pins, so these are the detailed router's escapes just beyond the 2 um
window.

Not run or not checked
----------------------

* ``signoff run --release`` was not run, since ``signoff/pending`` is not
  empty.
* The second sign-off ran five checks on the same database after the run; it
  is not a clean-checkout run of its own.
* Sign-off's drc ran on its default sample of 107 of the die's 532 windows.
* Design review finding C7 (the scan re-stitch's last hop) is open; hold in
  shift passes at +6.3 ps with the repair's delay cells.
