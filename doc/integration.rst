Polar decoder integration notes
===============================

``polar_decoder`` goes into the modem top as one hard macro, 275.238 um wide
and 184.950 um high. Its twelve ``fakeram_256x128`` macros fill a row along the
north edge, and the logic lies in the band south of the row. The input stream
enters on the west edge and the output stream leaves on the east edge. The
clocks, the resets, the APB slave and the scan ports sit on the south edge, and
the supplies come in from above on M8 and M9. ``core_clk`` runs at 1.1 GHz and
``apb_pclk`` at 200 MHz, asynchronous to it, in the functional mode ``func``.
In the scan shift mode ``shift`` both clocks run at 100 MHz from the tester.

What is seen at the ports and in the registers is in "Polar decoder
interface", and the design behind it in "Polar decoder specification".

Every measured figure in these notes comes from one run, the ``make signoff``
of a clean checkout of commit ``85d7221`` for release 1.4, named below the
release run. The pins and straps are read from its routed
database, and the other figures from its sign-off report and the project's own checks in
the same run.

Outline and pins
----------------

The origin is the southwest corner of the outline. The core runs from 2.160 um
to 273.078 um east-west and from 2.160 um to 182.790 um north-south. Signals
route on M2 to M7 inside the block, and the supply straps take M8 and M9. The
abstract obstructs every layer from M1 to M9 over the whole outline, so the top
routes nothing across the block and reaches it only at its pins.

Every signal pin touches the outline. A pin on the west or east edge is an M4
rectangle 0.096 um deep and 0.024 um wide, and a pin on the south edge is an
M5 rectangle 0.032 um wide and 0.128 um deep. The north edge has no pins,
since the macro row lies under it. Positions below are pin centres, along the
edge, in um from the origin, and each bus runs from bit 0 at the first position
to its top bit at the last.

.. list-table:: Signal pins by edge (release run)
   :header-rows: 1
   :widths: 8 6 18 34 34

   * - Edge
     - Layer
     - Position (um)
     - Ports, in order along the edge
     - Top connection
   * - west
     - M4
     - 4.620 to 94.140 (y)
     - ``in_valid``, ``in_first``, ``in_ready``, then ``in_data[0]`` to ``in_data[191]``, 0.432 or 0.480 um apart (195 pins)
     - input stream from the demapper alongside, ``in_ready`` back to it
   * - east
     - M4
     - 36.876 to 61.884 (y)
     - ``out_valid``, ``out_ready``, ``out_last``, then ``out_data[0]`` to ``out_data[63]``, 0.336 or 0.384 um apart (67 pins)
     - output stream to the CRC checker across the modem, ``out_ready`` from it
   * - south
     - M5
     - 3.996 (x)
     - ``core_clk``
     - the top's core clock tree, from the clock generator beside the corner
   * - south
     - M5
     - 6.012 (x)
     - ``core_rst_n``
     - core reset of the modem
   * - south
     - M5
     - 18.108 to 257.148 (x)
     - ``scan_in[k]`` and ``scan_out[k]`` of chains 0 to 7, one pair for each chain (16 pins, positions under "Test")
     - test controller
   * - south
     - M5
     - 133.596 and 134.604 (x)
     - ``scan_en``, ``scan_mode``
     - test controller, both 0 in functional use
   * - south
     - M5
     - 137.628 to 154.716 (x)
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``, ``scan_in[8]``, ``scan_out[8]``, 0.192 um apart (85 pins, with ``scan_in[4]`` at 153.564 among them)
     - APB bus and APB clock tree of the modem, APB reset, chain 8 to the test controller
   * - north
     - 
     - 
     - no pins
     - 

``core_clk`` is the clock entry. It lies on the south edge 4.0 um from the
southwest corner, beside the modem's clock generator, and the core clock tree
starts there (Polar decoder specification, section "Clock tree"). The input
stream's pins span the part of the west edge south of the macro row, next to the
loader, and the output stream's pins sit in the middle of that part of the east
edge, next to the output buffer. The APB pins and their registers lie in the
middle of the south edge. The scan pins of chains 0 to 7 sit in pairs under
the strips of the core that their chains cover, and those of chain 8 beside
the APB pins.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its
pins are the M9 straps, which run north-south over the whole core. The abstract
gives the M8 straps, which run east-west, as pins of the same nets. Both layers
carry 1.6 um straps on a 16 um pitch, and no signal.

