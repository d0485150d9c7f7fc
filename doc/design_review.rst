Hoiho-DFE design review
=======================

The plan was reviewed against the requirements by working concrete cases
through it step by step and recomputing its budgets. Only faults that a case
could show were kept. Rows R1 to R9 come from the first review. The fixes
changed the architecture, so the changed plan was reviewed the same way, and
rows S1 to S6 come from that second review. Each fix is now in the design
as the Hoiho-DFE specification describes it, and the runs named below are
bench runs listed in its section Verification.

The budgets that were recomputed and held are derived in the Hoiho-DFE
specification: the arithmetic widths, the reorder's addressing and capacity,
the pin counts, the spine tracks, the write bus, the SRAM read, the port
budgets, the IR split and the scan chain lengths.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The source sends 100 beats and stops. Block 3 has 12 of its 32 rows,
       and a scheduler that waits for all 32 never decides beats 90 to 99.
       Any pause of more than about 250 cycles inside a block breaks the
       320-cycle latency.
     - high
     - A block starts once its first row is written. The tile follows the
       write pointer, issues bubbles at unwritten rows and holds the loop on
       them. Collectors write each output beat as soon as it is complete.
     - ``stop``
   * - R2
     - Commits during back-to-back blocks. The working set switches as
       block b+8's first symbol enters the multipliers, while block b's last
       symbols, still ahead of the slicer, meet the new thresholds.
     - high
     - A block's first symbol carries a switch flag. The taps load as it
       enters the multipliers and the thresholds as it enters the slicer.
     - ``commit``, ``race``
   * - R3
     - A new broadcast reaches tiles armed by the previous commit that have
       not yet started a block, and a block takes words of both sets.
     - high
     - A commit arms the pending set and the first word of a broadcast
       disarms it. ``STATUS`` shows the commit pending until all tiles have
       taken it.
     - ``double_commit``
   * - R4
     - With ``smp_valid`` always high the input gains one block per round,
       since a tile gets a block every 240 beats and needs 256 cycles.
       ``smp_ready`` stays high for about 4,000 cycles while latency climbs to
       about 536. One long ``dec_ready`` stall leaves the extra block in the
       buffers for good.
     - high
     - A tile's next block is written only after the tile has read all rows
       of its current block (refined by S1).
     - ``always_valid``, ``stall``
   * - R5
     - A 32-beat write burst starts on a row boundary. Four queued rows and
       the current row hold 32 symbols, and the refill read after the burst
       arrives 2 cycles late, so a tile with no margin stalls.
     - medium
     - The queue holds five rows and the current one, and the tile can issue
       a bubble.
     - ``gaps``, and the row queue's assertion that no bubble follows a free
       port with the next row written
   * - R6
     - ``cfg_rst_n`` falls during a broadcast. Later words read as zero, one
       word can be caught changing, and the commit still follows. All tiles
       then take a set that was not programmed.
     - medium
     - The set is copied into a ``clk`` shadow in one cycle while the request
       is held. A configuration reset before the core confirms the request
       cancels the transfer.
     - ``cfg_reset``
   * - R7
     - ``rst_n`` pulses in mid-traffic. The tiles' sets clear to zero, every
       comparison gives 1, and the block sends 1111 until software commits
       again.
     - medium
     - After a core reset the top broadcasts the committed set again before
       ``smp_ready`` rises.
     - ``core_reset``
   * - R8
     - The reorder memory reads in one cycle. A two-word skid that reads only
       when a word is free sends 2 beats in 3 cycles, below 7.5 symbols per
       cycle.
     - medium
     - Reads are issued one beat ahead of the output.
     - ``workload``, ``output``
   * - R9
     - The 90 um tile implied 0.116 um2 per cell. With about 4,000 scan flops
       of 0.36 um2 that left 0.074 um2 for each other cell, too little for
       adders.
     - low
     - Sizes assume 0.10 um2 for each cell other than the scan flops, which
       gives a tile of about 95 um and a top of about 480 x 230 um.
     - Cell counts and placed utilization in runs ``synth_taps`` and
       ``place_first``
   * - S1
     - Under a long ``dec_ready`` stall the rule of R4, which also admitted a
       block into an idle tile, let blocks be written over written blocks
       that had not started. ``smp_ready`` never fell and symbols were lost.
     - high
     - A tile's next block is admitted only when the last block written into
       it has been started and completely read, or nothing has been written
       into it since reset.
     - ``stall``
   * - S2
     - After a ``dec_ready`` stall the latency stayed above 320 cycles for
       about ten rounds.
     - high
     - The input stops while accepted minus delivered beats has reached 300.
     - ``stall``
   * - S3
     - A core reset re-broadcast the staged set, which software may have half
       written.
     - medium
     - A committed set in the ``cfg_clk`` domain, changed only by a commit and
       held stable during a transfer, is what the refresh after a core reset
       copies.
     - ``core_reset``
   * - S4
     - A commit request held across a configuration reset could commit the
       cleared set or leave the master waiting for ever.
     - medium
     - A request still high after the reset is served as a new access, and a
       commit has effect only after a register write since that reset.
     - ``cfg_reset``
   * - S5
     - A second broadcast could change the pending set while a tile loads it
       into its working set.
     - high
     - The broadcast sends a disarm word and waits 16 cycles before any new
       word.
     - ``race``, ``commit``
   * - S6
     - A reorder row could be read and written in the same cycle, and the
       read data are undefined.
     - medium
     - The read waits one cycle. The memory's behavioural model returns
       unknown data on such a collision, so a missed case fails the bench.
     - ``output``, and the model's collision behaviour

