Leaf-trunk pass: leaf nets of split buffers routed as trunk nets
================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``a69d593``, with ``build/`` an empty cache folder, at eight threads, 2 hours
11 minutes. Against the split pass (``e1d6306``) it changes:

* Tree step: a leaf net that gets a register split buffer below its leaf
  buffer moves its other registers onto buffers too, so that it drives clock
  cells only and is routed as a trunk net (specification, section "Building
  and balancing", step 6; design review C17).
* Floorplan: the frozen outline is kept (commit ``6b88c4d``).
* ``signoff/pending``: the rows of electrical, clocks and goals were removed
  before the run.

.. image:: leaf-trunk-pass.png
   :width: 600

Results
-------

The split moved the kept registers of two leaf nets (``clknet_leaf_24`` and
``clknet_leaf_12_core_clk_regs``, 11 and 23 registers, both onto siblings of
the leaf buffer). Both nets took their own-pass guides on M6 and M7 in the
global route, as the trial on the split pass's placement had shown for
``clknet_leaf_7_core_clk_regs`` (73.0 um of guide, all on M6 and M7, where the
split pass had 187.5 um on M2 to M5). No split buffer input is slow any more.
Global route ended with no overflow at 879,448 um after 13 extra iterations.
Detailed route converged in eight iterations (16,431, 2,276, 1,625, 106, 33,
22, 5, 0), and the ECO stage changed 15 cells and routed every net again to
0 violations.

Sign-off::

   SIGNOFF FAIL polar_decoder (not signed off): 25 passed; failed: clocks, electrical

Setup is met at +25.4 ps (func, SS), hold at +13.1 ps (FF), and the die area
goal passes at 50,905 um2. The two misses are new:

* ``electrical``: one pin at every corner and mode::

     fail slew/func/SS: 1 pins over; worst core.left_odd.macro[0].memory.macro/addr_in[7] 0.09899 ns (at most 0.09)

  The pin is tied low (the banks use 128 of their 256 words), and its
  ``TIELOx1`` stood 198 um away at (147.4, 17.3) um, with 25.5 fF of wire.
  The floorplan's tie repair places the ties before the macros are placed,
  and global placement left this one far from its pin (seven of the twelve
  address ties end more than 20 um from their pins). The ECO stage's
  ``repair_design`` leaves constant nets alone. In earlier runs the same tie
  happened to stand closer.
* ``clocks``::

     fail slew/func/TT: 48.135 ps (at most 45), loader.load_log2n[3]$_SDFFE_PP0P_/CLK; 5 of 10523 pins over

  The pins hang on ``clknet_leaf_5_core_clk_regs`` (31 registers in a
  33 x 12 um box), which read 31 ps at SS in the tree step's estimate and 47
  to 54 ps routed. Its guide is 195 um long, 92 um of it on M2 and 59 um on
  M3, while the estimate takes a Steiner tree with M5's wire figures, and
  M2's resistance per um is 2.4 times M5's. ``clknet_leaf_1_core_clk_regs``
  (46 ps on the base route) and a leaf of ``core.writer.quarter[3]``'s gate
  (46.2 ps after the ECO stage) are the same case on a smaller scale.

.. list-table:: Split pass (e1d6306) and this run (a69d593)
   :header-rows: 1

   * - Item
     - Split pass
     - This run
     - Limit
   * - setup, func, SS
     - +29.9 ps
     - +25.4 ps
     - 0
   * - hold, worst of modes and corners
     - +9.6 ps
     - +13.1 ps
     - 0
   * - global route extra iterations, wire
     - 12, 893,801 um
     - 13, 879,448 um
     - no overflow
   * - slew, sign-off ``electrical``
     - 9 pins at SS, worst 203.5 ps (split buffers)
     - 1 pin, 99.0 ps (a tie net)
     - 90 ps
   * - clock pin slew, TT (sign-off ``clocks``)
     - 188.3 ps, 19 pins
     - 48.1 ps, 5 pins
     - 45 ps
   * - die area
     - 51,010 um2
     - 50,905 um2
     - 50,905 to 50,906
   * - core_clk insertion / skew, SS with aging (own check)
     - 388.8 / 117.0 ps
     - 301.8 / 48.5 ps
     - 350 / 80 ps
   * - clock-net pins over 45 ps at SS (own check)
     - 31, worst 203.5 ps
     - 10, worst 52.2 ps (nine on ``clknet_leaf_5``, one on a gated leaf)
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 46.4 um on 33 nets
     - 39.0 um on 32 nets
     - 0
   * - power
     - 99.6 mW
     - 99 mW
     -
   * - SLVT share, utilization at sizing
     - 9.1%, 47.95%
     - 9.2%, 48.05%
     - 35%, 48%

Scan shift, the four-state run (with its run without reset failing as it
must), drc, lvs, ir, the views check and ``check_floorplan`` passed. drc ran
on its default sample of 107 of 532 windows.

Fix
---

Both misses are fixed in the ECO stage on the routed database (commit
``12a8fce``), which leaves the base flow as it was:

* every tie cell more than 10 um from its load moves beside it (outside the
  macro, for a macro pin) and counts as a changed cell, so that it is
  legalized and its net routed again;
* register clock pins over 42 ps at SS on the extracted route move onto
  split buffers with the tree step's procedure, and the registers that their
  leaf net keeps onto a ``BUFx16f`` (design review C18).

On this run's routed database the stage moved the 12 address ties (10.0 to
199.6 um) and split three leaf nets (``clknet_leaf_5``, ``clknet_leaf_1`` and
one leaf net of ``core.writer.quarter[3]``'s gate) onto six buffers.

A trial of that stage at four threads on this run's routed database (the
base flow of ``12a8fce`` repeats this run's, whose placement and tree step
came out identical) routed to 0 violations, with the flow's own view at
+31.9 ps setup and +8.5 ps hold. ``signoff run --only electrical,clocks`` on
it passed both (13 of 13 and 16 of 16 items), and the project's clock report
passed at 313.3 ps insertion, 59.8 ps skew and 44.3 ps worst clock-net slew at
SS.
