Polar decoder specification
===========================

``polar_decoder`` is a belief-propagation decoder for 5G NR polar codes of 32 to
512 bits. It runs normalized min-sum over the full factor graph, built for ASAP7
at 1.1 GHz and placed flat with twelve ``fakeram_256x128`` single-port macros.
Each iteration sweeps the left-going messages from the channel side to the
source side and then the right-going messages back, and every stage uses the
messages that the stage before it in the same sweep has just written. After each
iteration an early-stop unit re-encodes the hard decisions and ends the code
word when they agree with the channel-side decisions. The ports, stream formats
and registers are in the interface document, "Polar decoder interface". The
message updates are those of Fig. 3 of "Hardware Implementation of a Soft
Cancellation Decoder for Polar Codes" (Berhault, Leroux, Jego and Dallet), with
the minimum-sum form of its equation (4) scaled by the normalization factor.
The soft-cancellation schedule of that paper is not used.

Decoding algorithm
------------------

This section is the rule that the reference model (``model/polar_model.py``)
and the RTL follow bit for bit.

A code of N = 2^n bits has graph columns 0 (source side) to n (channel side),
and stage c joins columns c and c + 1. L[c][i] is the left-going message of row
i in column c, and R[c][i] the right-going one. Every stored message is a
six-bit two's-complement number saturated to -31 to +31.

At the start of a code word:

- L[n][i] is the channel LLR of row i (with -32 taken as -31).
- R[0][i] is +31 for a frozen bit and 0 otherwise (the frozen prior).
- R[c][i] is 0 for c from 1 to n - 1. The hardware does not clear these words.
  It forces them to zero on read during the first iteration's left sweep.

The check-node function of two signed values a and b is::

    f(a, b) = s x floor(min(|a|, |b|) x (NORM + 1) / 8)

where s is -1 when exactly one of a and b is negative and +1 otherwise, and
NORM is the register field (0 to 7). The product needs no saturation, because
``min(|a|, |b|)`` is at most 31 whenever one argument is a stored message. sat(v)
clamps v to -31 to +31. Sums inside f are not saturated, since they fit in seven
bits.

For each stage c, the pairs are rows i and j = i + 2^c, for every i whose bit c
is 0. One iteration is:

1. Left sweep, for c = n - 1 down to 0, every pair:

   - L[c][i] = f(L[c+1][i], L[c+1][j] + R[c][j])
   - L[c][j] = sat(f(L[c+1][i], R[c][i]) + L[c+1][j])

2. Right sweep, for c = 0 up to n - 1, every pair:

   - R[c+1][i] = f(R[c][i], L[c+1][j] + R[c][j])
   - R[c+1][j] = sat(f(R[c][i], L[c+1][i]) + R[c][j])

3. Decisions: u[i] = 1 when L[0][i] + R[0][i] < 0, else 0, and x[i] = 1 when
   L[n][i] + R[n][i] < 0, else 0 (unsaturated sums). Frozen bits always decide
   0, because L[0][i] is at least -31.

4. Early-stop check: the re-encoded word u x G, where G is the n-fold Kronecker
   power of [[1, 0], [1, 1]], equals x over all N bits. Over GF(2), stage c of
   the encoder sets v[i] = v[i] XOR v[j] for the same pairs.

Decoding ends after the iteration t at which ``ES_EN`` is 1 and the check
passes (the status reports ``early_stop`` = 1), or else after iteration
t = max(1, ``ITER_CAP``). The output is u of iteration t, and the status reports
t iterations. L[0] and R[n] are used only by the decisions, and are never
stored.

Message storage
---------------

Code column c maps to physical column p = c + 9 - n, so that the channel LLRs
always sit in physical column 9 and the frozen prior in column 9 - n. The left
and right messages of each physical column live in one of four bank groups by
the parity of p: ``l_even``, ``l_odd``, ``r_even`` and ``r_odd``. Each group is
three macros sharing one address, giving a 384-bit word of 64 messages, with
message k of a word in bits 6k + 5 to 6k and macro m holding word bits
128m + 127 to 128m. A column of N rows takes max(1, N/64) words, word w holding
rows 64w to 64w + 63 (for N = 32, lanes 32 to 63 are unused).

Each group has two code-word slots. The word address of word w of physical
column p in slot s is

    address = 40 s + 8 (p >> 1) + w

so a slot holds five columns of eight words, and 80 of the 256 words are used.
A stage reads two groups and writes a third, so each single-port macro makes at
most one access a cycle.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Reads
     - Writes
   * - left, stage c
     - L(c+1), R(c)
     - L(c), not stored for c = 0
   * - right, stage c
     - R(c), L(c+1)
     - R(c+1), not stored for c = n - 1

The loader writes the channel column into ``l_odd`` (column 9) and the frozen
prior into the right group of column 9 - n, in cycles that the decoder leaves
free on those groups.

Pipeline
--------

Pairing follows the code stage c, while the bank group follows the physical
column p. Below stage 6 both rows of a pair lie in one word, and the read
permutation pairs lane i with lane i + 2^c. From stage 6 to 8 the partners lie
in words w and w + 2^(c-6), which are read on consecutive cycles. Each read
side then holds both words of a pair until the array has taken its second half,
and the write side assembles both result words before writing them, because the
macro has no write mask.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - macros sample the read address
   * - 1
     - read data registered beside the macro
   * - 2
     - read permutation registered at the butterfly inputs
   * - 3 to 5
     - butterfly stages (input sum, sign-minimum and normalization, output sum)
   * - 6
     - write permutation registered beside the macro
   * - 7
     - macros sample the write

The loop from a read address to the write of its result must stay at or below
ten edges for every stage.

Internal interfaces
-------------------

``decoder_core`` groups the message banks, the read and write permutations, the
butterfly array, the scheduler and the early-stop unit. ``polar_decoder``
instantiates it beside the loader, the output stream, the APB registers, the
configuration crossing and the reset synchronizers. All signals below are in the
``core_clk`` domain, and ``core_reset`` is the delayed, active-high core reset.

.. list-table:: ``decoder_core`` ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``, ``test_enable``
     - in
     - 1
     - ``core_clk``, ``core_reset``, ``scan_en`` for the clock gates
   * - ``chan_valid``, ``chan_ready``
     - in, out
     - 1
     - loader write request to ``l_odd``, granted when no decoder access uses the group
   * - ``chan_address``, ``chan_data``
     - in
     - 8, 384
     - word address and data of that write
   * - ``prior_valid``, ``prior_ready``
     - in, out
     - 1
     - loader write request to the right group of column 9 - n
   * - ``prior_odd``, ``prior_address``, ``prior_data``
     - in
     - 1, 8, 384
     - group (1 for ``r_odd``), word address and data
   * - ``slot_free``
     - out
     - 2
     - slot s may be filled by the loader
   * - ``load_done``
     - in
     - 1
     - one-cycle pulse: the slot in ``load_slot`` is fully loaded
   * - ``load_slot``, ``load_log2n``, ``load_tag``, ``load_error``
     - in
     - 1, 4, 8, 1
     - the slot and its descriptor, valid with ``load_done``
   * - ``cfg_iter_cap``, ``cfg_norm``, ``cfg_es_en``
     - in
     - 6, 3, 1
     - the core's copy of ``CONFIG``, sampled when a code word starts decoding
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1
     - a decoded code word is offered to the output stream
   * - ``result_bits``, ``result_status``
     - out
     - 512, 20
     - u (bits at and above N zero) and the status beat's bits 19:0

