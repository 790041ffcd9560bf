Routed-database ECO (not finished)
==================================

``flow/eco.tcl`` is meant to mend on the routed database the misses of the
routed pass's sign-off that the database can mend: removal and hold at the
APB reset input in scan shift, 41 data pins over the 90 ps slew limit, and 11
register clock pins over 60 ps at TT. It runs as the ``eco`` stage of
``flow/Makefile`` (``make -f flow/Makefile eco``) on the base variant's
``6_final.odb`` and writes the eco variant's ``6_1_fill.odb``, from which the
flow would make the final report and GDS as for the base variant. No try has
reached the end of detailed routing, so the stage is not part of ``make
layout``, and the sign-off still reads the base variant.

What it does
------------

* The session reads the flow's own SDC of the routed database, without its
  ``set_false_path -hold`` from the two reset inputs and with the shift
  mode's minimum input delay of 0 at the mean clock arrival on them. Hold
  repair then sees the reset paths as scan shift times them, and every other
  path as the functional mode does. The script stops if that exception is
  not in the SDC exactly once.
* Parasitics are the final report's extraction, read for each corner.
* Register clock pins over 55 ps at SS move, for each leaf net, to a BUFx8
  of their own at their centre (four nets: 3, 22, 6 and 14 pins).
* ``repair_design`` with a 15% slew margin, then setup and hold repair at
  both corners (tries 1 to 3; try 4 keeps hold repair only).
* Removal at each reset synchronizer gets 10 ps, with one HB4 delay cell at a
  time ahead of the synchronizer. Hold repair had already brought the APB
  reset from -25.2 ps to +5.7 ps, and one cell took it to 40.7 ps.
* New and resized cells are legalized with every other cell held in place.
  The wires of every net on a changed cell and on the cells within about 1 um
  of it are destroyed, only those nets keep their route guides, and the
  global and detailed routers redraw them.

Before routing
--------------

A front-end test at four threads, with the script of try 3 cut off ahead of
the detailed route, read::

   ==== before                       ==== front end
   worst slack max 9.4               worst slack max 4.2
   worst slack min -25.2             worst slack min 5.4
   apb_reset_sync removal -25.2 ps   apb_reset_sync removal 40.7 ps
   core_reset_sync removal 0.5 ps    core_reset_sync removal 28.9 ps

with 2 slew misses left of 41, both on one net (``_63864_/Y`` at 95.5 ps,
after ``RSZ-0034 Found 420 slew violations`` within the 15% margin, 384
buffers in 340 nets, 88 cells resized). The clock pins were not listed there.
New nets have no parasitics until they are routed, so these figures are
optimistic.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Change that followed
   * - 1
     - The session extracted the routed wires before the edits. The router
       then rerouted every net over its own wires and had 1,517,811 markers
       at 60% of its first iteration (stopped).
     - The routed database keeps every net's guides, so the router took all
       of them as nets to route: only the rerouted nets keep their guides.
   * - 2
     - Still 1,518,263 markers at 60% of the first iteration (stopped), most
       of them via-sized boxes on M2. Extraction drops the router's patches
       from the database, which fits those markers; this was not checked
       marker by marker.
     - The final report's SPEF is read instead, and the closing extraction
       comes after the database is written.
   * - 3
     - Repair as planned (481 new or resized cells, 1,042 nets rerouted). The
       router stopped in its first iteration with ``DRT-1231 Pin
       core.array\[8\].unit.first_low_other\[3\]$_DFF_P_/SE does not have
       access point``, on a net that the ECO had not touched.
     - The wires of the nets on cells near a change are destroyed as well.
   * - 4
     - 22,551 cells near a change and 28,701 nets rerouted; the router stopped
       on the same pin.
     - Slew and setup repair left out, to see whether the resized cells
       cause it.
   * - 5
     - 7 new cells, 765 nets rerouted; the router stopped on the same pin.
     - none yet

Next
----

The pin stops the router in every try, with 7 or 481 changed cells and
whether or not the wires near it are rerouted, each time at the start of the
first iteration. A reload test (the base database read back, fill cells
removed, every guide cleared, one router iteration) passed pin access without
``DRT-1231`` and then stopped with ``DRT-0626 Guide loading failed``, since it
had nothing to route, so it settles nothing. The next try keeps the guides of
the nets around that flop and destroys their wires, as the tool notes advise
for this message.


Later versions
--------------

The stage became the last stage of ``make layout`` in the closure pass and
was reworked after the tree pass. Its trial on the tree pass's routed database,
with every clock driver on a net over 42 ps at SS made one size larger, and
the project's clock report on that trial, are in the tree pass's record
(section "ECO stage trial"): the larger drivers gained no clock slew and cost
10 ps of insertion (340.0 to 350.4 ps), so from commit c48d05b on the stage
leaves the clock drivers as the tree step built them.
