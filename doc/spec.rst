Hoiho-DFE specification
=======================

Hoiho-DFE is a 4x4 real MIMO decision-feedback equalizer for one quarter of
a 28 GBd DP-QPSK line. Dispersion compensation and timing recovery hand it 8
symbols per clock on a 256-bit valid/ready bus, and it hands 8 four-bit
decisions per clock to the FEC decoder. Four blocks cover the line. At
1.0 GHz a quarter of the line needs 7 symbols per cycle, and the block
delivers 7.5: eight tiles each decide 240 new symbols in every 256 cycles,
and 8 x 240 / 256 = 7.5.

Each symbol has four 8-bit rails (I and Q of both polarizations). A tile
filters them with 16 real sub-filters of ``TAPS`` taps, compares each output
rail against 16 thresholds and picks the decision with the previous symbol's
four decisions. A register port on its own clock loads the taps and
thresholds, and the top broadcasts them to all tiles.

The block is hardened on ASAP7 at two levels: ``dfe_tile``, placed eight
times, and the top ``hoiho_dfe``. Ports, registers, resets and the outcome of
each conflict are given in the Hoiho-DFE interface. This document gives the
structure behind them and the reasons for its sizes. The shared sizes are in
``rtl/dfe_pkg.sv``.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - Taps per sub-filter (``TAPS``)
     - 3
     - 2 was allowed, 3 chosen after the first synthesis of the tile (see
       Arithmetic)
   * - Symbols per block
     - 256
     - 16 warm-up and 240 new
   * - Tiles
     - 8
     - ``dfe_tile``, one block at a time each
   * - Tile buffer
     - 64 x 256 bits
     - ``fakeram7_64x256``, single port, two halves of 32 rows
   * - Reorder
     - 2 x 128 x 64 bits
     - ``fakeregfile_128x64``, one read and one write port, 16 slots
   * - Estimated cells
     - 27,000 per tile, 12,000 in the top
     - about 230,000 in all, with ten macros, the estimate before any
       synthesis
   * - Planned cells
     - 18,244 per tile, 16,117 in the top
     - 162,069 placed cells in all, with ten macros, fill and taps left out
       (run ``release_1_0``). This is the plan from now on.

The first synthesis gave 14,755 cells per tile and 10,404 in the top (runs
``synth_taps`` and ``synth_top``), 55% of the estimate, with ``TAPS`` at
its largest allowed value. Scan, clock trees, hold repair and the port
buffers take that to the planned figures. The design is neither padded
nor cut to reach the first estimate.

Blocks
------

The top numbers the accepted beats from the last core reset and cuts them
into blocks of 30 new beats. Block b also carries, as its first two rows, the
last two beats of block b-1 (the warm-up), and holds 32 beats or 256
symbols. Block b goes to tile b mod 8, into half (b div 8) mod 2 of that
tile's buffer, and its decisions go to reorder slot b mod 16.

For example, block 9 holds beats 268 to 299, with 270 to 299 new. It is
written into half 1 of tile 1 and its decisions wait in slot 9, which lies in
the second reorder memory. The beat at position 28 of a block opens the next
block. For example, beat 298 is row 30 of block 9 in tile 1 and
also row 0 of block 10 in tile 2, and the top writes it into both tiles in
one cycle.

Each tile is therefore fed 32 rows per 240 beats, and it spends 256
cycles on a block. With the source at its full rate (30 beats in every 32
cycles) a round of eight blocks takes 256 cycles, and all tiles are busy all
the time. The tiles have no throughput margin. Once running, a tile must
never issue a bubble while the source keeps up, and the row queue and the
admission rule are sized for that.

Data flow
---------

In the top, ``dfe_ingress`` takes the samples into a skid buffer, and
``dfe_distributor`` writes each beat over a registered 256-bit bus along the
spine into its tile's buffer. ``dfe_scheduler`` starts each block in its tile
as soon as the block's first row is written. The tiles' decisions come back
along the spine, one per cycle from each tile, to ``dfe_collector``, which
packs eight of them into an output beat. ``dfe_reorder`` puts the beats back
into stream order and drives ``dec_data``. On the configuration side,
``dfe_cfg_port`` serves the register port on ``cfg_clk``, and
``dfe_coef_bcast`` brings a committed coefficient set into the ``clk`` domain
and broadcasts it to the tiles.

Inside a tile, each input is registered at the pin. ``tile_buffer`` holds
the written rows. ``tile_row_queue`` reads them in order and issues one
symbol per cycle with its ``TAPS``-1 predecessors. The symbol then passes
``tile_fir`` (three stages), ``tile_slicer`` (one stage) and
``tile_decision`` (the one-cycle loop and an output flop). ``tile_ctrl``
keeps track of the current and queued block, and ``tile_coef`` holds the
pending and working coefficient sets.

.. list-table:: Stages of a symbol, in cycles from its issue
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Register loaded at the end of the cycle
     - Unit
   * - 0
     - symbol window (x[n], x[n-1], x[n-2])
     - ``tile_row_queue``
   * - 1
     - 16 x ``TAPS`` products
     - ``tile_fir``
   * - 2
     - partial sums over the four input rails, per tap
     - ``tile_fir``
   * - 3
     - y: sum over taps, rounded, shifted, saturated
     - ``tile_fir``
   * - 4
     - 64 comparisons
     - ``tile_slicer``
   * - 5
     - decision (the loop)
     - ``tile_decision``
   * - 6
     - ``dec_valid`` and ``dec_bits`` at the tile pins
     - ``tile_decision``

The top adds seven more cycles from a tile's pins to the cycle in which the
beat can be taken at ``dec_data``: the collector's pin register, its output
buffer, the reorder's write register, the memory write, the in-order read
stage, the memory read and the output register.

Tile units
----------

tile_buffer
~~~~~~~~~~~

The buffer wraps the single-port ``fakeram7_64x256``. Row
``{half, beat index}`` holds one beat. A write from the pins always takes the port, and a
read is granted only in a cycle without a write. Read data appear the cycle
after the grant, 0.218 ns after the clock in the memory's model, or 0.24 ns
with the 10% derate that the constraints give the memories. The top writes at most one row per cycle into a tile, and a
block's 32 rows occupy the port for 32 cycles. At the source's full rate they
spread over about 34 cycles.

tile_row_queue
~~~~~~~~~~~~~~

The queue follows a write pointer for each half. Because rows of a block are
written in order, a write to row r means that rows 0 to r of that half are
written. The queue reads the rows of the block being fetched in order, one
in each free port cycle, while fewer than six rows are held. The six row
registers hold five queued rows and the row being issued, and each is loaded
behind its own clock gate.

A row granted in cycle c can issue its first symbol in cycle c+2. One symbol
leaves per cycle, together with its ``TAPS``-1 predecessors, and the
predecessors read as zero at a block's first symbol. A bubble is issued only
when the next row is not yet written or is still on its way from the buffer.
The symbol window is clocked only when a symbol is issued, and bubbles do
not move the FIR history.

Five queued rows are the least that covers a write burst. When the tile has
fetched the last row of its current block, the admission rule (see
Throughput and latency) lets the next block's rows in, and their burst blocks
the port for up to 34 cycles. The queue then holds at least 40 symbols,
enough for the 34 cycles of the burst and the 2 cycles of the read that
follows it. With four queued rows the tile would run dry two cycles before
the first read data arrive.

tile_ctrl
~~~~~~~~~

The control accepts a start for one block while another is being fetched and
queues it. It fetches the queued block as soon as the last row of the current
one has been granted, and consecutive blocks follow each other with no idle
cycle. ``blk_free`` pulses in the cycle after the last row's grant, which is
when the whole block has been read into the tile, not when it has been
decided. An 8-bit issue count wraps every 256 symbols. Count 0 marks a block's
first symbol, and counts 16 and above mark the 240 decisions that leave the
tile.

The top never uses the queue. The admission rule opens a tile's next block
only after the tile's ``blk_free`` for the block before, so every start finds
the tile idle, at the earliest four cycles after ``blk_free``. We keep the
queue all the same, as a specified part of the tile's interface. A tile used
on its own should take a start whenever the Hoiho-DFE interface allows one,
and that interface lets one start wait behind the block being read. The
queue is sound and costs two flops, and the RTL is frozen. Its logic
(``queued_valid``, ``queued_half`` and the load of ``fetch_half`` at a start)
cannot be reached from the top's ports, so mutants in it survive the bench,
and only a bench at the tile's own pins could catch them.

The assertion ``a_start_on_idle_tile`` of tile_ctrl fails any simulation in
which ``block_start`` meets ``fetch_active``, so every bench run around the
top checks the admission rule inside each tile. It holds only where the top
drives the tile, and a bench that drives a tile alone and queues starts must
leave it out. It came with release 1.0.1 and changes no logic. Synthesis
ignores it, and both levels' synthesized netlists are byte for byte those of
release 1.0.

tile_fir
~~~~~~~~

The filter has three registered stages after the window: the products, the
sums of four products (one per input rail) for each output rail and tap, and
the sum over the taps with rounding, shift and saturation. Each stage is
clocked only when it carries a symbol, and a valid bit runs beside it. A
bubble passes through without touching the data. The switch flag of a
block's first symbol travels with it, and the FIR tells ``tile_coef`` when
that symbol is in the partial-sum stage. The widths are derived in
Arithmetic.

