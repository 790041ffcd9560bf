Closure pass: new grid, reset timing in the flow, clock slew, clean-checkout sign-off
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``aa2710d`` with ``build/`` empty, at eight threads: every stage from synthesis
to GDS, then the sign-off in both modes at SS, TT and FF, then the own checks.
This is the first run from a clean checkout.

.. image:: closure-pass.png

Changes against the routed pass
-------------------------------

Grid
   M5 straps 0.216 um (0.12 before) and M6 straps every 10.8 um (21.6 before).
   The routed pass's drop of 2.5% sat at the clock root in the middle of the
   logic, midway between two M5 straps and two M7 straps, and the M5 strap
   between two M6 crossings carried most of it. Seven grids were drawn on the
   routed pass's database and solved with its workload power before the change
   (specification, "Power grid and IR drop"). The chosen one read 1.27% on
   ``VDD`` and 1.28% on ``VSS`` there.

Reset timing in shift
   The flow's constraints keep the resets' hold and removal, timed from the
   mean clock arrival as in scan shift, instead of dropping them. The hold
   repair after the tree then pads the reset inputs like any other path, and
   the sign-off's functional mode still drops them. The scan-control
   multicycle stays in the flow only, with its proof in the specification
   ("Constraints", "Ports").

Clock slew
   The routed pass had 160 clock-net pins over 45 ps at SS (the clock report
   now judges every one), 65 of them inputs of leaf buffers on trunk nets. The
   tree builder sizes its stages to the Liberty slew limit, so it now gets
   38 ps (``configure_cts_characterization -max_slew``), and registers still
   over 40 ps after the tree move to a BUFx8 of their own at their centre,
   below their leaf buffer (11 nets, 52 pins). The data nets' repair margin
   went from 10% to 20%.

Not in this run
   The sibling clock split (commit ``a164999``), the scan port buffers and the
   ECO stage inside ``make layout`` (commit ``a8fb373``) came after it. The
   ECO stage was run on this run's routed database on its own (below).

Results
-------

Stage times at eight threads (ORFS logs of the run): floorplan 89 s, global
placement 690 s, placement repair 272 s, detailed placement 256 s, clock tree
and its repair 451 s, global route with repair 3,632 s, detailed route 6,007 s,
final report 341 s. The sign-off took about 40 minutes, the own checks and
views the rest, about four and a half hours in all.

The tree step's hold repair inserted 9,023 cells and left ``scan_in[2]`` to
its first flop 31.6 ps short at placement parasitics (``RSZ-0064``). Global
route sat 69 extra iterations and ended with no overflow at 895,011 um; it
took the non-default rule off two trunk nets (``GRT-0273``). Detailed route
converged in seven iterations (17,097, 2,555, 1,870, 89, 20, 20, 0
violations). The routed database holds 9,449 ``hold*`` cells (8,619
``HB4xp67``).

Sign-off (``signoff run --record``): ``SIGNOFF FAIL polar_decoder (not signed
off): 23 passed; failed: ir, clocks; open: slack, electrical``. ``ir`` and
``clocks`` pass every measured item and fail only on their pending rows, which
are now removed.

.. list-table:: Before (routed pass, dda8eb5) and after (this run, aa2710d)
   :header-rows: 1

   * - Item
     - Routed pass
     - This run
     - Limit
   * - setup, func, SS
     - +9.4 ps
     - -1.7 ps on 2 of 22,815 endpoints
     - 0
   * - hold, worst of modes and corners
     - -25.2 ps (removal in shift at ``apb_reset_sync``)
     - +11.4 ps (shift, FF)
     - 0
   * - static drop, VDD / VSS
     - 2.47% / 2.50%
     - 1.53% / 1.46%, at ``clkbuf_1_0_0_core_clk`` (107.2, 53.7)
     - 2%
   * - clock pin slew, TT
     - 11 pins over 60 ps, 81.1 ps
     - 0 pins over, 44.9 ps
     - 45 ps
   * - data slew, SS
     - 41 pins over, 136.7 ps
     - 44 pins over, 114.1 ps
     - 90 ps
   * - data slew, TT
     - 3 pins over
     - 9 pins over, 92.2 ps
     - 90 ps
   * - port buffers
     - pass
     - ``scan_out[0]``, ``[6]``, ``[7]`` without one
     - every port
   * - core_clk insertion / skew, SS with aging (own check)
     - 338.9 / 66.6 ps
     - 368.2 / 92.5 ps
     - 350 / 80 ps
   * - clock net pins over 45 ps at SS (own check)
     - 160, 87.5 ps (counted after that run)
     - 104, 87.7 ps
     - 0
   * - trunk wire below M6 outside pin access (own check)
     - 46.8 um on 43 nets
     - 32.6 um on 29 nets
     - 0
   * - hold cells
     - 9,351 (933.1 um2)
     - 9,449
     - as few as the paths need
   * - power, workload at TT
     - 98.2 mW
     - 98.4 mW (74.2 mW in the macros)
     - none