.. list-table:: Supply pins (release run)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - West or south edges of the straps (um)
     - Extent (um)
   * - ``VDD``
     - M9 (pins)
     - 17
     - 6.36 + 16k, k = 0 to 16 (x)
     - y 2.151 to 182.799
   * - ``VDD``
     - M8 (pins in the abstract)
     - 11
     - 6.36 + 16k, k = 0 to 10 (y)
     - x 6.360 to 267.168
   * - ``VSS``
     - M9 (pins)
     - 17
     - 4.36 + 16k, k = 0 to 16 (x)
     - y 2.151 to 182.799
   * - ``VSS``
     - M8 (pins in the abstract)
     - 12
     - 4.36 + 16k, k = 0 to 11 (y)
     - x 4.360 to 266.432

The top feeds both rails through the M9 pin shapes, with M9 straps of its own
laid on them or from above. The abstract obstructs the rest of M9 over the
block. The sign-off's drop analysis held the M9 pin shapes at the ideal supply,
so the block's drop below starts at those shapes.

.. list-table:: Static drop of the block from its M9 pins (release run)
   :header-rows: 1

   * - Rail
     - Worst drop
     - At
     - Left for the top
   * - ``VDD``
     - 1.23% (8.6 mV)
     - ``core.right_even.macro[2].memory.macro`` (232.9, 140.9)
     - 0.77% (5.4 mV)
   * - ``VSS``
     - 1.22% (8.5 mV)
     - ``clkbuf_leaf_19_core_clk_regs`` (125.0, 21.1)
     - 0.78% (5.5 mV)

The drop comes from the sign-off's ``ir`` check, which solves the block's grid
statically with the workload's power at TT (see "Power") and the M9 pin shapes
held at 0.7 V. The average drop over the block is 2.8 mV on ``VDD`` and 2.7 mV
on ``VSS``. The drops of the levels add, so a cell of the block sees the top's
drop at the M9 pins plus the block's own. The budget is 2% of the supply on
each rail, 14 mV at 0.7 V, and the last column is the share of it that the
block leaves for the top's static drop up to the block's M9 pins. It rests on
the macros' power, which is an estimate.

Clocks
------

``core_clk`` enters at the southwest corner and runs on a buffered trunk on M6
and M7 to the middle of the band, then through branch buffers, clock gates and
leaf buffers to the registers and the macros. ``apb_pclk`` enters among the
APB pins and drives a small tree in the APB logic. The two clocks are
asynchronous, and the top treats them so. In ``shift`` both come from the
tester at 10 ns.

Insertion delay
~~~~~~~~~~~~~~~

For the top's clock tree each clock pin of the block is one sink with the
block's insertion delay behind it. The top balances its registers that talk to
the block against the block's pin plus this delay.

.. list-table:: Mean clock arrival at the registers in ``func``, in ps (release run)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Port registers, farthest from the mean at SS, TT, FF
   * - ``core_clk``
     - 265.2
     - 208.5
     - 179.1
     - 26.0, 19.4, 16.1
   * - ``apb_pclk``
     - 60.1
     - 46.0
     - 38.4
     - 1.9, 1.8, 1.9

Each figure is the ``clock_arrival_CLOCK_func_CORNER_ns`` of the sign-off's
``clocks`` check. It is the mean, over every register clock pin that the clock
reaches, of the clock latency from the block's clock pin to the register's
active edge, each taken midway between its early and late arrival. The derates
of the constraints apply, aging included, and the clock pin is driven by a
``BUFx2_ASAP7_75t_L`` as the constraints set it. Clock gates and the SRAM
macros' clock pins are no sinks of the mean. So it is the mean over all of the
clock's registers and not over the port registers alone. The last column gives
how far the registers on port paths lie from it, against the 30 ps of Polar
decoder specification, section "Clock tree", subsection "Limits". The figures
in ``shift`` are the same.

The project's clock insertion and skew report on the same routed database ("Scripts",
section "clock_report.tcl") gives the latest late arrival at SS, the figure to
cover when the top's tree is built for the slowest register. It is 332.0 ps for
``core_clk``, with 74.7 ps from the earliest to the latest register, and 68.9
ps for ``apb_pclk``. The ``core_clk`` figures are within the specification's
limits of 350 ps of insertion and 80 ps of skew (Polar decoder specification,
section "Clock tree", subsection "Limits").

Port budgets
~~~~~~~~~~~~

The port delays of the block's constraints count from the mean clock arrival
at the block's registers, not from the clock pin. An input delay is the time
after that edge by which the top must have the data at the pin, and an output
delay the time that the top needs after the pin to its capture register.
Every minimum delay is 0, so the top must not change an input at the pin
before that edge, nor capture an output before it. The budgets are those of
Polar decoder specification, section "Constraints", subsection "Ports", seen
from the top.

