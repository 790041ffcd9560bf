Clock trunk trial on the second placement
=========================================

A tree-only trial on the placed database of the second pass, in a work folder of
its own, with the flow's clock tree stage (``make do-4_1_cts do-4_cts`` on a copy
of ``flow/backend.mk``) at four threads. The copy of ``flow/cts_finish.tcl``
stops after the macro clock balancing and a detailed placement, so there is no
scan re-stitch and no timing repair (B ran without that detailed placement). Figures are the flow's view, as in the
clock tree trial: SS with the derates of ``constraints/func.sdc`` and clock
wires estimated at M5. Runs are named B (the second pass reproduced) and T1 to
T8. The logic of the last runs is in ``flow/clock_trunk.tcl``, which the flow
does not source yet.

Cause
-----

B reproduces the second pass exactly (flops 308.6 to 375.4 ps). Its tree step
reaches the clock gates at about 200 ps before any padding, and below the gates
it needs up to four buffer levels where a gate's registers spread along the
band. ``output_buffer.buffer_gate`` drives 532 registers over 104 um and ends
139 ps after its clock pin, ``loader.chan_gate`` drives 384 over 134 um and ends
132 ps after it, while a gate of 12 to 40 registers ends 67 to 74 ps after it.
The tree step pads every other gate up to the deepest ones
(``CTS-0036 inserted 48 delay buffers``), and its estimate of the padding
overshoots on the small gates of ``core.array``, which end last at 375 ps.

The gates' placed locations mislead any tree built on them. The placer left
``core.array[29].unit.third_gate`` at (60.3, 63.7) um with its 12 registers at
x 231 to 235 um, and the tree step moves each gate to the centre of its
registers before it builds.

Own trunks (T1 to T5)
---------------------

Five trunks of our own were built before the tree step, with the gated nets and
the trunk's end nets passed to it as ``-clk_nets``. None beat the tree step's
own trunk. A buffer stage on this die costs 25 to 54 ps in the estimate, and a
segment of 70 to 85 um of M5 adds 13 to 22 ps with slews of 43 to 80 ps at its
end. The tree step gets from the port to the middle of the band at 131 ps and
to the gate level at about 200 ps with five stages, and every trunk of ours
that served the whole band needed six or seven. T5 ran three BUFx24 from the
port to the middle of the band and reached it at 132.9 ps, against 131.3 ps for
B's root, after which the tree step still put its own root at the centre of the
sinks, one stage more. Gates lifted onto the parent net of their leaf (T5b)
made the upper nets slower and raised a stage input slew to 143 ps.

Fix (T6 to T8)
--------------

The fix removes the deep subtrees instead of balancing around them.

* Each gate of more than 64 registers is copied, and its registers are shared
  out among the copies in order along the longer side of their box (58 copies,
  215 gates, ``FLW-0941 clock gates: 58 copies, 215 gated nets``). A copy has
  the gate's master and its CLK, ENA and SE nets. The deepest gate now ends
  about 90 ps after its clock pin.
* The tree step builds from the port, with all gated nets and ``apb_pclk``
  listed in ``-clk_nets``. It then balances no gate against another, and
  its only padding is five delay buffers ahead of the tree of the free
  registers (``CTS-0036 inserted 5 delay buffers``).
* Gate clusters of 6 within 40 um (``-macro_clustering_size 6
  -macro_clustering_max_diameter 40``). With 215 gates at the second pass's 10
  within 50 um, the tree step hung eleven leaves on each first-level buffer
  (T6), and a leaf input reached 138.8 ps of slew. With 6 within 40 um it builds
  one more level, with two to eleven loads a buffer over a quarter of the band.
* After the tree step, ``::balance_clock_trunk`` takes out the tree step's five
  delay buffers. They pad the free registers to the tree step's own estimate of
  the gated subtrees, which made those registers the latest branch at 350.5 ps
  (T7). Each gate and each leaf buffer of the free registers is then a branch.
  A branch that ends more than 30 ps before the latest goes onto a BUFx8 stage
  behind its net, shared with the other early branches of that net, until none
  is early. Then the macro chains are balanced as before.

T8 runs all of it in one flow run and reads::

   [INFO FLW-0942] clock trunk: 5 delay buffers removed, 241 branches end from 224.8 to 339.8 ps
   [INFO FLW-0943] clock trunk: 30 stage buffers, branches end from 310.6 to 339.8 ps
   [INFO FLW-0937] macro clocks: register mean arrival 323.3 ps

   core_clk     10429   2424           339.8             299.0       40.8
   clock_report: PASS (0 failures)

