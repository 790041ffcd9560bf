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

Results
-------

TBD
