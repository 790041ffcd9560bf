Second pass: placement to GDS and the full sign-off
===================================================

The flow of commit ``6213d1d`` (RTL of ``a64d6c8``), at eight threads, from
the floorplan to GDS: ``make -f flow/Makefile place``, then ``cts``, ``grt``,
``route`` and ``final``, one stage at a time, each judged before the next was
started. The floorplan and placement were redone because the scan enable nets
were renamed (see the clock tree trial record). Slack figures up to global
route are the flow's own view, with the scan controls free, at SS for setup
and FF for hold.

Placement
---------

Unchanged from the first placement in every figure: setup WNS +42.3 ps, TNS
0, hold -11.5 ps before the tree, 52% utilization, 5.3% SLVT, one slew miss of
0.8 ps on ``out_data[61]``. The floorplan and scan check passes, with no cell
named like a net; the crossings check passes 7 of 7 items on this database;
the scan shift passes through all nine chains (8 x 1,301 or 1,302 flops on
``core_clk``, 90 on ``apb_pclk``, 0 wrong bits).

Clock tree
----------

``4_1_cts`` took 434 s. The tree step balanced the clock gates with 48 delay
buffers (``CTS-0033``, ``CTS-0036``); the macro chains came to 0 to 3 added
stages (``FLW-0938``), 324.4 to 351.3 ps against a flop mean of 334.2 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - tree built, before repair
     - -6.4
     - -6.5
     - -82.4
     - -28,495.3
   * - after repair
     - +8.0
     - 0
     - -49.7
     - -202.2

Repair inserted 10,198 hold buffers and ended with ``RSZ-0064 Unable to repair
all hold checks within margin``. The hold misses left are scan hops between
branches of the tree that lie up to 70 ps apart, and ``scan_in`` ports into
late branches; the worst, ``scan_in[2]`` into
``core.array[17].unit.first_factor[2]``, arrives 50 ps ahead of a capture
clock of 237.5 ps at FF. The project's clock script, with clock wires
estimated at M5, read insertion 375.4 ps and skew 66.8 ps (limits 350 ps and 80
ps), the same as the trial.

Global route
------------

``5_1_grt`` took 2,307 s: pin access 535 s, global route 621 s, repair of slew
and capacitance 430 s, timing repair 544 s. The router was stuck at one
overflowing routing cell from iteration 1 to 30 on a short trunk net under the
double-width rule, then dropped the rule on it (``GRT-0273 Disabled NDR (to
reduce congestion) for net: core.right_side.group\[4\].permute_gate.gated_clk``)
and reached no overflow with 889,488 um of wire. Repair with global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route and repair
   * - setup WNS, TNS (ps)
     - +8.0, 0
     - -3.1, -3.1
   * - hold WNS, TNS (ps)
     - -49.7, -202.2
     - +18.9, 0
   * - slew misses (flow view)
     - 138
     - 29
   * - standard-cell area (um2)
     - 10,188
     - 10,323
   * - with the macros, and utilization
     - 27,042, 55%
     - 27,177, 56%

Repair found 453 slew misses (``RSZ-0034``), most behind the kit's weak hold
delay cells, and inserted 707 buffers; timing repair added 763 hold buffers.
With no overflow and setup within 3.1 ps, detailed routing was started.

A first ``route`` stopped at once: ``[ERROR DRT-0509] -bottom_routing_layer is
deprecated. Use set_routing_layers command instead.`` The layers now come from
``set_routing_layers`` in a ``PRE_DETAIL_ROUTE_TCL``.

Detailed route
--------------

