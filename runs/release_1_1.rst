Release 1.1
===========

Release 1.1 adds the 1.1 GHz grade of the block beside release 1.0.1's
1.0 GHz grade. Both grades of both levels were built and judged from an
empty build folder at commit 69a8114 with

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record
   make release

The first command built and signed off the 1.0 GHz grade and then the
1.1 GHz grade. For each it rebuilt both levels to GDS, ran the leakage ECO
of both, signed off the four configurations one after the other, ran the
project's checks on the routed and on the ECO layouts, built the hand-off
set and checked its constraints. It took 6,404 s. The second ran the
four ECO configurations at the release bars against the figures that the
first recorded, and took 2,933 s. DRC draws of the grade's layouts
and continuous integration ran beside both.

.. code-block:: text

   SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS dfe_tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfe_tile_1100_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hoiho_dfe_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hoiho_dfe_1100_eco: 31 passed; not applicable: antenna, faults, record

   SIGNOFF PASS dfe_tile_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hoiho_dfe_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS dfe_tile_1100_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hoiho_dfe_1100_eco: 32 passed; not applicable: antenna, faults

At the release bars every ECO configuration compared with the record
(``PASS record`` with 20 of 20 items for each tile and 21 of 21 for each top), and nothing was open. The check lines of each run are in
``runs/excerpts/release_1_1.*.txt``, taken from each run's report, and the
project's checks from the make log.

1.0 GHz grade
-------------

The layouts, views and hand-off files of the 1.0 GHz grade are byte for
byte those of release 1.0.1: every file hash of its hand-off manifest
(``build/handoff/MANIFEST``, commit 69a8114 with no local change) equals
that of release 1.0.1, and the figures that the run recorded for its four
configurations equal those of release 1.0.1.

1.1 GHz grade
-------------

The grade's GDS files came out as in the development runs of the run record
``grade_1100_closing``: sha256 ``44194c9c...`` for ``dfe_tile.gds`` and
``19f4596c...`` for ``hoiho_dfe.gds`` after the ECO, the layouts that the
grade's DRC draws judged. Its hand-off manifest
(``runs/excerpts/release_1_1.handoff_manifest_1100.txt``) names commit
69a8114 with no local change.

.. list-table:: Figures of the 1.1 GHz grade in the release run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Level
     - Closed
     - After the ECO
   * - Setup, worst of both modes and corners
     - tile / top
     - +25.5 / +42.1 ps
     - +23.2 / +21.5 ps
   * - Hold, worst
     - tile / top
     - +7.6 / +9.5 ps
     - +7.6 / +9.5 ps
   * - Flat timing, setup and hold
     - both
     - +21.4 and +7.3 ps
     - +20.4 and +7.3 ps
   * - Leakage at TT
     - tile / top
     - 0.1420 / 0.2686 mW
     - 0.1357 / 0.2623 mW (goals 0.137 / 0.2625)
   * - SLVT and RVT share
     - tile
     - 4.4% and 74.4%
     - 0.9% and 86.3%
   * - SLVT and RVT share
     - top
     - 4.5% and 89.2%
     - 0.0% and 96.9%
   * - Static drop, VDD
     - tile / top
     - 0.717 / 1.581%
     - 0.689 / 1.581%
   * - Static drop, VSS
     - tile / top
     - 0.619 / 1.373%
     - 0.598 / 1.373%
   * - Full-load power
     - tile / top
     - 12.34 / 121.33 mW
     - 12.29 / 120.82 mW
   * - Idle power
     - top
     - 8.0%
     - 8.0%

The project's checks passed on both sets of layouts of the grade: scan
shift through all chains, the four-state check, the Vt mix, idle power,
flat timing, the level figures, the top's Liberty views against flat
timing, and the grade's pins against release 1.0's. The hand-off
constraints of the grade read alone and gave 3,990 port slacks
within 0.1 ps of the block's own constraints.

Not done here
-------------

- By the end of the release run's session, DRC draws of the grade's top
  had judged 827 of its 924 windows (89.5%) in twenty draws, short of the
  90% that the grade asks for. Five further draws on the same GDS, run in
  the next session, brought it to 861 of 924 (93.2%) with no marker (run
  record ``drc_windows_1100``), which closes this item. The tile's draws
  judged 75 of its 81 windows (92.6%).
- The memories' figures are estimates, and ASAP7 has no LVS deck and no
  antenna rules, as for 1.0.
- The continuous integration run of the release commit stopped at the
  floorplan check of the top (``check-floorplan-top``), which sourced the
  top's settings without a build folder. Commit b9f2a16 fixes the check
  alone, and ``bash .ci/run`` on a fresh clone at b9f2a16, with an empty
  home folder, passed in 1,265 s beside the release run. The fix touches
  no input of ``make signoff`` or ``make release``.