Its latest flop's clock path::

   wire32437, wire32436                                    91.9
   clkbuf_0_core_clk                                      131.9
   clkbuf_1_1_0_core_clk                                  159.6
   clkbuf_2_2_0_core_clk                                  196.3
   clkbuf_leaf_22_core_clk                                247.5
   core.right_odd.macro[2].data_gate.gate                 274.1
   clkbuf_0 and clkbuf_3_7_0 of its gated net             335.4
   flop core.right_odd.macro[2].data_register[6]          339.8

Results
-------

All runs are tree-only, without repair. Flops and macro clock pins are late
arrivals at SS. Spread is over flops and macro pins together. Clock buffers
count the BUF cells below ``core_clk``, macro chains included, and leave out
the tree step's inverter dummy loads. The slew column gives the clock pins
(flops, gates, macros and tree inputs) over the 45 ps limit and the worst one.
T1 to T3 were measured before the count was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flops (ps)
     - Macro pins (ps)
     - Spread (ps)
     - Clock buffers
     - Clock pins over 45 ps
   * - B
     - second pass reproduced
     - 308.6 to 375.4
     - 324.4 to 351.3
     - 66.8
     - 1,598
     - 124, worst 99.7
   * - T1
     - own H-tree from the port through the middle, 16 taps, gates on the
       nearest tap by placed location, no balancing
     - 251.3 to 414.9
     - 327.9 to 379.0
     - 163.6
     - 1,619
     - worst 85.0
   * - T2
     - own spine along the band, ribs of up to 8 branches, balancing stages
     - 322.5 to 426.7
     - 314.0 to 424.6
     - 112.7
     - 1,780
     - worst 62.1
   * - T3
     - own express line and eight hubs, ribs, balancing stages
     - 332.0 to 398.7
     - 308.8 to 415.7
     - 106.9
     - 1,788
     - worst 62.1
   * - T4
     - T3, gates of 300 registers or more on express nodes, of 90 or more on
       hubs
     - 329.4 to 374.5
     - 311.9 to 385.5
     - 73.6
     - 1,756
     - 112, worst 75.1
   * - T5
     - own express to the middle, tree step below it, balancing stages
     - 335.9 to 392.2
     - 358.6 to 381.2
     - 56.4
     - 1,640
     - 165, worst 99.7
   * - T5b
     - T5, late gates lifted onto parent nets
     - 335.9 to 411.2
     - 375.0 to 382.6
     - 75.3
     - 1,657
     - 196, worst 143.0
   * - T6
     - gates over 64 registers copied, tree step from the port with gated nets
       listed, balancing stages in a 25 ps window
     - 291.4 to 361.6
     - 336.7 to 357.7
     - 70.2
     - 1,762
     - 188, worst 138.8
   * - T7
     - T6 with gate clusters of 6 within 40 um and a 30 ps window
     - 306.6 to 351.0
     - 334.0 to 343.1
     - 44.4
     - 1,769
     - 66, worst 99.7
   * - T8
     - T7 with the tree step's delay buffers taken out and the free
       registers balanced by leaf
     - 299.0 to 339.8
     - 315.9 to 339.1
     - 40.8
     - 1,745
     - 62, worst 99.1

T8 meets the 350 ps insertion limit by 10 ps in this estimate, not the 320 ps
that would leave room for routing, and halves the clock pins over the slew
limit. The worst of them, ``output_buffer.valid_register`` at 99 ps, is the same
pin in B and T8 and was not looked into.

Failed or unchecked
-------------------

* No own trunk was faster than the tree step's (T1 to T5), so
  ``flow/clock_trunk.tcl`` holds the gate copies and the balancing, not a
  trunk. A trunk on M6 and M7 at their own resistance, which the estimate
  does not model, was not tried.
* Lifting late gates onto upper nets (T5b) failed, as described above.
* T8's POST step was first tried on T7's database after the tree step
  (``CTS_SNAPSHOTS``) and then rerun in one flow run with the same result.
* Timing repair, hold buffers and setup slack were not run, and neither were
  global or detailed routing, so every figure is the placement estimate.
* The gate copies change the netlist. The equivalence, scan and crossings
  checks of the sign-off were not run on it. Each copy is an ICGx1 on the
  original enable and scan enable, so the enable nets gain 58 loads.
* The delay buffer removal takes every instance named ``delaybuf_*``. In T8 the
  five sat ahead of the free registers of ``core_clk``, and no other clock had
  any, but the script does not check that.
* The stage buffers are placed at the centre of their loads, and one in T8
  drives a leaf 35 um away. Placement of the stages was not tuned.