tile_slicer
~~~~~~~~~~~

The slicer compares each rail's y against all 16 thresholds as signed
12-bit numbers and registers the 64 results. Doing the comparisons one stage
before the loop keeps them out of it.

tile_decision
~~~~~~~~~~~~~

The loop register holds the previous symbol's four decisions, and each rail
selects its next decision from its 16 registered comparisons with those four
bits. The loop path is one flop, one 16-to-1 select and the flop again, and
each decision flop drives the select of all four rails. At a block's first
symbol the row of comparisons is replaced, before the loop, by copies of the
threshold-0 bit, which is the same as selecting with 0. A bubble leaves the
loop register as it is. The decisions go out through a further flop with
their valid bit, which is set only for kept symbols.

tile_coef
~~~~~~~~~

The tile keeps a pending set, which the broadcast writes, and a working set
(48 taps and 16 thresholds), which the pipeline uses. Every broadcast word
disarms the pending set and ``coef_commit`` arms it. Address 0x7F writes
nothing and only disarms. The first symbol of a block that is issued
while the set is armed takes it. The taps load at the end of the issue cycle,
and the symbol meets them as it enters the multipliers. The thresholds load
when the same symbol is in the partial-sum stage, just before it enters the
slicer. The last symbols of the previous block, still in the FIR,
are compared against the old thresholds. A commit and a block start in the
same cycle give the set that was armed at the start of the cycle to the
block, as the Hoiho-DFE interface requires.

The first ``coef_commit`` after a reset is the refresh, and it finds the tile
empty. It loads the working set at once instead of arming it. If it only
armed the set, a commit's broadcast that began before the tile's first block
would disarm it, and that block would run on the cleared set.

Top units
---------

dfe_ingress
~~~~~~~~~~~

The ingress is a head register and a skid register, so that ``smp_ready``
comes from a flop. ``smp_ready`` is high in a cycle when the distributor
allowed a beat in the cycle before and the skid will be empty.

dfe_distributor
~~~~~~~~~~~~~~~

The distributor counts blocks (mod 16) and positions 0 to 29 within a block.
A beat at position p of block b goes to row p+2 of its half in tile b mod 8.
Positions 28 and 29 also go to rows 0 and 1 of block b+1 in the next tile,
and position 28 opens block b+1 there. After the refresh that follows a core
reset, it writes two zero rows as the warm-up of block 0 and only then lets
beats in. ``wr_data`` is shared by all tiles, while ``wr_en`` and
``wr_addr`` are per tile, because a double write puts the beat into two
different rows. All of them leave flops, and the data flops load only on a
write.

A tile is busy from the cycle its next block is opened until its
``blk_free``. The opening beat of a block waits while its tile is busy. A
tile's next block is therefore admitted only when the last block written into it has
been started and completely read, or when nothing has been written into it
since reset. The distributor also keeps the count of accepted beats not yet
delivered, and stops the input when it would reach 300. Both rules are
derived in Throughput and latency.

dfe_scheduler
~~~~~~~~~~~~~

The scheduler starts blocks in stream order. It starts block b in tile
b mod 8 once the block has been opened (its row 0 written), fewer than 16
reorder slots are busy, and the tile has at most one block that it has not
finished reading. Slots are taken and released in stream order, and a
count of busy slots below 16 therefore means that slot b mod 16 is free.
Neither of the last two conditions ever holds a start back. The admission
rule leaves the tile with no unread block when its next block opens, and the
credit limit keeps at most 12 slots busy (Credit limit).
``blk_start`` is a one-cycle pulse per tile, and ``blk_half`` is shared,
since only one block starts in a cycle. The same pulse tells the tile's
collector which reorder memory the block uses.

dfe_collector
~~~~~~~~~~~~~

Each tile has a collector at the east end of the spine. It registers the
tile's decisions at its input, shifts eight of them into a 32-bit beat with
the oldest in bits 3:0, and passes each complete beat at once to a two-entry
buffer that asks the reorder for a write. A tile that stalls therefore leaves
no finished beat behind. A two-entry queue remembers the reorder memory of
each started block until that block's last beat is complete.

dfe_reorder
~~~~~~~~~~~

Slot s lies in memory s div 8 at rows ``{s mod 8, beat div 2}``, with even
beats in the low 32 bits of a row and odd beats in the high 32 bits, written
under the macro's mask. Each memory has a round-robin arbiter over the eight
collectors and a write register. A collector makes at most one beat in eight
cycles, and its beat waits at most one round of the arbiter, which is
shorter than the time to its next beat. A count of written beats per slot tells the reader
which beat it may fetch.

The reader walks the slots in stream order. It issues each read one beat
ahead of the output, into a two-entry skid behind the output register, and
holds at most three beats in flight, so that ``dec_valid`` can send a beat
in each cycle. A read of the row that the write register addresses in the same
cycle waits one cycle, because the memory gives unknown data for that row.
The last beat of a slot clears its count and releases the slot to the
scheduler.

dfe_cfg_port
~~~~~~~~~~~~

The port registers ``cfg_req`` once, serves the access in the next cycle and
raises ``cfg_ack`` from a flop, two ``cfg_clk`` cycles after ``cfg_req``
rises. It keeps the staged set (64 registers, each behind its own gate) and
the committed set, and a flag that records a ``TAP`` or ``THR`` write since
the last configuration reset. A commit with effect copies the staged set
into the committed set and raises the transfer request in the same cycle.
The request stays high until the core acknowledges it, and a further commit
is not acknowledged until the acknowledge has fallen again. The committed set
therefore does not change while a transfer is in flight, except through a
configuration reset. The ``STATUS`` bit is set by the commit and clears once
the core reports that all tiles have taken the set. The refresh after a
core reset is a transfer too, but it leaves the bit alone.

From metal revision 1 on, the read decode has one more address, 0x52,
which reads the constant ``ID``. Its value is the grade's (0xD501 or
0xD511), and revision 0 reads 0 there like any unused address. The metal
change builds the decode from spare cells of the port's groups and joins
it into the D inputs of the read data registers whose ``ID`` bit is 1.

dfe_coef_bcast
~~~~~~~~~~~~~~

The broadcast unit takes the transfer request through a two-flop
synchronizer. In the cycle the synchronized request rises, it copies the
committed set into a ``clk`` shadow, and it acknowledges the transfer only if
the request is still high eight cycles later. It then sends the shadow to
the tiles: a disarm word at 0x7F, 16 idle cycles, the 64 words of the set
(taps in address order, skipping t >= ``TAPS``, then the thresholds), and
``coef_commit``. From the confirmation to ``coef_commit`` takes 82 cycles.
After a core reset it asks the configuration side for a transfer of the
committed set, and the distributor lets samples in only after that broadcast.
The coefficient path is described in full below.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are instantiated only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Wrapper
     - Contents
   * - ``tile_buffer``
     - ``fakeram7_64x256`` and the port priority
   * - ``dfe_reorder_ram``
     - ``fakeregfile_128x64``
   * - ``dfe_clock_gate``
     - ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
   * - ``dfe_reset_sync``
     - two flops on the raw reset
   * - ``dfe_sync2``
     - two flops on a level signal

The memories have behavioural models for simulation. The model of the
register file gives unknown read data when a row is read and written at the
same edge. A missed collision then shows up in any run that reads the
reorder.

Arithmetic
----------

Samples are 8-bit two's complement (-128 to 127) and taps 7-bit (-64 to 63).
The largest product magnitude is (-128) x (-64) = 8192, which needs 15 bits
signed. A sum of four products per tap lies within +-32,768 and is kept in
17 bits. The full sum over 4 rails and 3 taps has 12 products, and lies
between 12 x (-8128) = -97,536 and 12 x 8192 = 98,304, which needs 18 bits.
After adding 32 and shifting right by 6, the extremes give -1524 and 1536,
both within the 12-bit range of -2048 to 2047. The saturation to 12 bits is built as the
Hoiho-DFE interface specifies, but it does not act. With ``TAPS`` = 2 the
largest sum is 65,536, which still needs 18 bits.

The multipliers set the tile's size: 48 of them with ``TAPS`` = 3, 32 with
``TAPS`` = 2. The plan allowed 2 taps if a trial synthesis showed that 2 came
nearer the estimate of 27,000 cells per tile. The run ``synth_taps``
synthesized the tile both ways (``make synth-tile`` and
``make synth-tile TAPS=2``) and gave 14,755 cells with 3 taps and 11,431
with 2. Both fall well short of the estimate and 3 taps come nearer, so
``TAPS`` stays 3. The throughput does not depend on it. In both runs the
latest path is the multiplier stage, from a window or tap register through
an 8 x 7 product, with about 1 ps of estimated slack at 3 taps.

Throughput and latency
----------------------

Round and throughput
~~~~~~~~~~~~~~~~~~~~

A round is 256 cycles, in which each tile decides one block and the source
at its full rate delivers 240 beats, one block for each tile. The output can
send a beat in each cycle and is not the limit. The throughput is
therefore 7.5 symbols per cycle (7500 per 1000 cycles) exactly when no tile
ever issues a bubble in the steady state, which the row queue ensures.

Latency
~~~~~~~

