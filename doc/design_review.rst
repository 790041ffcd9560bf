Design review
=============

The plan of the polar decoder was reviewed before design work, with only the
requirements and the plan in hand. The review worked concrete cases through the
plan by hand (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only faults that a failing case
shows. The plan was fixed before the specification was written. Findings R1 to
R12 come from that review, and S1 to S3 from a second review of the same kind.

A row's state became covered when its test or run passed, in the runs recorded
under ``runs/`` and the bench of the same commit. Sections named below
are those of "Polar decoder specification" unless the interface document,
"Polar decoder interface", is named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 19 8

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - If P = 32 synthesizes to 60,000 cells, the sizing rule picks P = 16
       (about 55,000). An iteration of N = 512 then takes
       12 x 24 + 6 x 26 = 444 cycles, which meets the requirements' 468 but
       fails the locked goal of 324.
     - serious
     - P is 16 or 32, and the goal follows P: 324 cycles at 32 as locked, 468
       at 16 with the goal item pending until the locked goal is restated.
       Fixing P at 32 regardless was not taken, because the requirements ask
       for the size nearest the estimate ("Iteration time and size").
     - first-synthesis run record in ``runs/``, ``test=workload``
       (``FIGURE iteration_cycles``)
     - covered: P = 32, 269 cycles
   * - R2
     - N = 32 uses physical stages 4 to 8. Reading stage 8 as the pairing
       distance pairs a row with word w + 4, while the whole column is one word
       and the partner is lane i + 16 (code stage 4).
     - minor
     - The pairing distance is 2^c for the code stage c, and the bank group
       follows the physical column p = c + 9 - n ("Message storage",
       "Pipeline").
     - ``test=lengths``
     - covered
   * - R3
     - At P = 32, stage 6 reads w0, w0', w1 and w1' on consecutive cycles. A
       one-word delay register already holds w0' when the upper halves of w0
       and w0' enter the array, so every code of 128 bits or more pairs wrong
       data.
     - serious
     - Each read side holds both words of a pair until the array has taken its
       second half, and the write side assembles both result words before
       writing them, for about 1,500 flops ("Pipeline").
     - ``test=lengths``, ``test=caps``
     - covered
   * - R4
     - The plan named the schedule flooding, but L(7) is computed from the L(8)
       of the same sweep. A model written as flooding disagrees with the RTL
       from the first iteration.
     - minor
     - The schedule is two sweeps in which each stage uses the newest messages
       ("Decoding algorithm").
     - ``test=caps`` at caps 1 and 2
     - covered
   * - R5
     - Two ``CONFIG`` writes leave a toggle request at 0. An APB reset alone
       resets it to 0 again, so the core sees no change and keeps the old cap
       while APB reads the default. A core reset alone after the same writes
       gets no reload either.
     - serious
     - A four-phase handshake of levels carries the whole configuration. It
       starts after every write, at the end of the APB reset and while the
       core's need level is high, and ``in_ready`` stays low until the core
       holds a configuration ("Clocks, resets and crossings").
     - ``test=core_reset``, ``test=apb_reset``
     - covered
   * - R6
     - ``in_ready`` and ``in_valid`` are high in cycle k and ``core_rst_n``
       falls 300 ps after edge k. The ``in_ready`` flop resets only at edge
       k + 1, where the demapper counts the beat as taken and the loader drops
       it.
     - serious
     - ``in_ready``, ``out_valid`` and ``apb_pready`` are each the AND of their
       register and the domain's internal reset, timed like a port register
       (interface, "Resets").
     - ``test=gating``, ``test=core_reset``, ``test=apb_reset``
     - covered
   * - R7
     - In ``shift`` every timed port must have 0 to 4.0 ns, so ``out_data``
       with its functional 450 ps fails the SDC check, and with no delay it is
       unconstrained. In ``func``, ``scan_in`` reaches the scan flops' SI setup
       check with no budget.
     - serious
     - The shift constraints give every timed port 0 to 4.0 ns. In ``func`` the
       scan data ports get 40% of their clock's period, and case analysis
       holds ``scan_en`` and ``scan_mode`` ("Constraints").
     - ``signoff run --early`` in CI in both modes, and the full sign-off
     - covered: ``--early`` in CI, and the full sign-off of the routed pass
       passes sdc (23 items) and constrained (19) in both modes
   * - R8
     - The output beat counter sits behind a clock gate that a beat advance
       enables. With ``out_ready`` held low the gate stays closed, a core reset
       never reaches the counter, and draining resumes after the reset.
     - serious if built
     - Every clock-gate enable includes its domain's reset ("Clocks, resets and
       crossings").
     - ``test=core_reset``, ``test=backpressure``
     - covered
   * - R9
     - A 10 um channel serves 2 x 267 pins. M3 and M5 give 277 + 208 = 485
       tracks, 364 after the router's 0.25 adjustment, for 512 data nets, and
       the row of 260.6 um leaves only 6.6 um of the 267 um core for wider
       channels.
     - serious for routing
     - The buses also leave over the macro row on M5 to M7 with M6 jogs, no
       clock wire crosses the row, and M5 over the row is shared with the macro
       power straps ("Floorplan").
     - global-route congestion run record in ``runs/``, before RTL freeze
     - covered: no overflow at the first placement and after the second
       pass's tree and repair; the routed pass's detailed route ends with 0
       violations
   * - R10
     - An ideal LVT tree from the southwest pin to the far end of the band
       reaches about 337 ps at SS with the 1.092 and 1.05 derates, against the
       350 ps limit and before the detour around the macro row.
     - minor
     - The tree's buffers and clock gates are SLVT (about 283 ps), the flops
       LVT, and the clock gates sit at the leaf level ("Clock tree").
     - clock insertion and skew script, at SS with the aging derate
     - covered: on the routed pass's database, with extracted wires, the
       script reads 338.9 ps and 66.6 ps skew (routed-pass record); the
       placement estimate of 375.4 ps had missed
   * - R11
     - The sign-off adds the specification's 3 mW to each macro's own Liberty
       power of about 3.1 mW, so the drop check sees about 6.1 mW a macro and
       73 mW for the row.
     - minor
     - The grid over the row is sized for 6.1 mW a macro ("Power grid and IR
       drop").
     - sign-off ``ir`` check
     - run, and the finding holds: with 74.2 mW in the macros the drop is
       2.47% on VDD and 2.50% on VSS against 2% (routed-pass record, in
       ``signoff/pending``)
   * - R12
     - The size check allows 1.5 times ``cells``, so the locked 100,000 allows
       150,000 cells, not 75,000.
     - minor
     - None. The value is twice the estimate on purpose, because synthesis
       settings alone move the count by half, and the rule for P still aims at
       50,000 ("Iteration time and size").
     - first-synthesis run record in ``runs/``
     - covered
   * - S1
     - After a core reset in mid code word the loader waits for a descriptor
       while the demapper goes on with the rest of that code word. Nothing on
       the stream marks a descriptor, so the loader never finds one again.
     - serious
     - The ``in_first`` input marks every descriptor. Beats before the next
       ``in_first`` are discarded, and ``in_first`` in mid code word ends that
       code word (interface, "Input stream").
     - ``test=core_reset``, ``test=framing``
     - covered
   * - S2
     - A reset that asserts between clock edges reaches the synchronous logic,
       the clock gates and the port gating in different cycles. An APB reset
       around the request edge lets the core capture a mixture of old and new
       configuration bits.
     - serious
     - Two plain flops follow each reset synchronizer, so that all three see
       the reset on one edge, and the holding words have no reset ("Clocks,
       resets and crossings").
     - ``test=gating``, ``test=crossing``
     - covered
   * - S3
     - A core reset during a status transfer leaves a corrupt status word, so
       ``STATUS`` and ``COUNT`` can read a mixture.
     - serious
     - The status holding word has no reset, the core waits 32 cycles after its
       reset before a transfer, and it starts a transfer only with the
       acknowledge low ("Clocks, resets and crossings").
     - ``test=crossing``
     - covered