The loader fills slots in the order 0, 1, 0, 1, and the scheduler decodes them in
the same order. A slot stops being free at its ``load_done``, and is free again
once its result has been taken by the output stream. A code word with a length
error takes a slot, is not decoded, and returns zero bits in its turn.

Wrapper ports are ``clock_gate (clk, enable, test_enable, gated_clk)``,
``bit_sync (clk, d, q)``, ``reset_sync (clk, rst_n, test_mode, reset)`` and
``sram_256x128 (clk, enable, write, address, write_data, read_data)``.
``reset_sync`` contains the two-flop synchronizer (asynchronous assert,
synchronous release) and the two plain flops after it, and its output
``reset`` is active high.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - ``func``
   * - ``apb_pclk``
     - 5.0 ns, asynchronous to ``core_clk``
     - ``func``
   * - both
     - 10.0 ns (100 MHz)
     - ``shift``

In ``func``, case analysis holds ``scan_en`` and ``scan_mode`` at 0, and in
``shift`` both are 1. Each domain has a ``reset_sync``: a two-flop synchronizer
with asynchronous assert and synchronous release, then two plain flops. Every
other flop has a synchronous reset from the last of these or none, because no
ASAP7 scan flop has an asynchronous reset. The two plain flops make the internal
reset assert on a clock edge, so that the port gating, the clock-gate enables
and the registers all see it in the same cycle. ``scan_mode`` bypasses the
synchronizer so that the reset pin controls reset during test. Every clock-gate
enable includes its domain's reset, so that a synchronous reset reaches the
gated flops.

Configuration crosses from APB to core by a four-phase handshake of levels.

- The APB side keeps a pending flag, set by every ``CONFIG`` write, by the end of
  the APB reset, and while the core's need level (synchronized) is high. When the
  flag is set and both its request and the synchronized acknowledge are low, it
  loads the holding word from ``CONFIG``, raises the request and clears the flag.
  It drops the request when the acknowledge arrives.
- The core side captures the holding word into its copy when the synchronized
  request is high and its acknowledge is low, then raises the acknowledge and
  drops the need level. It drops the acknowledge when the request falls. The
  need level is high from the core reset until the first capture.
- A request that is already high when the core leaves reset may have waited
  through the reset and carry a word older than a later ``CONFIG`` write. The
  core acknowledges such a request without capturing it, and captures only a
  request that it has seen low since its reset. Its need level then brings a
  fresh word, so ``in_ready`` never opens on a stale configuration.

Status crosses back the same way, with a 36-bit holding word (the 20 status bits
and the 16-bit count). The core loads a newest-status register whenever a code
word completes, and starts a transfer from it when one is pending, its request
and the synchronized acknowledge are low, and at least 32 cycles have passed
since the core reset.

Neither holding word has a reset, and the synchronizer flops have none. A reset
of the sending side then leaves the word that the receiver may be sampling
unchanged, so a receiver never captures a mixture of old and new bits. The
32-cycle wait after a core reset covers the longest time in which the APB side
can still answer a request from before the reset (two APB synchronizer edges,
the capture edge and two core edges, about 17 ns).

The receiving side captures the word three core edges (2.7 ns) or three APB
edges after the request rises, and the sender holds the word until the
acknowledge returns. The crossing paths are bounded by ``set_max_delay`` of
0.909 ns.

Iteration time and size
-----------------------

A stage of a 512-bit code has 256 pairs, and the P butterfly units take P pairs
a cycle, so a stage issues W = 256/P cycles of work. The next stage reads what
this one writes, so it starts in the cycle after the last write. A stage
therefore takes W cycles plus its loop, the number of edges from the read
address of its last word to the write of that word's result.

.. list-table:: Loop from read address to write, in edges
   :header-rows: 1

   * - Stages
     - P = 32
     - P = 16
   * - below 6
     - 7
     - 8
   * - 6 to 8
     - 9
     - 10
   * - decision stages: left 0, right n - 1
     - none
     - none

Below stage 6 the loop is the seven edges of the pipeline table. At P = 16 a
word's 32 pairs take two array cycles and the word is written after its second
half, which adds one edge. From stage 6 to 8 the partner word is read one cycle
later, which adds one edge, and both result words are written only after the
last pair leaves the array. That adds one more edge at P = 32 and three more at
P = 16, where a pair of words takes four array cycles. The result at P = 16
would be 11, so one register comes out of the cross-word path at P = 16 to hold
it at 10. Every stage is then within the bound of 10.

The two decision stages, left stage 0 and right stage n - 1, store nothing, so
the next stage does not wait for their writes (the tail length in the stage
scheduler). Left stage 0 takes its W cycles. Right stage 8 of N = 512 pairs
across words. Its partner word is read one cycle later, and one idle cycle
follows it, because a within-word stage would otherwise load the word register
while it still holds the last pair's second word. It therefore takes W + 2
cycles.

An iteration of N = 512 runs 18 stages, nine in each sweep. Twelve of them
(stages 0 to 5, twice) pair within a word, and six (stages 6 to 8, twice) pair
across words. Left stage 0 and right stage 8 are the decision stages. The P = 32
row is what the RTL takes. The P = 16 row is an estimate by the same rule, not
measured.

.. list-table:: Cycles per iteration at N = 512
   :header-rows: 1

   * - P
     - W
     - Stages below 6
     - Stages 6 to 8
     - Iteration
     - Bound
     - Margin
   * - 32
     - 8
     - 11 x 15 + 8 = 173
     - 5 x 17 + 10 = 95
     - 268
     - 324
     - 56 (17%)
   * - 16 (estimate)
     - 16
     - 11 x 24 + 16 = 280
     - 5 x 26 + 18 = 148
     - 428
     - 468
     - 40 (9%)

For example, a code word at the reset cap of 8 iterations decodes in
8 x 268 = 2,144 cycles (1.95 us) at P = 32. The next code word's 20 input beats
and the last one's nine output beats take far less, so loading and draining
hide behind decoding. The bench's ``FIGURE iteration_cycles`` is another
measure: the mean interval between code words sent back to back, at a cap of
4, divided by 4 and rounded up. ``make bench`` (``test=workload``) measures that
interval at 1,073.0 cycles (4 x 268 + 1) and the figure at 269, as in the
release 1.4 run.