``detailed_route`` at eight threads from ``5_1_grt.odb``: pin access 8:53,
then three optimization iterations, after which the run was stopped because it
could not reach GDS and a sign-off run before this pass had to be landed.
Violations after each iteration (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations
     - M2 and V2 (all kinds)
     - M6 ``Rect Only``
   * - 0
     - 31:15
     - 25,226
     - 14,886
     - 1,153
   * - 1
     - 31:27
     - 4,885
     - 2,264
     - 546
   * - 2
     - 26:08
     - 3,813
     - 1,809
     - 444

After iteration 2 the violations were, by kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     86      0     21      0     20      0      7      0
   EOL                  0    275      0     55      0     64      0      3      0      0      0      0
   Metal Spacing       67     61      0    256      0     56      0     27      0     89      0     17
   NS Metal             0      0      0      0      0      0      0      0      0      2      0      1
   Recheck              4    119      0    103      0     15      0      0      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      0      0    444      0      8
   Short                0    210      7     76      1     71      0      0      0      0      0      1
   eolKeepOut           0   1137      0    193      0    302      0     12      0      3      0      0

Diagnosis:

* Nearly half the violations are on M2 (end-of-line keep-out, end of line,
  shorts, spacing), where the global route had put 31% of the layer's capacity
  against 21% on M5 and 13% on M6, with the same 0.25 adjustment on every
  layer.
* The ``Rect Only`` violations sit on M6 and M7 only, the trunk layers, and
  fell least of all (1,153 to 444): the trunk rule's double width makes wide
  wires that meet default-width vias and jogs in non-rectangular shapes. The
  rule's width (0.064 um) is also not in the layers' width tables.

Fixes for the next route, both in ``flow/route_prepare.tcl``, so the clock
tree stands: global-route adjustments of 0.5 on M2 and 0.35 on M3 (0.25 above),
and a trunk rule of double spacing at the default width.

Second global route
-------------------

The same tree, global-routed again with the two fixes (commit ``5624051``):
``5_1_grt`` took 3,140 s, of which pin access 497 s, global route 1,234 s,
slew and capacitance repair 831 s and timing repair 413 s. The router again
sat on one routing cell for 30 iterations, at the same spot (about x = 114.6,
y = 68.4 to 70.7 um, beside ``core.right_side.group[4].permute_gate``), with a
usage of 200 against a capacity of 20 on trunk nets under the rule, now double
spacing only, and again dropped the rule on
``core.right_side.group\[4\].permute_gate.gated_clk`` (``GRT-0273``). So the
width of the rule was not the cause of that spot; the cause is not known yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - First global route
     - Second global route
   * - overflow
     - 0
     - 0
   * - wire (um)
     - 889,488
     - 926,970
   * - M2 demand, share of capacity
     - 283,734, 31.3%
     - 216,878, 36.1% (capacity lowered by the adjustment)
   * - M4, M5 demand
     - 257,527, 225,974
     - 301,224, 267,759
   * - setup WNS, TNS after repair (ps)
     - -3.1, -3.1
     - +6.7, 0
   * - hold WNS, TNS after repair (ps)
     - +18.9, 0
     - +15.3, 0
   * - slew misses found, then left (flow view)
     - 453, 29
     - 753, 41
   * - buffers inserted by repair
     - 707 and 763 hold
     - 1,269 and 4 hold
   * - standard-cell area (um2)
     - 10,323
     - 10,384

M2 carries 24% less wire, which moved up to M4 to M7.

Second detailed route
---------------------

Started on the second global route's database; it had not finished when this
pass was landed, and the figures are those of the iterations that ended:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time, first route
     - Violations, first route
     - Time, second route
     - Violations, second route
     - M2 and V2, first and second
     - M6 ``Rect Only``, first and second
   * - 0
     - 31:15
     - 25,226
     - 24:00
     - 17,945
     - 14,886, 10,788
     - 1,153, 0
   * - 1
     - 31:27
     - 4,885
     - 30:54
     - 2,641
     - 2,264, 1,453
     - 546, 0

The ``Rect Only`` violations are gone with the double-width rule removed, and
after two iterations the second route has 46% fewer violations than the first.
It was still running (iteration 2) when this pass was landed, so it gives no
routed database; the next ``make`` redoes the tree (re-stitched scan chains),
the global route and the route.
