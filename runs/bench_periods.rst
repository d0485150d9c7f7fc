Testbench at other core periods
===============================

The self-checking testbench drives ``clk`` at the period that sign-off
passes as ``+period_ns``, the first clock of the design description, and
``cfg_clk`` at 4 ns. The tile's and the top's configurations run the same
bench. For a bench that must serve other core periods, we ran it with the
tile's description set to a 0.909 ns ``clk``. Eleven runs passed, and
``race`` failed:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 56 s
   race: commit requests at 30 of the 32 offsets in the pattern of block starts
   BENCH FAIL: bench: the commit sweep missed offsets (reached 3fffffff) (test race, cycle 28577)

A plain simulator build of the same bench failed ``race`` in the same way
at 0.7, 0.8, 1.1 and 1.2 ns (at 1.2 ns only offset 31 was reached), and
passed the other eleven runs at each of these periods.

Cause
-----

The run ``race`` commits 32 times, and each commit must land at an offset
of the 32-cycle pattern of block starts that no earlier one reached. The
sweep started each commit at the ``cfg_clk`` falling edge four core cycles
before the wanted offset, since the request rises at the next edge, and
slipped the source by one cycle after every eight edges passed over. Both
rules hold only when a ``cfg_clk`` cycle is exactly four core cycles. At
0.909 ns it is 4.4 cycles, so requests landed four or five cycles after the
starting edge, and two offsets were still open when the 32 commits were
spent.

Fix
---

The bench now measures where each commit lands. The transfer request rises
with ``cfg_ack`` at the same ``cfg_clk`` edge, so when ``cfg_ack`` rises the
bench notes the source's pattern position and the level of ``clk``. Together
they give the first ``clk`` edge that can see the request. To aim, the bench
works out at each ``cfg_clk`` falling edge which offset a commit started
there would reach. It uses the time of the last ``clk`` falling edge, the
measured ``clk`` period and the time that the last commit took from its
starting edge to ``cfg_ack``, which is taken as 10 ns (two and a half
``cfg_clk`` cycles) for the first commit. The first edge that lands at most
seven cycles past the target is taken, and the source slips by that many
cycles. A commit that lands elsewhere counts for the offset it reached, and
the sweep goes on until all 32 are reached, with at most 40 commits. The
check that fails a run with a missed offset is unchanged. Note that
Verilator drops the fraction of ``$realtime`` inside an expression, so the
bench reads it into a variable first.

A copy of the bench under ``build/scratch`` that also watched the design's
transfer request, which the bench itself must not do, showed that the
offset noted at ``cfg_ack`` is the ``clk`` edge at which the core first
samples the request. This held for all 32 commits at 0.7, 0.75, 0.8, 0.909,
1.0, 1.1, 1.15 and 1.2 ns.

``make bench-periods`` writes copies of both design descriptions and
configurations under ``build/periods`` with the ``clk`` period replaced, and
runs the sign-off's ``design`` and ``bench`` checks on each, at 1.0, 0.909
and 0.8 ns. The committed descriptions stay at 1.0 ns.

Runs
----

The runs in the table were made on the changed bench over release 1.0
(commit 8412017). ``make bench-periods`` passed at both levels and all
three periods, with the logs in ``build/signoff/bench_tile_0909`` and the
like. It was repeated at commit 1a0bddb, the commit of release 1.0.1, whose
bench also holds the phases for the further mutant draws (run record
Mutant survivors of three draws at each level). All six runs passed again there, each reaching all 32
offsets with 32 commits, none off target, and the same tries (19, 0 and
105 at 1.0, 0.909 and 0.8 ns). Its lines are in
``runs/excerpts/release_1_0_1.bench_periods.txt``. Tries
are the ``cfg_clk`` edges passed over while aiming. At 0.909 ns the first
edge after each commit's ``STATUS`` clears already lands within seven cycles
past the next target.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 16 10 10 12 12

   * - Level
     - ``clk`` (ns)
     - Items passed (design, bench)
     - Offsets reached
     - Commits
     - Tries
     - ``race`` cycles
     - Simulation (s)
   * - tile
     - 1.0
     - 14/14, 15/15
     - ``ffffffff``
     - 32
     - 19
     - 25,210
     - 16.0
   * - tile
     - 0.909
     - 14/14, 15/15
     - ``ffffffff``
     - 32
     - 0
     - 26,810
     - 16.4
   * - tile
     - 0.8
     - 14/14, 15/15
     - ``ffffffff``
     - 32
     - 105
     - 30,471
     - 17.3
   * - top
     - 1.0
     - 14/14, 16/16
     - ``ffffffff``
     - 32
     - 19
     - 25,210
     - 15.5
   * - top
     - 0.909
     - 14/14, 16/16
     - ``ffffffff``
     - 32
     - 0
     - 26,810
     - 15.6
   * - top
     - 0.8
     - 14/14, 16/16
     - ``ffffffff``
     - 32
     - 105
     - 30,471
     - 16.4