.. list-table:: Time the top may use at the pins
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Top's share of the period
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_ready``
     - ``func``
     - ``core_clk``
     - 360 ps
   * - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``
     - ``func``
     - ``core_clk``
     - 450 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``func``
     - ``apb_pclk``
     - 2.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - ``func``
     - ``core_clk``
     - 363.6 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``func``
     - ``apb_pclk``
     - 2.0 ns
   * - every port but the clocks, the resets included
     - ``shift``
     - the port's own clock
     - 4.0 ns

In ``shift``, chains 0 to 7, the streams, ``scan_en``, ``scan_mode`` and
``core_rst_n`` go with ``core_clk``, while chain 8, the APB ports and
``apb_presetn`` go with ``apb_pclk``.

The constraints name the reference by ``at_mean_arrival``, which picks the
register clock pin whose arrival lies nearest the mean at every corner. The
sign-off times each corner in a session of its own, so each corner has its own
reference pin.

.. list-table:: Reference pins of the port budgets in ``func`` (release run)
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pin
     - Mean arrival that it stands for (ps)
   * - ``core_clk``
     - SS
     - ``core.writer.wide.first_low[88]$_DFF_P_/CLK``
     - 265.2
   * - ``core_clk``
     - TT
     - ``core.array[8].unit.first_high_other[5]$_DFF_P_/CLK``
     - 208.5
   * - ``core_clk``
     - FF
     - ``loader.entry_data_1[147]$_DFF_P_/CLK``
     - 179.1
   * - ``apb_pclk``
     - SS
     - ``registers.apb_prdata[18]$_SDFFE_PP0P_/CLK``
     - 60.1
   * - ``apb_pclk``
     - TT
     - ``crossing.config_holding[9]$_DFFE_PP_/CLK``
     - 46.0
   * - ``apb_pclk``
     - FF
     - ``apb_reset_sync.reset$_DFF_P_/CLK``
     - 38.4

A top whose tree reaches the block's clock pin one insertion delay before its
own registers that talk to the block thus sees the block's edge at the same
time as its own, and has the shares of the table for its wire and logic. The
block's registers on port paths are balanced to the mean arrival, within the
offsets in the last column of the insertion table, and the block's side of
each budget allows for them.

Resets and crossings
--------------------

Each domain has its own active-low reset, ``core_rst_n`` for ``core_clk`` and
``apb_presetn`` for ``apb_pclk``. Both assert asynchronously at the pin and
are released through the domain's synchronizer and two further flops. How
the ports behave while a reset is asserted and released, and what a reset of
one domain alone does, is in "Polar decoder interface", section "Resets" and
its table "What a reset of one domain alone does".

The internal reset reaches the logic, the clock-gate enables and the port
gating on clock edges of the domain, so the clocks must run while a reset is
held. The sequence is then:

1. Start ``core_clk`` and ``apb_pclk``.
2. Pull both reset pins low, in either order, and hold each for at least three
   edges of its clock. Shorter pulses are not verified (Polar decoder
   specification, section "Verification").
3. Release them, in either order.
4. Start the input stream once ``in_ready`` rises. After a core reset the core
   opens ``in_ready`` only once it holds a configuration from the APB side, so
   the APB side must be out of reset with ``apb_pclk`` running.

In ``func`` the reset pins are asynchronous inputs. The block bounds the path
from each pin to its synchronizer to 909 ps and has no hold check on it, so the
top needs no timing of the reset nets to either clock. In test mode
(``scan_mode`` at 1) the reset pins bypass the synchronizers and control reset
themselves. In ``shift`` the tester drives them like any other input, within
the 4.0 ns above and with a minimum delay of 0 from the mean arrival.

Configuration and status cross between the two domains inside the block, each
by a four-phase handshake of levels through two-flop synchronizers (Polar
decoder specification, section "Clocks, resets and crossings"). No crossing
path reaches a port. The exceptions of the block's constraints are these.

.. list-table:: Exceptions in the block's constraints
   :header-rows: 1

   * - Paths
     - Modes
     - Exception
   * - ``apb_pclk`` to ``core_clk`` (configuration holding word, its request,
       the status acknowledge)
     - both
     - ``set_max_delay 909 -ignore_clock_latency``, ``set_false_path -hold``
   * - ``core_clk`` to ``apb_pclk`` (status holding word, its request, the
       configuration acknowledge, the need level)
     - both
     - ``set_max_delay 909 -ignore_clock_latency``, ``set_false_path -hold``
   * - ``core_rst_n`` and ``apb_presetn`` to their synchronizers
     - ``func``
     - ``set_max_delay 909 -ignore_clock_latency``, ``set_false_path -hold``
   * - ``scan_en``, ``scan_mode``
     - both
     - ``set_case_analysis`` 0 in ``func`` and 1 in ``shift``

