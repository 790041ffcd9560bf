Runs
====

Each row is one run of the flow on the committed sources named in its record.
Slack is at the slow corner (SS, 0.63 V, 100 C) with OCV, aging and
uncertainty, in the functional mode. Hold is at the fast corner. Area is the
standard-cell area without the macros. Figures marked "flow view" are the flow's own, with the scan controls free.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - `first-synthesis <first-synthesis.rst>`_
     - b45b3d1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,632
   * - `first-placement <first-placement.rst>`_
     - b45b3d1, d306456
     - placement and legalization, one global route
     - +42.3
     - 0
     - -11.5 (before the clock tree)
     - 0
     - not run
     - 8,656
   * - `first-clock-tree <first-clock-tree.rst>`_
     - the commit that adds this record
     - clock tree, global route (repair unfinished)
     - +2.3 (flow view)
     - 0
     - -33.5
     - 0 (second run)
     - not run
     - 8,656 + 3.8% hold buffers
   * - `clock-tree-trial <clock-tree-trial.rst>`_
     - def7f66 (tree only, no repair)
     - clock tree, four trials
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - `second-pass <second-pass.rst>`_
     - 6213d1d
     - global route and repair; detailed route stopped after 3 iterations
     - -3.1 (flow view)
     - -3.1
     - +18.9
     - 0
     - 3,813 (router, iteration 2)
     - 10,323
   * - `second-pass <second-pass.rst>`_, second global route
     - 5624051
     - global route and repair; detailed route started, not finished
     - +6.7 (flow view)
     - 0
     - +15.3
     - 0
     - see the record
     - 10,384
   * - `clock-trunk-trial <clock-trunk-trial.rst>`_
     - 424b365 (tree only, no repair)
     - clock tree, nine trials
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - `routed-pass <routed-pass.rst>`_
     - dda8eb5
     - detailed route, GDS, full sign-off (``SIGNOFF FAIL``: ir, slack,
       clocks, electrical)
     - +9.4
     - 0
     - -25.2 (removal in shift; func +7.5)
     - 0
     - 0 (router), drc pass
     - 10,092
   * - `eco <eco.rst>`_
     - the commit that adds this record
     - ECO on the routed database, five tries, detailed route stopped
       (``DRT-1231``)
     - +4.2 before routing (front-end test)
     - 0
     - +5.4 before routing
     - n/a
     - not finished
     - n/a
   * - `closure-pass <closure-pass.rst>`_
     - aa2710d, clean checkout
     - ``make signoff``: GDS, full sign-off (``SIGNOFF FAIL``: slack,
       electrical; ir and clocks fail only on their pending rows)
     - -1.7
     - -2.0
     - +11.4 (shift, FF; func +13.2)
     - 0
     - 0 (router), drc pass
     - 10,246
   * - `closure-pass <closure-pass.rst>`_, ECO stage
     - a8fb373 on the routed database of aa2710d
     - ECO repair, detailed route of 83 nets (0 violations), final report and
       GDS; sign-off not run
     - -59.4 (flow view, final report)
     - -193.9
     - +10.7
     - n/a
     - 0 (router)
     - n/a
   * - `clock-split-trial <clock-split-trial.rst>`_
     - 3f20d98 placement, scripts of 3561002 and 888b0f3 (tree only, with
       repair)
     - clock tree, nine trials
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - `tree-pass <tree-pass.rst>`_
     - 888b0f3, clean checkout
     - ``make signoff``: ECO stage, GDS, full sign-off (``SIGNOFF FAIL``:
       routing, drc, lvs from the ECO stage's route; slack, electrical open)
     - -37.2 (-17.6 before the ECO stage, flow view)
     - -83.3
     - +9.8 (shift, FF; func +13.0)
     - 0
     - 0 before the ECO stage, 305 after it; drc 8 markers
     - 10,307
   * - `release-1.0 <release-1.0.rst>`_
     - 17c9f04, clean checkout
     - ``make signoff``: ECO stage, GDS, full sign-off (``SIGNOFF FAIL``:
       slack open; routing, drc, lvs, electrical fail only on stale pending
       rows and pass in a second sign-off without them), views
     - -10.2 (-5.2 before the ECO stage, flow view)
     - -12.4
     - +6.3 (FF, both modes)
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,308
   * - `split-pass <split-pass.rst>`_
     - e1d6306, clean checkout (e9e250f stopped at global route)
     - ``make signoff``: ECO stage, GDS, full sign-off (``SIGNOFF FAIL``:
       slack fails only on the stale pending row; clocks, electrical on two
       split buffers at 200 ps; goals on the die area), views
     - +29.9
     - 0
     - +9.6
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,397
   * - `leaf-trunk-pass <leaf-trunk-pass.rst>`_
     - a69d593, clean checkout
     - ``make signoff``: ECO stage, GDS, full sign-off (``SIGNOFF FAIL``:
       electrical on a far tie net at 99.0 ps, clocks on 5 register pins at
       TT, worst 48.1 ps), views
     - +25.4
     - 0
     - +13.1
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,276
   * - `release-1.1 <release-1.1.rst>`_
     - 909d32a, clean checkout
     - ``make signoff``: ECO stage (tie moves, clock split on the extracted
       route), GDS, full sign-off (``SIGNOFF PASS``, 27 checks), own checks
       (clock wire by layer fails: 48.6 um of trunk below M6), views
     - +31.9
     - 0
     - +8.5
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,277
   * - `mirror-pass <mirror-pass.rst>`_
     - f06f12b, clean checkout
     - ``make signoff``: trunk guides mirrored between M6 and M7 at global
       route, ECO stage, GDS, full sign-off (``SIGNOFF PASS``, 27 checks),
       own checks (clock wire by layer fails: 49.8 um of trunk below M6 on
       17 nets), views
     - +32.0
     - 0
     - +6.0
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,278
   * - `release-1.2 <release-1.2.rst>`_
     - 6f799d6, clean checkout
     - ``make signoff``: ECO stage with lifted trunk guides and one trunk
       rerouting round, GDS, full sign-off (``SIGNOFF PASS``, 27 checks),
       own checks (clock wire by layer fails: 11.8 um of trunk below M6 on 7
       nets), views
     - +29.5
     - 0
     - +6.1
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,278
   * - `release-1.3 <release-1.3.rst>`_
     - 8dfc867, clean checkout
     - ``make signoff``: trunk cells clear of every M6 and M7 strap pair at the
       tree step and in the ECO stage, GDS, full sign-off (``SIGNOFF PASS``,
       27 checks), own checks (clock wire by layer fails: 4.0 um of trunk
       below M6 on 3 nets), views
     - +64.8
     - 0
     - +7.3
     - 0
     - 0 before and after the ECO stage; drc pass
     - 10,270
   * - `release-1.4 <release-1.4.rst>`_
     - 85d7221, clean checkout
     - ``make signoff``: trunk cells 2.08 um clear of every strap pair, ECO
       windowed rerouting round, ECO clock split at 38 ps, GDS, full sign-off
       (``SIGNOFF PASS``, 27 checks), own checks (clock wire by layer fails
       with 0.19 um on 1 net; clock report fails with 4 clock-net pins over
       45 ps at SS), views; drc also on five seeds
     - +68.7
     - 0
     - +11.2
     - 0
     - 0 before and after the ECO stage; drc pass on six draws
     - 10,243
   * - `release-1.5 attempt <release-1.5.rst>`_
     - 47bf6b3, clean checkout
     - ``make signoff``: trunk cells within reach of their clock nets,
       repeated ECO windowed rounds; stopped in the ECO stage's third round
       (FLW-1005, fixed in ``ea70f83``), no sign-off; figures are the base
       route's final report (flow view)
     - +60.2
     - 0
     - +9.7
     - 0
     - 0 at the base route
     - about 10,250
