First placement and global route
================================

Run of ``make place`` and ``make -f flow/Makefile congestion`` at eight
threads, on the RTL of commit b45b3d1 with the flow of commit d306456. The
flow stage reached is global placement with scan stitching, then the stock
repair and legalization (steps 3_4 and 3_5), because the keep-out check found
a few unlegalized repair buffers in the macro halo after global placement
alone. It is the first placement of the full-size design on the designed floorplan: the
twelve macros in one row along the north core edge, pin channels of 10 um
between facing pairs, and the array, permutation networks, loader, early stop,
output and APB logic in the band below.

.. image:: first-placement.png
   :width: 600

Timing at placement
-------------------

Setup is met at the slow corner in the functional mode, with scan flops, clock
gates, OCV, the 4% aging derate and 30 ps of uncertainty in, and ideal clocks.
Hold is judged only after the clock tree, so the fast-corner figure below is
for information.

::

   ==== setup, slow corner, functional mode
   worst slack max 42.3
   tns max 0.0
   ==== hold, fast corner, functional mode
   worst slack min -11.5
   ==== area
   Design area 25510 um^2 52% utilization.
   Vt: 2944 of 55694 logic cells are SLVT (5.3%)

The worst core path runs from the read side's group select
(``core.right_side.side_odd``) through nine placement buffers to the butterfly
input registers of lane 19: 470 ps of the 803 ps arrival is buffering of one
select that fans out to every lane of the 384-bit read side. This is the first
path to watch after the clock tree. Replicating the select per lane slice in
the RTL is the fix if it turns negative, and synthesis must then be kept from
merging the copies.

Congestion at global route
--------------------------

One global route of the placed design (M2 to M7, no adjustment beyond the
platform's) found no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              906889        257779           28.42%             0 /  0 /  0
   M3             1203299        351143           29.18%             0 /  0 /  0
   M4              913123        232104           25.42%             0 /  0 /  0
   M5             1071092        212006           19.79%             0 /  0 /  0
   M6              908328        108310           11.92%             0 /  0 /  0
   M7              884006         46142            5.22%             0 /  0 /  0
   Total          5886737       1207484           20.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 800128 um

The project's region report reads the congestion map over the six pin
channels and their mouths, as design-review finding R9 asks. The channels run
at a mean usage of 65 to 67% with a peak of 97%, and the mouths at 64 to 78%
with a peak of 100% at one mouth, with no tile over capacity::

   region   box (um)                         mean      max  over 100%
   channel  24.0 98.8 34.0 182.8             67.3     97.2          0
   mouth    106.0 88.8 125.9 98.8            77.9    100.0          0
   band     2.2 2.2 273.1 88.8               57.0    100.0          0

.. image:: first-placement-congestion.png
   :width: 600

The macro row is therefore kept as planned, and the outline (core 270.9 x
180.6 um) goes forward to RTL freeze. The mouth at 100% and the band peak are
the places to watch once the clock tree and repair add cells.

Scan and checks
---------------

::

   [INFO FLW-0903] scan swap: 10505 flops swapped, 0 sequential cells left without scan
   [INFO FLW-0913] scan stitch: 10505 scan flops, 5 synchronizer first stages
   check_floorplan: PASS (0 failures)
   audit: PASS (0 problems)

Chains 0 to 7 hold 1,301 or 1,302 flops each on ``core_clk``, and chain 8
holds 90 on ``apb_pclk``. The audit failed once on a real fault ("2600 supply
pins are unconnected") before the flow connected the supplies of the cells
that repair adds. ``signoff run --early`` on this database passes lock,
placement (taps), sdc, constrained and exceptions in both modes. Global
placement took 526 s, and the whole run 24 minutes.

Not run, and open
-----------------

No clock tree, detailed routing, DRC, IR or sign-off timing was run here. The
fast-corner hold figure (-11.5 ps on ``scan_in`` to SI paths) waits for the
clock tree, one data slew reads 90.8 ps on ``out_data[61]`` against the 90 ps
limit, and the flow still lets clock wires use M4 and M5 until the tree step
sets the trunk layers. The power-grid cut pitches and strap widths have not
been through DRC.