A top that times the block from its netlist keeps these exceptions, and the
block's constraints in the views carry them with their reasons. The timing
models hold only port arcs, so no crossing shows in them.

Test
----

The block has nine scan chains, stitched after placement by location. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 hold the
``core_clk`` flops and chain 8 the ``apb_pclk`` flops, so no chain crosses a
clock domain.

.. list-table:: Scan chains (release run)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Stream at ``scan_out``
   * - 0
     - ``core_clk``
     - 1,304
     - 18.108
     - 20.076
     - as shifted in
   * - 1
     - ``core_clk``
     - 1,304
     - 51.948
     - 53.964
     - as shifted in
   * - 2
     - ``core_clk``
     - 1,303
     - 85.836
     - 87.804
     - inverted
   * - 3
     - ``core_clk``
     - 1,304
     - 119.676
     - 121.692
     - as shifted in
   * - 4
     - ``core_clk``
     - 1,304
     - 153.564
     - 155.532
     - as shifted in
   * - 5
     - ``core_clk``
     - 1,303
     - 187.404
     - 189.420
     - inverted
   * - 6
     - ``core_clk``
     - 1,304
     - 221.292
     - 223.260
     - as shifted in
   * - 7
     - ``core_clk``
     - 1,303
     - 255.132
     - 257.148
     - inverted
   * - 8
     - ``apb_pclk``
     - 90
     - 154.524
     - 154.716
     - as shifted in

The chains hold 10,519 flops in all. The figures come from the project's scan shift check
on the routed netlist of that run ("Scripts", section "scan_shift/run.py"),
which shifted a stream through all nine chains at 100 MHz and found every chain
delivering it after its length. The kit's scan flop has only an
inverted output, so a chain whose flops and inverters are odd in number
delivers its stream inverted, as the last column shows.

``scan_en`` selects the scan inputs of every scan flop and opens every clock
gate. ``scan_mode`` puts the block in test mode, in which the reset pins bypass
the synchronizers. In functional use the top holds both at 0, and for shift the
tester sets both to 1 and runs both clocks at 10 ns. The block's flow times the
paths from ``scan_en`` and ``scan_mode`` with ten core periods of setup, so the
tester must keep both stable for ten core periods (9.09 ns) before the next
rising edge of either clock (Polar decoder specification, section
"Constraints", subsection "Ports"). Any scan protocol at the 10 ns shift period
does so, and the top's test logic must add no faster change on these nets.

The sign-off times ``shift`` and ``func`` only. The capture cycle, with
``scan_mode`` at 1 and ``scan_en`` at 0, is not a mode of the sign-off.

Power
-----

The sign-off's ``power`` check takes the activity of the bench's workload run
(``test=workload``, twelve code words of 512 bits back to back at an iteration
cap of 4) on the routed netlist with its parasitics, at TT and 0.7 V, with
``core_clk`` at 0.909 ns and ``apb_pclk`` at 5 ns. The run lasts 12.16 us and
takes 1,205 nJ.

.. list-table:: Workload power in ``func`` at TT (release run)
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - the twelve SRAM macros
     - 74.2
     - 75%
   * - clock network (tree buffers and inverters, clock gates)
     - 9.3
     - 9%
   * - registers
     - 7.3
     - 7%
   * - combinational logic
     - 8.3
     - 8%
   * - total
     - 99.1
     - 100%

Leakage is 1.80 mW of the total. The parts are the sign-off's own power
figures by group (``macro_power_mw``, ``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``); release 1.3's notes
summed its per-instance power by cell instead, which gave the clock network
8.9 mW against that run's figure of 9.2 mW. The macros' figure is each macro's Liberty
power plus the specification's 3.0 mW for an active macro, 36 mW for the row.
The fakeram Liberty is a typical-only view (0.7 V, 25 C), so the macros' 74.2
mW, the total, the drop under "Supplies" that rests on them, and the timing of
every path through a macro (derated by 10% each way, with the aging on the late
side) are estimates. The activity comes from a run without cell delays, so
glitch power is left out.

State of the run
----------------

