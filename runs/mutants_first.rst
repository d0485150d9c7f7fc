Mutant survivors of the first sign-off check
============================================

The mutant check of ``signoff run ... --only bench,mutants`` passed at both
levels on the RTL of commit 95584b9, but it left survivors: eight at the top
and three in the tile. We gave each survivor either a new phase in the
self-checking testbench or a reason why no sequence at the ports can show
it, and ran the check again at both levels with the changed bench
(``tb/hoiho_dfe_tb.sv``, uncommitted) on the RTL of commit 197a389. The
commits in between changed only when the RTL assertions start, not the
logic, and the same mutants were drawn. The bench still has twelve runs, and
they take 15.6 s together in the simulator, against 13.4 s before.

.. code-block:: text

   hoiho_dfe, before
      all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 3 set aside)
      control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
   hoiho_dfe, after
      PASS  bench        16 of 16 items passed, 100 s
      all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
      control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   dfe_tile, before and after
      all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
      control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

New bench phases
----------------

Each phase is appended to an existing run, and none of the earlier steps
changed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Phase
   * - ``commit``
     - LSB phase. A set with every tap odd, a main tap of +1 or -1 and all
       16 thresholds equal to one value T is committed and taken by every
       tile. The source then sends symbols that the bench solves with its
       reference, so that for rail k mod 4 of symbol k the full sum is
       64T-32 or 64T-33. At the first, a product or the rounding one LSB low
       turns a decision from 1 to 0, and at the second one LSB high turns it
       from 0 to 1. The bench records per tile, output rail, input rail and
       tap whether the product was odd at a sum of 64T-32 and even at one of
       64T-33, and fails unless all 768 cases were met. The first round met
       them all.
   * - ``stop``
     - Slow sink. With the reorder full, ``dec_ready`` is high one cycle in
       eight for 20 beats, starting at beat 2 of a block, so that 21 beats
       pass the skid behind the output register and none of them is the
       last beat of a block. The source then stops, the stream drains and
       restarts, and the throughput of the next two rounds must be 7500
       symbols per 1000 cycles, with the latency limit checked as always.
   * - ``stall``
     - Stalls begun with eight blocks in flight. The stream restarts from
       empty, the source pauses when nine blocks are in flight, and as soon
       as one of them has been delivered ``dec_ready`` stalls for 800 cycles
       with the source always valid. Beats accepted after the stall must
       meet the latency limit. This is done twice in a row.
   * - ``gaps``
     - Collector phase. After a drain to a 16-block boundary the stream
       restarts at the line rate with two extra gaps, 3 cycles before beat
       215 of the restart and 1 cycle before beat 237. They make collector 6 wait
       a whole arbiter round and use its second buffer entry. The gaps came
       from a search over source patterns.

We checked the LSB phase with a fault-injection copy of ``tile_fir``
outside the repository. Bit 0 of each of the 384 products, stuck at 0 and
stuck at 1, and the rounding constant 32 replaced by 0, 16, 31, 33 or 48 in
each tile and rail, were each switched on only during the phase. All 928
faults made the ``commit`` run fail.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 10 44

   * - Level
     - Mutant
     - Change
     - After
     - Test, or why no port sequence shows it
   * - top
     - 33
     - bit 0 of one product of rail 2 in tile 7 stuck at 0
     - caught
     - ``commit``, LSB phase
   * - top
     - 21
     - the reorder's ``skid0_last`` inverted
     - caught
     - ``stop``, slow sink
   * - top
     - 111
     - bit 3 of ``slots_busy`` stuck at 0 in its increment
     - caught
     - ``stall``, stalls begun with eight blocks in flight
   * - top
     - 104
     - ``tail_load`` condition of collector 4 inverted
     - survived
     - Collectors 1 to 5 never use their second entry (see below)
   * - top
     - 28
     - bit 1 of ``half_count`` minus 1 in collector 0 stuck at 0
     - survived
     - It differs only when a block ends with 0 or 3 blocks counted. The
       count is between 1 and 2 whenever a block of the tile ends.
   * - top
     - 97
     - reset of ``written_rows[0]`` in tile 3 lost
     - survived
     - A block starts only after its row 0 has been written, and that write
       sets the pointer again, so the stale value is never read.
   * - top
     - 99
     - ``load_now`` equal to ``fresh`` in tile 6
     - survived
     - The working set follows the pending one only until the refresh's
       commit, and no symbol is issued before it.
   * - top
     - 109
     - ``fetch_half`` loaded on every start in tile 1
     - survived
     - It differs only for a start while the tile is fetching. The top opens
       a tile's next block only after that tile's ``blk_free``.
   * - tile
     - 5
     - ``queued_half`` inverted
     - survived
     - As 109, the queued start never happens under the top. The tile's own
       rules allow it, so only a bench at the tile's pins could show it.
   * - tile
     - 20
     - ``queued_valid`` cleared at every ``fetch_done``
     - survived
     - It needs a second start while one waits, which neither the top nor
       the tile's rules allow.
   * - tile
     - 27
     - reset value of pending threshold 9 set to 4
     - survived
     - Every broadcast writes all 64 words before its commit, and a set is
       loaded only at or after a commit.