A tile's next block is written while it finishes the current one. The
admission rule holds that burst back until the tile has fetched the last row
of its current block, and the queued rows carry the tile through it. The
tile cannot fetch the new block's rows while the burst holds the port. In
the first round after a reset a tile starts its block at once, and the
first time it needs a row during its next burst it issues bubbles until the
burst is over. From then on it begins each block once the block's burst is
nearly over, about 40 cycles after the block's opening beat was accepted,
and issues no more bubbles. The last beat of block b then sees:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Opening beat accepted before the last beat (31 beats at 30 in 32)
     - -33
   * - Opening beat to the block's first symbol issued
     - about 40
   * - First to last symbol of the block
     - 255
   * - Tile pipeline (Data flow)
     - 7
   * - Collector, reorder and output
     - 7
   * - Total
     - about 280

The first beat of block b+1 leaves right after the last beat of block b, and
all beats see about the same latency. With the source always valid the
opening beat waits a few cycles in the ingress, and the latency is a little
higher. Either way it is about 280 to 290 cycles against the limit of 320.
The 30 or so cycles to spare pay for a pipeline stage that the spine or the
tile may still need. The reorder holds a block for about as long, which
keeps about 9 of its 16 slots in use. The bench runs ``workload``
and ``always_valid`` measure it, and the README's table of targets gives the
latest figures.

Admission rule
~~~~~~~~~~~~~~

The opening beat of a block is accepted only when the block's tile has
started and completely read the last block written into it, or when nothing
has been written into it since reset. Without the rule the input runs ahead.
A tile gets a block every 240 beats but needs 256 cycles for it. With the
source always valid the input would gain one block per round and latency
would climb far past 320. With the rule, the input stops 2 cycles in 32 and
latency stays where it is.

An earlier form of the rule also admitted a block when the tile was idle. It
failed under a long ``dec_ready`` stall. The reorder fills, the scheduler can
start no block, and a tile holding a written but unstarted block is idle. The
next block was then written into the other half, and the one after it over
the unstarted block, so ``smp_ready`` never fell and symbols were lost.
Counting the tile as busy from the opening write until ``blk_free`` closes
this, because ``blk_free`` can only follow a start.

Credit limit
~~~~~~~~~~~~

The input also stops while the count of accepted beats whose decisions have
not been delivered has reached 300. At 30 beats in 32 cycles, 320 cycles of
latency are 320 x 30 / 32 = 300 beats in flight. A beat accepted behind at
most 299 others is therefore delivered within about 320 cycles once the
output runs at the tiles' rate again. In normal operation the count stays
near 280 x 30 / 32, about 260, and the limit does not act. It matters after a
``dec_ready`` stall. The buffers and the reorder then hold far more than 300
beats, and without the limit the input would refill them as fast as they
drain, and latency would stay above 320 for about ten rounds. The run ``stall``
checks both this and the admission rule.

The credit limit also bounds the busy reorder slots. A slot is taken when its
block starts and released in the cycle after the block's last beat is taken,
which is the cycle in which that beat's credit returns. A block starts only
after its opening beat, position 28 of the block before, has been accepted.
With n slots busy (n of 3 or more), the oldest busy block still has at least
one beat undelivered, the n-3 blocks after it have all 30 undelivered, and
the block before the newest has at least 29 accepted. The busy slots
therefore hold at least 30n-60 beats of credit, and 300 beats allow at most
12 busy slots. The scheduler's limit of 16 never acts.

We keep the limit as a defended invariant. The RTL is frozen, and the limit
is what makes slot b mod 16 free when block b starts. Without it the reorder
would stay correct only while the credit limit is below 450 beats, the
credit that 17 busy slots need, and nothing in the RTL states that tie. The
testbench counts the blocks in flight at the ports, from the acceptance of a
block's opening beat to the delivery of its last beat, and fails a run in
which more than 12 are in flight. The run ``output`` reaches 12.

Coefficient path
----------------

Sets and transfer
~~~~~~~~~~~~~~~~~

Software writes the staged set through ``TAP`` and ``THR`` and writes
``COMMIT``. The commit copies the staged set into the committed set, both in
the ``cfg_clk`` domain, and raises the transfer request. The committed set
then stays unchanged until the transfer is over, and the 528 wires that carry
it into the ``clk`` domain are stable whenever the core reads them.

In the core the request passes a two-flop synchronizer. In the cycle the
synchronized request rises, the broadcast unit copies the whole set into the
``clk`` shadow. The set has been stable since the request rose in the
``cfg_clk`` domain at least two core cycles earlier, and its wires are
bounded to one core period (see Clocking). The copy is therefore clean.

Only a configuration reset can change the committed set during a request, and
it drops the request at the same ``cfg_clk`` edge. The core acknowledges a
transfer only if the synchronized request is still high eight cycles (two
``cfg_clk`` periods) after the copy. A reset near the copy drops the request
within three core cycles, inside the window, and the transfer is cancelled.
The tiles keep their sets. A reset after the confirmation finds a clean
shadow, and that broadcast runs in full. This is the boundary between a
transfer "not yet acknowledged" and "already acknowledged" in the Hoiho-DFE
interface, section Resets.

The acknowledge returns through a synchronizer and drops the request. The
core drops the acknowledge once the request has fallen and the broadcast is
done, and the configuration side accepts the next commit only when the
acknowledge has fallen too.

Broadcast
~~~~~~~~~

The broadcast writes the pending sets of all tiles in parallel over a shared bus
of 21 wires.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Cycles
     - Reason
   * - Disarm word (0x7F)
     - 1
     - A tile that has not yet taken the last armed set must not take a
       mixture of two sets
   * - Guard
     - 16
     - A block begun before the disarm still loads from the pending set
   * - 64 words
     - 64
     - 48 taps and 16 thresholds
   * - ``coef_commit``
     - 1
     - Arms the new set

The guard is derived from the tile pipeline. The disarm reaches a tile's
logic one cycle after its pin. A block whose first symbol issued up to that
cycle took the set, and it loads the taps at the end of the issue cycle and
the thresholds three cycles later, at most four cycles after the disarm was
at the pin. The first new word reaches the pending set 18 cycles after the
disarm was at the pin. The 16 idle cycles therefore leave 14 cycles to
spare, which covers stages that a later timing fix may add to the FIR.

A tile takes an armed set at the first symbol of the next block it begins,
as described in tile_coef. ``commit_pending`` in the core rises with the
confirmation. At ``coef_commit`` the core notes, for each tile, how many
blocks were started there and not yet read, and ignores that many
``blk_free`` pulses. The next ``blk_free`` of the tile marks it as having
taken the set, and when all eight have, ``commit_pending`` falls. Once set
by a commit, the ``STATUS`` bit in the ``cfg_clk`` domain stays 1 while the
transfer is in flight or the synchronized ``commit_pending`` is 1. With the source stopped
no block starts, and it stays 1.

The request rises with the commit's ``cfg_ack``. From then to the armed set
in the tiles takes about 95 core cycles: two or three cycles of synchronizer,
the 8-cycle window, the 82 cycles of the broadcast and the tile's pin
register.

Resets
------

Both resets enter through two-flop synchronizers in their own domains. Every
flop resets synchronously, since the scan flops have no reset pin, and
datapath registers without a reset are qualified by valid bits that have
one. The tile registers the top's synchronized core reset once more at its
pin, and the tiles leave reset one cycle after the top.

A core reset alone clears the tiles' sets and pointers, the distributor's
counters and busy flags, the scheduler, the collectors and the reorder's
counts. Memory contents are not cleared, but no stale row or beat is read,
because the pointers and counts that guard them are. When the reset ends the
broadcast unit raises its refresh request and holds it until a transfer is
confirmed, and the configuration side serves it as a transfer of the
committed set without a commit. Any transfer confirmed after the reset
carries the committed set and serves as the refresh, so a commit written
during the core reset finds no transfer in flight and is served at once. The committed
set changes only by a commit and stays stable during a transfer. A core
reset in the middle of writing a new staged set therefore refreshes the tiles
with the last committed set, not a half-written one. The distributor waits for the
refresh's ``coef_commit``, writes the two zero warm-up rows and then lets
``smp_ready`` rise. This takes about 100 core cycles after the reset ends,
most of them the broadcast. If the configuration domain is in reset, the
refresh waits for it. The refresh does not set the ``STATUS`` bit, which
counts commits only, and a commit that arrives while the refresh is in
flight waits for it like any other transfer.

A configuration reset alone clears the staged and committed sets, the
written flag, the transfer request, the ``STATUS`` bit and ``cfg_ack``. The
core goes on with the sets that the tiles hold. A transfer still in its
confirmation window is cancelled, and one already confirmed is broadcast in
full (see Coefficient path). A ``cfg_req`` still high after the reset is
registered again and served as a new access. A commit served so has no
effect, because the written flag is clear. It can neither commit the
cleared set nor leave the master waiting.

Both resets together leave the refresh waiting for the configuration side.
Once that side is out of reset it serves the refresh with the zero set.
All taps and thresholds are then 0, y is 0, all comparisons are 1 and the
decisions are 1111 until the first commit.

Clocking
--------

The block comes in two speed grades, which differ only in the period of
``clk``. Release 1.0 is the 1.0 GHz grade and release 1.1 adds the 1.1 GHz
grade. Both are built from the same RTL, on the same outlines and with the
same pins, and each has its own layouts, constraints and sign-off
configurations. Every other target holds for both.

