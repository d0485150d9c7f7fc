Hoiho-DFE interface
===================

This document gives what is seen at the ports and registers of the two
hardened levels, ``hoiho_dfe`` (the block) and ``dfe_tile`` (its tile), in
enough detail to verify the block from it. The structure behind the ports,
and the reasons for the rules below, are in the Hoiho-DFE specification.

Conventions
-----------

Every port is synchronous to the clock named in its table and is sampled on
the rising edge. A transfer on a valid/ready pair happens in a cycle in which
both are high. Resets are active low and synchronous: a reset input is passed
through a two-flop synchronizer in its own clock domain. A reset takes effect
at the third clock edge after the pin falls, which clears the logic, and ends
two or three cycles after the pin rises. "In reset" below means from that
third edge until the reset ends.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``smp_valid``
     - in
     - ``clk``
     - A sample beat is offered. The source may lower it, or change
       ``smp_data``, before the beat is taken: the block takes ``smp_data``
       only in a transfer cycle.
   * - ``smp_ready``
     - out
     - ``clk``
     - The block accepts the offered beat. Driven by a flop.
   * - ``smp_data[255:0]``
     - in
     - ``clk``
     - Eight symbols, the oldest in bits 31:0
   * - ``dec_valid``
     - out
     - ``clk``
     - A decision beat is offered. Driven by a flop.
   * - ``dec_ready``
     - in
     - ``clk``
     - The FEC decoder accepts the offered beat
   * - ``dec_data[31:0]``
     - out
     - ``clk``
     - Eight 4-bit decisions, the oldest in bits 3:0. Driven by flops.
   * - ``cfg_clk``
     - in
     - 
     - Configuration clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration reset, active low
   * - ``cfg_req``
     - in
     - ``cfg_clk``
     - Register access request (four-phase)
   * - ``cfg_write``
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read; stable while ``cfg_req`` is high
   * - ``cfg_addr[7:0]``
     - in
     - ``cfg_clk``
     - Register address; stable while ``cfg_req`` is high
   * - ``cfg_wdata[15:0]``
     - in
     - ``cfg_clk``
     - Write data; stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - ``cfg_clk``
     - Access done (four-phase). Driven by a flop.
   * - ``cfg_rdata[15:0]``
     - out
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is high after a read. Driven by flops.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable; 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - 
     - Scan chain inputs, one for each of the 16 chains
   * - ``scan_out[15:0]``
     - out
     - 
     - Scan chain outputs

Symbol and decision format
~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is 32 bits with four 8-bit two's-complement rails: rail 0 (X
polarization, I) in bits 7:0, rail 1 (X, Q) in 15:8, rail 2 (Y, I) in 23:16
and rail 3 (Y, Q) in 31:24. Symbol k of a sample beat (k = 0 to 7) sits in
bits 32k+31:32k. A decision is 4 bits with rail r in bit r, and decision k of
an output beat sits in bits 4k+3:4k.

Stream and blocks
~~~~~~~~~~~~~~~~~

Accepted beats are numbered s = 0, 1, 2, ... from the end of the last core
reset. Block b holds 32 beats: the two warm-up beats s = 30b-2 and 30b-1,
then the 30 new beats s = 30b to 30b+29. For block 0 the two warm-up beats
are all zero. Every accepted beat is new in exactly one block, and each
block's 240 new symbols give 240 decisions. The 16 warm-up symbols are
filtered and decided like the others, but their decisions are dropped.

Output beat j carries the decisions of the symbols of accepted beat j, in the
same order. Output beats leave strictly in order.

Equalizer arithmetic
~~~~~~~~~~~~~~~~~~~~

Within block b, let x[i][n] be rail i of symbol n (n = 0 to 255, symbol 0 the
oldest warm-up symbol), with x[i][n] = 0 for n < 0. With the coefficient set
of the block (taps h[o][i][t], thresholds thr[k], k = 0 to 15):

* ``sum[o][n] = sum over i = 0..3, t = 0..TAPS-1 of h[o][i][t] * x[i][n-t]``
  (full precision)
* ``y[o][n] = saturate12((sum[o][n] + 32) >>> 6)``, an arithmetic shift, so
  the rounding is half-up; saturation limits y to -2048..2047
* ``cmp[o][n][k] = 1`` when ``y[o][n] >= thr[k]``, as signed numbers
* ``sel[n] = 0`` for n = 0, else the 4-bit decision of symbol n-1 of the same
  block