Metal revision 1
----------------

The change that adds ``ID`` in metal revision 1 was reviewed once, against
the specification and the interface description only, by working cases
through the two RTL patches. It found no fault in the logic: the decode
answers at 0x52 alone, both grades' values match the field table, a read
in the first cycle after a configuration reset gives ``ID``, and a write to
``ID`` is acknowledged without loading a register, marking the staged set
written or starting a transfer. Rows M1 to M5 are what it found around the
change, and row M6 is a finding of the review of release 1.2's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The two grades' patches differ in the ``ID`` value, so the grades no
       longer share one RTL as the specification said, and one tree can
       hold only one grade's patch.
     - medium
     - Kept as one patch a grade, each applied by make to its own copy. The
       specification (Clocking) now says that revision 1's RTL differs
       between grades in the ``ID`` value alone, and a check holds each
       patch to exactly the ``ID`` lines.
     - ``check-metal-patch`` and its negative run, and sign-off ``equiv``
       and ``rtl`` of each grade's metal configuration
   * - M2
     - Bits 15 to 12 of ``cfg_rdata`` are constant 0 in revision 0. If
       synthesis had removed their registers, bits 15, 14 and 12 of ``ID``
       would need spare flops, clocked by the read gate and put on a scan
       chain, which metal alone cannot do.
     - high
     - None needed. Synthesis keeps every register as written, so the
       registers exist in the routed tops with D on a low tie. The ECO
       moves those D pins to the decode.
     - sign-off ``equiv`` and ``rtl`` of the metal configurations, and the
       bench run ``cfg_reset`` with ``ID``
   * - M3
     - The specification did not say that the top has spare cells, or what
       the change needs from them. The new path from ``cfg_addr`` to
       ``cfg_rdata`` is shallower than the read mux, so hold there needs a
       look.
     - medium
     - Floorplan, Spare cells gives the plan, with three groups at the
       register port. Hold of the new paths is judged by the sign-off's
       timing of the metal configurations at the fast corner.
     - ``check-floorplan`` (spare counts and spread), sign-off ``slack``
   * - M4
     - The specification did not mention ``ID`` in ``dfe_cfg_port`` or in
       the bench's runs, nor define release 1.2, and the bench had no way to
       know which ``ID`` to expect.
     - low
     - The specification describes release 1.2 (Clocking), ``ID`` in
       ``dfe_cfg_port`` and in the run ``cfg_reset``. Each grade's bench
       patch carries its grade's value.
     - the bench patches of both grades
   * - M5
     - The interface description left software without a meaning for
       ``GRADE`` values 2 to 15, for ``REV`` 0 with the block code, or for
       where revision 0's grade comes from, and said that ``ID`` reads the
       same "in every cycle", though ``cfg_rdata`` is valid only with
       ``cfg_ack``.
     - low
     - Identification now reserves those values, says that ``REV`` counts
       metal revisions of these base layers, points revision 0 to the
       chip's own records and speaks of reads. The transfer paragraph now
       says that every access but a commit with effect is served during a
       transfer.
     - text only
   * - M6
     - Found in the review of release 1.2: the metal ECO changed the
       connections of 35 nets (41 at 1.1 GHz), but the router moved the
       wires of 355 (189) on M1 to M7 to make way. Every signal mask
       changed, and nets that the ECO had no cause to touch got new
       parasitics.
     - medium
     - The ECO routes only its own nets. Every other net's wire is held
       fixed during the route, and a changed net keeps its wire less the
       ways to the pins that it lost. The changed nets ask M2 to M3 (M2 to
       M4 for a long net from an x1 spare). 35 and 42 nets change, one
       other at 1.1 GHz gives way, and M6 to M9 with V5 to V9 (1.0 GHz),
       M7 to M9 with V6 to V9 (1.1 GHz) keep their masks, which the
       frozen tables hold.
     - ``check-metal-layers`` and its failing run on release 1.2's
       layout, sign-off ``frozen`` of both metal configurations, run
       ``metal_eco_nets``

