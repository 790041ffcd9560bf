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

The check-node function of two signed values a and b is

    f(a, b) = s x floor(min(|a|, |b|) x (NORM + 1) / 8)

where s is -1 when exactly one of a and b is negative and +1 otherwise, and
NORM is the register field (0 to 7). The product needs no saturation, because
min(|a|, |b|) is at most 31 whenever one argument is a stored message. sat(v)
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