Release 1.2 puts spare cells into the base layers of both grades (see Spare
cells) and adds a metal revision of each grade's top, revision 1, which
adds the ``ID`` register of the interface description. Revision 0 is the
base layers with release 1.0.1's and 1.1's logic. The RTL of revision 1 is
the frozen RTL with one patch for each grade, and the two patches differ
only in the value of ``ID``, whose ``GRADE`` field names the grade.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 16 34

   * - Clock
     - Functional, 1.0 GHz grade
     - Functional, 1.1 GHz grade
     - Shift
     - Setup and hold uncertainty
   * - ``clk``
     - 1.0 GHz (1.0 ns)
     - 1.1 GHz (0.909 ns)
     - 100 MHz (10 ns)
     - 30 ps and 8 ps
   * - ``cfg_clk``
     - 250 MHz (4.0 ns)
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns)
     - 120 ps and 8 ps

The two clocks are asynchronous in functional mode. The crossings are:

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Signal
     - Direction
     - Scheme
   * - transfer request
     - to ``clk``
     - two-flop synchronizer
   * - committed set (528 bits)
     - to ``clk``
     - held stable by the handshake, copied after the synchronized request
   * - transfer acknowledge, refresh request, ``commit_pending``
     - to ``cfg_clk``
     - two-flop synchronizers
   * - ``rst_n``, ``cfg_rst_n``
     - from pins
     - two-flop reset synchronizers

The crossing wires and both raw resets are bounded to one core period
(1.0 ns, or 0.909 ns in the 1.1 GHz grade) with their hold checks dropped. One core period keeps the committed
set's wires shorter than the two cycles that the request spends in its
synchronizer. The refresh request falls at the confirmation, long before the
acknowledge falls. The configuration side cannot see a stale refresh after
a transfer ends.

In shift mode both clocks run at 10 ns from the tester, in phase, and paths
between them are timed as between any two registers. Each change of clock
along a chain passes a lockup latch (see Test).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``dfe_clock_gate``, with
the test enable on ``scan_en``, so that gated registers shift too. Each
datapath register of the tile and the top sits behind a gate that opens
only when the register loads.

The core clock enters at the middle of the top's north edge, above the
middle channel, and its tree runs down that channel and along the spine to
the eight tile clock pins and the top's leaf clusters. The tile's clock pin
sits at the middle of its north edge, so the tree reaches every tile from
the spine. In both levels the tree is routed on M4 and above, and the
memories' clock pins hang on ungated leaves of the register tree, so that
they are clocked with the registers that talk to them.

Timing budgets
--------------

Top
~~~

The top's port budgets are locked. Each counts from the mean clock arrival at
the port registers. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 26 18

   * - Ports
     - Clock
     - Budget outside
     - Left inside, 1.0 GHz
     - Left inside, 1.1 GHz
   * - ``smp_valid``, ``smp_data`` (in)
     - ``clk``
     - 400 ps
     - 570 ps to the ingress registers
     - 479 ps
   * - ``smp_ready`` (out)
     - ``clk``
     - 400 ps
     - 570 ps from its flop
     - 479 ps
   * - ``dec_valid``, ``dec_data`` (out)
     - ``clk``
     - 500 ps
     - 470 ps from the output flops
     - 379 ps
   * - ``dec_ready`` (in)
     - ``clk``
     - 400 ps
     - 570 ps into the reorder's output control
     - 479 ps
   * - ``cfg_`` ports (in and out)
     - ``cfg_clk``
     - 1.8 ns
     - 2.08 ns
     - 2.08 ns
   * - every port, shift mode
     - both
     - 4 ns (40% of 10 ns)
     - about 5.9 ns
     - about 5.9 ns

The budgets keep their absolute values in the 1.1 GHz grade, so the block
gives up the 91 ps of the shorter period. The inside figure is the period
less the budget and the setup uncertainty.
The block's targets give ``dec_ready`` no budget, and it takes the sample
input's. The scan ports in functional mode carry no data, and are bounded to
one core period instead.

Tile
~~~~

The tile's budgets are derived from the top's timing and are not locked. A
tile input comes from a top flop at the west column or the spine, and a tile
output goes to a collector at the east end. Each tile input is registered at
its pin and each output leaves a flop, which lets the spine take nearly the
whole cycle. We give it 600 ps each way, counted from the mean clock arrival
at the tile's registers:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the 600 ps
     - ps
   * - Clock-to-output of the top's flop at SS
     - about 50
   * - About 400 um of buffered spine to the farthest tile
     - about 400
   * - Skew between the top's and the tile's clock trees
     - about 50
   * - Spare
     - about 100

The tile keeps 1000 - 600 - 30 = 370 ps for its pin-to-flop and
flop-to-pin paths, which need well under 100 ps. Minimum delays are 0, and
the tile meets hold by itself. In shift mode each tile port has 4 ns, as
at the top. If placement shows that the write bus misses, a register bank at
mid-spine is added, which costs one cycle of latency from the 30 spare
cycles.

In the 1.1 GHz grade the top still takes 600 ps outside the tile each way,
and the tile keeps 909 - 600 - 30 = 279 ps. We checked that against the
top's routed layout of the grade (``make tile-budgets GRADE=1100``, run
``grade_1100_closing``). It measures, for each tile pin, how long after the
mean clock arrival at the tile's registers the top's data arrive (inputs),
or how long before the next such edge, less the uncertainty, the top needs
them (outputs). It takes the tile's mean arrival from the tile's sign-off
(211.4 ps from its clock port), which counts the port's driving cell, so
the inputs read up to about 15 ps low and the outputs as much high.

.. list-table:: Budget used by the top of the 1.1 GHz grade, worst tile, SS
   :header-rows: 1
   :widths: 40 20 40

   * - Tile pins
     - Used of 600 ps
     - Worst pin
   * - ``wr_data`` (in)
     - 526 ps
     - ``u_tile7/wr_data[78]``
   * - ``coef_data`` (in)
     - 471 ps
     - ``u_tile7/coef_data[7]``
   * - ``blk_start`` (in)
     - 438 ps
     - ``u_tile0/blk_start``
   * - other inputs
     - at most 430 ps
     -
   * - ``dec_valid``, ``dec_bits`` (out)
     - 394 ps
     - ``u_tile4/dec_valid``
   * - ``blk_free`` (out)
     - 189 ps
     - ``u_tile2/blk_free``

The write data use most of the budget, because they leave flops behind the
distributor's clock gate, which clock them later than the tile. Even with
the driver's 15 ps added they stay about 60 ps inside it. The tile's
sign-off times its own pin paths against the 279 ps that are left, so the
budgets stand as for 1.0.

Floorplan
---------

Tile
~~~~

The tile is near square. Its 299 pins all sit on the north edge, which
faces the spine. The plan sized it from the estimate of 27,000 cells. The
tile has 4,100 flops with ``TAPS`` = 3 (1,536 in the row queue, 1,056 in the
coefficient sets, about 980 in the FIR and 287 at the pins, and 4,101 in
the run ``synth_taps``), each replaced by an ``SDFHx1`` of 0.36 um2. The
other 23,000 cells of the estimate average about 0.10 um2. That gives about
4,100 x 0.36 + 23,000 x 0.10 = 3,800 um2 of cells. The macro is
33.25 x 46.8 um, or 1,556 um2. At 58% starting utilization (cell and macro
area over core area, at placement with the scan flops in) the core is about
9,200 um2, about 95 um on a side.

The first synthesis has far fewer cells than the estimate, and the tile is
smaller. The floorplan script computes the core from the synthesized netlist
with each flop counted as its scan twin, so that the starting utilization is
58% whatever the count, and the side shrinks. In the run ``place_first`` the
tile's core is 86.4 um on a side (die 88.56 x 88.56 um) with 15,769 cells,
at 59.2% placed utilization.

The data flow sets the placement. The write data arrive from the north and
go into the macro, the macro's read data go to the row queue and the
multipliers, and the decisions leave again to the north. The macro stands
against the west edge next to the north edge, mirrored so that its pins (all
on M4, on one side) face east into the logic. A 2.16 um halo keeps cells off
its edges. The row queue and the multipliers follow east of it, and the
adder trees, slicer and loop lie south of the multipliers.

.. list-table:: Tile pins on the north edge, west to east
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Place
   * - ``wr_en``, ``wr_addr``
     - west of the data
   * - ``wr_data`` (256)
     - in order, on every second M5 track (0.096 um, 24.5 um in all),
       within a region of 0.144 um a pin centred on the macro's pin face
   * - ``blk_start``, ``blk_half``, ``coef_*``
     - between the data and the middle
   * - ``clk``, ``rst_n``
     - the middle
   * - ``blk_free``, ``dec_*``, ``scan_*``
     - east, towards the collectors

Pins use M5 on the north edge. Signals route on M2 to M6. The grid has
M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, and ends on M6, where
the supply pins are. The macro's supply pins are M4 bars, and the M5 straps
that cross it drop vias onto them.

Top
~~~

The top is a rectangle, about 480 x 230 um with the plan's 95 um tiles, and
416.0 x 213.3 um with the tiles of the run ``place_first``. Tiles 0 to 3 form
the south
row, west to east, placed R0. Tiles 4 to 7 form the north row, placed MX, so
that their pins also face the spine. The channels between tiles are 5.2 um
wide (at most 10 um) and hold no cells. The spine between the rows is 34 um
high. It carries about 425 wires: the 256-bit write data, 14 wires for each
tile (write enable and address, block start and free, decision valid and
bits), the shared ``blk_half``, 21 broadcast wires, the reset and the scan
wires. M4 (0.048 um pitch) and M6 (0.064 um) alone give about 1,240
horizontal tracks over 34 um, three times what is needed.