Choice of P
~~~~~~~~~~~

P is a parameter of the RTL and is 16 or 32, the values in the accepted range
of 16 to 32 that split a word's 32 pairs evenly over the units. Both values are
synthesized once with the same settings, and we keep the one whose cell count,
buffers and ties aside, comes nearer 50,000, without cutting any function. The
counts and the choice go into the first-synthesis run record, and ``PARAMS``
reports P.

The iteration bound follows P. At P = 32 it is 324 cycles, the specification's
goal for ``bench_iteration_cycles`` as locked. At P = 16 it is 468 cycles, and
the goal item stands in ``signoff/pending`` with that reason until the locked
goal is restated.

Size estimate
~~~~~~~~~~~~~

The estimate below is for P = 32 and comes before any synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Basis
     - Flops
     - Other cells
   * - Butterfly array
     - 32 units, three pipeline stages of about 56 bits, about 250 gates each
     - 1,800
     - 8,000
   * - Read permutations
     - two networks, outputs registered at 32 x 4 x 6 bits
     - 800
     - 9,000
   * - Bank read data registers
     - 4 x 384 bits, with the port arbitration
     - 1,500
     - 2,500
   * - Write permutation and write data registers
     - 4 x 384 bits
     - 1,500
     - 5,000
   * - Cross-word hold and write assembly
     - both words of a pair on each side
     - 1,500
     - 2,000
   * - Early stop
     - u and x decisions (2 x 512), two re-encoding stages of 512
     - 2,000
     - 5,500
   * - Loader
     - beat register, word packing, prior conversion
     - 600
     - 2,000
   * - Output stream
     - 512-bit buffer, status and output beat
     - 600
     - 1,500
   * - Control
     - scheduler, APB registers, crossings, reset synchronizers
     - 500
     - 3,500
   * - Total
     -
     - 10,800
     - 39,000

That is about 11,000 flops and 39,000 other cells, or 50,000 in all. At P = 16
the array and the read permutation outputs halve, which saves about 5,000
cells.

The specification's ``cells`` value is 100,000, twice the estimate, because
synthesis settings alone move the count by half. The size check allows the
synthesized netlist 1.5 times that value, 150,000 cells with buffers and ties
aside. So the check only catches a gross error, and it is the rule for P that
aims the design at 50,000.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long side east-west. The core is sized
so that the standard-cell area of the synthesized netlist plus the area of the
twelve macros is 48% of the core, which leaves room for the permutation wiring.
The macro measures 16.720 um by 84.000 um in its LEF, or 1,404.48 um2, so the
twelve take 16,853.76 um2. The Liberty states a smaller area (1,375.94 um2),
which we do not use.

A worked example for 6,000 um2 of standard cells:

1. Cells and macros take 6,000 + 16,853.76 = 22,853.76 um2.
2. The core is 22,853.76 / 0.48 = 47,612 um2.
3. Its height is sqrt(47,612 / 1.5) = 178.2 um, and its width is
   1.5 x 178.2 = 267.2 um.

The macro row takes the north 84 um of that core, which leaves a band of
267.2 um by 94.2 um for the logic. Each further 1,000 um2 of cells widens the
core by about 6 um (7,000 um2 gives 273.0 um by 182.0 um). Note that the scan
flops alone take about 3,900 um2 (10,800 ``SDFHx1`` at 0.3645 um2), so 6,000 um2
holds only if the other cells average about 0.05 um2.

The outline is fixed at RTL freeze. Its final figures, computed by this rule
from the cell area of the first synthesis (``flow/floorplan.py``, which rounds
the core to whole rows and sites and adds a 2.16 um die margin), are:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized standard-cell area
     - 6,632.2 um2 (46,393 cells; 43,475 without buffers and ties)
   * - macro area
     - 16,853.8 um2 (12 x ``fakeram_256x128``)
   * - core
     - 270.918 x 180.630 um, 48,935.9 um2
   * - die
     - 275.238 x 184.950 um, 50,905.3 um2
   * - starting utilization
     - 47.99%

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a64d6c8``, with P = 32 and the outline above.
The runs that could still call for an RTL change (first synthesis, first
placement, the clock tree trial, and the second pass through the clock tree,
global route and three iterations of detailed routing, recorded under
``runs/``) found no path that repair could not meet (setup within 3.1 ps after
global route), no congestion caused by the RTL (no global-route overflow), and
no scan or reset structure that the sign-off rejects (crossings, structure,
equivalence and the RTL comparison pass on the globally routed netlist). The
worst placed path, the read side's group select fanning out to every lane, met
timing after repair. The open misses (clock insertion, hold on scan hops,
detailed-route violations) lie in the clock tree and the flow, not in the RTL.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

One change has been made since, for the release 1.0 sign-off's only setup
miss (release 1.0 record, section "Results"): the register that selects the
even or odd group of a read permutation (``side_odd``) drove the selects of all
384 bits across the side through 13 buffers, about 450 ps, and missed setup at
SS by 10.2 ps. Each read permutation now holds eight copies of it, one for
each 48-bit slice of the word, with a keep attribute so that synthesis does
not merge them. The function is unchanged; 14 flops are added.

Macro row
~~~~~~~~~

The macro has all its signal pins on M4 along one of its 84 um edges, and it
obstructs M1 to M4 only. In the LEF's own orientation the pins are on the west
edge, with the read data (``rd_out``) from 0.0 to 36.6 um, the write data
(``wd_in``) from 39.2 to 75.8 um, and the address, ``we_in``, ``ce_in`` and
``clk`` from 78.4 to 83.6 um.

The twelve macros sit in one row flush with the north core edge, in three lane
slices of four. Slice m holds macro m of each group (``l_even``, ``l_odd``,
``r_even``, ``r_odd``), which is word bits 128m + 127 to 128m. Messages 21 and
42 straddle two macros, so they span two neighbouring slices.

Within a slice the two L macros face each other across a shared pin channel of
10 um, and so do the two R macros. The two pairs sit back to back, and so do
neighbouring slices. Every macro is flipped so that its clock, address and
enables are at its south end, toward the logic. A macro whose pins face east is
rotated by 180 degrees (``S``), and one whose pins face west is mirrored north
to south (``FS``).

A left-sweep stage reads one L group and writes the other, and a right-sweep
stage does the same with the R groups. The read and write data of a pair
therefore meet at the south end of its own channel, and the read and write data
registers sit there, in the band just below each channel mouth. The channels
hold no standard cells.

A slice is 16.72 + 10 + 16.72 + 16.72 + 10 + 16.72 = 86.88 um wide, and the row
is 3 x 86.88 = 260.64 um. The example core of 267.2 um leaves 6.6 um beside
it, so the channels cannot be widened by much.

Channel tracks
~~~~~~~~~~~~~~

A channel serves the 2 x 267 pins of its two macros. The 22 clock, address and
enable pins lie within 6 um of the south end and leave at once, so the channel
carries the 512 data nets north to south on its vertical layers.

