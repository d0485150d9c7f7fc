Mutant survivors of three draws at each level
=============================================

The mutant check draws its 30 mutants over all modules and its 20 control
mutants anew for each seed, so the scores of the first sign-off rest on one
draw per level. We ran two further draws (``--seed 2`` and ``--seed 3``) at
both levels with the bench of release 1.0. The tile's draw of seed 2 failed,
and every draw left survivors. We gave each survivor that a sequence at the
top's ports can show a new test in ``tb/hoiho_dfe_tb.sv`` (uncommitted), and
ran the default draw and both seeds again at both levels with the changed
bench. The RTL did not change. At the tile level every mutant sits in
``u_tile0``, and the same bench runs around the top.

Scores
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Draw
     - Bench of release 1.0 (all, control)
     - Changed bench (all, control)
   * - dfe_tile
     - default
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - dfe_tile
     - seed 2
     - 25 of 30 (fail, at least 85 %), 18 of 20
     - 26 of 30, 18 of 20
   * - dfe_tile
     - seed 3
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - hoiho_dfe
     - default
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - hoiho_dfe
     - seed 2
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - hoiho_dfe
     - seed 3
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

.. code-block:: text

   signoff run signoff/dfe_tile.toml --only bench,mutants --seed 2 -j 4 --out build/signoff/mut_dfe_tile_2
   PASS  bench        15 of 15 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 396 s

The other five runs passed both items as well. Each took 267 s to 396 s
for the tile's mutants and 515 s to 768 s for the top's, two runs at a time
with ``-j 4``. The new tests catch the six answered mutants in the runs
``core_reset``, ``cfg_reset`` and ``stop``:

.. code-block:: text

   mut_dfe_tile_2     30   caught  test=core_reset  tile_coef.sv:46 fresh stuck at 0 in 'coef_commit & fresh'
   mut_dfe_tile_3     24   caught  test=core_reset  tile_coef.sv:46 coef_commit stuck at 0 in 'coef_commit & fresh'
   mut_dfe_tile_3     90   caught  test=core_reset  tile_coef.sv:50 constant of 'fresh <= 1'b1' inverted
   mut_hoiho_dfe_2    96   caught  test=cfg_reset   dfe_cfg_port.sv:89 reset of cfg_ack lost
   mut_hoiho_dfe_2   100   caught  test=stop        dfe_coef_bcast.sv:241 taken[4] stuck at 1
   mut_hoiho_dfe_3     6   caught  test=stop        tile_ctrl.sv:57 u_tile6.u_ctrl.blk_free inverted

The four further draws were run once more on the bench of release 1.0.1,
at commit 1a0bddb, which also holds the aimed commit sweep of ``race``.
All four passed with the same scores and survivors as above (tile seed 2
26 of 30 and 18 of 20, seed 3 29 of 30 and 18 of 20; top seed 2 27 of 30
and 20 of 20, seed 3 29 of 30 and 20 of 20), in 434 s to 953 s each with
``-j 3`` beside the release run. The lines are in
``runs/excerpts/release_1_0_1.mutant_draws.txt``. The default draws ran in
that release run itself.

New tests
---------

Each test is a new task called from an existing run, so the bench still has
twelve runs, and no earlier step or check changed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Test
   * - ``core_reset``
     - Refresh, then a commit at once. With the source off, a new set is
       staged and the core is reset. The commit is written 40 cycles after
       the release, so that it waits for the refresh instead of serving as
       it, and the source starts 24 cycles after its ``cfg_ack``. The new
       broadcast has then disarmed every tile, and block 0 begins before its
       arm pulse. Block 0 must match the refreshed set, which the tiles load
       at the refresh's commit (``load_now``). A tile that only armed it
       decides the block on the cleared set, every decision 1111.
   * - ``cfg_reset``
     - Configuration reset under an acknowledge. A read is acknowledged and
       its request is held high while ``cfg_rst_n`` falls. After the reset
       the request must be served again and read 0. A new check in every run
       requires ``cfg_ack`` to be low at the third rising edge of
       ``cfg_clk`` after the pin falls, where the synchronized reset acts.
       The check that was already there starts one edge later.
   * - ``stop``
     - Lagging tile, for tiles 4 and 6 in turn. The source stops after row 29
       of a block of that tile, so the block has begun and is not read whole
       when a new set is committed. After the broadcast the next seven
       blocks and the first two rows of the tile's next block are sent, and
       after a drain STATUS must read 1. Once that block is complete too,
       STATUS must read 0 after a drain. The existing check of STATUS reads
       of 0 against eight whole blocks of the set also fails on an early
       fall here, since only seven are complete.

