Release 1.0
===========

Release 1.0 was built and judged from an empty build folder at commit
f70a82a with

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record
   make release

The first command rebuilt both levels to GDS, ran the leakage ECO of both,
signed off the four configurations one after the other (``dfe_tile``,
``dfe_tile_eco``, ``hoiho_dfe``, ``hoiho_dfe_eco``, twelve cores each), ran
the project's checks on the routed and on the ECO layouts beside them, built
the hand-off set, and wrote every configuration's figures to
``runs/signoff.csv``. It took 5,242 s. The second ran both ECO
configurations at the release bars against those figures and took
2,457 s.

.. code-block:: text

   SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record

   SIGNOFF PASS dfe_tile_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hoiho_dfe_eco: 32 passed; not applicable: antenna, faults

``record`` is not applicable in the first four because they wrote the
record. At the release bars both ECO configurations compared with it
(``PASS record 20 of 20 items`` for the tile and 21 of 21 for the top), and
nothing was open. The full check lines of all six runs are in
``runs/excerpts/release_1_0.*.txt``. The checks of the project passed on both sets of layouts:

.. code-block:: text

   CHECK_STAGE=final
   PASS xcheck hoiho_dfe (rtl): smp_ready, dec_valid, cfg_ack and every tile's blk_free and dec_valid known after reset
   PASS scan_shift dfe_tile: 2 chains, 4102 flops, pattern of 2371 bits through each
   PASS scan_shift hoiho_dfe: 16 chains, 36711 flops, pattern of 2617 bits through each
   PASS vt_mix: dfe_tile, hoiho_dfe
   PASS flat_timing hoiho_dfe: setup and hold met in every corner and mode (extracted parasitics of the routed levels)
   PASS level_figures: dfe_tile, hoiho_dfe
   PASS liberty_arcs hoiho_dfe: every port arc of the three views is within the bound of flat timing
   PASS idle_power hoiho_dfe: idle at 7.3% of full-load standard-cell power, limit 15% (extracted parasitics of the routed levels)

   CHECK_STAGE=eco
   PASS xcheck hoiho_dfe (rtl): smp_ready, dec_valid, cfg_ack and every tile's blk_free and dec_valid known after reset
   PASS scan_shift dfe_tile: 2 chains, 4102 flops, pattern of 2371 bits through each
   PASS scan_shift hoiho_dfe: 16 chains, 36711 flops, pattern of 2617 bits through each
   PASS vt_mix: dfe_tile, hoiho_dfe
   PASS flat_timing hoiho_dfe: setup and hold met in every corner and mode (extracted parasitics of the routed levels after the leakage ECO)
   PASS level_figures: dfe_tile, hoiho_dfe
   PASS liberty_arcs hoiho_dfe: every port arc of the three views is within the bound of flat timing
   PASS idle_power hoiho_dfe: idle at 7.2% of full-load standard-cell power, limit 15% (extracted parasitics of the routed levels after the leakage ECO)

The hand-off set's manifest names commit f70a82a with no local change
beyond the record. The ECO's figures, level by level, are in Leakage-recovery
ECO of both levels.

Against the clean run before it
-------------------------------

Only the top changed between the clean run (Clean sign-off of both levels
from one commit, commit b8d6e82) and this one: its M8 and M9 straps are on
half the pitch. The tile's layout, views and sign-off figures are the same.

.. list-table::
   :header-rows: 1

   * - Top, closed layout
     - Clean run
     - This run
   * - Drop, VDD and VSS
     - 1.979%, 1.737%
     - 1.441%, 1.251%
   * - Setup, hold
     - +124.4 ps, +8.6 ps
     - +124.6 ps, +8.9 ps
   * - Placed cells
     - 16,140
     - 16,117
   * - SLVT, RVT
     - 0.1%, 96.7%
     - 0.3%, 95.8%
   * - Flat timing setup, hold
     - +38.2 ps, +6.5 ps
     - +38.2 ps, +7.5 ps

The top's placement shifted with the grid, by which the repairs made 23
cells fewer and swapped a few more to SLVT. Both stay far inside their
limits.

What went wrong on the way
--------------------------

A first attempt at commit ed9e1c8 ran the ECO configurations inside
``make signoff`` at the release bars, and stopped after the tile's closed
sign-off had passed::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A run at the release bars compares with ``runs/signoff.csv`` and cannot
write it in the same run, and the ECO configurations had no record yet.
Commit f70a82a moved the release bars to ``make release``, after the run
that records. That attempt also showed that with ``-j2`` the two check runs
held both job slots, and the chain of sign-offs waited more than half an hour for
them, so the release run used ``-j3``.

Not run or not judged
---------------------

The memories have typical-only views and the specification's power figures,
so their timing, power and drop are estimates. ASAP7 has no LVS deck and no
antenna rules, so the sign-off traced metal to the cells' pins only. The
top's drop was analysed with the block in R0 and the bump map of
``signoff/hoiho_dfe.bumps.toml``.
