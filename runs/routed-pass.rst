Routed pass: detailed route, GDS and the first full sign-off
============================================================

The flow of commit ``dda8eb5`` (RTL of ``a64d6c8``, the second pass with the
scan chains re-stitched by clock leaf after the tree) at eight threads, from
the placed database of the second pass through the clock tree, global route,
detailed route, fill and GDS with ``make -f flow/Makefile final``, then ``make
signoff SIGNOFF_FLAGS=--record``. The stages up to placement were taken from
the build cache (their keys were unchanged), so this was not a run from a clean
checkout.

.. image:: routed-pass.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps, flow view)
     - Hold WNS (ps, flow view)
     - Notes
   * - clock tree and repair
     - 6 min 21 s
     - +6.6
     - -49.7
     - 8,981 hold buffers (10,198 without the re-stitch), ``RSZ-0064`` on
       ``scan_in`` ports into late branches
   * - global route and repair
     - 41 min 24 s
     - +6.8
     - +14.5
     - no overflow, 883,503 um (889,488 before), 18 slew misses
   * - detailed route
     - 86 min 36 s
     - n/a
     - n/a
     - 0 violations after 8 iterations
   * - fill, final report, GDS
     - 6 min
     - +9.4
     - +5.8
     - 41 slew misses at SS

The scan re-stitch (``FLW-0951 scan chains re-stitched by clock leaf: leaf
changes 7459 -> 1338, hops 45819 -> 27527 um``) took 1,217 hold buffers out
of the tree step's repair. The global router again sat on one routing cell
until ``GRT-0273 Disabled NDR (to reduce congestion) for net:
core.right_side.group\[4\].permute_gate.gated_clk`` at its 29th extra
iteration, and then needed 12 more. Its congestion report at iteration 25
reads ``capacity:20 usage:200`` for that one trunk net on a single routing
cell at (114.6, 69.0) um; in the second pass the same cell also held
``delaynet_28_core_clk``, which feeds the gate and two macro clock chains that
start beside it. Why the spacing rule costs ten times the capacity there was
not found.

The detailed route converged where the two earlier ones had been stopped::

   iteration    0      1      2     3    4    5    6    7
   violations   16409  2374   1739  91   33   32   32   0

Sign-off
--------

``signoff run`` on ``6_final.odb`` and ``6_final.gds`` in both modes at SS,
TT and FF: ``SIGNOFF FAIL polar_decoder (not signed off): 24 passed; failed:
ir, slack, clocks, electrical``. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func (SS, TT, FF)
     - +9.4, +143.1, +195.2 ps
   * - hold, func (SS, TT, FF)
     - +39.7, +18.4, +7.5 ps, worst on ``scan_in[2]``
   * - setup and hold, shift
     - setup +699.7 ps at SS; removal at ``apb_reset_sync`` from
       ``apb_presetn`` -25.2 ps at SS, -19.9 at TT, -20.1 at FF; hold
       ``apb_presetn`` to ``apb_reset_sync.delayed`` -1.0 ps at FF
   * - clocks
     - clock pin slew 81.1 ps at TT against 60 ps on 11 of 10,509 pins; port
       skew 30.1 ps against 45.5 ps
   * - electrical
     - 41 pins over the 90 ps slew limit at SS (worst ``place28763/A``,
       136.7 ps), 3 at TT and FF
   * - ir
     - 2.47% on VDD and 2.50% on VSS against 2%
   * - power
     - 98.2 mW at TT on the workload, 74.2 mW of it in the macros
   * - routing, drc, lvs, placement, grid
     - pass; drc ran on 107 of the die's 532 windows, and 48,082 markers lie
       in rules that stock blocks break too
   * - equiv, rtl, gatesim, crossings, structure, coverage, mutants, bench
     - pass

The removal and hold misses are in scan shift only. The functional
constraints bound both resets by a maximum delay and drop their hold, which is
right for an asynchronous assertion, but the flow repairs with those
constraints alone, so nothing ever padded the APB reset input. In shift the
tester drives it like any other input. The core reset passes there, by 5.7
ps, only because its input net is longer. The slew misses are nets that
global-route repair left within its 10% margin and that the routed wire made
longer. The clock slew misses are registers at the far end of three leaf nets
whose BUFx16f stands among the other sinks.

The drop is spread over the macro row and the south of the core: the straps
below M8 (M5 0.12 um every 10.8 um, M6 and M7 every 21.6 um) carry the
current to the M9 pins. That needs a new grid at the floorplan, so it waits
for the next pass.

Own checks
----------

``make own-checks`` with ``SCAN_ODB`` and ``CLOCK_ODB`` set to
``6_final.odb``, run beside the sign-off, and then the own checks of ``make
signoff``. In the latter, scan shift and the clock script ran on
``6_final.odb``, while the clock-layer, SLVT and utilization targets had
already been pointed at the ECO's database, which did not exist yet, and
failed as missing. On ``6_final.odb``: scan shift passes through all nine chains; the clock
script reads core_clk insertion 338.9 ps and skew 66.6 ps at SS with the aging
derate (limits 350 ps and 80 ps); the SLVT share is 6.7%; utilization is
55.06% of the core. The clock-layer script fails: 43 trunk nets have 46.8 um
of wire below M6 outside the 2 um pin-access window, against 8,737 um of trunk
on M6 and M7.

The clock script's first reading on this database was 246.4 ps. It had
extracted the routed wires but never annotated them, so the timer saw pin
loads only. The script now writes the extraction's SPEF and reads it back, and
fails if it cannot. The corrected figure agrees with the flow's final report
(338.9 ps at ``core.array[12].unit.second_decide``).

What was not run
----------------

``make signoff`` from a clean checkout (the stages to placement came from the
cache), and the sign-off drc on the whole die (the tool's default window
sample).
