Hold buffers by class (routed pass)
===================================

The routed pass (commit dda8eb5) holds 9,351 cells named ``hold*``, 933.1 um2,
against 8,981 that the repair after the clock tree reported. Every scan flop's
``SI`` was traced back through buffers and delay cells to the flop that drives
it, and the hold slack was read at each ``SI`` at FF with the final SPEF and the
functional constraints (``scripts`` not committed, read in scratch sessions on
``6_final.odb``).

.. list-table:: Scan hops of the routed pass
   :header-rows: 1

   * - Hop
     - Hops
     - Buffers and delay cells on them
   * - both flops on the same clock leaf net
     - 9,110
     - 6,358
   * - flops on different leaf nets
     - 1,386
     - 1,350
   * - from a ``scan_in`` port
     - 9
     - 33

Of the hold cells' loads, 7,547 are ``SI`` pins, 376 flop ``D`` pins and the rest
logic gates, so the scan hops take about four fifths of them, and most of those
are hops inside one leaf, where skew is a few ps. Lockup latches between
distant branches would therefore save at most 1,350 cells.

.. list-table:: Hold slack at SI, FF, routed (5 ps bins)
   :header-rows: 1

   * - Slack (ps)
     - 15
     - 20
     - 25
     - 30
     - 35
     - 40
     - 45
     - 50
     - 55
     - 60 and over
   * - hops without a cell
     - 130
     - 1,535
     - 932
     - 263
     - 28
     - 4
     - 0
     - 0
     - 0
     - 0
   * - hops with a cell
     - 8
     - 32
     - 130
     - 185
     - 151
     - 275
     - 557
     - 5,048
     - 1,166
     - 61

A hop with no cell has 15 to 40 ps of hold slack once routed, and a hop with one
cell has 50 to 60 ps. The cell adds about 30 ps to a hop that needed nothing at
sign-off. The cause is the flow's hold target: repair after the clock tree aims
at a 20 ps margin (``HOLD_SLACK_MARGIN``) on top of the 8 ps hold uncertainty,
with placement parasitics, and a bare hop on one leaf reads just under that
there. Its routed slack comes out higher.

The fix is a smaller hold margin in the tree step, with the last hold misses
mended on the routed database by the ECO stage, with extracted parasitics.
That needs the ECO stage to route, so it was not part of the closure run of
this pass. The functional paths keep a margin: the routed pass's worst
functional hold was +7.5 ps at FF.