We checked each test against a copy of the RTL under ``build/scratch`` with
the mutations written in by hand, each switched on by a plusarg, and with
the bench built as the sign-off builds it. Every run passed with no
mutation on, and the runs below failed with it on.

.. code-block:: text

   +test=core_reset, load_now held at 0 in every tile
   BENCH FAIL: beat 0 (block 0, beat 0 of it): got ffffffff, which no complete candidate set gives; this beat under each set: F 1810098a refresh7 34008000 (test core_reset, cycle 8808)
   BENCH FAIL: no block used the refreshed set before the commit that followed it (test core_reset, cycle 9256)

   +test=cfg_reset, reset of cfg_ack lost
   BENCH FAIL: cfg_ack still high three cycles after cfg_rst_n fell (test cfg_reset, cycle 5990)

   +test=stop, taken[4] set at a skipped blk_free of tile 4
   BENCH FAIL: STATUS commit_pending fell before tile 4 read a block started after the commit (test stop, cycle 9784)
   BENCH FAIL: STATUS read commit_pending 0 at cycle 9776, when only 7 blocks of set L4 had been accepted whole (test stop, cycle 15477)

   +test=stop, blk_free of tile 6 inverted at the scheduler
   BENCH FAIL: STATUS commit_pending fell before tile 6 read a block started after the commit (test stop, cycle 12516)