The own checks of the run: scan shift PASS (nine chains, 0 wrong bits), clock
report FAIL (insertion, skew, clock net slew), clock wire by layer FAIL, SLVT
share PASS (7.0%), utilization PASS (47.99% against 48%). Bench, coverage
(100% lines, 99.65% branches), mutants (28 of 30 killed, control 20 of 20),
gate-level simulation, LVS, DRC, equivalence and crossings pass.

Causes of what is left
----------------------

Setup
   The two endpoints lie behind ``core.right_side.side_odd``, whose clock
   arrives 75 ps after the capturing register's. The flow repairs setup at
   global route with margin 0, and detailed routing took the last 1.7 ps.

Data slew
   The flow repairs slew with global-route parasitics and a 20% margin; the
   routed wires of 44 nets are longer than their guides promised. Both are the
   ECO stage's to repair, with the extracted parasitics.

Port buffers
   The flow's port buffering skips ports that the RTL ties off, and the scan
   outputs are tied off until the stitch drives them from the last flop of
   each chain. Three chains ended with no repair buffer on that net by chance.
   The stitch now adds a port buffer on every scan port (commit ``a8fb373``;
   checked on this run's placement: all 18 scan ports buffered).

Clock insertion and skew
   The clock split after the tree hung the moved registers one stage below
   their leaf buffer, which added a stage on the latest branch
   (``loader.lower_half[20]``, 368.2 ps). The split now hangs them on a sibling
   of the leaf buffer (commit ``a164999``), which cut the tree step's latest
   arrival on this run's placement from 394.7 to 377.0 ps, and skew from 137.8
   to 118.3 ps. That is still over 350 ps.

Clock net slew at SS
   104 pins, of which most are inputs of the leaf buffers of
   ``core_clk_regs``, on trunk nets that reach leaf buffers up to 100 um apart.
   The sign-off's electrical check does not judge clock nets against 45 ps, so
   only the project's clock report shows them.

Trunk wire below M6
   29 nets keep short pieces below M6 outside the 2 um pin-access window,
   0.1 to 4.9 um each, where the router reaches a leaf buffer's pin through
   blocked M6 tracks.

ECO stage on this run's routed database
---------------------------------------

The ECO stage (``flow/eco.tcl`` of commit ``a8fb373``) ran on its own on this
run's ``6_final.odb`` with the final report's SPEF, at four threads, followed
by the eco variant's final report and GDS. It repaired with the extracted
parasitics and margins of 5% on slew and 3 ps on setup and hold:

::

   worst slack max -1.7 / tns max -2.0 / worst slack min 8.1      (before)
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 23 nets.
   [INFO RSZ-0051] Resized 28 instances: 3 up, 0 up match, 0 down, 25 VT
   core reset delay stage 1: removal slack 39.7 ps
   [INFO FLW-0962] eco: 47 cells changed, 83 nets rerouted

Detailed route of the 83 nets took 70 minutes (most of it in the router's
pin access and set-up for the whole block), converged to 0 violations in five
iterations, and stopped on no pin (``DRT-1231`` did not occur, so the retry
loop was not exercised). Wire length went from 758,904 to 758,633 um.

The result was worse. The eco variant's final report read setup -59.4 ps (TNS
-193.9 ps) and 60 slew violations, worst 226 ps. The worst path passes
``wire44106``, an ``HB1xp67_ASAP7_75t_SL`` delay cell that repair_design used
as a wire buffer (146.8 ps at its output). The stage had applied only the
back end's own don't-use list and not the platform's, which bars the ``xp``
delay cells, and a new net has no parasitics until it is routed
(``EST-0027``), so the weak cell looked adequate before the route. The stage
now applies both lists and frees the ``HB*xp67`` cells for the hold repair
only.


The corrected stage ran again on the same database at eight threads. Its
repair changed 30 cells (23 slew buffers, 6 resized, one reset delay cell;
setup +3.9 ps before the route) and rerouted 55 nets. Its detailed route had
not ended when the session closed, so it has no result.

Views of this run's routed database
-----------------------------------

``make views`` (commit ``a8fb373``, with ``VIEWS_SOURCE`` set to the base
variant, since the ECO had not given a usable database) wrote the GDS,
abstract, netlists, SPEF, SDC per mode and the timing models at SS, TT and FF,
one session a corner, and its check read the abstract and models into
OpenROAD as a macro and compared every port arc with the block's own timing:
``check_views: PASS (0 arcs off, 0 other failures)``. The check's failing case
on a skewed arc was not run again here.
