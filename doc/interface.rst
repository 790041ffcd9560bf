Polar decoder interface
=======================

The block ``polar_decoder`` decodes one polar code word at a time by normalized
min-sum belief propagation. Code words of N = 2^n bits (n from 5 to 9) arrive on
a 192-bit input stream and leave as 512 decoded source bits and a status beat on
a 64-bit output stream. An APB slave sets the iteration cap, the normalization
factor and early stop, and reports the last result. This document gives what is
seen at the ports, and is enough to write a testbench from. The decoding rule
itself, which the reference model implements bit for bit, is in the
specification, section "Decoding algorithm".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - input beat accepted when high with ``in_valid``
   * - ``in_first``
     - in
     - 1
     - ``core_clk``
     - high on the descriptor beat of a code word
   * - ``in_data``
     - in
     - 192
     - ``core_clk``
     - descriptor, frozen mask or LLR beat
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - output beat taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - decoded bits or status
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - high on the status beat, the last of a code word
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer error
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - both
     - scan chain outputs (0 in the RTL, the chains are stitched after placement)

Both streams follow the usual valid/ready rules. A beat transfers on a rising
``core_clk`` edge at which valid and ready are both high. A sender holds valid,
data, ``in_first`` and ``out_last`` unchanged until the beat transfers. The block
may drop ``in_ready`` at any time, and never waits for ``out_ready`` before
raising ``out_valid``. Every output comes straight from a flip-flop, apart from
the reset gating described under "Resets".

Input stream
------------

A code word is one descriptor beat, then ceil(N/192) frozen-mask beats, then
N/32 LLR beats, back to back on the stream (gaps in ``in_valid`` are allowed
anywhere).