.. list-table:: Tracks in a 10 um channel
   :header-rows: 1

   * - Layer
     - Pitch (LEF)
     - Tracks
   * - M3
     - 0.036 um
     - 277
   * - M5
     - 0.048 um
     - 208
   * - M3 and M5
     -
     - 485
   * - after the router's 0.25 adjustment
     -
     - 364

The channel is 148 tracks short of the 512 nets. Even M7 (0.064 um, 156
tracks) would bring it only to 481 after the adjustment. The buses therefore
also leave over the macro row. A net rises from its M4 pin to M5 in the channel,
jogs on M6 out over its macro, and runs south on M5 or M7 above the macro. Over
one macro of 16.72 um, M5 offers 348 tracks and M7 261, or 261 and 196 after the
adjustment, less the macro power straps on M5. A pair thus offers about 900
tracks over its macros for the shortfall of about 150 nets. No clock wire
crosses the row, because the macro clock pins face south, so M6 and M7 over the
row are left to the buses.

The channel width, the mouths and the density are judged at the first global
route from its congestion map, which goes into a run record before RTL freeze.
The row is redesigned if they overflow.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The band south of the row holds the logic:

- the read permutations, the butterfly array and the write permutation, each
  part under the slice that holds its lanes
- the loader in the west, beside the input pins
- the early stop and the output stream in the east, beside the output pins
- the scheduler in the middle of the band, since its addresses go to every
  slice
- the APB registers, the configuration crossing and the reset synchronizers in
  the south, beside the APB pins

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - west
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[191:0]``
     - 195
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_last``
     - 67
   * - south
     - ``core_clk``, ``core_rst_n``, the 83 ``apb_`` ports and the 20
       ``scan_`` ports
     - 105
   * - north
     - none
     - 0

``core_clk`` lies on the south edge within 15 um of the southwest corner,
beside the modem's clock generator. The west and east pins are spread along the
band's part of their edges, since the row fills the north 84 um.

Clock tree
----------

Structure
~~~~~~~~~

``core_clk`` enters at the southwest corner. A buffered trunk on M6 and M7,
under a non-default rule of double spacing, runs from there to the
middle of the band and fans out to branch buffers, then to clock gates and leaf
buffers near the registers. The macro clock pins lie along the south edge of the
row, beside the channel-mouth registers, and join the register tree there rather
than a tree of their own, so a macro and its data registers share a branch.

The buffers and clock gates of the tree are SLVT, and the flops are LVT. Clock
gates sit at the leaf level on the bank data registers, the butterfly pipeline,
the early-stop and output buffers and the loader buffer. The kit's flow
settings list the ``ICG`` and ``SDF`` cells as don't-use, so our flow removes
them from that list.

``apb_pclk`` enters on the south edge among the APB pins and feeds a small tree
in the APB logic, held to the same limits.

Building and balancing
~~~~~~~~~~~~~~~~~~~~~~

The flow builds the tree in these steps, in this order:

1. A clock gate of more than 64 registers is copied, and its registers are
   shared out among the copies in order along the longer side of their box, so
   that no gate drives registers across the band. Each copy is the same cell
   on the same enable and test enable.
2. The tree step builds from the port, with every gated net named as a clock
   net of its own, so that it balances no gate against another. Gates are
   clustered six at most within 40 um.
3. The port's repeater, which the tree step's clock-net repair leaves part way
   to the root, moves to the port, with a second one half way where it would
   drive more than 70 um, so that the port's driving cell drives no long wire.
4. A net of the tree that drives other clock cells (buffers, inverters, clock
   gates), one of whose inputs is over 40 ps at SS in the placement estimate,
   splits in two halves across the longer side of its loads' box. The half
   further from the driver moves to a copy of the driver, driven from the
   driver's own input net, so that no load changes its depth. The copy stands
   a quarter or half of the way from the driver to its half's centre, and the
   driver stays or moves a quarter of the way to its own half's centre,
   whichever of the four gives the lowest worst input slew over the parent net
   and both halves, since both moves lengthen the parent net. In the
   release 1.0 run the four level-2 nets of ``core_clk`` each drove 8 to 10
   leaf buffers over up to 99 um from one ``BUFx16f`` and held 27 of the 28
   clock-net pins over 45 ps at SS (release 1.0 record, section "Results").
5. Each clock gate and each leaf buffer of free registers is a branch. The
   tree step's own delay buffers are taken out, and a branch that ends more
   than 30 ps before the latest one moves onto a ``BUFx12f`` stage shared
   with the early branches of its net within 30 um, up to six times.
6. Register clock pins (not those of the clock gates) over 40 ps at SS in the
   placement estimate move to a ``BUFx8`` of their own, one for each group of
   them within 30 um. The buffer
   is the leaf buffer's sibling on its parent net where the group's centre
   lies within 10 um of the box of that net's pins, so that the registers keep
   their depth; else it hangs below the leaf buffer. Where its group lies more
   than 10 um outside the box of the leaf net's remaining loads (or the leaf
   buffer, if none remain), it stands half way between that box's edge and the
   group, so that neither the leaf net nor the new net stretches across the
   whole distance. A leaf net that gets a buffer below it moves its other
   registers onto buffers too, grouped in the same way, so that it drives
   clock cells alone and is routed as a trunk net, on the clock layers with
   the trunk rule. In the split pass ``clknet_leaf_7_core_clk_regs`` kept one
   register beside three such buffers and was routed with the signals. Its
   global route looped 50 um south on M2 and M3, and two of the buffers'
   inputs read about 200 ps at SS (split pass record, section "Results").
7. The macro clock pins join the tree beside their nearest clock gate, on a
   chain of buffers that grows until the pin's arrival is no more than 10 ps
   ahead of the registers' mean arrival.
8. The scan chains are re-stitched by clock arrival, after every step that
   changes an arrival.
