Clock tree trial on the first placement
=======================================

A tree-only run (the flow's clock tree step with the macro hook-up of
``flow/macro_clock.tcl``, no timing repair) on the placed database of the first
placement, at four threads, to decide the tree settings of the second pass
before the full run. Figures are the flow's own view: SS with the derates of
``constraints/func.sdc``, clock wires estimated at M5 as the tree step
estimates them.

What the first tree showed
--------------------------

The project's clock script on the first tree, with the same M5 estimate, read::

   core_clk     10429   2008           382.8             257.2      125.7
   core_clk earliest: core.right_even.macro\[0\].memory.macro/clk

The macro clock pins led the spread: each hung one buffer below the branch
that feeds its nearest clock gate, while the gated flops sit behind the gate
and two or three more buffer levels. The tree step had also grouped the 157
clock gates four at a time within 168 um, the tool's default for sinks that
carry their own insertion delay (``CTS-0029 Macro sinks will be clustered in
groups of up to 4 and with maximum cluster diameter of 168.0 um``), which gave
an average leaf wire of 277 um to the gates (``CTS-0101``).

Changes tried
-------------

* Clock gates clustered ten at most within 50 um
  (``-macro_clustering_size 10 -macro_clustering_max_diameter 50``).
* Each macro clock pin on a chain of SLVT buffers that starts beside the
  nearest clock gate and grows one stage at a time until the pin lies within
  10 ps of the flops' mean arrival.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Trial
   * - flops, earliest to latest (ps)
     - (not split out)
     - 308.6 to 375.4
   * - flops, median and 90th percentile (ps)
     -
     - 332.1, 354.6
   * - macro clock pins (ps)
     - from 257.2
     - 324.4 to 351.3, after 0 to 3 added stages
   * - spread over flops and macro pins (ps)
     - 125.7
     - 66.8

The spread now meets the 80 ps limit in this estimate, and the insertion (375
ps) does not meet 350 ps. The latest flop's clock path reads::

   core_clk (in)                    30.6
   wire32437, wire32436            93.3   repair buffers toward the tree root
   clkbuf_0_core_clk              131.3
   clkbuf_1_1_0_core_clk          162.5
   delaybuf_21, 20, 19            250.2   balancing delay ahead of the gate
   clkbuf_leaf_11_core_clk        276.5
   delaybuf_3                     303.3
   core.array[12].unit.second_gate 328.9
   two buffer levels              375.0

The tree step pads every clock gate up to the deepest gated subtrees, which are
``core.writer.wide.upper_clock`` (200 sinks) and
``core.right_side.second_clock`` (199 sinks), each four levels deep
(``CTS-0102 Path depth 4 - 4``); this branch carries four delay buffers, about
115 ps. The path from the southwest pin to the tree's root takes another 131
ps, estimated with M5 wire where the trunk will route on M6 and M7 at double
width.

Three more trials on the placed database of the second pass
------------------------------------------------------------

Each changed one thing against the trial above (which the second pass
reproduces exactly: flops 308.6 to 375.4 ps). None is kept.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops, earliest to latest (ps)
     - What the tool did
   * - every clock gate of more than 64 registers copied, its registers split
       by location (27 gates, 77 copies; a script kept out of the flow)
     - 287.8 to 395.3
     - every gated subtree became two levels deep, but the tree step still put
       four delay buffers (about 110 ps) ahead of the latest gate
       (``CTS-0036 inserted 38 delay buffers``), and the longer gate tree
       widened the spread
   * - ``-delay_buffer_derate 0``
     - 308.6 to 375.4
     - no change: the 48 delay buffers come from the latency balancing of the
       clock gates (``CTS-0033 Balancing latency for clock core_clk``), which
       this option does not govern
   * - ``-no_insertion_delay``
     - 214.1 to 432.3
     - the gates' own subtrees are ignored when the gate tree is built, and
       the spread doubles

The padding is therefore not explained by the depth of the gated subtrees
alone, and the tool's options do not remove it. A trunk of the project's own,
with the gates at the leaf level and balanced by construction, is the step that
remains.

Scan chains re-stitched by clock leaf
-------------------------------------

The second pass's tree left 12,165 hold misses for repair (10,198 hold
buffers), most of them scan hops: ``scan_stitch.tcl`` orders each chain by
location before there is a tree, so a chain changes leaf net at most hops
(7,459 changes in 10,415 core flops), between clocks up to 70 ps apart. A
trial on the second pass's placement, with the tree of that pass, re-stitched
the eight core chains after the tree (``flow/scan_restitch.tcl``): same flops
per chain, same first flop and last unit, leaves taken from the latest clock
to the earliest (within a 10 ps window, the nearest), flops by nearest
neighbour inside a leaf. Figures at FF before any repair, flow view:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains as stitched at placement
     - Re-stitched by leaf
   * - leaf changes along the chains
     - 7,459
     - 1,338
   * - scan hop length (Manhattan, um)
     - 45,819
     - 27,527
   * - hold misses (endpoints)
     - 2,735
     - 1,072
   * - hold TNS (ps)
     - -28,495
     - -14,917
   * - of the misses left: on SI, on D, other
     -
     - 201 (-1,400 ps), 531 (-10,129 ps), 342

The worst miss stays at -82.4 ps, on the first flop of a chain behind
``scan_in``, which the re-stitch does not move. 281 buffers that had driven a
scan input alone were left without a load and removed. The floorplan and scan
check passes on the re-stitched database (nine chains, none ending on a
synchronizer's first stage).

Decision
--------

The second pass keeps the first two changes (gate clustering and macro
chains), and its insertion is to be judged on the routed database with
extracted parasitics. Copying the gates, the delay-buffer derate and dropping
the insertion delays did not lower the insertion, so the next step for it is a
trunk of the project's own rather than another option of the tree step. The
re-stitch by leaf joins the flow after the second pass.

A side finding of this step: the sign-off crossings check could not read the
placed netlist, because 464 scan-enable buffers had the names of their own
nets (``ERROR: Cannot add cell `\scan_enable_leaf_0' because a signal with the
same name was already created``). The nets were renamed in
``flow/scan_swap.tcl``, and the floorplan check now fails such a database.