Height and width follow from the tiles. With the plan's tile, two rows of
about 97 um dies and the spine give about 230 um. Four tiles and three
channels take about 400 um,
and the west and east columns, each about 30 to 40 um wide, make up the
rest. The floorplan script sizes each column from the cell area of the
logic placed in it.

The west column holds the ingress, distributor, scheduler, register port and
broadcast unit beside the ``smp_`` pins. The east column holds the
collectors, the two reorder memories and the output flops beside the
``dec_`` pins. The memories stand against the east edge, one on each side of
the spine, with their pins facing west into the collectors, and the spine's
east end stays free for the output flops.

The 1.1 GHz grade keeps the pins of release 1.0 at both levels. Its
floorplans place every signal pin on the shape that the committed release 1.0
abstract gives it, instead of placing pins from the grade's own netlist, so
that the grade drops into 1.0's place. The project check
``check-grade-pins`` holds the grade's abstracts to 1.0's.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge
     - Place
   * - ``smp_*`` (258)
     - west
     - level with the spine
   * - ``dec_*`` (34)
     - east
     - level with the spine
   * - ``cfg_*`` (45)
     - north
     - over the west column
   * - ``clk``, ``rst_n``, ``scan_en``
     - north
     - the middle channel
   * - ``scan_in``, ``scan_out`` (32)
     - north
     - the channels next to their tiles

Top signals use M1 to M7, and M8 and M9 carry only power. The top's grid
has the same rails and M5 and M6 straps as the tile, M7 straps on a 10.8 um
pitch that also cross the tiles' M6 supply pins, and M8 and M9 straps 1.6 um
wide, each net on a 12.5 um pitch, so that every bump of the 50 um grid sits
on a strap of its net. The supply pins are on M9. Over the reorder memories
the M5 straps are 0.216 um wide on a 1.08 um pitch, since each memory draws
its 2.1 mA through the M4 bars of one 8.4 x 33.6 um outline.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a fix after
tape-out needs new metal and via masks only. The fixes that we expect are
small: a changed address decode, an extra term in a control equation, a
register bit or a gated enable. Each takes a handful of gates and at most a
flop or two, close to the logic that it changes. The spares therefore come
in groups, each with a full set of gate types, and each level has a group
within reach of every control and register region and, in the tile, of the
FIR output and the decision stages.

.. list-table:: Cells of one spare group, all RVT
   :header-rows: 1
   :widths: 40 15 20

   * - Cell
     - Count
     - Area (um2)
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.350
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - 0.321
   * - ``INVx2``
     - 2
     - 0.117
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.292
   * - ``AO22x1`` (a 2:1 mux with one of the inverters)
     - 1
     - 0.131
   * - ``XOR2x1``
     - 1
     - 0.175
   * - ``BUFx2``
     - 1
     - 0.073
   * - ``DFFHQNx1``
     - 1
     - 0.292
   * - ``TIELOx1``, ``TIEHIx1``
     - 3 and 1
     - 0.175
   * - Group
     - 18
     - 1.925

ASAP7's library has no 2:1 mux cell, so the group's ``AO22x1`` and an
inverter make one. The group holds three low ties, so that no tie drives
more than 11 inputs, and one high tie, which an ECO needs for the unused
input of a NAND or an AOI.

The count is about 1% of each level's cell area, which covers a few fixes of
the size above in every region at a cost that timing and routing do not
notice. The routed cell areas of release 1.1 were 3,077 um2 for the tile and
2,534 um2 for the top (1.0 GHz grade), so the tile gets 30.8 / 1.925 = 16
groups and the top 25.3 / 1.925 = 13, plus one more for the scheduler,
whose registers spread along the spine.

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Region (groups)
     - Cells and area
   * - ``dfe_tile``
     - ``u_ctrl`` (1), ``u_coef`` (3), ``u_row_queue`` (3), ``u_fir`` (4),
       ``u_slicer`` (3), ``u_decision`` (2)
     - 16 groups, 288 cells, 30.8 um2
   * - ``hoiho_dfe``
     - ``u_cfg_port`` (3), ``u_coef_bcast`` (2), ``u_ingress`` (2),
       ``u_distributor`` (1), ``u_scheduler`` (2), ``u_reorder`` (2),
       ``u_collector*`` (2)
     - 14 groups, 252 cells, 26.9 um2

The flow finds each region by its cells' names, which synthesis keeps for
registers, and cuts it west to east into as many shares as it has groups.
Each group sits, on one row, at the free span nearest the centre of its
share. In the tile the centres come from the quick wire-length pass of
global placement. The top's regions move far between passes, so the top
runs a trial of the main pass first, and the main pass then starts from the
trial's places. Either way the spares are locked before the main global
placement, so the placer works around them, and no spare moves after that.

Every input of a spare is tied to a low tie cell of its own group, and every
output is left open. The flop's clock pin is the one exception. It is on
its region's clock (``cfg_clk`` in the register port's groups, ``clk``
elsewhere), so that the flop is timed and the clock tree balances it; a
flop with a tied clock would be an unclocked register. The spares' names
begin with ``spare_`` and give the region and group, such as
``spare_cfg_port_0_nand2x1_1``. The spare gates and their tie nets are
marked dont_touch, so that repair neither resizes nor buffers them. The
flops stay free, since the tree builder stops at a dont_touch register.

Spare flops stay out of the scan chains. They are plain ``DFFHQNx1`` flops,
not scan flops, and both the floorplan check and the scan shift check name
them as spares instead of counting them as registers left off a chain.

The floorplan check holds the placed spares to this plan. Each group must
have exactly its cells, all RVT and locked, with inputs on its own ties and
outputs open. The spare area must be 0.8% to 1.3% of the level's other cell
area, and each share of each region must have its group within 10 um
(Manhattan distance from the share's centre to the group's centre). A
group's row is 7.1 um long, so a fix within 10 um of its group reaches it
in local wiring.

The spares' own leakage is about 0.9 nW a group at TT in the library's
averages, 15 nW in the tile and 13 nW in the top, which no leakage figure
of this specification resolves.

Power
-----

Static IR drop is limited to 3% per rail and shared out between the levels,
since their drops add: 1.0% for the tile, measured from its own supply pins,
and 2.0% for the top, measured from the bumps to the tile pins. The top is
fed by VDD and VSS bumps on a 50 um pitch each, interleaved, modelled as the
M9 strap points under a 16 um pad. The analysis takes 3 mW for each
``fakeram7_64x256`` and 1.5 mW for each ``fakeregfile_128x64``. The memory
models are abstract and typical only, and any figure that rests on them is
an estimate. For timing, the constraints give the memories' own delays a
derate of 10%, twice the 5% of the cells.

Timing is closed with SLVT at most 32% of the cells in each level, and RVT
must be at least 30% of the cells after the leakage-recovery ECO. These
limits serve the product's leakage budget across four instances.

Leakage recovery
~~~~~~~~~~~~~~~~

The closed levels already meet the mix (tile 4.0% SLVT and 80.9% RVT, top
0.3% and 95.8%), so the ECO recovers what the slack allows. On each closed,
routed database it swaps every cell outside the clock trees to the highest
threshold voltage of the same footprint (RVT before LVT) whose delay every
path through the cell can take, in both modes at SS, TT and FF. The clock
trees' buffers and gates keep their cells, because their latency sets the
skew and the tile's port budgets. Cells keep their footprint and pins, so
no wire, place or pin changes. The fill is placed again, so that each gap
takes its neighbours' implant as in the fill stage.

The margin is derived from the two timers. The ECO times the design on the
flow's own extraction, which read the closed tile's setup 8.8 ps worse than
sign-off (33.6 against 42.4 ps) and the top's 10 ps worse. Flat timing read
the tile's paths 4 ps worse than the tile alone (38.2 against 42.4 ps). A
swap is therefore kept only if every path through the cell, and through the
cells that drive it, keeps 20 ps of setup slack in the ECO's timing, or its
slack before the ECO if that is less. Sign-off then sees at least the 20 ps
and flat timing at least 16 ps. A slower cell only helps hold on a data
path, except at a register, whose own hold check can grow with its
threshold voltage. A register's swap is kept only if its hold slack stays
at 10 ps (the flow's hold margin) or at its value before.

The memories' leakage, 0.129 mW for each ``fakeram7_64x256`` and for each
``fakeregfile_128x64`` in their views at TT, is most of each level's and is
not touched. The targets below are the sign-off's leakage figure of each
level, memories included, at TT, the corner of the sign-off's power figure.

.. list-table:: Leakage targets after the ECO, at TT
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Closed
     - Target
     - Derivation
   * - ``dfe_tile``
     - 0.1411 mW
     - at most 0.135 mW
     - the ECO's own estimate: cells from 11.0 to 4.8 uW, 2,015 cells
       swapped within the margin (trial on the tile of commit b8d6e82)
   * - ``hoiho_dfe``
     - 0.2626 mW
     - at most 0.2622 mW
     - cells from 4.35 to 3.66 uW by the ECO's own estimate, 196 cells
       swapped. The top was closed mostly in RVT, so little is left.

The targets are sign-off goals of the ECO configurations. The closed
figures are the sign-off's of run ``release_1_0``, and the ECO met both
targets there (0.1342 and 0.2619 mW). A block then saves about 56 uW at TT,
and about seven times as much at SS.

The 1.1 GHz grade gets targets of its own, derived from its own closed
layouts with the same margins. Each is the ECO's own estimate after the
swaps plus the gap between the sign-off's figure and the ECO's estimate on
the closed layout, rounded up. The closed figures are the sign-off's of run
``grade_1100_closing``.

.. list-table:: Leakage targets of the 1.1 GHz grade after the ECO, at TT
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Closed
     - Target
     - Derivation
   * - ``dfe_tile``
     - 0.1420 mW
     - at most 0.137 mW
     - the ECO's estimate goes from 0.1408 to 0.1352 mW (2,316 cells
       swapped), and the sign-off reads the closed tile 1.2 uW higher
   * - ``hoiho_dfe``
     - 0.2686 mW
     - at most 0.2625 mW
     - the ECO's estimate goes from 0.2684 to 0.2620 mW (1,311 cells
       swapped), and the sign-off reads the closed top 0.2 uW higher