9. After the tree step's timing repair, every cell with a pin on a trunk net
   keeps its outline 2.08 um clear of every M6 and M7 strap pair, onto whole
   rows and sites, and the ECO stage does the same for its new buffers and for
   the cells of leaf nets that its split turns into trunk nets. Trunk nets have
   only M6 across and M7 upright, and the clock wire report allows wire below
   M6 only within 2 um of a pin. A pair inside that window takes the tracks
   over it and within the trunk rule's double spacing of it. A wire that
   crosses the pair lands on the first track beyond it, the pair's joint width
   (0.672 um on M6, 1.28 um on M7) plus the double spacing and half a wire
   width (0.080 um) past its near edge. From a pin d um from the near edge,
   that landing lies inside the window only for d < 1.248 um on M6 (0.640 um
   on M7), and then on a few tracks; from there to 2.08 um the pin has neither
   a track beyond the pair inside the window nor the window's full width of
   tracks on its own side. The clearance is the window plus the spacing and
   half width, 2.08 um, so that every track of the window lies on the pin's
   own side of the pair. In release 1.3, with a clearance of 1 um, the
   register tree's root buffer ``clkbuf_0_core_clk_regs`` stood 1.18 um below
   the M6 pair at y = 47.616 to 48.288 um. The M6 tracks between its pin and
   the pair were held by signal wires at its column, and the M7 tracks of the
   column by two other trunk nets, so its wire climbed 2.95 um of M5 across
   the pair to the first free M6 track beyond it, at y = 49.424 um, 1 um
   outside the window. The legalizer can return a moved cell toward a pair
   where its new site is taken, so the cells that still break the clearance
   after legalization take the nearest free run of sites that keeps it,
   within 30 rows and 20 um. The tree step and the ECO stage print the count of
   trunk pins that break the clearance. On release 1.3's tree-step database
   (1 um clearance), 1,159 of the 2,375 trunk pins lay within 2.08 um of an
   M6 pair and 481 of an M7 pair; after the move, legalization and seating, 6
   pins of 3 cells did, for which no clear site lay within that reach.
   Earlier versions moved the cells under a crossing of both pairs (split
   pass), then 1 um clear of any pair (release 1.3): the global router reads
   the routing cells under a pair as edges without capacity for the trunk
   nets, at a usage of about 200 against 13 to 22, and in release 1.2 211 of
   its 218 upright congestion cells lay under M7 pairs and 214 of its 249
   level ones under M6 pairs (release 1.2 and 1.3 records). In release 1.4
   the tree step moved 1,214 cells and seated 404, and left 7 pins of 4 cells
   in breach; the root buffer's climb was gone and the global route took 3
   extra iterations. The seating moves each cell alone, and in the crowded
   ``stop_unit`` gates it left the ``ICGx1`` gates of ``word[3]`` and
   ``word[7]`` 33.8 and 26.1 um of wire from their first ``BUFx16f``, which
   put 4 clock-net pins over 45 ps at SS, worst 73.5 ps (release 1.4 record,
   section "Clock slew"). Both the move off a pair and the seating therefore
   keep each moved cell within reach of its clock nets: on every clock net of
   the cell, the worst driver-to-load distance (Manhattan, between pin
   centres) may not grow past the larger of its value before the move and the
   reach of the net's driver, 8 um behind a clock gate and 45 um behind a
   buffer. The ``ICGx1`` gate is the weakest trunk driver, and drives one
   ``BUFx16f``: release 1.4's four pins over 45 ps were such inputs at 19.1,
   19.4, 25.9 and 33.7 um from their gates, at 53.8, 53.4, 65.7 and 73.5 ps
   on the routed SS extraction, about 27.6 ps plus 1.36 ps a um, which reaches
   42 ps at 10.6 um; the reach keeps a quarter of that for the route's
   detours. A ``BUFx16f``'s output slew rises about 0.74 ps a fF, and clock
   wire adds about 0.13 fF a um, so about 0.09 ps a um at the driver and
   about twice that at the far pin; the fullest leaf net read 29.8 ps at its
   far pin, 12 ps short of 42 ps, which that reaches at about 60 um, and the
   reach keeps a quarter of it. The move off a pair takes the other side of
   the pair where the nearer side breaks the reach. The seating takes the
   nearest free clear site within reach; failing that, a gate and the one
   buffer that it drives try the nearest pair of free sites within the
   gate's reach of each other; failing that, the cell takes the nearest clear
   site within reach that holds only cells that the legalizer may push aside
   (not trunk cells, macros or fixed cells), and the legalizer then pushes
   them aside with every trunk cell held in place. A cell with none of these
   stays where it is and is counted as breaking the clearance. Both steps
   print the worst distance on the nets of the cells that they moved, before
   and after, and the largest growth on one net. In the ECO stage every cell
   that the seating moves, trunk cell or pushed aside, routes again. On
   release 1.4's placement, with the tree step repeated under this rule
   (release 1.5 record, section "Trials"), the move off a pair kept 5 cells in place for their
   reach, the seating placed 410 cells, 11 of them over cells pushed aside
   (largest push 1.3 um), and no trunk pin of 2,375 was left within the
   clearance; the ``stop_unit`` gates stood 1.4 to 7.2 um of distance from
   their ``BUFx16f``.
10. In the ECO stage, a trunk net that still has wire below M6 outside pin
    access after its rerouting round, on a segment at least 1 um from its
    pins, is routed again with a window closed to it below M6. The window is
    the segment's box grown by 0.3 um, and every stretch of track on M2 to M5
    across it becomes an obstruction, except where another net's wire or via,
    a supply shape or a macro pin lies within the layer's spacing of it
    across the track, or within the spacing and a pitch along it. The trunk
    nets whose M6 or M7 wire runs through the window route again with it, on
    the guides that they had before the first round, lifted onto M6 and M7;
    every other wire stays fixed. The round stops after six iterations of the
    detailed router, the obstructions go, and a route that ends with
    violations is not kept: the same nets then route again without windows. In release 1.3 two such segments
    remained, track changes through M5 and M4 in the middle of M6 runs, 4 to 6
    um from any pin. At the one on
    ``clknet_0_core.stop_unit.word[7].encoded_gate.gated_clk`` (x = 204.6 to
    204.9 um, y = 21.84 to 22.22 um) the trunk net of ``word[3]`` took the next
    M6 track ahead with its own M7 jog at x = 204.752 um, and the M7 tracks on
    either side were held by the macro read-data wires
    ``core.left_odd.macro[2].memory.read_data[6:9]``; at the one on
    ``clknet_leaf_16_core_clk`` (x = 159.47 to 159.71 um, y = 55.06 to 55.26
    um) ``clknet_0_core_clk`` took the M6 track ahead and the M7 tracks
    beside it with two jogs of its own at x = 159.440 and 159.632 um. With
    every other wire fixed, the first round routed both nets the same way
    again. In release 1.4 the first round left one net with mid-run steps,
    which the windowed round cleared (22 and then 0 violations); one of the
    two trunk nets routed beside it came out with a 0.19 um step of its own,
    and no later round checked it (release 1.4 record). The clock wire report
    now runs on the whole die after each windowed round, and prints each
    failing net with whether the round routed it; the windowed round repeats
    while the report fails and a round finds a mid-run segment, two rounds
    at most, since each costs a detailed-route pass over the die of about 15
    minutes at eight threads, and twice that where it ends with violations
    and routes again without windows. The rounds did not converge: on
    release 1.4's ECO database two more rounds moved the one step from 0.19
    to 0.33 um, and in the clean run of commit ``47bf6b3`` the second round
    left 6 failing nets (3.40 um), every one of them routed in it (release
    1.5 attempt record). Routing the trunk nets beside an offender again
    gives them steps of their own, so the windowed round is not the way to
    hold the trunks on M6 and M7; what replaces it is not yet written.

Insertion estimate
~~~~~~~~~~~~~~~~~~