The sign-off measured a ``clk`` of 0.91 ns for the 0.909 ns runs, because
the simulator rounds the half period to 1 ps. Every run reported the same
offsets line, for example at 0.8 ns:

.. code-block:: text

   race: commit requests at 32 of the 32 offsets in the pattern of block starts (reached ffffffff) after 32 commits, 0 of them off target, and 105 tries

To show that the check still fails, a copy of the bench under
``build/scratch`` never aimed at offset 7 and stopped once the other 31
were reached. On the tile's configuration at 0.909 ns:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 55 s
   BENCH FAIL: bench: the commit sweep missed offsets (reached ffffff7f) (test race, cycle 23614)

At 1.0 ns with the committed configurations (``make bench-tile bench-top``)
both levels pass, and the logs of the eleven runs other than ``race`` are
the same as before line for line, apart from the simulator's own timing
lines. The figures do not change:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - ``bench_symbols_per_kcycle``
     - 7500
     - 7500
     - 7500
     - 7500
   * - ``bench_latency_cycles``
     - 283
     - 283
     - 283
     - 283
   * - ``race`` run (cycles)
     - 28,950
     - 25,210
     - 28,950
     - 25,210

The ``race`` run is shorter because each commit now starts at one of the
first few ``cfg_clk`` edges and slips the source, instead of waiting for an
edge four cycles before its target.

Other limits that depend on the period
--------------------------------------

We kept these as they are. The margins were measured at 0.7, 1.0 and
1.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Limit
     - Counted in
     - Why it stays
   * - Watchdog, 30,000 cycles (60,000 for ``commit``, ``cfg_reset`` and
       ``race``)
     - ``clk`` cycles
     - Register traffic takes more cycles at a shorter period. The longest
       runs at 0.7 ns are ``race`` at 33,567 and ``double_commit`` at
       14,087 cycles.
   * - Wait for ``STATUS`` to clear, six rounds
     - ``clk`` cycles
     - At most 600 cycles were needed.
   * - A commit may wait within 150 ``cfg_clk`` cycles of a transfer or of
       a core reset's release
     - ``cfg_clk`` cycles
     - The waits seen ended at most 28 cycles after a transfer and 34 after
       a release, at 1.2 ns. A transfer is about 95 ``clk`` cycles and two
       synchronizers, which fits in 150 ``cfg_clk`` cycles up to about 5 ns.
   * - Offsets of the configuration reset after a commit request (-4, -1,
       0, 1, 2 and 4)
     - ``cfg_clk`` cycles
     - Both signals are on ``cfg_clk``. The transfer was cancelled at -1 and
       0 and broadcast at 2 and 4 at 0.7, 0.8, 0.909, 1.0 and 1.2 ns. Offset
       1 was cancelled at 1.0 and 1.2 ns and broadcast at 0.909 ns and
       below. The reset acts at a ``cfg_clk`` edge wherever the pin falls,
       so it meets the end of the eight-cycle confirmation window closely
       only between about 0.89 and 1.0 ns.
   * - Earliest use of a new set, 96 cycles after the commit's ``cfg_ack``
       less 16
     - ``clk`` cycles
     - The bench allows a set from 80 cycles and half a ``cfg_clk`` cycle
       after the request. The design arms it about 95 cycles after, which
       leaves about 12 cycles at 0.7 ns.
   * - ``smp_ready`` low for 80 cycles after a core reset
     - ``clk`` cycles
     - The refresh's broadcast alone takes 82 cycles.
   * - Latency 320, credit 300, throughput windows, stall and drain lengths
     - ``clk`` cycles
     - Limits of the specification, which are in core cycles.

Coverage and mutants of the committed configurations still pass, with the
tile at 100% of lines and 98.8% of branches and the top at 99.0% and 98.4%.
The mutants caught are 27 of 30 and 20 of 20 for the tile and 29 of 30 and
16 of 20 for the top, with the same survivors as at release 1.0.

Not checked
-----------

Gate-level simulation was not run, since this build has no netlists, and
neither was the whole of ``make ci``. The sign-off ran only at 1.0, 0.909
and 0.8 ns. The other periods above were run with a plain simulator build
outside it.