Compact derivative
------------------

The specification's section Compact derivative was reviewed once, against
the requirements and that section only, by recomputing its figures from
the kit's own data. It confirmed the tile's outline arithmetic, the buffer
and reorder macro sizes, the layer pitches, the tile pin slots, the top's
outline and column widths, the spine's cell density, the row alignment of
the flipped tiles and the ``ID`` field packing. Rows C1 to C10 are what it
found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The requirements give the tile 58% starting utilization. The
       derivative's tile starts at 69.5% to meet its outline limit of
       6,650 um2, and at 58% it would be 7,842.9 um2, so the limit and the
       requirement cannot both hold.
     - high
     - The derivative is built as its limits ask, and the conflict stands
       as a row of its own in the sign-off's pending list, with both
       figures. The floorplan check holds the derivative's tile to a band
       of its own (67 to 75%), and a run that must fail shows that the
       1.0 GHz grade's band rejects it.
     - ``check-floorplan-tile GRADE=compact``,
       ``check-floorplan-band-negative``
   * - C2
     - The section gave the busiest cut as 649 tracks with 202, 304 and
       172 on M2, M4 and M6, which sum to 678.
     - low
     - The per-layer figures are each layer's own peak, at other cuts; the
       text now says so. The measurement prints both.
     - ``make spine-wires``
   * - C3
     - The spine's track count left out the power straps. The M6 straps
       block 12 of every 84 M6 tracks, and with them 649 tracks need more
       than the 24.84 um first chosen.
     - medium
     - The count takes the straps off (M4 has none in the spine), which
       gives 25.3 um, and the spine is now 25.38 um. The routed derivative
       uses at most 52% of the M4 and 44% of the M6 tracks at any cut.
     - ``make spine-wires GRADE=compact``, global route without overflow
   * - C4
     - At 24.84 um the spine held 259 slots for the 258 ``smp_`` pins, so
       a single blocked slot would fail pin placement.
     - medium
     - The 25.38 um spine holds 264 slots. Pin placement fails the
       floorplan stage outright if the pins do not fit, as it did at
       24.30 um.
     - run ``compact_floorplan``
   * - C5
     - A tile at x = 1.08 + 15.12 um would put its M5 pins half a pitch off
       the top's tracks.
     - none
     - The floorplan script rounds the row's start up to the 0.432 um grid
       from the die's origin (16.416 um), so every tile pin is on a track.
       The section now states the rule.
     - sign-off ``routing`` of the top, and its DRC
   * - C6
     - The section scaled the tile's drop with current density but held the
       top's drop at release 1.2's figure, though the smaller die holds
       fewer bumps for the same current.
     - medium
     - The section no longer predicts the top's drop. The sign-off's IR
       check judged it and failed the first closed top at the reorder
       memories (2.34% VDD, 2.80% VSS). The derivative's top now has one
       M7 pair over the memories and M8 and M9 straps of 2 um on half the
       pitch, which give 0.71% and 0.83%.
     - sign-off ``ir`` of both levels, run ``compact_top_drop``
   * - C7
     - The placement density was derived from the utilization with the
       macro, which does not shrink. The cells outside the macro become
       1.27 times as dense, against 1.21 for the density target.
     - medium
     - The section now derives from the cells outside the macro and
       quotes the first layouts: 71.6% placed, no global-route overflow,
       no detailed-route violation, setup met.
     - run ``compact_floorplan``, ``check-floorplan-tile GRADE=compact``
   * - C8
     - The section called the RTL frozen but built the derivative's top
       from a patched copy, and gave no test of the ``ID`` value or of
       how older software reads it.
     - low
     - The patch is named as the derivative's one difference from the
       frozen RTL, and a check holds it to the ``ID`` lines. The patched
       bench expects 0xD521. The interface description's rule for reserved
       values is cited.
     - ``check-metal-patch GRADE=compact``, bench run ``cfg_reset`` on
       the derivative's configurations
   * - C9
     - The outline limits were quoted without their source, and the
       1.0 GHz column under them read as failing them.
     - low
     - The limits stand in Targets, and the tables no longer put a limit
       over both columns.
     - text only
   * - C10
     - The 400 um of spine, the core areas, the starting utilization after
       rounding and the macro's pin face were misstated, and one command
       had an ellipsis.
     - low
     - Corrected: about 388 um in release 1.2, cores of 7,465.0 and
       6,198.7 um2 after rounding, 57.7% and 69.5%, and the macro's pin
       face stays where it was.
     - text only