The grade's closed levels use more SLVT and LVT than 1.0's, so the ECO has
more to take back. The top saves 6.4 uW of its 10.4 uW of cell leakage
here, against 0.7 uW at 1.0 GHz.

Release 1.2 rebuilds both grades with spare cells in the base layers (see
Spare cells), so the goals are derived again, by the same method, from the
new closed layouts: the ECO's own estimate after the swaps plus the gap
between the sign-off's figure and the ECO's estimate on the closed layout,
rounded up to the next 0.5 uW. The closed figures are the sign-off's power
check on the closed layouts of commit 50d0785 (run ``leakage_goals_1_2``).

.. list-table:: Leakage goals of release 1.2 after the ECO, at TT
   :header-rows: 1
   :widths: 22 14 30 14 20

   * - Level
     - Closed
     - ECO's estimate, before to after
     - Goal
     - Goal before 1.2
   * - ``dfe_tile``, 1.0 GHz
     - 0.14170 mW
     - 0.14040 to 0.13386 mW
     - 0.1355 mW
     - 0.135 mW
   * - ``hoiho_dfe``, 1.0 GHz
     - 0.26230 mW
     - 0.26182 to 0.26179 mW
     - 0.2625 mW
     - 0.2622 mW
   * - ``dfe_tile``, 1.1 GHz
     - 0.13847 mW
     - 0.13764 to 0.13543 mW
     - 0.1365 mW
     - 0.137 mW
   * - ``hoiho_dfe``, 1.1 GHz
     - 0.27101 mW
     - 0.27017 to 0.26198 mW
     - 0.2630 mW
     - 0.2625 mW

The 1.0 GHz tile's goal was the ECO's estimate alone before; with the gap
it rises by 0.5 uW. The spare cells' own leakage is about 15 nW in a tile
and 13 nW in the top (see Spare cells), under 0.02% of either figure, so
the goals move with the rebuilt layouts, not with the spares. Metal
revision 1 has the same cells as its leakage ECO, so its configuration
keeps that ECO's goal.

The compact derivative's goals come from its own closed layouts by the
same method. The closed figures are the sign-off's on the layouts of
commit d6f32ce, whose top has the derivative's own grid above M6 (runs
``compact_floorplan`` and ``compact_top_drop``).

.. list-table:: Leakage goals of the compact derivative after the ECO, at TT
   :header-rows: 1
   :widths: 22 14 30 14

   * - Level
     - Closed
     - ECO's estimate, before to after
     - Goal
   * - ``dfe_tile``
     - 0.13702 mW
     - 0.13622 to 0.13358 mW
     - 0.1345 mW
   * - ``hoiho_dfe``
     - 0.26220 mW
     - 0.26177 to 0.26169 mW
     - 0.2625 mW

The derivative's tile is closed with less SLVT than the 1.0 GHz tile, so
the ECO has less to take back (1,829 cells swapped), and its goal lies
1 uW under the 1.0 GHz tile's. The top was closed almost wholly in RVT,
and the ECO swaps 26 cells.

Idle power, with ``smp_valid`` low and the clock running at the block pin,
must be at most 15% of the full-load standard-cell power. With the source
stopped the tiles drain and stop, and each datapath register sits behind a
gate. What remains is the clock tree up to the gates, the gates
themselves, the control flops and leakage. The figure is taken from the
activity of the bench run ``workload``, which marks a full-load window and
an idle window, and is to be measured.

Metal revision
--------------

Revision 1 of each grade changes the released top, the database after the
leakage ECO, in metal and vias only. It adds the ``ID`` register of the
interface description, and the tile stays as released, with its spares
unused. The ECO finds every object by query: the read data registers of the
register port by name, the address bits at the ``cfg_addr`` port buffers,
the configuration reset at its synchronizer's output, and the spares among
the port's three groups, the nearest free one of each kind.

.. list-table:: Spares wired by the metal ECO
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Cells
   * - ``cfg_addr`` = 0x52 and out of reset (``hit_n`` low)
     - ``NAND3x1`` on bits 6, 4 and 1, two ``NOR3x1`` on bits 7, 5, 3
       and on bits 2, 0 with the ``NAND3``, and a ``NAND3x1`` that joins
       them with the running level of the configuration reset
   * - Bits 0, 8 and 10 (and 4 in the 1.1 GHz grade)
     - an ``INVx2`` on the old D and a ``NAND2x1`` with ``hit_n``, each, so
       that D becomes old D or hit
   * - Bits 12, 14 and 15, whose D was tied low
     - one ``INVx2`` that gives hit, on all three D pins

That is 11 spares in the 1.0 GHz grade and 13 in the 1.1 GHz grade. The
read data registers still load 0 in reset, because hit includes the reset,
and the old D already does. The running level (high out of reset) is taken
from the net of the reset synchronizer's buffer tree whose driver is
nearest the read data registers. The synchronizer's own output is a weak
flop output, and a branch from it to the spares broke the slew limit (0.45
ns against 0.32 ns) in the first trial.

The ECO changes the connections of 35 nets in the 1.0 GHz grade and 41 in
the 1.1 GHz grade: the new nets between the spares, the address bits and
the running level that gain a spare's pin, the old D nets that move from a
register to an ``INVx2``, and the ties that lose spares' pins. Only these
nets are routed. Every other net keeps its wires exactly, and so its
parasitics, but for one held net that gives way in the 1.1 GHz grade
(below). The router takes wire of FIXED paths as it stands, so the ECO
marks every other net's wire FIXED for the route and ROUTED again after it.
Left free to make way, the router moved 320 other nets in the 1.0 GHz grade
and 148 in the 1.1 GHz grade.

A changed net that had wire keeps it, less the way onto each pin that it
lost and the dead ends that this leaves. The router then adds only the ways
to the new pins. The ties are routed anew, because their wires run along
the spares' rows over the very pins that leave them and shut those pins in.

.. list-table:: New wire of the ECO's nets, 1.0 GHz grade (router's result)
   :header-rows: 1
   :widths: 46 18 36

   * - Nets
     - Count
     - New wire each (um)
   * - ``eco_id_*``, between spares and to the read data registers
     - 11
     - 1 to 127 (``eco_id_hit``, to three registers)
   * - address bits and running level, a branch to a spare
     - 9
     - 16 to 80
   * - old D nets, a branch to an ``INVx2``
     - 3
     - 27 to 33
   * - spares' ties, routed anew
     - 9
     - 4 to 9
   * - ties of bits 12, 14 and 15, which lose their only load
     - 3
     - none (their wire is taken off)

On M2 and M3 a wire has 41 ohm and 0.17 fF per um on average (the kit's RC
values). The paths through the decode are timed at ``cfg_clk`` (4 ns), so
delay is no bound: 127 um gives some 56 ps of Elmore delay. Slew is, since
the spares are x1 and x2 cells. ``eco_id_hit_n`` of the 1.1 GHz grade
(``NAND3x1``, six loads, pins 79 um apart) reached 0.353 ns at SS on 105
um of M2 and M3, against the limit of 0.32 ns, where the 1.0 GHz grade's
(66 um apart) met it, as did ``eco_id_hit`` from an ``INVx2`` over 127
um. M4 has half the resistance (20 ohm per um). So the ECO asks M2 to M3
for each of its nets, the lowest routing layers (M1 holds the cells' pins
and rails), and M2 to M4 for a net that is routed whole from an x1 spare
and whose pins lie more than 70 um apart. That is ``eco_id_hit_n`` and
``eco_id_d8`` at 1.1 GHz, and no net at 1.0 GHz.

The router keeps to these layers as far as it can. It takes M4 where M2
and M3 are full beside the register port, and M5 and above where a kept
wire runs there: 13 um of M5 on four address nets and one old D net in the
1.0 GHz grade, and in the 1.1 GHz grade 47 um of M5 on four nets and
110 um of M6 on the branches of two address bits (``net344`` and
``net4702``), which join those nets' M6 wires. A hard top layer of M4 does
not serve: the router then no longer sees a kept wire's higher part as
joining its lower pieces and draws that link again below M4, which left
shorts.

