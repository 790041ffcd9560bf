First clock tree and global route
=================================

First run of the new back-end targets (``make -f flow/Makefile cts grt``) on
the placed database of the first placement, at eight threads. It decided the
next step: the tree misses both clock limits, so the tree is rebuilt before
detailed routing is started.

Clock tree
----------

The macro clock pins were taken off the clock net before the tree and hung on
the register tree after it, each on its own SLVT buffer south of the row. The
constraints were read again with ``clock_tree_built`` set, then setup and hold
were repaired at SS and FF together. Figures are the flow's own view, with the
scan controls free:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - tree built, before repair
     - -8.9
     - -16.4
     - -91.6
     - -32,100.8
   * - after repair
     - +2.3
     - 0
     - -33.5
     - -245.4

Repair inserted 9,873 hold buffers (3.8% more area) and stopped with
``RSZ-0064 Unable to repair all hold checks within margin``. A first attempt
ran out of buffers (``RSZ-0060 Max buffer count reached`` after 12,043, stuck
at -72 ps) until the kit's hold delay cells were allowed.

The project's clock script, at SS with the aging derate, reads::

   core_clk insertion 425.9 ps ... skew 127.2 ps   FAIL (350 ps, 80 ps)

The tree builder balanced the ungated flops against the deeper gated branches
by putting seven delay buffers (about 100 ps) ahead of their part of the tree.
The ungated flops, among them the loader and output-buffer registers on the
port paths, then arrive last (up to about 436 ps), the gated ones at 314 to
385 ps, and the macro clock pins first (218 ps). The registers on port paths
therefore also sit 35 to 57 ps from the mean arrival, against 30 ps.

Global route
------------

With the trunks held to M6 and M7 under a double-width rule, the first global
route stayed at three overflowing cells from iteration 15 to 25, each in a
column of the M7 power straps where a trunk net leaves a clock gate
(``capacity:22 usage:200 overflow:178``), and was stopped. A second run, in
which the router dropped the rule on one leaf net itself
(``GRT-0273 Disabled NDR ... clknet_leaf_2_core_clk``), reached zero overflow
with 887,164 um of wire. Its timing repair had not finished when this record
was written, so there is no slack figure at global route yet.

Next
----

Rebuild the tree with the ungated flops on shallower branches instead of
delay buffers ahead of them, so that insertion comes under 350 ps and the port
registers lie near the mean arrival, then judge setup, hold and overflow at
global route again before detailed routing. The width of the trunk rule (0.064
um) is not in the technology's M6 and M7 width table, which detailed routing
or DRC may flag.
