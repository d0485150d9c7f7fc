Mutant survivors kept by decision
=================================

Two groups of logic that no sequence at the top's ports can reach were left
open by the first mutant check (Mutant survivors of the first sign-off
check). We keep both as they are, because the RTL is frozen and both are
sound, and the specification now states them as decisions.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Logic
     - Mutants
     - Decision
   * - Queued start of ``tile_ctrl`` (``queued_valid``, ``queued_half``,
       the load of ``fetch_half`` at a start)
     - tile 5 and 20, top 109
     - Kept as part of the tile's interface (Tile ports in the Hoiho-DFE
       interface, tile_ctrl in the specification). The top never starts a
       tile before its ``blk_free``.
   * - The scheduler's limit of 16 busy reorder slots
     - none left (21 and 111, which corrupt the count, are caught)
     - Kept as a defended invariant (Credit limit in the specification). The
       credit limit allows at most 12 busy slots, so the limit never acts.

Slot bound in the bench
-----------------------

The bench now checks, at every falling edge beside the credit check, that
at most 12 blocks are in flight at the ports (``FLIGHT_LIMIT``, the check at
line 808 of ``tb/hoiho_dfe_tb.sv``), and each run prints its largest count.
It uses the bench's count of blocks whose opening beat has been accepted and
whose last beat has not yet been delivered. Every started block is open, so
apart from the cycle in which a slot is released this count is at least the
number of busy slots. The bound of 12 and the same argument for the
scheduler's own count are in Credit limit of the specification. Run on the
uncommitted bench over the RTL of commit b8d6e82:

.. code-block:: text

   signoff run signoff/hoiho_dfe.toml --only design,bench --out build/signoff/bench_top
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 47 s
   figures: bench_symbols_per_kcycle=7500 ... bench_latency_cycles=283

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Most blocks in flight
     - Largest latency
   * - ``workload``, ``commit``, ``double_commit``, ``model``, ``race``,
       ``cfg_reset``, ``core_reset``
     - 10
     - 283
   * - ``always_valid``, ``gaps``
     - 11
     - 287, 288
   * - ``stop``, ``stall``
     - 11
     - 439, 3287 (after stalls)
   * - ``output``
     - 12
     - 1121 (after stalls)

The run ``output`` meets the bound exactly. With the present limits the
count follows from the credit count, so the new check can fail only together
with the credit check. If the credit limit were raised in the RTL and the
bench together, the credit check would still pass and this one would fail.
The tile's own bench run (``--only design,bench`` on ``signoff/dfe_tile.toml``)
passed as well, 15 of 15 items.

Starts during a fetch
---------------------

Whether the top ever starts a tile during a fetch is not visible at the top's
ports, and the sign-off fails a bench that reaches into ``dut`` or binds into
the design (its item ``bench/inside``). We therefore checked it once outside
the project. A module bound to ``dfe_tile`` asserted that ``blk_start_q``
never meets ``fetch_active``, counted the starts and measured the cycles
from ``blk_free`` to the next ``blk_start`` at the tile's pins. It was built
with the bench exactly as the sign-off builds it (the command in
``build/signoff/bench_top/bench/build.log.cmd``, with the module's file
added last) on a copy of the worktree under ``build/scratch``, and all
twelve runs were made. Every run passed. The eight tiles took 3,566 starts
in all, none of them during a fetch, and the shortest time from ``blk_free``
to the next ``blk_start`` was 4 cycles, as the admission rule gives.

Negative runs
-------------

Both checks were seen to fail on a copy of the worktree with one change of
the top. Nothing of either change is in the worktree.

For the slot bound, the distributor's credit compares were raised from
``CREDIT_BEATS`` to ``CREDIT_BEATS + 60``. The runs ``output``, ``stall``
and ``stop`` reached 14, 13 and 13 blocks in flight. The credit check fails
first and fills the bench's 20 printed errors, so the copy's bench also had
``MAX_ERRORS`` raised to show the slot check's lines::

   cd build/scratch/tree_credit && prlimit --fsize=50000000 --core=0 --stack=1000000000 \
       ../credit_shown/obj/bench +verilator+seed+1 +test=stall +period_ns=1
   BENCH FAIL: 301 accepted beats undelivered, above the credit limit of 300 (test stall, cycle 2238)
   BENCH FAIL: 13 blocks in flight, above the 12 that the credit limit allows (test stall, cycle 2272)

   ... +test=output ...
   BENCH FAIL: 13 blocks in flight, above the 12 that the credit limit allows (test output, cycle 4780)

For the start check, the admission rule was removed (``admit`` tied high in
the distributor). The runs ``always_valid``, ``stall`` and ``gaps`` then stop
at the distributor's own assertion ``a_hold_only_free_tile``. With the
simulator told to go on after errors, every tile is started during a fetch
three cycles later::

   cd build/scratch/tree_admit && prlimit --fsize=50000000 --core=0 --stack=1000000000 \
       ../starts_admit/obj/bench +verilator+seed+1 +verilator+error+limit+1000 +test=always_valid +period_ns=1
   [1665000] %Error: dfe_distributor.sv:206: Assertion failed in hoiho_dfe_tb.dut.u_distributor.a_hold_only_free_tile: 'assert' failed.
   [1668000] %Error: tile_start_watch.sv:34: Assertion failed in hoiho_dfe_tb.dut.u_tile0.u_start_watch.a_start_on_idle_tile: TILE START WHILE FETCHING ...
   BENCH FAIL: beat 749 accepted at cycle 2175 still undelivered after 320 cycles (test always_valid, cycle 2495)

Without the admission rule the bench's latency check fails too, in all three
runs. At the line rate with ``dec_ready`` high the rule never acts, and the
other nine runs passed.

Not checked
-----------

The check of starts during a fetch was not part of the bench and would not
run again by itself. Since release 1.0.1 the assertion ``a_start_on_idle_tile``
of tile_ctrl makes the same check in every bench run (run record Start of a
fetching tile, as an assertion). The RTL is frozen, so the result stands for it. The
mutant check, the coverage check and the gate-level runs were not repeated
with the changed bench, and mutants 5, 20 and 109 remain survivors. Mutant 5
still needs a bench at the tile's own pins, which the tile's sign-off does
not have.