We estimate an ideal tree to the farthest register from the SS Liberty of the
kit (0.63 V, 100 C), stage by stage, with each stage's input slew taken from the
stage before. The path runs about 350 um from the pin to the far end of the
band. It takes four trunk segments of about 90 um, two to the middle of the band
and two on to its east end, then a branch buffer, a clock gate and two leaf
levels. The tree it implies reaches 4 x 6 x 4 x 4 x 28 = 10,752 flops, close
to our estimate. Trunk wire is taken at 0.0122 kohm/um and 0.16 fF/um (the
platform's M6 and M7 figures, at single width). Wire below the branch buffer is
taken at the platform's clock-wire figures of 0.0514 kohm/um and 0.145 fF/um,
which are higher. Wire delay is the Elmore delay to the farthest load.

.. list-table:: Ideal tree to the farthest register at SS
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - LVT (ps)
     - SLVT (ps)
   * - four trunk segments of 90 um
     - ``BUFx16f``
     - 17 to 23 fF
     - 118.3
     - 97.6
   * - branch to six clock gates
     - ``BUFx12f``
     - 24 fF
     - 32.2
     - 26.6
   * - clock gate to four leaf buffers
     - ``ICGx4``
     - 12 fF
     - 39.8
     - 32.2
   * - leaf buffer to four leaf buffers
     - ``BUFx8``
     - 9 fF
     - 41.9
     - 33.6
   * - leaf buffer to 28 flops
     - ``BUFx8``
     - 17 fF
     - 41.7
     - 34.2
   * - cells
     -
     -
     - 274
     - 224
   * - wire
     -
     -
     - 36
     - 37

With the aging derate, cells count 1.092 times and wire 1.05 times:

- LVT: 1.092 x 274 + 1.05 x 36 = 337 ps
- SLVT: 1.092 x 224 + 1.05 x 37 = 283 ps

An LVT tree leaves only 13 ps of the 350 ps limit for the balancing, the
real wire routes and the detour around the macro row, while an SLVT tree leaves
67 ps. The slew at the flops stays near 34 ps in LVT, within the 45 ps limit.

Limits
~~~~~~

After the tree and on the routed design, at SS with the aging derate, both
clocks must meet these limits:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - insertion delay
     - 350 ps
   * - skew
     - 80 ps
   * - transition on clock nets
     - 45 ps
   * - registers on port paths
     - within 30 ps of the mean clock arrival, at every corner

The input registers lie near the clock entry and the output registers at the
far end of the band. Both therefore need their branches balanced to the mean
arrival rather than left at their natural one. Our clock insertion and skew
script checks insertion and skew, and the sign-off checks the transitions and
the port registers.

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

A leaf net is a clock net that drives a register or macro clock pin, and every
other clock net is a trunk net (the port net, and the nets of the trunk, branch
and clock-gate inputs). Leaf nets may route on M2 to M7. Trunk nets route on M6
and M7. A segment of a trunk net on M1 to M5 counts as pin access when every
point of it lies within 2 um of one of that net's own pins, driver or load, and
any other trunk wire below M6 is an error. The window is 2 um because the via
stack from a cell pin on M1 up to M6 may have to step past the pins of the
neighbouring cells and the power straps on M5, which takes the router a few
tracks on each layer, while a trunk that runs between branches below M6 is
longer than that. The clock-wire-by-layer report lists
each clock net's wire length by layer and the trunk wire below M6 outside pin
access, which must be zero.

A trunk net keeps its direct path in the global route. The router negotiates
all nets at once, and where the butterfly band's M6 is full a trunk net gives
way: in the tree pass, the top net of one clock-gate copy ran 26 um south and
back to cross 44 um, and its far loads read 88.8 ps at SS. The flow therefore
routes the trunk nets alone first, in a session of their own, and after the
full route gives each trunk net that came out more than 8 um and 10% longer on
M6 and M7, or with more runs below M6, its guides from that first route. The
full route takes a trunk net that drives only clock gates for a leaf net and
routes it with the signals, which is how 45 um of one such net came to lie
below M6. On the tree pass's global route 13 trunk nets qualify, the port's
own net among them (71.8 um of guide alone, 161.3 um in the full route). Blocking two tracks along every trunk run for the full route was
tried first and dropped: the signals then detoured so far that a macro output
net reached 94 fF and setup at global route fell to -621 ps.

Power grid and IR drop
----------------------

The grid has these layers:

- M1 and M2 rails along the cell rows
- straps on M5 (0.216 um every 10.8 um), M6 (0.288 um every 10.8 um) and M7
  (0.544 um every 21.6 um), each pitch holding one ``VDD`` and one ``VSS``
  strap
- wide straps on M8 and M9 (1.6 um every 16 um) that carry the current, with
  the M9 straps as the block's supply pins (M8 and M9 carry no signal)
- over the macro row, M5 straps (0.12 um every 4.32 um) that join each
  macro's M4 power pins, placed where they leave its bus tracks free

The static drop budget is 2% of the supply on each rail, which is 14 mV at the
0.7 V of the sign-off power run. The block is flat and owns its whole budget,
and the modem top keeps its own share above the M9 pins. We aim at about 1.8%
so that later repair does not use up the margin.

The macro Liberty gives each clock edge 1.345 pJ of internal energy and
128.9 uW of leakage.

.. list-table:: Power of the macros
   :header-rows: 1

   * - Item
     - Figure
   * - clock pin, 2 x 1.345 pJ a cycle at 1.1 GHz
     - 2.96 mW
   * - leakage
     - 0.13 mW
   * - Liberty power of one macro
     - 3.1 mW
   * - the specification's figure for an active macro
     - 3.0 mW
   * - one macro
     - 6.1 mW (8.8 mA at 0.7 V)
   * - the row of twelve
     - 73 mW (105 mA at 0.7 V)

The data and address pins add 0.013 pJ a transition, a few tenths of a
milliwatt at the workload's activity, which the sign-off power run takes from
the workload. The macro Liberty is a typical-only view (0.7 V, 25 C), so these
figures are estimates.

Current by region
~~~~~~~~~~~~~~~~~

The workload power of the routed pass was 98.2 mW, and it sets the current
that each region carries.

.. list-table:: Current density by region (routed pass, 0.7 V)
   :header-rows: 1

   * - Region
     - Power
     - Area
     - Current density
   * - macro row, one macro
     - 6.2 mW
     - 16.72 x 84 um
     - 6.3 uA/um2
   * - logic south of the row, average
     - 24 mW, of which 7.1 mW in clock buffers
     - about 270 x 96 um
     - 1.3 uA/um2
   * - densest window of the logic (x 119 um, y 43 um)
     - 0.42 mW
     - 10.8 x 21.6 um
     - 2.6 uA/um2

A macro's current enters through 55 M4 pins for each rail across its whole
width, so its straps share it evenly, and the row dropped no more than the
logic in the first routed pass. The logic is different. A cell's current runs
along its M1/M2 rail to the nearest M5 strap, then along that strap to the
nearest M6 crossing. The M5 strap gathers a band as wide as its pitch
(p5), and the drop at the middle of a span between M6 crossings (p6) is

   V = J x p5 x (Rs / w) x p6^2 / 8

for a current density J and an M5 sheet resistance Rs = 0.463 ohm a square.
The rails themselves add less than 0.5 mV. With the new M5 strap, M6 is the
largest term by the same formula (about 2.2 mV at 2.6 uA/um2, M7 1.3 mV, M8
and M9 together 0.6 mV), so the next step, if margin is needed, is the M7
pitch.

.. list-table:: Drop along an M5 strap
   :header-rows: 1

   * - Grid
     - w
     - p6
     - at 1.3 uA/um2
     - at 2.6 uA/um2
   * - first routed pass
     - 0.12 um
     - 21.6 um
     - 3.2 mV
     - 6.3 mV
   * - now
     - 0.216 um
     - 10.8 um
     - 0.4 mV
     - 0.9 mV

Halving p6 takes a quarter of the drop and the wider strap a little under a
half more. The extra M6 straps take 7% of the M6 tracks (3.5% before), and
the M5 straps 5% of the M5 tracks (3% before). The grid script does not
keep the core's M5 straps out of the pin channels: they cross channels 0, 1
and 2 at their full height, and take about 12 of the 208 M5 tracks of
channel 0 (about 8 before). The M2 to M5 via stacks, now 0.208 um wide on M3,
block about 6 M3 tracks a strap in the logic (about 4 before).

Before the change, each candidate grid was drawn on the routed pass's
database and solved with its workload power and the sign-off's sheet
resistances, fed from the M9 pins.

.. list-table:: Static drop of candidate grids on the routed pass
   :header-rows: 1

   * - Grid change
     - ``VDD``
     - ``VSS``
   * - none (first routed pass)
     - 2.47%
     - 2.50%
   * - macro M5 straps 0.216 um every 2.16 um
     - 2.44%
     - 2.50%
   * - M7 every 10.8 um
     - 1.97%
     - 2.08%
   * - M6 every 10.8 um
     - 1.57%
     - 1.55%
   * - M6 and M7 every 10.8 um
     - 1.25%
     - 1.24%
   * - M6 every 10.8 um, M5 0.312 um
     - 1.23%
     - 1.19%
   * - M6 every 10.8 um, M5 0.216 um (chosen)
     - 1.27%
     - 1.28%

The worst point of the chosen grid lies at the clock root buffer in the
middle of the logic (105.3 um, 53.2 um), midway between two M5 straps and
two M7 straps. The sign-off ``ir`` check judges the grid that the flow draws.

Constraints
-----------

The constraints are written by clock and interface, one file per mode
(``constraints/func.sdc`` and ``constraints/shift.sdc``), in ps and fF.

Clocks and derates
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``apb_pclk``
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 30 ps
     - 8 ps

The derates are 5% OCV with the 4% aging on top of the late side. The aging
also lands on capture clock paths for hold, because those paths are late.

.. list-table::
   :header-rows: 1

   * - Object
     - Late
     - Early
   * - cells
     - 1.092
     - 0.95
   * - nets
     - 1.05
     - 0.95
   * - macro (typical-only view, 10%)
     - 1.144
     - 0.90

The maximum transition is 90 ps on data nets and 45 ps on clock nets. In
``func`` case analysis holds ``scan_en`` and ``scan_mode`` at 0, and in
``shift`` at 1.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers, so the SDC is
read again after the clock tree is built. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Maximum input and output delay
   * - ``in_*`` (``in_ready`` too)
     - ``func``
     - ``core_clk``
     - 360 ps
   * - ``out_*`` (``out_ready`` too)
     - ``func``
     - ``core_clk``
     - 450 ps
   * - ``apb_*`` apart from the clock and reset
     - ``func``
     - ``apb_pclk``
     - 2.5 ns
   * - ``scan_in``, ``scan_out``
     - ``func``
     - the clock of the chain
     - 40% of that clock's period (364 ps or 2.0 ns)
   * - every timed port
     - ``shift``
     - either
     - 40% of 10 ns, 4.0 ns

Every input is driven by a ``BUFx2_ASAP7_75t_L``, the clocks included, and every
output drives 5 fF.

The test controls ``scan_en`` and ``scan_mode`` are constants in both sign-off
modes, so no signed-off path starts at them. The flow leaves them free, so that
the shift paths get hold repair, and gives the paths from them a setup of ten
core periods and a hold at the launch edge (``set_multicycle_path -setup 10``
and ``-hold 9``). This holds for the block as long as the tester keeps both
controls stable for ten core periods (9.09 ns) before the next rising edge of
either clock, which any scan protocol at the 10 ns shift period does, and the
integration notes pass the rule on to the top. The exception changes no
constraint that the sign-off reads. It only spares the flow a one-period scan
enable tree across the die, which the shift period does not need.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing path and both reset inputs are bounded by ``set_max_delay`` of
909 ps with ``-ignore_clock_latency``, together with ``set_false_path -hold``.
From APB to core this covers the configuration holding word, its request and
the status acknowledge. From core to APB it covers the status holding word, its
request, the configuration acknowledge and the need level. It also covers
``core_rst_n`` and ``apb_presetn`` into their synchronizers (in ``func`` only,
since in ``shift`` the tester drives the resets like any other input, from
the mean clock arrival with a minimum delay of 0). The bound is one
core period, while the receiver captures a holding word three core edges
(2.7 ns) or three APB edges (15 ns) after the request rises, so a word settles
long before it is used. Each exception carries its reason in a comment.

The flow reads the functional constraints with the test controls free, and
there the resets keep their hold and removal checks, timed as in ``shift``.
Hold repair then covers the reset paths of both modes. In the first routed
pass, which dropped them, removal at the APB reset synchronizer missed by
25.2 ps in ``shift``.

Worked port budget
~~~~~~~~~~~~~~~~~~

For ``in_data``, the path from the port to the loader's beat register has:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - -30
   * - input delay
     - -360
   * - left for the path and the register
     - 519
   * - setup of ``SDFHx1`` at SS
     - about -26
   * - capture register up to 30 ps ahead of the mean arrival
     - -30
   * - port driver ``BUFx2`` into about 4 fF, derated
     - about -33
   * - left for wire and logic
     - about 430

So the beat register must sit close to the west pins, and ``in_valid`` and
``in_first`` have room for about ten gates of loader control ahead of their
registers. On the output side, ``out_data`` has 909 - 30 - 450 = 429 ps, from
which a clock-to-output of about 83 ps (derated) and the same 30 ps of arrival
offset leave about 316 ps for the wire to the east pins.

Verification
------------

The reference model (``model/polar_model.py``) implements the decoding rule of
section "Decoding algorithm" bit for bit. The case generator
(``tests/cases/make_cases.py``) runs it and writes the input and expected beats
of every run into ``tests/cases``, and those generated files are committed with
it. The testbench (``tb/polar_decoder_tb.sv``) is self-checking.
It drives both streams and the APB port, compares every output beat with the
model's, and accepts either outcome wherever the interface document allows two.

The testbench is written from the interface document alone, by an engineer who
writes none of the RTL, so that a misreading of the interface does not pass into
both. One check of ``test=config`` is the exception. It takes the time that an
idle configuration crossing needs from section "Clocks, resets and crossings"
of this document, because the 100 ns of the interface leave room for a crossing
that sends more than it should.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - ``test=workload``
     - twelve code words of N = 512 back to back, ``ITER_CAP`` = 4,
       ``ES_EN`` = 0, ``out_ready`` held high
     - every beat, and prints ``FIGURE iteration_cycles``, the mean interval
       between status beats from the fourth one on, divided by the cap and
       rounded up
   * - ``test=lengths``
     - every length from 32 to 512, code words that stop early and code words
       that run to the cap, LLRs of -32
     - every beat, bit for bit
   * - ``test=caps``
     - ``ITER_CAP`` 0, 1, 2 and 63 with several normalizations, lengths up to
       512
     - every beat, so that early iterations show at the port
   * - ``test=backpressure``
     - ``out_ready`` low at random and for stretches of up to 3,000 cycles,
       gaps in ``in_valid``
     - no beat lost or repeated, order kept, input stalls when both slots
       are full
   * - ``test=config``
     - ``CONFIG`` writes at random times while code words load, decode and
       drain, two writes in quick succession, the same value twice, then
       eighteen writes with the crossing idle at different APB phases, six of
       them just after a write to ``COUNT``, each followed by an N = 32 code
       word whose descriptor transfers no sooner than two APB periods and three
       core periods after the write
     - old or new configuration as the interface allows, and the new value for
       each code word after an idle write
   * - ``test=registers``
     - reset values, writes of all ones, writes to read-only registers, reads
       and writes of unmapped addresses, traffic between them
     - read data, ``apb_pslverr``, whole ``STATUS`` and ``COUNT`` pairs
   * - ``test=framing``
     - ``log2n`` outside 5 to 9, ``in_first`` = 1 in mid code word, beats with
       ``in_first`` = 0 before a descriptor, reserved bits set
     - length-error output in its place, partial code word dropped, the loader
       resynchronizes on ``in_first``
   * - ``test=core_reset``
     - ``core_rst_n`` alone, asserted between clock edges in mid code word,
       with the sender dropping or holding its beat, with the output buffer
       full and ``out_ready`` low, and during a status transfer, after an odd
       and an even number of ``CONFIG`` writes, then a descriptor and an APB
       read in the first cycle after the reset ends
     - no handshake completes that the block then drops, ``out_valid`` stays
       low until a new code word completes, the stream resumes at the next
       ``in_first``, ``STATUS`` and ``COUNT`` read whole
   * - ``test=apb_reset``
     - ``apb_presetn`` alone, between clock edges, in mid traffic with a
       transfer waiting, around the configuration request edge and while
       idle, after an odd and an even number of writes, then a stream beat and
       an APB transfer in the first cycle after the reset ends
     - ``apb_pready`` low in reset, ``CONFIG`` back to its reset value,
       decoding goes on and takes the default, no mixture of old and new bits
   * - ``test=gating``
     - each reset pin falling at several offsets between edges, with a beat or
       transfer offered at edges 1, 2 and 3 after it falls
     - ``in_ready``, ``out_valid`` and ``apb_pready`` fall just after edge 2,
       transfers on edges 1 and 2 complete normally, none on edge 3 or later
   * - ``test=crossing``
     - APB resets around the edge at which a ``CONFIG`` write completes, and
       core resets 1 to 40 cycles after a code word completes, while traffic
       runs
     - no code word decodes with a mixture of configuration bits, ``STATUS``
       and ``COUNT`` always read a pair that the model produced
   * - ``test=mixed``
     - random groups of faults, gaps, stalls and ``CONFIG`` writes
     - every beat, as above

Every run ends with ``BENCH PASS`` when it passes, has a watchdog, and all runs
together take under 40 seconds. The workload run also gives the activity for the
sign-off power check.

A short four-state simulation in Icarus Verilog holds both resets for eight
edges of their clocks, then releases them and runs an N = 32 code word and an
APB read. From the third edge after a domain's reset pin falls, ``in_ready``,
``out_valid``, ``out_last``, ``apb_pready`` and ``apb_pslverr`` must never be
unknown.

The sign-off is ``signoff run signoff/polar_decoder.toml``, which
``make signoff`` runs after rebuilding the design to GDS, together with our own
scripts. On every landing CI runs
``signoff run signoff/polar_decoder.toml --only lock,design,bench,mutants``,
which runs coverage too.

Two mutants of the sign-off draw survive the bench. One inverts the clock-gate
test pin on a quarter of the write-permutation register, and the other holds a
read-permutation gate enable at 1. Both registers then load in extra cycles
whose contents nothing uses, so no port shows either mutant. A check on the
gate enables would have to reach inside the design, which the sign-off's rules
for the bench refuse, and the mutants run on a flattened netlist that has no
such hierarchy. Only a proof of equivalence can settle them, and the sign-off's
proof does not finish on these two within its time limit.

Three other mutants change only the time that a ``CONFIG`` write takes to reach
the core, and the idle-crossing checks of ``test=config`` catch them. With the
APB side's pending flag stuck at 1 (two mutants), the configuration is resent
endlessly, and a new value can wait for the resend in flight. With
``apb_paddr[3]`` stuck at 0 in the ``CONFIG`` address compare, a write to
``COUNT`` starts a transfer of the unchanged value, and a ``CONFIG`` write just
after it waits for that transfer. Either way the new value can reach the core
up to 20 ns later than an idle crossing takes, which is still inside the 100 ns
of the interface.

Some behaviour is not reached by any run. The 32-cycle wait before a status
transfer after a core reset cannot be exercised from the ports, because even a
length-error code word sent as ``in_ready`` opens completes only just after the
wait has ended. Under output back-pressure, the bench takes the
latest start of decoding as the time of the first output beat, so for code
words in flight during a ``CONFIG`` write it accepts the new value a little
later than the 100 ns rule would. For an APB transfer that waits through an
APB reset, ``test=gating`` checks that ``apb_pready`` stays low until the fourth
``apb_pclk`` edge after ``apb_presetn`` rises and that the transfer completes
after that edge with the right data, but it accepts completion on the fifth
edge as well as on the sixth, the second edge after the APB side leaves reset
that the interface gives. Neither COUNT wrapping nor a reset pulse shorter than
three clock edges is tested.

CI also runs ``signoff run signoff/polar_decoder.toml --early`` on the design
that it placed.