A call of the router is held to 30 rounds. From the third call on, a
changed net that a violation names is routed anew, and a held net that it
names gives way. In the 1.1 GHz grade one held net (``net3201``) gave way
to a branch of ``cfg_addr[4]``. It is listed in the ECO's report.

So revision 1 of the 1.0 GHz grade changes the masks of M1 to M5 and V1
to V4, and M6 to M9, V0 and V5 to V9 stay as they are. Revision 1 of the
1.1 GHz grade changes M1 to M6 and V1 to V5, and M7 to M9, V0 and V6 to V9
stay. In both grades every cell, place, fill cell, the clock tree and every
net that the ECO does not route stay as they are.

The metal configurations hold this with a frozen table on the leakage ECO's
DEF (ports, clock tree, placement, base layers, pins, pin order and
outline, and the layers that stay: V0, M6 to M9 and V5 to V9 at 1.0 GHz,
V0, M7 to M9 and V6 to V9 at 1.1 GHz) and with goals of their own: no cell
added, removed, moved or resized. ``make check-metal-layers`` holds the
same layers on the DEF, and fails if a net that the ECO does not list has
changed. Every limit and goal of the leakage ECO's configuration holds for
revision 1 as well, leakage included, since the same cells are there.

Compact derivative
------------------

Release 1.3 adds a compact derivative of the 1.0 GHz grade, for chip
floorplans that need a smaller block. It has the function, RTL, clocks,
modes, timing and power targets and pins per interface of the 1.0 GHz
grade, and its tile starts at 70% utilization instead of 58%, so both
levels have outline limits of their own (Targets). It is a new mask set
with outlines and pins of its own, so it cannot drop into the place of
release 1.2's block. ``make tile-final GRADE=compact`` and the other
targets build it under ``build/compact/``. It is timed with the 1.0 GHz
grade's constraints, and its configurations are named ``dfe_tile_compact``
and ``hoiho_dfe_compact`` (with ``_eco`` for the leakage ECO).

What stays
~~~~~~~~~~

The following are those of the 1.0 GHz grade:

- the RTL and the testbench in ``rtl/`` and ``tb/``, both frozen, with
  ``ID`` as their one difference (below);
- every pin on its interface's edge (the tile's all on the edge that faces
  the spine; the top's ``smp_`` west, ``dec_`` east, and ``cfg_``, clock,
  reset and scan north);
- channels of at most 10 um between tiles, which hold no cells;
- the routing layers (tile M1 to M6, top M1 to M7, with M8 and M9 for
  power only), the tile's power grid, and the top's grid up to M6;
- the drop shares (tile 1%, top 2%, 3% per rail in all);
- the Vt limits, idle power, throughput and latency;
- the tile's port budgets of 600 ps each way, measured again on the new
  spine (below);
- the spare-cell plan and the scan plan (2 chains a tile, 16 at the top).

Tile outline
~~~~~~~~~~~~

The floorplan script sizes the core from the synthesized netlist, with each
flop counted as its scan twin, as for the other products (Floorplan). Only
the utilization changes. The core is rounded up so that the die, with its
1.08 um margin, falls on steps of 0.432 um (x) and 0.540 um (y). These keep
the core on the site grid, and the tile's M5 pins on the top's tracks,
because the top places each tile at a multiple of 0.432 um (nine M5
pitches) from its own origin.

.. list-table:: Tile outline
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.0 GHz grade
     - Compact
   * - Cells, flops as scan twins
     - 2,754.7 um2
     - 2,754.7 um2
   * - Buffer macro
     - 1,556.1 um2
     - 1,556.1 um2
   * - Starting utilization asked
     - 58%
     - 70%
   * - Core computed, square
     - 7,432.4 um2
     - 6,158.2 um2 (78.47 um a side)
   * - Core after rounding
     - 86.4 x 86.4 um, 7,465.0 um2
     - 78.624 x 78.84 um, 6,198.7 um2
   * - Starting utilization, after rounding
     - 57.7%
     - 69.5%
   * - Die
     - 88.56 x 88.56 um, 7,842.9 um2
     - 80.784 x 81.000 um, 6,543.5 um2

The derivative holds 6,544 um2 as its own die-area goal.

The macro keeps its size, so the standard cells feel the change more than
the 58 to 70% suggests. Outside the macro and its halo the cells start at
59% of the free core instead of 47%, 1.27 times as dense. Global placement
spreads them to a density of 0.82 instead of 0.68 (1.21 times), which the
cells reach with the one-site padding on each side. The first layouts judged
this at placement and global route (run ``compact_floorplan``): 71.6% of the
core at placement and 75.6% routed, global route without overflow on any
layer, 24.6% of the routing resources used, and the detailed route without
a violation. Setup met at every stage, +17.2 ps at SS after routing.

The 299 tile pins keep their groups and the groups' order on the north edge
(Floorplan, Tile pins). The core's edge is 78.6 um long instead of 86.4 um.
The pins take every second M5 track (0.096 um), so the edge holds 819 of
them, and the groups take 58.9 um of it. The write data stay in order,
256 pins in 24.5 um at the macro's pin face, from x 26.112 to 50.592 um.
The macro stands against the west and north core edges as before, so its
pin face stays at x 34.33 um, and the groups east of the data get less
room, in proportion to their pins.

Top outline
~~~~~~~~~~~

The spine is sized from what it must hold, not carried over from release
1.2. Three needs set its height:

- Wires. We measured the routed top of release 1.2 (``make spine-wires``,
  at cuts every 0.5 um along the spine). The busiest cut holds 649
  horizontal tracks of wire on M2, M4 and M6 together, for 611 nets. (Each
  layer peaks at another cut, at 202, 304 and 172 tracks.) M2 must stay
  with the cells, so those 649 tracks must fit on M4 (0.048 um pitch, 20.8
  tracks per um of height) and M6 (0.064 um, 15.6 per um). M4 carries no
  strap in the spine, but each pair of M6 straps (2 x 0.288 um on a 5.4 um
  pitch) blocks 12 of every 84 M6 tracks, which leaves 13.3 per um. The
  global router holds back 25% of every layer for vias and pin access, so
  34.2 x 0.75 = 25.6 tracks per um are usable, and 649 tracks need
  25.3 um. The clock tree and the tiles' pin wires are among the measured
  wires.
- Cells. Release 1.2's spine held 14,104 cells of 2,235 um2 (taps and fill
  left out), 17.8% of its area. In a spine of 25 um over the compact rows
  (338.7 um) they take about 27%, well under the tile's density.
- Pins. The 258 ``smp_`` pins sit on the west edge level with the spine,
  on every second M4 track (0.096 um), and need 24.77 um.

So the spine is 25.38 um high, 47 rows of 0.54 um, against 34.02 um
before. It holds 264 ``smp_`` slots, six more than the pins. A first
floorplan with a 24.30 um spine failed pin placement with 254 slots for
258 pins. A second, at 24.84 um, was sized from the pins alone. It routed
without overflow, but a wire count that leaves out the straps does not hold
as a rule, so the derivative takes the 25.38 um that the count above gives
(run ``compact_floorplan``).

The columns are sized from their logic, as the floorplan script does for
release 1.2, at a density of 0.55 instead of 0.35. The west column's logic
(ingress, distributor, scheduler, register port and broadcast unit) is
962 um2 of named registers, 1,325 um2 with the unnamed gates shared out by
register area. At 0.55 over the 187.38 um core height that needs 12.9 um,
under the script's least width of 15.12 um, which therefore sets the column
as it set the east one before. The east column's logic (collectors and
reorder) needs 6.5 um, so it too gets 15.12 um, plus the reorder memory
(8.36 um) and its 2.16 um halo: 25.92 um on the 0.432 um grid. Neither
column is wider than release 1.2's (18.14 and 25.92 um).

.. list-table:: Top outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz grade
     - Compact
   * - Spine height
     - 34.02 um
     - 25.38 um
   * - West and east columns
     - 18.14 and 25.92 um
     - 15.12 and 25.92 um
   * - Core, width x height
     - 413.856 x 211.14 um
     - 379.728 x 187.38 um
   * - Die
     - 416.016 x 213.3 um, 88,736.2 um2
     - 381.888 x 189.54 um, 72,383.1 um2

The derivative holds 72,384 um2 as its own die-area goal. The top's pins
keep their edges and their places relative to the spine and the channels.

Timing budgets, drop and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget of 600 ps allows for about 400 um of spine to the farthest tile
(Timing budgets). Release 1.2's farthest tile pin is about 388 um from the
west column and the derivative's about 354 um, so the budgets stand.
``make tile-budgets GRADE=compact`` measures them on the routed top.

The tile's power is nearly the same in 17% less area, and in the cell area
outside the macro its current density is 1.27 times the 1.0 GHz tile's.
The grid keeps its straps and pitches, so the drop can grow in about that
proportion, from the 1.0 GHz tile's 0.47% (VDD) to about 0.6%, within the
tile's 1% share. The top's bumps keep their 50 um grid, but the die holds
fewer of them for the same eight tiles, so the top's drop can grow as
well. Both levels' drop is judged by the sign-off's IR check for each rail,
and the README gives the figures.