.. list-table:: Descriptor beat (``in_first`` = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``log2n``
     - code length as n, valid from 5 to 9
   * - 15:8
     - ``tag``
     - returned in the status beat
   * - others
     - reserved
     - sent as 0 and ignored

Mask beat k carries frozen bits 192k to 192k + 191, with bit i of the beat for
bit 192k + i of the code. A set bit means that the source bit is frozen to 0.
Bits at and above N in the last mask beat are ignored. N = 512 therefore takes
three mask beats, and N = 32, 64, 128 and 256 take one, one, one and two.

LLR beat k carries channel LLRs 32k to 32k + 31, with LLR 32k + j in bits
6j + 5 to 6j as a two's-complement number. A positive LLR means that 0 is the
likelier bit. The value -32 is taken as -31. The block applies no scale of its
own. With ``NORM`` below 7 a magnitude of 1 normalizes to 0, so the demapper
scales its LLRs to use the six-bit range.

``in_first`` is high on every descriptor beat and low on the other beats. The
block reads it as follows.

- While waiting for a descriptor (after a reset, or after the last beat of a
  code word), beats with ``in_first`` = 0 are accepted and discarded.
- A beat with ``in_first`` = 1 in the middle of a code word ends that code word:
  its beats so far are discarded, it produces no output, and the beat is taken
  as the descriptor of the next code word.

A descriptor with ``log2n`` outside 5 to 9 is a length error. The block then
accepts 19 more beats as for N = 512 (unless ``in_first`` ends the code word
early, and then it gives no output), does not decode, and returns eight zero
data beats and a status beat with the length-error flag set and zero
iterations.

Output stream
-------------

Every accepted code word (length error included) produces nine beats, in the
order in which the code words arrived: eight data beats, then a status beat with
``out_last`` = 1. Data beat k (k = 0 to 7) carries decoded source bits 64k to
64k + 63, bit j of ``out_data`` being source bit 64k + j. Bits at and above N are
0. Frozen bits decode as 0. A core reset can cut a code word short, so the
receiver takes the nine beats that end with ``out_last`` as a code word and
discards any beats before them.

.. list-table:: Status beat (``out_last`` = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - from the descriptor
   * - 11:8
     - ``log2n``
     - the descriptor's length field as received
   * - 17:12
     - ``iterations``
     - iterations run, 1 to 63 (0 after a length error)
   * - 18
     - ``early_stop``
     - early stop was enabled and the last iteration passed its check
   * - 19
     - ``length_error``
     - the descriptor's length field was outside 5 to 9
   * - 63:20
     - reserved
     - 0

Registers
---------

The APB slave (APB3 protocol, no wait states in normal operation) decodes the
full 12-bit ``apb_paddr``. ``apb_pready`` is high in the access phase of every
transfer that no APB reset catches. A transfer that is in progress when the APB
side enters reset, or that starts during the reset, completes on the second
``apb_pclk`` edge after the APB side leaves reset. ``apb_prdata`` is valid in
the access phase in which ``apb_pready`` is high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``CONFIG``
     - RW
     - 0x0001_0608
     - [5:0] ``ITER_CAP``, [10:8] ``NORM``, [16] ``ES_EN``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [19:0] as the status beat of the most recent code word to enter the
       output buffer, length errors included
   * - 0x008
     - ``COUNT``
     - RO
     - 0x0000_0000
     - [15:0] code words completed since the core reset, length errors
       included, wrapping; until the first of them, the value from before the
       reset
   * - 0x00C
     - ``PARAMS``
     - RO
     - 0x0000_5920
     - [5:0] butterfly units P, [11:8] largest n (9), [15:12] smallest n (5)

``ITER_CAP`` is the most iterations a code word may take, and a value of 0 acts
as 1. ``NORM`` sets the normalization factor (``NORM`` + 1)/8, so the reset value
6 gives 7/8. ``ES_EN`` enables early stop. Bits of ``CONFIG`` outside its fields
read as 0 and ignore writes. ``PARAMS`` reads 0x0000_5920 with P = 32 and
0x0000_5910 with P = 16.

A read or write of any other address, and a write to a read-only register,
completes with ``apb_pslverr`` = 1, has no effect and reads as 0.

``STATUS`` and ``COUNT`` are updated when a code word enters the output
buffer. They cross to the APB clock together, so software can read a count and
the status of that count's last code word. The registers can lag the output
stream. Once the block has been idle for 100 ns, they show the last
code word, or 0 after an APB reset that no status transfer has followed.

Configuration timing
--------------------

The core keeps a copy of ``CONFIG`` and decodes each code word with the copy that
it holds when that code word starts decoding. A write to ``CONFIG`` reaches the
copy within 100 ns of the APB edge at which the write completes. So a code word
whose descriptor beat transfers 100 ns or more after the write decodes with the
new value. A code word already in the block at the write decodes with either
the old or the new value, and the bench must accept both. Writing the same value
again has no effect on decoding.

Resets
------

Each domain has its own reset. Both assert asynchronously at the port. Inside,
each domain's reset is synchronized and then delayed by two more flip-flops, so
that the logic, the clock-gate enables and the port gating all enter and leave
reset on a clock edge of their own domain.

- ``in_ready``, ``out_valid`` and ``apb_pready`` are each the AND of a register
  and the domain's delayed reset. Counting the first edge of the domain's
  clock after the reset pin falls as edge 1, they fall just after edge 2. A beat
  or transfer on edge 1 or 2 completes normally, and none completes on edge 3 or
  later until the reset has ended.
- After ``core_rst_n`` rises, the core leaves reset after four ``core_clk``
  edges. After ``apb_presetn`` rises, the APB side leaves reset after four
  ``apb_pclk`` edges.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Seen at the ports
   * - core only
     - Every resident code word is dropped, including any beats still to be
       sent on the output stream. ``out_valid`` goes low. ``in_ready`` stays low
       until the core is out of reset and has received a configuration from the
       APB side. It opens within 100 ns of the core leaving reset, or within
       50 ns of the APB side leaving reset where that is later. The next beat
       that the loader uses is the first one with ``in_first`` = 1; beats
       before it are accepted and discarded.
       ``STATUS`` and ``COUNT`` keep their values until the next code word
       completes, and ``COUNT`` then reads 1. APB transfers are unaffected.
   * - APB only
     - ``apb_pready`` is low while the APB side is in reset, so a transfer in
       progress waits. ``CONFIG`` returns to its reset value, and ``STATUS`` and
       ``COUNT`` read as 0 until the next status transfer arrives. That
       transfer can carry the last code word that completed before the reset,
       when its transfer was in flight during the reset. Decoding goes
       on. The core receives the reset value of ``CONFIG`` within 50 ns of the
       end of the APB reset and uses it for code words that start decoding
       after that.

A transfer that starts in the first cycle after a reset ends is handled
normally: an APB transfer waits with ``apb_pready`` low and completes on the
second ``apb_pclk`` edge after the APB side leaves reset, and a stream beat
waits with ``in_ready`` low until the core holds a configuration.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Loader and decoder on one message bank in one cycle
     - The decoder wins and the loader retries. Decoding never stalls for
       loading. The input stream may stall (``in_ready`` low) while the loader
       waits, and a second code word waits for a free slot.
   * - ``CONFIG`` write while a code word decodes
     - That code word keeps its configuration. See "Configuration timing".
   * - Two ``CONFIG`` writes in quick succession
     - The core ends with the second value. It may or may not decode a code
       word with the first.
   * - Output back-pressure (``out_ready`` low)
     - ``out_valid`` and the beat hold. The decoded word waits in the output
       buffer, and decoding of the next code word stops when it completes
       until the buffer is free. The input stream then stalls when both slots
       are full. No beat is lost or repeated.
   * - Core reset while the output buffer is full and ``out_ready`` is low
     - The buffered word is dropped. After the reset, ``out_valid`` stays low
       until a new code word completes.
   * - APB read of ``STATUS`` or ``COUNT`` while a code word completes
     - The read returns the old or the new pair, never a mixture.
   * - Malformed descriptor
     - See "Input stream". Its output keeps its place in the order.
   * - ``in_first`` = 1 in the middle of a code word
     - The partial code word is dropped without output, and the new one starts.
