Tree pass: new clock tree, clean-checkout sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``888b0f3``, with ``build/`` an empty cache folder, at eight threads. It is the
first full run of the clock tree of the clock split trial (gate copies, own
branch balancing, split grouped by location, port repeater) and of the ECO
stage inside ``make layout``.

Results
-------

Stage times (ORFS logs): floorplan 41 s, global placement 300 s, placement
repair 106 s, detailed placement 104 s, clock tree and its repair 214 s,
global route with repair 1,073 s, detailed route 2,079 s, final report 202 s,
ECO stage with its report and GDS about an hour (53.6 minutes of it in its
detailed route), sign-off about 17 minutes, own checks and views the rest:
2 hours 53 minutes in all.

The tree step read as in the trial (``FLW-0943 clock trunk: 48 stage buffers,
branches end from 304.1 to 333.6 ps``) and inserted 8,577 hold cells. Global
route ended with no overflow at 886,986 um. Detailed route converged in eight
iterations (16,753, 2,481, 1,653, 58, 4, 2, 2, 0 violations). The routed
database before the ECO stage read setup -17.6 ps and hold +7.5 ps in the
flow's view.

Sign-off: ``SIGNOFF FAIL polar_decoder (not signed off): 22 passed; failed:
routing, drc, lvs; open: slack, electrical``. Crossings, equivalence (with the
58 clock gate copies), bench, coverage, mutants, gate-level simulation, power,
clocks and ir pass.

.. list-table:: Closure pass (aa2710d) and this run (888b0f3)
   :header-rows: 1

   * - Item
     - Closure pass
     - This run
     - Limit
   * - setup, func, SS
     - -1.7 ps on 2 endpoints
     - -37.2 ps on 4 of 22,873 endpoints
     - 0
   * - hold, worst of modes and corners
     - +11.4 ps (shift, FF)
     - +9.8 ps (shift, FF)
     - 0
   * - data slew, SS and TT
     - 44 and 9 pins over
     - 0 pins over
     - 90 ps
   * - slew, FF
     - pass
     - 2 clock pins over, 91.1 ps
     - 90 ps
   * - port buffers
     - 3 scan outputs without one
     - pass
     - every port
   * - router violations, drc, lvs
     - 0, pass, pass
     - 305, 8 markers of M4.S.2, 12 shorts
     - none
   * - static drop, VDD / VSS
     - 1.53% / 1.46%
     - 1.24% / 1.18%
     - 2%
   * - clock pin slew, TT (sign-off ``clocks``)
     - 44.9 ps
     - 38.5 ps
     - 45 ps
   * - core_clk insertion / skew, SS with aging (own check)
     - 368.2 / 92.5 ps
     - 340.0 / 65.8 ps
     - 350 / 80 ps
   * - clock net pins over 45 ps at SS (own check)
     - 104, 87.7 ps
     - 46, 88.8 ps
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 32.6 um on 29 nets
     - 87.0 um on 28 nets
     - 0
   * - hold cells in the tree step
     - 9,023
     - 8,577
     - as few as the paths need
   * - power, workload at TT
     - 98.4 mW
     - 98.8 mW (74.2 mW in the macros, estimate)
     - none

The own checks: scan shift PASS (nine chains, 0 wrong bits), four-state run
PASS, clock report FAIL (clock-net slew only), clock wire by layer FAIL, SLVT
share PASS (7.7%), utilization PASS (47.99%). ``make views`` built the views
from the ECO database, and their check passed (``check_views: PASS (0 arcs
off, 0 other failures)``).

The clock tree
--------------

Insertion and skew now meet their limits on the routed database, with 10 ps
and 14 ps to spare. 27 of the 46 slow clock-net pins lie on the four trunk
nets ``clknet_2_*_0_core_clk`` (46 to 56 ps, 8 to 10 leaf buffers over 43 to
99 um), which read up to 70 ps in the tree step's estimate: the routed M6 and
M7 wire is faster than the estimate, but not enough. The worst pins are the east
loads of ``clknet_0_core.left_side.second_clock_copy_1`` (87 to 89 ps at SS,
91.1 ps at FF, which fails the sign-off's 90 ps), while its west loads read 42
to 50 ps. That net runs 120 um of M6 and M7 for a 44 um span; the cause of
the east side's slew was not found.

The ECO stage
-------------

The stage repaired 16 slew misses with 17 buffers and 1 resize and setup with
2 swaps to SLVT, 19 cells in all, and read setup +7.6 ps before its route::

   [INFO RSZ-0038] Inserted 17 buffers in 16 nets.
   [INFO FLW-0962] eco: 19 cells changed, 36 nets rerouted

Two faults followed.

* Its slew repair sees no parasitics on a new net (``EST-0027``), so it sized
  new buffers to short wires. Two BUFx2 (``wire43699``, ``wire43698``) went
  into the fanout net of ``core.right_side.side_odd`` and drive 75.8 and
  66.1 ps once routed, which took setup from -17.6 ps to -37.2 ps.
* Its detailed route rerouted the 36 nets with every other wire fixed. It
  reached 2 violations by its 20th iteration, stalled, and then rose to 499
  and ended its 64th iteration at 306, all within x 162 to 180 um and y 57 to
  70 um, where the new buffers stand. Sign-off's routing, drc and lvs fail on
  them.

Data slew, the reason for the stage, passes at every corner after it.

ECO stage trial
---------------

The stage was run again on this run's routed database at four threads, with
the small buffers (BUFx2, BUFx3) barred from its repair, every clock driver
whose net reaches a pin over 42 ps at SS made one size larger (12 drivers,
BUFx16f to BUFx24), and every net routed again on its old guides::

   [INFO FLW-0974] eco: 12 clock drivers upsized
   [INFO FLW-0962] eco: 31 cells changed, 58 nets rerouted
   [INFO FLW-0975] eco: every net routed again, 70254 nets

Its repair read setup +8.7 ps before the route. The route converged to 0
violations in 56 minutes, and the stage's report on its own extraction reads
setup 0.0 ps with no failing endpoint (TNS 0), hold +6.0 ps, and no data pin
over 90 ps. The two clock pins of
``clknet_0_core.left_side.second_clock_copy_1`` still read 91.3 ps (the larger
driver did not help, so the slew comes from the wire). The final report, the
GDS and the sign-off were not run on this trial. ``flow/eco.tcl`` now does
all three, as the last stage of ``make layout``.

The project's clock report (``scripts/clock_report.tcl``) was run afterwards
on the trial's database with the stage's own extraction (``7_eco_after.spef``)::

   core_clk     10429   2184           350.4             273.9       76.5
   FAIL: core_clk insertion 350.4 ps over 350 ps
   FAIL: core_clk slew over 45 ps on 34 pins, worst 87.6 ps at clkbuf_3_6_0_core.left_side.second_clock_copy_1/A

Against this run's 340.0 ps insertion, 65.8 ps skew and 46 pins, the larger
drivers gained no slew on the trunk nets ``clknet_2_*_0_core_clk`` (their
leaf-buffer inputs read 45.4 to 57.0 ps, against 46 to 56 ps), since those
nets are wire-bound, and cost 10 ps of insertion. The upsizing was taken out
of the stage again.

Not run or not checked
----------------------

* The views come from this run's ECO database, which fails sign-off; a release
  would need them from one that passes.
* The cause of the slew on ``clknet_0_core.left_side.second_clock_copy_1`` was
  not found.
* Design review finding C7 (the scan re-stitch's last hop) is open; hold in
  shift passes at +9.8 ps with the repair's delay cells.
