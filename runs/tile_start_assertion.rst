Start of a fetching tile, as an assertion
=========================================

Release 1.0 showed that no tile is started during a fetch only with a checker
bound to the tiles from outside the project and run once (Mutant survivors
kept by decision). The review of release 1.0 asked for the claim to live in
the RTL, so tile_ctrl now carries it as an assertion in the style of its
other one::

   a_start_on_idle_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
     block_start |-> !fetch_active);

``block_start`` is the tile's registered ``blk_start``. The assertion was
added below the module's last statement, so no line of logic moved and the
synthesized netlists keep their source attributes.

Synthesis ignores it
--------------------

We synthesized both levels from the changed RTL (``make synth-tile
synth-top`` in a build folder of its own) and compared the netlists with
those of the release 1.0 run, which the build folder of that run at commit
f70a82a still held:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Netlist
     - sha256, release 1.0 and with the assertion
   * - ``dfe_tile.v``
     - ``5cee8a57cbd4c7995ee95de489336e8df641354d8d3bcc8238011a982192ccb3``
   * - ``hoiho_dfe.v``
     - ``564514f2a26a6e4a317c025610952deba147473691ed639bba135fca364e4f85``

``cmp`` found both pairs equal byte for byte, so the layouts, views and
sign-off of release 1.0 stand for the RTL with the assertion.

Bench runs
----------

On the RTL with the assertion, ``--only design,bench`` passed at both
levels, 15 of 15 items for the tile and 16 of 16 for the top, with the
figures unchanged (7,500 symbols per 1,000 cycles, 283 cycles of latency).

The assertion was seen to fire on a scratch copy of the tree in which the
distributor's admission rule was removed (``admit`` tied high). The runs
``always_valid``, ``stall`` and ``gaps`` first stop at the distributor's own
``a_hold_only_free_tile``. With that assertion also taken out of the copy,
the sign-off's bench stops at the new one in the same three runs::

   FAIL  bench        13 of 16 items passed, 66 s
     fail run/test=always_valid: %Error: tile_ctrl.sv:93: Assertion failed in hoiho_dfe_tb.dut.u_tile0.u_ctrl.a_start_on_idle_tile: 'assert' failed.
     fail run/test=stall: %Error: tile_ctrl.sv:93: Assertion failed in hoiho_dfe_tb.dut.u_tile0.u_ctrl.a_start_on_idle_tile: 'assert' failed.
     fail run/test=gaps: %Error: tile_ctrl.sv:93: Assertion failed in hoiho_dfe_tb.dut.u_tile5.u_ctrl.a_start_on_idle_tile: 'assert' failed.

Run on with the simulator's error limit raised, the first copy fired the
assertion 113 times in ``always_valid``, 52 in ``stall`` and 15 in
``gaps``. Nothing of either copy is in the tree.

Not covered
-----------

The assertion speaks for the top's use of the tile only. The tile's queued
start stays a part of its interface that no bench of the project drives, and
mutants 5 and 20 of the tile and 109 of the top remain survivors for that
reason (Mutant survivors of the first sign-off check).
