Design review
=============

The plan of the polar decoder was reviewed before design work, with only the
requirements and the plan in hand. The review worked concrete cases through the
plan by hand (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only faults that a failing case
shows. The plan was fixed before the specification was written. Findings R1 to
R12 come from that review, and S1 to S3 from a second review of the same kind.
G1 to G4, C1 to C3 and P1 come from a review of three later changes to the
architecture (the power grid, the clock split and the scan port buffers),
made with the files and read-only queries on the databases of the closure
pass. For the grid that review came after its first run, the closure pass;
the other two changes have had no full run yet. C4 to C9 come from a review of
the clock tree steps of commit ``3561002`` (gate copies, branch balancing,
grouped split, port repeater), made with the files and read-only queries on
that commit's tree-step database of the clock split trial. C10 to C16 come
from a review of the tree-net split, the split buffer's placement and the
``side_odd`` copies, made with the files, read-only queries on a tree-step
trial on the release 1.0 placement, and Yosys and a bounded SAT check on the
read permutation alone, before the full run of commit ``e9e250f``. C17 to
C20 come from a review of the register split's rule for leaf nets, made with
the files and read-only queries on a trial of the tree step and global route
on the split pass's placement, while the full run of commit ``a69d593`` was
in synthesis and placement. C21 and C22 come from the release 1.4 record's
two misses, read on that run's databases, before the changes of release 1.5
to the tree step's seating and the ECO stage's rerouting rounds.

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
       (about 55,000). An iteration of N = 512 then takes about
       11 x 24 + 16 + 5 x 26 + 18 = 428 cycles (estimate, "Iteration time and
       size"), which meets the requirements' 468 but fails the locked goal of
       324.
     - serious
     - P is 16 or 32, and the goal follows P: 324 cycles at 32 as locked, 468
       at 16 with the goal item pending until the locked goal is restated.
       Fixing P at 32 regardless was not taken, because the requirements ask
       for the size nearest the estimate ("Iteration time and size").
     - first-synthesis run record in ``runs/``, ``test=workload``
       (``FIGURE iteration_cycles``)
     - covered: P = 32, 268 cycles an iteration; ``FIGURE iteration_cycles``
       (interval per code word at a cap of 4, over 4, rounded up) 269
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
   * - G1
     - The grid script keeps no M5 strap out of the pin channels. The core's
       0.216 um VDD straps run the full height of channels 0, 1 and 2 (x about
       25.2, 68.4 and 111.6 um), and channel 0 also carries a VSS strap, so it
       loses about 12 of its 208 M5 tracks, against about 8 with the old
       straps.
     - medium
     - The specification now states the cost ("Power grid and IR drop").
       Trimming the straps above the macro keep-out inside the channels is not
       done.
     - congestion over the channels at the next global route
     - run: release 1.3's global route left no congestion cell over the
       macro row (y from 98.76 um) after five or ten extra iterations, and
       ended with no overflow; the straps were not trimmed
   * - G2
     - By the specification's own formula, M6 and not M5 is now the largest
       strap term (about 2.2 mV at 2.6 uA/um2 against 0.9 mV).
     - low
     - Text corrected ("Power grid and IR drop").
     - none needed
     - covered
   * - G3
     - The measured drop, 1.53%, is 0.26 points over the prediction of 1.27%.
       The worst point, ``clkbuf_1_0_0_core_clk``, lies at the middle of an
       M5 by M6 mesh cell whose 10.8 by 10.8 um window holds 11 BUFx16f clock
       buffers and 2 clock gates, a hot spot that a region's mean current does
       not show. The prediction was solved on an older tree.
     - medium
     - None yet. Drop is judged on each new tree, and root buffers under a
       strap crossing or local straps there are the fix if margin runs out.
     - sign-off ``ir`` check of each full run
     - run: 1.53% VDD and 1.46% VSS (closure pass), under 2%
   * - G4
     - The M2 to M5 via stacks are 0.208 um wide on M3 and block about 6 M3
       tracks a strap, against about 4.
     - low
     - Cost stated in the specification.
     - M3 use at the next global route
     - run: in release 1.3 M3 kept 62% of its capacity after the strap and
       via blockages and the 0.35 adjustment, and the global route used
       37.9% of it, with no overflow
   * - C1
     - A split register's new buffer hangs on the trunk net that feeds its
       leaf buffer, at the register's centre. On the closure pass's placement
       this stretches ``clknet_2_3_0_loader.lower_clock`` from 25.2 to 84.4 um
       and ``clknet_1_0_0_core_clk_regs`` from 129.4 to 179.8 um, on the nets
       that hold most of the clock pins over 45 ps at SS.
     - high
     - A group's buffer is a sibling only where the group's centre lies
       within 10 um of the box of the parent net's pins, else a child, and a
       group spans 30 um at most (commit ``3561002``; clock split trial).
     - tree-step trial, then the clock report of a full run
     - run on the tree step only, and the finding holds: the project's clock
       report on the closure pass's placement reads the worst clock-net slew
       at SS 112.1 ps with the sibling split against 106.0 ps with the child
       split, both at ``clkbuf_leaf_0_core_clk_regs/A``, and 94 pins over
       45 ps against 93 (placement estimate). With the fix the tree step of
       commit ``888b0f3`` reads 34 pins over 45 ps, worst 70.0 ps, and no
       sibling was placed (clock split trial, p4), nor in the tree pass,
       whose routed clock-net misses lie on trunk nets that the split did not
       touch; fixed
   * - C2
     - The scan chains are re-stitched by clock arrival before the split, so a
       moved register, which then clocks earlier than its old leaf-mates, can
       sit on a scan hop that the hold window no longer bounds.
     - medium
     - The split now comes before the re-stitch (commit ``3561002``); the
       tree step's log shows the split's lines ahead of the re-stitch's.
     - hold in shift at FF on hops across a split buffer
     - fixed: hold in shift at FF +9.8 ps in the tree pass
   * - C3
     - The tree step with the sibling split still reads 377.0 ps latest
       arrival, over 350 ps (394.7 ps with the child split). The project's
       clock report on the same tree-step databases reads 65.9 ps skew with the
       sibling split and 85.3 ps with the child split.
     - medium
     - Gate copies and own branch balancing (clock split trial): the tree step
       of commit ``888b0f3`` reads 336.0 ps and 42.0 ps skew.
     - clock report of the next full run
     - fixed: 340.0 ps insertion and 65.8 ps skew on the routed database of
       the tree pass
   * - P1
     - Scan port buffers: placed at the port and legalized later, supplied by
       the stitch's own global connect, named once per port, and no port is
       buffered twice, since the flow buffers ports before global placement
       and the stitch runs after it. No concrete case showed a fault.
     - none found
     - None needed. Shift timing of ``scan_in`` hold and ``scan_out`` setup with
       the buffers is not yet measured.
     - sign-off ``slack`` and ``electrical`` in shift of the next full run
     - covered: the tree pass's sign-off passes the port buffers, and shift
       setup (+744.4 ps) and hold (+9.8 ps)
   * - C4
     - The split took every ``*/CLK`` pin, clock gates' included. In the
       tree step of ``3561002``, 7 of its 15 buffers drove only gates, six of
       them siblings on the ``clknet_2_*_0_core_clk`` trunk nets, and the
       worst pin (``cts_clock_split_14/A``, 78.6 ps) was one of them. Putting
       the 11 gate pins back in memory took the worst to 70.0 ps and the
       latest arrival from 341.9 to 333.6 ps.
     - high
     - The split takes register clock pins only (commit ``888b0f3``).
     - clock split trial, p4
     - fixed on the tree step
   * - C5
     - Three balancing stages of 15 to 21 ps each left all 22 leaf buffers of
       the free registers 53 to 75 ps before the latest branch, which set the
       75.9 ps skew, and the step said nothing about it.
     - medium
     - Up to six stages, and a warning for every branch still outside the
       window (commit ``888b0f3``).
     - clock split trial, p4 (skew 42.0 ps)
     - fixed: 65.8 ps skew routed, tree pass
   * - C6
     - The macro clock chains were built when ``flow/macro_clock.tcl`` was
       sourced, before the port move, the delay buffer removal, the stages
       and the split, which rewire the gates' nets. Trial p3 stopped on it
       (``FLW-0939``), and in p2 a chain stood beside a gate that the split
       had moved.
     - medium
     - The chains are built after the split, just before their balancing
       (commit ``888b0f3``).
     - clock split trial, p4
     - fixed on the tree step
   * - C7
     - The scan re-stitch keeps each chain's last flop, so the hop into it can
       come from the earliest leaf. In p2 the hop into
       ``core.left_even.macro[1].data_register[13]`` had its capture clock
       58.5 ps after its launch at SS and -18.3 ps of hold at FF after the
       tree step's repair. 17 of 10,496 hops go to a clock more than 10 ps
       later.
     - medium
     - None yet. Take the last leaf nearest the last unit's arrival, or free
       the last unit. The hold repair of the tree step and the global route
       mends such a hop with delay cells meanwhile.
     - hold in shift at FF of the next full run
     - run: release 1.3 met hold in shift at FF by +7.3 ps, with the hops
       padded by hold cells; the re-stitch itself is unchanged, so the fix
       stays open (README, "Open")
   * - C8
     - The port repeaters come from the tree step's own clock-net repair, not
       from the placement repair, as the code, the specification and the trial
       record said, and a skipped move was only an info line.
     - low
     - Text corrected, and a skipped move is a warning (commit ``888b0f3``).
     - the tree step's log
     - fixed
   * - C9
     - ``insert_buffer`` appends a number to the names that it is given, so
       the split's log named buffers that the database holds under other
       names.
     - low
     - The split and the port repeater create their buffers by name in the
       database (commit ``888b0f3``).
     - the tree step's log
     - fixed
   * - C10
     - A split buffer below a leaf buffer was held within 10 um of the box
       of the leaf net's other pins, and that box held the leaf buffer and a
       dummy load only where every register had moved. In the trial
       ``cts_clock_split_7`` stood 10 um from ``clkbuf_leaf_7_core_clk_regs``
       and ran 68.9 um to its four registers (``output_buffer.beat[1..3]``,
       ``out_last``), which read 60.1 to 60.5 ps at SS in the estimate.
     - high
     - Dummy loads are left out of the box, the leaf buffer stands for it
       where no load remains, and a far group's buffer stands half way
       between the box's edge and the group (commit ``e9e250f``).
     - tree-step trial on the release 1.0 placement (0 register pins over
       45 ps); split pass
     - run: release 1.3's clock report read no clock-net pin over 45 ps at
       SS on the routed, extracted database (worst 42.9 ps, at a register),
       so the half-way buffers' inputs are under the limit. The split pass's
       60.9 to 203.5 ps came before the ECO stage's register split and the
       lifted guides of the nets that it turns into trunk nets
   * - C11
     - A copy half way to its half's centre lengthened the parent net.
       ``clknet_1_1_0_core_clk`` went from 21.5 to 22.2 ps at its loads to
       39.7 to 45.2 ps, and ``cts_tree_split_4/A`` read 45.2 ps. Nothing
       checked the parent net after the split.
     - medium
     - Each split tries four positions of the copy and the driver and keeps
       the one with the lowest worst input slew over the parent net and both
       halves, with a warning where it stays over 40 ps (commit ``e9e250f``).
     - same trial (worst tree-net input 45.3 ps, at a leaf buffer)
     - fixed on the tree step
   * - C12
     - The half that stays on the driver can still reach far. On
       ``clknet_2_3_0_core_clk`` the driver stood at the east end of its own
       half (x 145.4 to 190.1 um), and three leaf buffers read 46.8 to
       52.6 ps.
     - medium
     - The position search of C11 may move the driver a quarter of the way to
       its own half's centre (7.7 um on that net in the trial).
     - same trial (45.3 ps at ``clkbuf_leaf_10_core_clk/A``); split pass
     - fixed: no leaf-buffer input over 45 ps routed in the split pass
   * - C13
     - The specification put the copy at its half's centre, where the code
       placed it half way.
     - low
     - Text corrected with the position search.
     - the specification, section "Building and balancing"
     - fixed
   * - C14
     - The setup margin's comment placed the lost slack in sign-off, where
       the logs put it in the detailed route (+0.3 to -5.2 ps) and the ECO
       stage (to -10.2 ps). The margin does not reach the ECO stage, which
       repairs to 3 ps.
     - low
     - Comment corrected. The 15 ps covers the 10.5 ps lost.
     - split pass (routed +30.5 ps, after the ECO stage +29.9 ps)
     - fixed
   * - C15
     - The two splits of the free registers' trunk nets
       (``clknet_1_*__leaf_core_clk_regs``) end up in series with balancing
       stages.
     - low
     - None: their pins read 12.5 to 33 ps, and the stages would add that
       delay anyway.
     - same trial
     - no change
   * - C16
     - No fault in the ``side_odd`` copies: same reset, enable and data, the
       slices cover bits 0 to 383 once, eight flops survive Yosys with the
       keep attribute (one without it), and a six-cycle SAT check from the all-zero state
       found the old and new modules equal on every output. The capture
       clock's early arrival through the permute gate, the other cause of
       the release 1.0 miss, is not addressed.
     - low
     - None. Setup on the ``slice[*].side_odd`` paths is read in the full
       run.
     - split pass (commit ``e1d6306``)
     - covered: setup +29.9 ps at SS
   * - C17
     - A leaf net that kept a register beside split buffers below its leaf
       buffer was routed with the signals. ``clknet_leaf_7_core_clk_regs``
       looped 50 um south on M2 and M3, and ``cts_clock_split_2/A`` and
       ``_3/A`` read 203.5 and 198.4 ps at SS in the split pass.
     - high
     - Such a net moves its other registers onto buffers too, so that it
       drives clock cells only and is routed as a trunk net (commit
       ``a69d593``).
     - trial: no clock net drives both registers and buffers, and the two
       nets have 73.0 and 42.8 um of guide, all on M6 and M7; full run of
       ``a69d593``
     - covered: in the leaf-trunk pass the two converted nets took M6 and M7
       guides, and no split buffer input was over 45 ps
   * - C18
     - The moved registers' groups take the ``BUFx8`` chosen for small, far
       groups. In the trial ``cts_clock_split_7`` drives 24 registers, which
       read 35.3 ps at SS in the estimate and arrive 7 ps later (23.4 ps
       with a ``BUFx16f`` in a scratch copy).
     - medium
     - None in the tree step, where the full run of ``a69d593`` has no slow
       pin behind the two kept groups. The ECO stage, which moves slow pins
       on the routed database, gives kept groups a ``BUFx16f`` (commit
       ``12a8fce``).
     - clock report of the leaf-trunk pass, and of release 1.1
     - no change in the tree step; covered in the ECO stage: in release 1.1
       it split three leaf nets onto six buffers, and the clock report read
       0 clock-net pins over 45 ps at SS (worst 44.3 ps)
   * - C19
     - The header of the global route's finishing script said that the
       router routes a net driving only clock gates as a leaf net. In the
       split pass none of the 64 such nets had a guide below M6.
     - low
     - Comment corrected.
     - the split pass's global-route database
     - fixed
   * - C20
     - Behind a clock gate every group counts as below the driver, so with
       the new rule all of a gate's registers would take one more stage after
       the branches were balanced.
     - low
     - None: in the trial all 1,180 leaf nets were driven by buffers.
     - the trial's tree-step database
     - no change
   * - C21
     - The tree step's seating moved each trunk cell alone to the nearest
       free site clear of the strap pairs, with no bound on its distance from
       its driver or loads. In release 1.4 it left the ``ICGx1`` gates of
       ``stop_unit`` ``word[3]`` and ``word[7]`` 33.7 and 25.9 um from their
       first ``BUFx16f`` (2.2 and 0.1 um in release 1.3): 4 clock-net pins
       read over 45 ps at SS, worst 73.5 ps, and the ``word[3]`` branch became
       the latest, taking insertion from 315.6 to 332.0 ps and skew from 58.6
       to 74.7 ps.
     - high
     - Every move of a trunk cell keeps each of its clock nets within its
       driver's reach (8 um behind a gate, 45 um behind a buffer, derived in
       the specification, section "Clock tree", step 9); a gate and its
       buffer may move together, and where no free site is in reach the cell
       takes a clear site over cells that the legalizer then pushes aside.
       The ECO stage routes every cell that this moves again.
     - tree-step trial on release 1.4's placement (no pin within the
       clearance, gates 1.4 to 7.2 um from their buffers); the clean run of
       ``47bf6b3`` for release 1.5
     - fixed in the tree step; not yet covered: the clean run of ``47bf6b3``
       repeated the trial's tree step and read 307.8 ps insertion, 52.1 ps
       skew and no gate or buffer input over 45 ps at SS on its base route,
       but stopped in the ECO stage, so no sign-off database shows the clock
       report (release 1.5 attempt record)
   * - C22
     - The ECO stage's windowed round checked no net after it routed. In
       release 1.4 it cleared its one net, but
       ``clknet_0_core.left_side.group[3].permute_gate.gated_clk``, one of the
       trunk nets routed again beside it, came out with a 0.19 um step of M5.
     - medium
     - The clock wire report runs on the whole die after each windowed round,
       naming each failing net and whether the round routed it, and the round
       repeats while it fails and finds a mid-run segment, two rounds at
       most (specification, section "Clock tree", step 10).
     - window-round trial on release 1.4's ECO database; the clean run of
       ``47bf6b3`` for release 1.5
     - open: the check after each round works, but the rounds do not
       converge. On release 1.4's database two rounds moved the one step
       from 0.19 to 0.33 um; in the clean run of ``47bf6b3`` the second round
       left 6 nets failing (3.40 um), all routed in it, and the third stopped
       the stage on a net without saved guides, fixed in commit ``ea70f83``