On the 1.0 GHz grade's grid the compact top failed that check at the
reorder memories, 2.34% on VDD and 2.80% on VSS (run
``compact_top_drop``). The memories stand against the east core edge. On
the narrower core the M7 pairs, 10.8 um apart from the core's edge, fall
just west of them and past the core, and the nearest bump column is about
20 um away along the 1.6 um M8 straps. The derivative's top therefore has
a grid of its own above M6:

.. list-table:: Top grid above M6
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - 1.0 GHz grade
     - Compact
   * - M7
     - 0.544 um pairs, 10.8 um pitch, offset 2.0 um
     - the same, offset 7.948 um, so that one pair stands over the
       memories' middle (x 376.6 um)
   * - M8, M9
     - 1.6 um pairs, 12.5 um pitch
     - 2.0 um pairs (the layers' widest), 6.25 um pitch

M8 and M9 carry only the supply, so the denser mesh takes no signal
track. It gives the bump map more feed points under each pad, and the
bumps themselves keep their 50 um grid and the rule of the 1.0 GHz grade
(Power). With the new grid the drop is 0.71% on VDD and 0.83% on VSS in
the IR check of the routed top.

The leakage goals of the ECO configurations are derived by the method of
Leakage recovery, from the derivative's own closed layouts.

``ID``
~~~~~~

The derivative is a new mask set, so ``ID`` is in its base layers. Its top
is synthesized from the ID-patched copy of the register port, made by
``eco/id_register_compact.rtl.patch``, and its bench, coverage and mutants
run on the patched copy of the bench, whose run ``cfg_reset`` reads
``ID`` after a configuration reset and expects 0xD521. The patch is the
derivative's one difference from the frozen RTL, and ``check-metal-patch
GRADE=compact`` holds it to exactly the ``ID`` lines. ``ID`` reads 0xD521:
block 0xD5, ``GRADE`` 2 for the compact derivative of the 1.0 GHz grade,
and ``REV`` 1 for its first mask set. ``GRADE`` 2 was reserved in release
1.2, and the interface description (Identification) told software to treat
a reserved value as a block that it does not know. ``REV`` 0 stays
reserved with ``BLOCK`` = 0xD5.

Test
----

Scan is full. Every flop is an ``SDFH`` scan flop, swapped in after the
floorplan. ``SDFH`` has no reset, which is why all resets are synchronous.
Each tile has two chains, the west and east halves of its flops, stitched
by location after a first global placement, about 2,050 flops each. The top
has 16 chains, two for each tile, ordered west to east. Each runs through
the tile's chain first, so that the tile's scan input stays on the top's
port as in the RTL, then a share of the top's ``clk`` flops near its tile,
then a lockup latch and a share of the ``cfg_clk`` flops. A synchronizer's
second stage always follows its first stage, which may feed nothing else.
The top has about
3,900 flops of its own, about 1,080 of them on ``cfg_clk`` (mostly the
staged and committed sets). A chain holds about 2,300 flops and takes about
23 us to load at 100 MHz.

The lockup latch (``DLLx1``, on ``clk``) holds the last ``clk`` flop's bit
through the high phase, so that a ``cfg_clk`` flop clocked a little later
still captures it. The clock gates pass the clock while ``scan_en`` is
high.

Targets
-------

These are the figures that the block must meet, each judged by the
sign-off or by a check of the project, and the README gives what was
measured against each.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Limit
     - Judged by
   * - Throughput
     - at least 7,500 symbols per 1,000 cycles
     - sign-off goal of the top
   * - Latency, accepted to delivered
     - at most 320 cycles
     - sign-off goal of the top
   * - Timing, both modes, SS, TT and FF, extracted
     - no negative setup or hold slack, ``clk`` at 1.0 GHz (1.1 GHz in the
       1.1 GHz grade) and ``cfg_clk`` at 250 MHz
     - sign-off of each level, flat timing
   * - Static drop per rail
     - tile 1.0%, top 2.0%, 3% together
     - sign-off of each level
   * - Outline, the die at RTL freeze
     - tile at most 7,843 um2 (88.56 x 88.56 um), top at most 88,737 um2
       (416.016 x 213.3 um)
     - sign-off goals of both levels
   * - Outline of the compact derivative
     - tile at most 6,650 um2, top at most 77,100 um2 (Compact derivative)
     - sign-off goals of both levels
   * - Idle power
     - at most 15% of the full-load standard-cell power
     - project check
   * - SLVT share
     - at most 32% of the cells of each level
     - project check
   * - RVT share after the ECO
     - at least 30% of the cells of each level
     - project check
   * - Leakage after the ECO, at TT
     - tile at most 0.135 mW, top at most 0.2622 mW; in the 1.1 GHz
       grade tile at most 0.137 mW, top at most 0.2625 mW (Leakage
       recovery)
     - sign-off goals of the ECO configurations
   * - Line and branch coverage
     - 90%
     - sign-off of each level
   * - Scan
     - every flop on a chain, 2 chains a tile and 16 at the top
     - project check

Verification
------------

The reference model (``model/dfe_model.py``) is bit exact. It cuts a stream
into blocks, decides each block with one coefficient set as the Hoiho-DFE
interface specifies, and writes cases in ``tests/cases/``. The self-checking
testbench (``tb/hoiho_dfe_tb.sv``) is written from the Hoiho-DFE interface.
It predicts each output beat under each coefficient set that could apply to
its block, and fails a beat that matches no complete set. A block that
mixed two sets is caught.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Case
   * - ``workload``
     - Full-rate source, ``dec_ready`` high. Prints the figures, and marks a
       full-load and an idle window for the power scripts.
   * - ``stop``
     - Source stopped at several points of a block, one of them with only
       the block's first row written. Each accepted beat must leave within
       320 cycles. Then a tile left behind in mid-block (tiles 4 and 6)
       while a commit is made, whose STATUS bit must stay set until that
       block completes.
   * - ``commit``
     - Commits spread over a round while traffic runs
   * - ``double_commit``
     - Two commits less than one block apart
   * - ``race``
     - Broadcasts landing at each offset of the 32-cycle block-start pattern.
       Each commit is aimed from where the last one landed, so the sweep
       reaches every offset at any ratio of the two clocks.
   * - ``always_valid``
     - Source always valid. Throughput, latency and ``smp_ready`` low 2
       cycles in 32.
   * - ``stall``
     - A 3,000-cycle ``dec_ready`` stall with the source always valid
   * - ``gaps``
     - Random short source gaps at the full average rate
   * - ``output``
     - Eight complete blocks sent in consecutive cycles, then random
       ``dec_ready``
   * - ``cfg_reset``
     - Register map, configuration resets swept around a commit, a request
       held across a reset, a reset while ``cfg_ack`` is high, and both
       resets. In metal revision 1 it also reads ``ID`` and checks every
       bit, writes ``ID`` and checks that nothing changed, and reads ``ID``
       in each cycle around the end of a configuration reset
   * - ``core_reset``
     - Core resets alone in mid-traffic, with a sample offered and a
       register read in the first cycles after each. Then a commit written
       at once after a reset, whose broadcast disarms before block 0, which
       must still take the refreshed set.
   * - ``model``
     - The reference model's workload case, compared beat for beat

The bench takes the clk period from the simulator's plusargs and keeps
cfg_clk at 4 ns. Its checks count core cycles, and it passes at clk
periods of 1.0, 0.909 and 0.8 ns (``make bench-periods``).

The run ``workload`` prints ``FIGURE symbols_per_kcycle N``, the decisions
delivered per 1000 cycles over eight whole rounds, which must be at least
7500, and ``FIGURE latency_cycles N``, the largest latency from the cycle a
beat is accepted to the cycle its decisions are taken, which must be at most
320. Both are sign-off goals of the top. The RTL adds assertions on its
rules, such as no row read and written in one cycle in the reorder, and no
bubble while the next row is written and the port is free.

Beside the credit limit, the bench checks the bound of 12 blocks in flight
(Credit limit) and prints the largest count of each run. A start that meets
a tile still reading its block (tile_ctrl) cannot be seen at the ports, and
the sign-off does not let the bench look inside the design, so the RTL checks
it with the assertion ``a_start_on_idle_tile`` in every tile.

The project's own scripts cover what the sign-off command does not measure:
the scan shift simulation through all chains, a short four-state simulation
in which no control output is unknown after reset, flat timing across the
hierarchy, the idle-power and Vt-mix limits, and the floorplan and scan
targets of the placed levels (``scripts/check_floorplan.tcl``).

Points left to the structure
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Settled as
   * - Tile, half and slot of block b
     - tile b mod 8, half (b div 8) mod 2, slot b mod 16 (Blocks)
   * - When a block starts
     - once its row 0 is written, fewer than 16 slots are busy and its tile
       has at most one unread block (dfe_scheduler)
   * - When a block counts as completely read
     - the cycle after its last row is granted at the buffer (tile_ctrl)
   * - Time from acceptance to a tile's first issue of a row
     - at least 6 cycles
   * - Time from issue to a beat at ``dec_data``
     - 14 cycles with no wait (Data flow)
   * - ``cfg_ack`` after ``cfg_req``
     - two ``cfg_clk`` cycles, except for a commit that waits for a transfer
   * - A transfer "acknowledged" by the core
     - the end of the 8-cycle confirmation window (Coefficient path)
   * - When ``commit_pending`` clears
     - after each tile's first ``blk_free`` for a block started after
       ``coef_commit`` (Broadcast)
   * - Reorder collision
     - the read waits one cycle (dfe_reorder)