* ``d[o][n] = cmp[o][n][sel[n]]``

Decisions of n = 16 to 255 leave the block. ``TAPS`` is 3 in this release.

Flow control and latency
~~~~~~~~~~~~~~~~~~~~~~~~

``smp_ready`` is low while the core is in reset and until the coefficient
refresh after a core reset has reached every tile. Apart from that, it is low
in a cycle only when one of these holds:

* the last but one accepted beat opens a block in a tile whose previous
  block, the last one written into it, has not yet been completely read into
  the tile (or has not yet started because its reorder slot is busy);
* the count of accepted beats whose decisions have not yet been delivered has
  reached the credit limit of 300 beats. The count takes a delivery one cycle
  late.

``dec_valid`` rises as soon as the next output beat in stream order is
complete. Once raised it stays high, with ``dec_data`` stable, until the beat
is taken. With ``dec_ready`` held high the block sends one beat every cycle
while beats are complete.

Decisions of a block depend only on the symbol stream and on the coefficient
set the block took, never on gaps in ``smp_valid`` or ``dec_ready``. If the
source stops, every symbol already accepted is decided and delivered without
waiting for later symbols.

Performance: with ``dec_ready`` high and the source offering 30 beats in
every 32 cycles, at least 7.5 symbols per cycle delivered (7500 per 1000
cycles). For every source pattern, at most 320 cycles from the cycle a symbol
is accepted to the cycle its decision is taken, for each symbol during whose
stay ``dec_ready`` stays high.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``cfg_clk``. The master sets
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. The port
performs the access and raises ``cfg_ack``, with ``cfg_rdata`` valid for a
read. The master then drops ``cfg_req``, and the port drops ``cfg_ack``. The
next request may be raised once ``cfg_ack`` is low. ``cfg_ack`` is raised two
to four cycles after ``cfg_req``, except for a commit that must wait for a
transfer to the core that is still in flight, either an earlier commit's or
the refresh after a core reset (see below).

.. list-table:: Register map (8-bit address, 16-bit data)
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00-0x3F
     - ``TAP``
     - RW
     - Tap h[o][i][t] at address o*16 + i*4 + t, for t < TAPS. Bits 6:0, two's
       complement; bits 15:7 read 0 and are ignored on write. Addresses with
       t >= TAPS read 0 and ignore writes.
   * - 0x40-0x4F
     - ``THR``
     - RW
     - Threshold k at address 0x40 + k. Bits 11:0, two's complement; bits 15:12
       read 0 and are ignored on write.
   * - 0x50
     - ``COMMIT``
     - W
     - A write copies the staged taps and thresholds into the committed set
       and sends it to every tile. Reads 0.
   * - 0x51
     - ``STATUS``
     - R
     - Bit 0, ``commit_pending``: 1 from a commit with effect until every
       tile has begun and completely read a block that was started after the
       broadcast, so it stays 1 while the source is stopped. A block started
       earlier may take the set but does not count. Other bits read 0.
   * - 0x52
     - ``ID``
     - R
     - Identification, from metal revision 1 on and in the compact
       derivative (see Identification below): bits 15:8 the block code
       0xD5, bits 7:4 the product (0 for the 1.0 GHz grade, 1 for the
       1.1 GHz grade, 2 for the compact derivative), bits 3:0 the revision.
       Writes are acknowledged and ignored. Revision 0 reads 0 here.
   * - others
     - 
     - 
     - Read 0; writes are acknowledged and ignored.

Identification
~~~~~~~~~~~~~~~

``ID`` (0x52) tells firmware which block, product and revision it talks
to. It is a constant: every read of it gives the same value, from a
request raised in the first cycle after a configuration reset ends. A write
to it is acknowledged and changes nothing, and it takes no part in commits
or transfers.

.. list-table:: ``ID`` fields
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Value
   * - 15:8
     - ``BLOCK``
     - 0xD5, the code of this block
   * - 7:4
     - ``GRADE``
     - 0 for the 1.0 GHz grade, 1 for the 1.1 GHz grade, 2 for the compact
       derivative of the 1.0 GHz grade
   * - 3:0
     - ``REV``
     - the revision: 1 for the revision that adds ``ID`` to a grade, and
       for the compact derivative's first mask set