The last mutation also trips the distributor's assertion
``a_free_only_busy_tile``, so that copy was run with the simulator told to
go on after errors. The mutant check removes assertions.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 28 10 38

   * - Level
     - Draw
     - Mutant
     - Change
     - After
     - Test, or why no port sequence shows it
   * - tile
     - 2
     - 30
     - ``load_now`` held at 0 (``fresh`` stuck at 0)
     - caught
     - ``core_reset``, refresh then a commit at once
   * - tile
     - 3
     - 24
     - ``load_now`` held at 0 (``coef_commit`` stuck at 0)
     - caught
     - ``core_reset``, refresh then a commit at once
   * - tile
     - 3
     - 90
     - reset value of ``fresh`` inverted, so ``load_now`` is 0
     - caught
     - ``core_reset``, refresh then a commit at once
   * - top
     - 2
     - 96
     - reset of ``cfg_ack`` lost
     - caught
     - ``cfg_reset``, configuration reset under an acknowledge
   * - top
     - 2
     - 100
     - ``taken[4]`` set at a ``blk_free`` of tile 4 that is skipped
     - caught
     - ``stop``, lagging tile 4
   * - top
     - 3
     - 6
     - ``blk_free`` of tile 6 inverted
     - caught
     - ``stop``, lagging tile 6. The scheduler's ``tile_free[6]`` is then
       high in most cycles, so the broadcast counts tile 6 as taken at once.
   * - tile
     - 2
     - 26, 27, 28
     - reset value of a pending tap word
     - survived
     - Every broadcast writes all 64 words between its disarm and its
       commit, and the broadcast unit and the tiles are reset together (the
       tiles one cycle later), so no commit reaches a pending word that has
       not been written since the reset.
   * - tile
     - 3
     - 22
     - reset value of a pending tap word
     - survived
     - As 26
   * - top
     - 2
     - 8
     - reset value of pending threshold 10 in tile 5
     - survived
     - As 26
   * - tile
     - 2
     - 15
     - ``queued_half`` inverted
     - survived
     - The queued start, which the top never uses (as mutant 5 of the first
       draw)
   * - tile
     - 2
     - 95
     - reset of ``dec_bits`` lost (output gate enable)
     - survived
     - ``dec_bits`` loads with every decision, so it is always fresh when
       ``dec_valid`` is high, and the collector takes it only then. Only a
       bench at the tile's pins could see the stale value.
   * - tile
     - 2
     - 104
     - reset of ``written_rows[0]`` lost
     - survived
     - As mutant 97 of the first draw
   * - tile
     - 3
     - 100
     - reset of ``blk_start_q`` lost
     - survived
     - The scheduler resets ``blk_start`` at the same edge at which the
       tile's ``rst_n_q`` falls, so ``blk_start`` is 0 whenever the tile
       would load it in reset.
   * - tile
     - 3
     - 103
     - reset of the working thresholds lost
     - survived
     - The refresh's commit loads the thresholds before any symbol after
       the reset, and the slicer's result is used only with its valid bit.
   * - top
     - 2
     - 20
     - bit 0 of ``limit`` of rail 0 in tile 1 stuck at 1
     - survived
     - The saturation never acts. The largest sum, 12 x 64 x 128, is 1536
       after the shift.
   * - top
     - 2
     - 10
     - ``start_tile[0]`` inverted in the release term of ``tile_live`` of
       tile 2
     - survived
     - The free of tile 2 never meets a start of tile 3 or of tile 2 (see
       Mutant 10 of the top's second draw).
   * - top
     - 3
     - 18
     - ``slots_busy`` decremented in every cycle without a start
     - survived
     - The count then runs down through all values and holds back a start
       for one cycle when it passes 16. Blocks start at most one cycle later
       and decide the same symbols, and no port rule fixes the start to the
       cycle.
   * - tile
     - default
     - 5, 20, 27
     - queued start, pending threshold reset value
     - survived
     - As in the first draw (Mutant survivors of the first sign-off check)
   * - top
     - default
     - 28, 97, 99, 104, 109
     - as in the first draw
     - survived
     - As in the first draw

Mutant 10 of the top's second draw
----------------------------------

The mutant check changes one cell of the netlist, and for mutant 10 that
is the compare of ``start_tile`` with tile 2 in the release term (the
netlist reads ``{start_tile[2:1], ~start_tile[0]} == 2``). Only the count
of tile 2 changes. It misses a release when ``tile_free[2]`` comes in the
cycle of a start of tile 3, and it is released once too often when
``tile_free[2]`` comes with a start of tile 2 itself.

Neither can happen at the top. Block b+1 (tile 3 when block b is in tile
2) starts in the cycle after its opening beat, beat 28 of block b, is
accepted. Row 31 of block b is written only with beat 29, so the free of
block b comes at least four cycles after that start. The next block of
tile 2, b+8, opens only after the free has cleared the distributor's busy
bit, so it starts at least two cycles after the free, and block b+9 starts
later still. A start could only be held back by a full set of slots or by
a tile with two live blocks. The credit limit keeps at most 12 of the 16
slots busy, and the busy bit leaves a tile with no live block when its
next block opens. We count mutant 10 as equivalent at the ports.

We checked this on a copy of the RTL under ``build/scratch`` with a probe
in the scheduler. In all twelve runs no free of an even tile met a start
of its own tile or of its neighbour. The closest pair was two cycles apart,
a free and the next start of the same tile at full rate (runs
``always_valid``, ``stall`` and ``gaps``), which is the bound above. With
only tile 2's release term changed, as the mutant check changes it, the
bench passed as the sign-off builds it:

.. code-block:: text

   signoff run signoff/hoiho_dfe.toml --only design,bench -j 4 --out build/scratch/out_mut10_tile2
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 58 s

The frees of odd tiles do meet the starts of their even
neighbours, 86 times in the run ``race``, so the same change in all eight
release terms fails that run:

.. code-block:: text

   +test=race, start_tile[0] inverted in the release term of every tile
   BENCH FAIL: beat 4350 accepted at cycle 6088 still undelivered after 320 cycles (test race, cycle 6408)
   BENCH FAIL: STATUS commit_pending still 1 1552 cycles after the commit of N4 (test race, cycle 8101)

We also tried a phase at the end of ``always_valid`` that holds every
opening beat, so that any seven block periods in a row span exactly the
same number of cycles, and sweeps that span from 231 to 255 cycles with 17
blocks at each value. An odd tile frees a block 243 cycles after its
start, so at that span every odd tile met the start of its even neighbour
twice, and the eight-tile change failed ``always_valid`` as well:

.. code-block:: text

   +test=always_valid, start_tile[0] inverted in the release term of every tile
   BENCH FAIL: beat 9510 accepted at cycle 11991 still undelivered after 320 cycles (test always_valid, cycle 12311)

The phase cannot reach tile 2, and the draw of seed 2 run with it in the
bench still scored 27 of 30 and 20 of 20, with mutants 8, 10 and 20
left, so we took it out again. It would have added 15,328 cycles to
``always_valid`` (21,850 against 6,522). The bench is therefore the one
described above, and its cycle counts and run times below still hold.

.. code-block:: text

   signoff run signoff/hoiho_dfe.toml --only bench,mutants --seed 2 -j 4 --out build/signoff/mut_top_2
   PASS  bench        16 of 16 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 564 s
           note: survivor 10 (all): rtl/top/dfe_scheduler.sv:84: u_scheduler.start_tile[0] inverted in 'start_tile == 3'(tile)', ...

Run times
---------

The bench's twelve runs now take 168,102 cycles together, against 159,865
with the bench of release 1.0. The run ``stop`` grew from 10,767 to 16,760
cycles, ``core_reset`` from 9,306 to 11,336 and ``cfg_reset`` from 21,059 to
21,273, well inside their watchdogs of 30,000, 30,000 and 60,000 cycles.
Run one after the other beside a single sign-off run, the twelve runs took
10.48 s with the old bench and 10.56 s with the new one. Inside the mutant
runs, two of which ran at once, the new bench's runs took 16.3 s to
22.4 s together, against 18.3 s for the old bench in its draw of seed 2.

With the bench for other core periods merged, the run ``race`` takes
25,210 cycles instead of 28,950, and the twelve runs take 164,362 cycles
together. One after the other, beside a mutant run with four jobs, they
took 14.9 s.

The design, bench and coverage checks passed at both levels with the
changed bench:

.. code-block:: text

   signoff run signoff/dfe_tile.toml --only design,bench,coverage -j 4 --out build/signoff/cov_dfe_tile
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 96 s

   signoff run signoff/hoiho_dfe.toml --only design,bench,coverage -j 4 --out build/signoff/cov_hoiho_dfe
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 96 s

With the merged bench these checks passed again at both levels (bench
94 s and 104 s, coverage 95 s and 106 s, tile and top), and so did the
top's bench at clk periods of 0.909 and 0.8 ns. The top's default draw
scored 29 of 30 and 16 of 20 again.

Not checked
-----------

We did not run the gate-level simulations with the new tests, and the bench
run table of the specification does not list them yet. The refresh test
relies on a window of about 70 cycles between the disarm of the new
broadcast and its arm pulse, so a longer path from the first beat to the
first symbol, or a shorter broadcast, can make it reach nothing without any
run failing. That mutant 10 of the top's second draw is equivalent at the
ports rests on the argument and the probe above, and the mutant check did
not prove it. The survivors that only a bench at the tile's pins could
show (15, 95 and those of the queued start) stay open.