The sign-off verdict of the release run is PASS, with 27 checks passed in
both modes at SS, TT and FF. Setup is met by 68.7 ps at SS and hold by 11.2 ps
at FF. The block is still not signed off in full, because two of the
project's own checks fail (see below and ``signoff/pending``). The same
database passes under ``--release`` (``SIGNOFF PASS``, 28 checks), whose
verdict does not cover the own checks (release 1.4 record). Every port has
a buffer at its pin (``electrical``, ``port_buffers``).

The project's own checks ("Scripts") ran at the end of the same run, on its
routed database.

.. list-table:: Own checks (release run)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, all nine chains
   * - four-state run
     - PASS
   * - clock insertion and skew
     - FAIL, on ``core_clk`` at SS: insertion 332.0 ps and skew 74.7 ps
       within 350 and 80 ps, but 4 clock-net pins over 45 ps, worst 73.5 ps
       at ``clkbuf_0_core.stop_unit.word[3].u_gate.gated_clk/A``, where the
       strap-pair clearance left two clock gates 26 and 34 um of wire from
       their first buffers
   * - clock wire by layer
     - FAIL, 1 trunk net of ``core_clk`` with wire below M6 outside pin
       access, 0.19 um
   * - SLVT share
     - PASS, 9.3% SLVT
   * - utilization
     - PASS, 48.05% at sizing against 48%

The trunk wire below M6 and the two long gate-to-buffer nets are part of the
routed database that the sign-off extracted and timed, so their delay is in
the figures above. The slow edges that they give are inside the block's tree,
ahead of the registers; the sign-off's own limit on register clock pins, 45
ps at TT, is met with 40.9 ps.

Not checked at block level
--------------------------

The block's sign-off judges the block alone, with ideal supplies at its M9
pins, ideal drivers and loads at its signal pins, and nothing around it. The
top checks the following itself.

- Static drop. The top's own drop up to the block's M9 pins must fit the share
  of the 2% budget left above, at the same power.
- Clock balance. The top's tree must bring ``core_clk`` and ``apb_pclk`` to
  the block's pins one insertion delay ahead of its registers that talk to the
  block, at every corner.
- Hold across the boundary. The block's minimum delays of 0 stand for a top
  that is balanced to its mean arrival. The top times hold at the block's
  inputs and from its outputs with the early models (``_early.lib``, read with
  ``-min``).
- Antenna. The sign-off's antenna check did not apply, since the kit has no
  antenna rules. The top's nets into and out of the block are checked at the
  top.
- DRC at the boundary. The block's DRC covers its own GDS. Spacing between the
  top's wires and the block's pins, straps and edge shapes is a top check.
- Corners of the views. The kit's extraction rules hold one corner, so the
  block's SS, TT and FF parasitics are one extraction, and the TT and FF
  timing rest on it as the SS timing does.
- Scan capture, and scan shift with the top's own clocking and test logic.
- Timing through the SRAM macros, and their power, which rest on a typical-only
  model (see "Power").

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views``, from the routed database in the build folder. How they are
made and checked is in "Scripts", section "views/ and check_views.py".
``views.json`` in the same folder names the source database and gives each
file's checksum. The views of release 1.4 are those of the release run.

.. list-table:: Views in ``build/views``
   :header-rows: 1

   * - File
     - Content
     - Use at the top
   * - ``polar_decoder.gds``
     - the flow's final GDS, with filler cells and no metal fill
     - merged into the chip GDS
   * - ``polar_decoder.lef``
     - abstract: outline, signal pins on their edges and layers, ``VDD`` and
       ``VSS`` on M8 and M9, obstructions over the whole outline on M1 to M9
     - placement and routing
   * - ``polar_decoder.v``
     - netlist without supply pins or physical-only cells
     - simulation and timing of the block by its netlist
   * - ``polar_decoder.pg.v``
     - netlist with supply pins and every cell
     - LVS and power connectivity
   * - ``polar_decoder.func.sdc``, ``polar_decoder.shift.sdc``
     - the block's constraints of each mode as the sign-off reads them, each
       port budget counted from a named register clock pin
     - timing of the block by its netlist and SPEF
   * - ``polar_decoder_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model in ``func`` at each corner, derated, late clock-to-output
     - ``read_liberty -max``
   * - ``polar_decoder_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - the same with the early clock-to-output
     - ``read_liberty -min``, for hold
   * - ``polar_decoder_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics, one extraction under three names
     - with the netlist

The timing models carry the derates of the block's constraints at every
corner, aging included, so the top derates the block's instance no further.
They model ``func`` only. The top times ``shift`` through the block with the
netlist, the SPEF and ``polar_decoder.shift.sdc``.