.. list-table:: ``ID`` of each revision and grade
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - 0 (base layers of release 1.2, no ``ID``)
     - 0x0000
     - 0x0000
   * - 1 (metal-only change)
     - 0xD501
     - 0xD511

The compact derivative is a mask set of its own, with ``ID`` in its base
layers from the start.

.. list-table:: ``ID`` of the compact derivative
   :header-rows: 1
   :widths: 40 60

   * - Revision
     - Compact derivative (1.0 GHz)
   * - 1 (first mask set)
     - 0xD521

Revision 0 has no ``ID`` register: 0x52 is one of the "others" and reads 0.
Software reads 0 at 0x52 as revision 0, whose grade it cannot tell from the
register; the chip's own records must give it. Any value with ``BLOCK`` =
0xD5 is revision ``REV`` of the product that ``GRADE`` gives. ``GRADE``
values 3 to 15 and ``REV`` 0 with ``BLOCK`` = 0xD5 are reserved, and software
treats them, like any nonzero value with another ``BLOCK``, as a block it
does not know. ``GRADE`` 2 was reserved in release 1.2, so software written
for that release treats the compact derivative the same way.

In the two grades ``REV`` counts metal revisions of release 1.2's base
layers. Revision 1 changes only metal and via layers of the top level; its
base layers, pins and timing views' ports are those of revision 0. In the
compact derivative ``REV`` 1 is its first mask set, and a metal revision of
it would read 2.

The port keeps two sets in the ``cfg_clk`` domain: the staged set, which the
``TAP`` and ``THR`` registers read and write, and the committed set, which
only a commit changes. Both are zero after a configuration reset.

A commit has effect only if a ``TAP`` register with t < ``TAPS`` or a ``THR``
register has been written since the last configuration reset; otherwise it
is acknowledged and does nothing. A commit with effect copies the staged set into the committed set
and starts a transfer of the committed set to the core. While a transfer is
in flight, the committed set does not change: a commit is acknowledged only
when the transfer has finished, and then takes effect. The refresh after a
core reset is such a transfer too, and it does not set ``commit_pending``.
Every access other than a commit with effect, reads and writes of ``TAP``,
``THR``, ``STATUS`` and ``ID`` included, is served during a transfer.

In the core, a transferred set is broadcast to the pending set of every tile
and armed there. Each tile takes an armed set at the first symbol of the next
block it begins, so every block uses exactly one complete set. A broadcast
that begins before a tile has taken an armed set disarms it, so that the tile
takes the newer set.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Effect
   * - Core reset alone (``rst_n``)
     - Clears every tile, the buffers' fill state, the reorder and the output:
       every symbol accepted and not yet delivered is lost, and ``dec_valid``
       falls. ``smp_ready`` stays low. When the reset ends, the core asks the
       configuration domain for the committed set, broadcasts it, and only
       then raises ``smp_ready``. The stream restarts at s = 0 with zero
       warm-up beats. If the configuration domain is in reset at that time,
       ``smp_ready`` waits for it. The register port is not affected, except
       ``STATUS``: it falls a few ``cfg_clk`` cycles into the reset, as the
       core's ``commit_pending`` clears. A commit whose transfer still waits
       for the core's acknowledge is served by the refresh instead, and
       ``STATUS`` falls as after any commit. Either way the refresh loads the
       committed set into every tile before ``smp_ready`` rises.
   * - Configuration reset alone (``cfg_rst_n``)
     - Clears the staged and committed sets, ``commit_pending`` and the
       port's state; ``cfg_ack`` stays low. Traffic goes on with the sets
       that the tiles hold. A transfer that the core has not yet acknowledged
       when the reset takes effect is cancelled, so the tiles keep their
       current sets. A transfer already acknowledged is broadcast in full.
   * - Request held across a configuration reset
     - A ``cfg_req`` still high when the reset ends is served as a new access.
       A commit served so has no effect, because no register has been written
       since the reset.
   * - Both resets
     - Both sets are zero after the refresh, so every threshold and tap is
       0, y is 0 and every decision is 1111 until the first commit.

No port accepts a transfer while the logic behind it is in reset:
``smp_ready``, ``dec_valid`` and ``cfg_ack`` fall at the edge at which their
domain's reset takes effect and stay low until the reset ends. A transfer
that completes at that edge belongs to the time before the reset: a sample
beat taken there is lost with every beat not yet delivered, a decision beat
taken there is correct, and an access acknowledged there was served.