The first analysis held that 21 and 111 could not be shown because the
credit limit keeps the true slot count at 12 or below, so that the limit of
16 never acts. That is true of the design, but both mutants corrupt the
count itself. Mutant 21 releases a slot for every beat that leaves through
the skid and misses the release of a last beat, so 21 such beats leave the
count 11 too high modulo 32, and after a drain the count reaches 16 with
only 5 blocks in flight. Mutant 111 drops 8 from the count at some starts,
and after a restart the count can sit 8 above the truth. A start at 8 blocks
in flight then waits for the next release, which a ``dec_ready`` stall holds
back. With a fault-injection copy of the scheduler, the stall phase caught
111 in every one of the twelve runs, after the first or the second restart.

For the others we also counted, over all twelve runs, fetches of a half not
written since reset (97), symbols issued before the refresh's commit (99),
starts that met a fetching tile (109, 5 and 20), loads of a pending word not
written since reset (27) and collector ends at a count of 0 or 3 (28).
Every count was 0. The first analysis tied 109 to what the top drives on
``blk_half`` between starts. That value reaches ``fetch_half`` the same way
with and without the mutant, which changes only the load at a start. Each of
the surviving mutants was also run through all twelve runs with the new
bench, and each run passed.

Second entry of a collector
---------------------------

A collector uses its second entry only when its beat waits seven cycles or
more for the arbiter of its reorder memory, so that the next beat is ready
before the grant. The round-robin arbiter passes each asking collector once
per turn, so such a wait needs all seven others to ask the same memory. All
eight tiles must then be deciding the eight blocks of one group (slots 0 to
7 or 8 to 15), which happens only at the end of each round, after tile 7 has
begun its block and before tile 0 ends its own. By then tiles 0 to 6 have
every row of their blocks written and issue without a bubble, and only tile
7 can still shift. Since blocks start in order, collector 0 is the first to
ask that memory, and the arbiter serves the others in index order and
collector 0 last.

A model of the arbiter and the eight collectors, with any start phase for
each tile and up to six bubbles of tile 7 in the window, gave the second
entry to collectors 0, 6 and 7 only, in 8 million random cases. On the RTL,
about 13,700 source patterns (pauses at each offset of a round, random gaps
after a drain, gaps in the writing of the eighth block) reached collectors 0
and 6 only. Collector 0 uses its entry in every run, and the collector
phase now reaches collector 6. Mutant 104 in collector 4 therefore changes
nothing at the ports. No pattern for collector 7 was found.

Reruns
------

The rerun commands of the new check fail for the three answered mutants::

   cd /work/main && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/hoiho-dfe/build/signoff/tbmut_top/mutants/bench0/test=commit.sh +verilator+seed+1 +verilator+rand+reset+1 +test=commit +period_ns=1 +signoff_mutant=33
   BENCH FAIL: beat 13170 (block 439, beat 0 of it): got 785cda27, which no complete candidate set gives; this beat under each set: LSB 785cde27 (test commit, cycle 15741)

   ... +test=stop ... +signoff_mutant=21
   BENCH FAIL: beat 1460 accepted at cycle 8010 still undelivered after 320 cycles (test stop, cycle 8330)
   BENCH FAIL: 609 errors

   ... +test=stall ... +signoff_mutant=111
   BENCH FAIL: beat 2310 accepted at cycle 7838 still undelivered after 320 cycles (test stall, cycle 8171)

Not checked
-----------

We did not run the sign-off's gate-level simulations or its coverage
check with the new phases. A full sign-off run that started later on the
same working tree had, when we looked, passed the new phases of ``stop``
and ``commit`` on the synthesized netlist from all four starts, and
``stall`` from two of them. The bench run table of the
specification does not list the new phases yet. The collector phase and
the two stall phases depend on the cycle timing of the present RTL, so a
change of the pipeline can make them reach nothing without any run failing.
Mutant 5 needs a bench at the tile's pins, which the tile's sign-off does
not have.
