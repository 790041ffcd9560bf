Split pass: tree-net split, side_odd copies, strap crossings
============================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``e1d6306``, with ``build/`` an empty cache folder, at eight threads, 2 hours
28 minutes. Against release 1.0 (``17c9f04``) it changes:

* RTL: the read permutation's group select ``side_odd`` is eight kept
  register copies, one for each 48-bit slice (specification, section "RTL
  freeze"). The release's only setup miss ran from the single register
  through 13 buffers.
* Tree step: a tree net with a clock-cell input over 40 ps in the placement
  estimate splits its far half onto a copy of its driver, placed by the
  lowest worst input slew over four positions; a register split buffer far
  from its leaf net stands half way to its group; the timer's delays are
  invalidated after both splits; trunk-net cells move 1 um clear of the
  M6/M7 strap crossings (specification, section "Building and balancing",
  steps 4, 6 and 9).
* ``SETUP_SLACK_MARGIN`` 15 ps in the floorplan, tree and global-route
  repairs.
* Global route: a trunk net never takes own-pass guides with more runs
  below M6.

The tree-step changes had a review pass before the run (design review, C10
to C16).

.. image:: split-pass.png
   :width: 600

Tree-step trials on the release 1.0 placement
---------------------------------------------

The tree step alone was run on the release's ``3_place.odb`` and judged with
the project's clock report on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Insertion (ps)
     - Skew (ps)
     - Clock-net pins over 45 ps
   * - release 1.0
     - 336.0
     - 42.0
     - 34, worst 70.0
   * - split, copy at the far half's centre, split of a gated net
     - 360.6
     - 65.7
     - 14, worst 102.1 (``cts_tree_split_0/A`` behind an ICGx1)
   * - split half way, ``sta::network_changed`` after it
     - 333.5
     - 39.5
     - 8, worst 60.5; the tree step's repair read ``worst slack max INF``
   * - split half way, ``sta::delays_invalid`` after it (reviewed)
     - 333.5
     - 39.5
     - 8, worst 60.5 (registers behind a split buffer clamped to its leaf
       net's edge)
   * - position search, split buffers half way (``e1d6306``)
     - 334.6
     - 40.2
     - 1, worst 45.3

Copies on a clock-gate output are refused (``FLW-0976``), since the gate
cannot drive two ``BUFx16f``. ``sta::network_changed`` dropped the clocks, so
that run's balancing and repair saw no paths. Without any call the timer kept
the old slews of nets that lost loads to a new buffer (34 slow pins before and
after the split), where a fresh session on the saved database agreed with
``sta::delays_invalid``.

Stopped run of e9e250f
----------------------

The first full run (``e9e250f``, without the strap move) and a trial of the
same placement were stopped at global route. The router spent 30 extra
iterations on routing cells at ``capacity:19 usage:200`` on the stop_unit
gates' trunk nets at y = 26.2 um, and one macro read net came out with 528.4 um
of guide for 55.5 um of span::

   core.left_odd.macro[1].memory/rd_out[116]  90.1 fF  1050.7 ps wire
   -464.0   slack (VIOLATED)   core.left_odd.macro[1].data_register[116]

Critical-net priority (``-critical_nets_percentage 2``) left it at -490.7 ps.
The hot cells lay on an M6 strap pair (y = 26.16 to 26.83 um) and most of them
under an M7 pair too, so the step now moves trunk-net cells off the crossings.
The same trial also showed ``route_finish.tcl`` taking own-pass guides that
were all below M6 (``clknet_leaf_1_core_clk``, 45.0 um).

Results
-------

The tree step moved 115 cells off the crossings. Global route ended with no
overflow at 893,801 um after 12 extra iterations (the stopped run: 30 and a
second round). Its iteration-10 report still lists 128 cells, most at usage
200, on the stop_unit nets beside y = 26.2 um and on stage-buffer nets at
x = 224.6 and 234.3 um, which lie under the M6 pair but not under an M7 pair,
so the crossing explains only part of it. Detailed route converged in seven
iterations (17,283, 2,686, 1,930, 61, 10, 9, 0), and the ECO stage changed 14
cells and routed every net again to 0 violations.

Sign-off::

   SIGNOFF FAIL polar_decoder (not signed off): 23 passed; failed: slack, clocks, electrical, goals

``slack`` failed only on the stale pending row of release 1.0: setup is met
(+29.9 ps at SS, 46,004 timed endpoints) and hold is +9.6 ps. The other three:

* ``electrical`` and ``clocks``: ``cts_clock_split_2/A`` 203.5 ps and
  ``cts_clock_split_3/A`` 198.4 ps at SS, and ``core.writer.transfer_select``
  188.3 ps at TT (19 register pins over 45 ps). Both buffers hang on
  ``clknet_leaf_7_core_clk_regs``, which the register split left with three
  split buffers, one register and a dummy load. As a leaf net it routes with
  the signals, and its global route detoured: 187.5 um of guide on M2 to M5
  (62 um on M5, 58 on M3, 30 on M2, 16 on M4) for pins within 42 x 17 um. Its
  extracted net holds 27.4 fF and 5.74 kohm of resistance in all, with
  segments of up to 518 ohm. The tree step's estimate, which takes a Steiner
  tree on M5, had 55.0 ps at worst on the whole tree. The guide leaves the
  leaf buffer at (150.5, 64.9) um southward on M5 and M3 down to y = 12 um,
  crosses east on M2 at y = 12 to 13.7 um, and climbs back on M3 and M5 at
  x = 174 to 179 um to the register at (179.5, 62.7) and the two split
  buffers at y = 75 um: about 100 um of it is the loop south, on the thin
  layers. Why the router found no eastward path between y = 58 and 77 um
  was not found in this session.
* ``goals``: ``die_area_um2`` 51,010 against at most 50,906. The floorplan
  sized the core from the synthesized area, which the 14 flops raised, to
  271.080 x 180.900 um. The floorplan now keeps the frozen outline (commit
  after this run, not yet in a full run).

.. list-table:: Release 1.0 (17c9f04) and this run (e1d6306)
   :header-rows: 1

   * - Item
     - Release 1.0
     - This run
     - Limit
   * - setup, func, SS
     - -10.2 ps on 2 endpoints
     - +29.9 ps
     - 0
   * - hold, worst of modes and corners
     - +6.3 ps
     - +9.6 ps
     - 0
   * - global route extra iterations, wire
     - 13, 886,986 um
     - 12, 893,801 um
     - no overflow
   * - slew, sign-off ``electrical``
     - 0 pins over
     - 9 pins over at SS, worst 203.5 ps
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 37.8 ps
     - 188.3 ps, 19 pins
     - 45 ps
   * - die area
     - 50,905 um2
     - 51,010 um2
     - 50,905 to 50,906
   * - core_clk insertion / skew, SS with aging (own check)
     - 317.7 / 50.0 ps
     - 388.8 / 117.0 ps
     - 350 / 80 ps
   * - clock-net pins over 45 ps at SS (own check)
     - 28, worst 57.5 ps
     - 31, worst 203.5 ps
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 36.8 um on 21 nets
     - 46.4 um on 33 nets
     - 0
   * - power
     - 98.8 mW
     - 99.6 mW
     -
   * - SLVT share, utilization at sizing
     - 7.6%, 47.99%
     - 9.1%, 47.95%
     - 35%, 48%

The tree-net split did its work: no leaf-buffer input is over 45 ps routed
(release 1.0: 27, up to 57.5 ps), and the one trunk pin over is
``clock_trunk_stage_3_buffer/A`` at 45.1 ps. The other 30 of the own check's
31 pins are the inputs of the four register split buffers that stand half way
to their groups (``cts_clock_split_2`` to ``_5``, 60.9 to 203.5 ps) and 26
register pins behind them, so the half-way placement of design review C10
moved the problem onto the split buffers' inputs.

Scan shift (9 chains, 10,519 flops, 0 wrong bits), the four-state run, drc,
lvs, ir and the views check passed. The insertion and skew misses come from
the two slow split buffers: the latest register is ``core.left_even.read_pending``
behind ``cts_clock_split_3``. The tree step's estimate read 345.0 ps and
47.1 ps.

Not run or not checked: the floorplan fix has had no full run; the reason
for the detour of ``clknet_leaf_7_core_clk_regs`` is open; the usage-200 cells that
lie under an M6 pair only are not explained; drc ran on its default sample of
107 of 532 windows.

Next
----

Find why the global route detours ``clknet_leaf_7_core_clk_regs``, and keep
a leaf net that the split leaves with buffers only off the detour (trunk
layers, or the split buffers beside the leaf buffer), then one clean-checkout
``make signoff`` with the frozen outline.