Conflicts and their outcome
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A row write and a prefetch read at a tile's single-port buffer in one cycle
     - The write wins. The read is issued in a later free cycle.
   * - A collector's write and the output's read of one reorder row in one cycle
     - The read waits one cycle. Each reorder memory gives unknown read data
       when a row is read and written in the same cycle, so this never
       happens.
   * - Two collectors writing the same reorder memory in one cycle
     - A round-robin arbiter grants one; the other holds its beat.
   * - A commit and a block start in the same cycle at a tile
     - The block takes the set that was armed at the start of the cycle.
       A set armed in that cycle is taken by the following block.
   * - A new broadcast and an armed set not yet taken
     - The broadcast first disarms every tile and waits 16 cycles, so that
       a block begun before the disarm loads its taps and thresholds from
       the old set, then writes the new set and arms it.
   * - A register write to ``TAP``/``THR`` during a transfer
     - Changes the staged set only; the transfer carries the committed set.
   * - A commit while a transfer (a commit's or a refresh) is in flight
     - ``cfg_ack`` is withheld until the transfer ends; then the commit takes
       effect as usual.
   * - A register access during a configuration reset
     - Not acknowledged; served after the reset if ``cfg_req`` is still high.
   * - A register access during a core reset
     - Served as usual. A commit's transfer waits for the core, so a commit
       written while an earlier commit's transfer is in flight is acknowledged
       only after the core reset has ended. The refresh is asked for only
       when the core reset ends.

Tile ports
----------

Every input is registered at the tile's edge and every output comes from a
flop, so each signal below reaches the tile's logic one cycle after the top
drives it. All ports are on ``clk`` except the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Core clock; the top's synchronized core reset, active low
   * - ``wr_en``, ``wr_addr[5:0]``, ``wr_data[255:0]``
     - in
     - Write one beat into buffer row ``wr_addr`` = {half, beat index}
   * - ``blk_start``, ``blk_half``
     - in
     - Start the block in buffer half ``blk_half`` (one-cycle pulse)
   * - ``blk_free``
     - out
     - One-cycle pulse when all 32 rows of the oldest unread block have been
       read into the tile
   * - ``dec_valid``, ``dec_bits[3:0]``
     - out
     - One decision of symbols 16 to 255 of a block, in order
   * - ``coef_valid``, ``coef_addr[6:0]``, ``coef_data[11:0]``
     - in
     - A broadcast word. Every word disarms the pending set. Addresses
       0x00-0x3F (taps, t < TAPS) and 0x40-0x4F (thresholds) also write the
       pending set; 0x7F writes nothing and is sent first.
   * - ``coef_commit``
     - in
     - Arm the pending set (one-cycle pulse). The first commit after a reset,
       which is the refresh and finds the tile empty, loads the working set at
       once instead.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - Scan shift enable and the tile's two chains

The top keeps to these rules, and the tile may assume them:

* Rows of one block are written in order, row 0 first, into the half that
  ``blk_start`` names. A half is written again only after the tile has raised
  ``blk_free`` for the block it held.
* ``blk_start`` for a block comes after its row 0 has been written, and at
  most one started block is waiting behind the one that the tile is reading.
* A broadcast is a word at 0x7F, 16 idle cycles, the 64 words of the set, and
  then ``coef_commit``.

The tile reads the rows of each block as soon as they are written, issues one
symbol per cycle into its pipeline, and issues an empty cycle (a bubble) only
when the row it needs has not been written. Bubbles do not advance the FIR
history or the decision loop. A block follows the previous one with no gap if
its rows are written in time.

A start may also come while the tile is still reading the previous block,
before that block's ``blk_free``. The tile holds it and reads the new
block's rows as soon as the last row of the previous block has been read.
If the start comes at least two cycles before ``blk_free``, the first read of
the new block can follow that last row with no idle cycle. Each block still
gets its own ``blk_free``, and only one start can be held, as the rules
above require. The top never starts a tile this way: it opens a tile's next
block only after the tile's ``blk_free`` (Admission rule in the Hoiho-DFE
specification), and its earliest ``blk_start`` comes four cycles after
``blk_free``. The held start is still part of the tile's interface, so that
the tile on its own takes a start whenever these rules allow one.
