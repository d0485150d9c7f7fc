Clean sign-off of both levels from one commit
=============================================

Both levels had passed a whole sign-off before, but from layouts of two
commits built stage by stage (the tile's of 1427302, the top's of 30ee82c).
This run rebuilt everything with one ``make -j2 signoff`` on an empty build
folder at commit b8d6e82, which holds the RTL of the freeze (dc9c900), the
die-area goals of both levels and a check that the committed bump map is the
routed top's. Every tool ran on four threads and each whole sign-off on
eight (``-j 8``), one at a time.

The run took 4,099 s (68 minutes) and ended with exit status 0::

   SIGNOFF PASS dfe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-bumps: the committed bump map is the routed top's
   SIGNOFF PASS hoiho_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the project's checks passed on the same routed layouts::

   PASS scan_shift dfe_tile: 2 chains, 4102 flops, pattern of 2371 bits through each
   PASS scan_shift hoiho_dfe: 16 chains, 36711 flops, pattern of 2617 bits through each
   PASS xcheck hoiho_dfe (rtl): smp_ready, dec_valid, cfg_ack and every tile's blk_free and dec_valid known after reset
   PASS vt_mix: dfe_tile, hoiho_dfe
   PASS level_figures: dfe_tile, hoiho_dfe
   PASS flat_timing hoiho_dfe: setup and hold met in every corner and mode (extracted parasitics of the routed levels)
   PASS idle_power hoiho_dfe: idle at 7.3% of full-load standard-cell power, limit 15% (extracted parasitics of the routed levels)

Nothing needed a hand-built input. The tile's views come from its rule
before the top's floorplan, the top's sign-off reads the tile's report of
the same run, and the checks read both levels' final stage. The goals
passed at both levels, the new die-area goal among them (tile 7,842.9 um2
against 7,843, top 88,736.2 um2 against 88,737).

The layouts are the same as those of the earlier passes: every DEF, netlist
and SPEF of both levels equals the earlier one byte for byte, and of the
sign-off figures only power and drop moved, in the fourth digit, with the
simulation's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier passes
     - This run
   * - Tile setup, hold (ps)
     - +42.4, +9.7
     - +42.4, +9.7
   * - Top setup, hold (ps)
     - +124.4, +8.6
     - +124.4, +8.6
   * - Tile drop (VDD)
     - 0.542%
     - 0.543%
   * - Top drop (VDD)
     - 1.979%
     - 1.979%
   * - Tile, top power (mW)
     - 11.23, 110.17
     - 11.24, 110.19
   * - Flat timing setup, hold (ps)
     - +38.2, +6.5
     - +38.2, +6.5

The top's drop left only 0.02 points to its share of 2.0%, which the next
commits widen (Drop margin of the top at the reorder memories). The run did
not renew ``runs/signoff.csv``, since it was made without ``--record``; the
release run that follows records it.
