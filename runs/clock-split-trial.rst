Clock split trial on the closure placement
==========================================

Tree-only runs of the flow's clock tree step (``do-4_1_cts do-4_cts`` with
``flow/backend.mk``, timing repair included) on the placed database of a clean
checkout of commit ``3f20d98``, at four threads, each on a snapshot of the
flow scripts. Figures are the project's clock report (``scripts/clock_report.tcl``)
on each tree-step database: SS with the late derates of
``constraints/func.sdc``, clock wires estimated at M5. The clock-net slew
limit of 45 ps at SS is the specification's, judged on every pin of a clock
net. The routed figures come from the next full run.

Cause
-----

The project's clock report on the tree step of ``3f20d98`` (run B) reads
103 clock-net pins over 45 ps, worst 129.1 ps. Per net (the project's query
of driver, loads and the box of the loads):

* ``clknet_1_0__leaf_core_clk_regs``: one BUFx16f drives 13 loads over
  114.4 x 72.9 um, among them the sibling buffer ``cts_clock_split_4``
  (129.1 ps), which the clock split placed at the centre of its registers, far
  outside the net's other loads. This is design review finding C1.
* ``cts_clock_split_net_5``: a split buffer drives 30 registers over
  98.7 x 21.6 um, because the split took every slow pin of a leaf net onto one
  buffer, wherever it lay.
* The tree step's last trunk level of ``core_clk`` (``clknet_2_*_0_core_clk``
  with the gate copies, ``clknet_1_*_0_core_clk`` without): 5 to 13 leaf
  buffers over 45 to 99 um, 52 to 78 ps.
* The ``core_clk`` port net: the tree step's clock-net repair left the port's
  repeater ``wire33076`` 40.9 um from the port, so that the port's driving cell of the
  constraints (BUFx2) drives that wire, 65 to 69 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Clock pins over 45 ps, worst (ps)
   * - B
     - commit ``3f20d98`` as is
     - 395.5
     - 84.9
     - 103, 129.1
   * - G
     - B with the gate copies and branch balancing of ``flow/clock_trunk.tcl``
       (gates over 64 registers copied, gate clusters of 6 within 40 um, up to
       three BUFx8 stages for branches more than 30 ps early)
     - 353.1
     - 67.2
     - 89, 106.4
   * - l2
     - G, ``-sink_clustering_levels 2``, and the split grouped by location
       (groups within 30 um; a sibling only where the group's centre lies
       within 10 um of the box of the parent net's pins, else a child buffer)
     - 342.6
     - 77.9
     - 58, 80.6
   * - s3
     - as l2, ``-num_static_layers 3`` in place of the clustering levels
     - 371.0
     - 104.5
     - 63, 93.5
   * - d40
     - as l2, ``-distance_between_buffers 40
       -branching_point_buffers_distance 20`` (198 stage buffers)
     - 429.9
     - 154.1
     - 35, 76.1
   * - p1
     - l2 without the clustering levels, stage buffers BUFx12f grouped within
       30 um, the port repeater moved to the port, the split ahead of the
       macro clock balancing and the scan re-stitch
     - 335.7
     - 75.9
     - 43, 78.6
   * - p2
     - p1 with a second port repeater half way, where the moved one would
       drive more than 70 um
     - 341.9
     - 75.9
     - 42, 78.6
   * - p3
     - p2 with every slow trunk net's loads split into groups within 45 um,
       each on a new BUFx16f
     - stopped
     - 
     - 
   * - p4
     - p2 with the split on register clock pins only (p2 also moved 11 clock
       gate pins, onto siblings on the trunk nets), the macro clock chains
       built after the split, and up to six balancing stages
     - 336.0
     - 42.0
     - 34, 70.0

``-sink_clustering_levels 2`` changed nothing: the tree step's branches ended
at the same 231.9 to 341.2 ps in G and l2, so l2's gain is the grouped split.
s3 and d40 add levels to the tree and raise the latest arrival. p3 added a
stage on seven trunk nets, which pushed the latest branch to 356.4 ps before
the split, and then stopped in the macro clock balancing (``FLW-0939``: a macro
chain's input net had moved); it was not pursued, since the extra stage costs
the insertion limit.

The flow took p2 first (commit ``3561002``). A review of that commit on p2's
database found that the split also took clock gate pins (7 of its 15 buffers
drove only gates, six of them hung on the slow trunk nets, and the worst pin of
the tree step was one of them), that three balancing stages left the 22 leaf
buffers of the free registers 53 to 75 ps early, which set the skew, and that
the macro clock chains were built before the steps that rewire the gates'
nets. p4 fixes all three (commit ``888b0f3``). Its tree step reads::

   [INFO FLW-0941] clock gates: 58 copies, 215 gated nets
   [INFO FLW-0969] clock port core_clk: wire33076 moved 40.9 um to the port
   [INFO FLW-0970] clock port core_clk: core_clk_port_repeater half way on 118.5 um
   [INFO FLW-0942] clock trunk: 4 delay buffers removed, 240 branches end from 227.4 to 333.6 ps
   [INFO FLW-0943] clock trunk: 48 stage buffers, branches end from 304.1 to 333.6 ps
   [INFO FLW-0964] clock split: 8 new leaf buffers, 0 of them siblings of the leaf buffer

   core_clk     10429   2184           336.0             294.0       42.0

Left open
---------

* 34 pins stay over 45 ps in the estimate (worst 70.0 ps at
  ``clkbuf_leaf_10_core_clk/A``). In p2, 40 of its 42 were inputs of leaf and
  split buffers on the four ``clknet_2_*_0_core_clk`` trunk nets, which reach
  9 to 13 loads over 47 to 99 um; p4's were not broken down per net. The
  trunks route on M6 and M7, whose resistance is 61% to 65% of M5's, so the
  routed figure may be lower; no fix that keeps the latest arrival under
  350 ps was found on the tree step.
* The re-stitch keeps each chain's last flop, so the hop into it can come
  from the earliest leaf. In p2 that hop into
  ``core.left_even.macro[1].data_register[13]`` (``scan_out[2]``) had its
  capture clock 58.5 ps after its launch at SS and was left at -18.3 ps of
  hold at FF after the tree step's repair, for the global route's repair to
  take.
* The gate copies change the netlist (58 ICGx1 on the original enable and scan
  enable). The sign-off's equivalence, scan and crossings checks of the next
  full run judge them.
* All figures here are placement estimates without routing.
