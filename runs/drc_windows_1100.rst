DRC windows judged on the 1.1 GHz grade
=======================================

The sign-off's DRC runs the kit's deck on a draw of each die's windows of
about 10 um: 36 of the tile's 81 and 185 of the top's 924 in every run, and
``--seed`` draws others. As for release 1.0 (run record ``drc_windows``), we
ran further draws of the sign-off's own DRC on the grade's ECO layouts, each
whole and with its own output folder, and counted the windows that they
judged together from the window files with ``scripts/drc_windows.py``. A
draw counts only if it ran to its verdict.

Layouts
-------

The draws ran on the grade's ECO layouts built at commit 4bd0618, whose
layout inputs are those of the release run at 69a8114. The release run
built the same GDS files again: sha256 ``44194c9c...`` for the tile's
``dfe_tile.gds`` and ``19f4596c...`` for the top's ``hoiho_dfe.gds``.

Seeds
-----

No seed was screened for this grade. We took the seeds whose whole draws
judged release 1.0's dies, in the order of the ranking recorded for 1.0
(``runs/excerpts/drc_draws.screen.txt``), on the grounds that a seed cuts
nearly the same windows on a layout of the same die. It does so only
nearly: the tile's seed 10 judged 34 of the 36 windows that it judged on
1.0's tile, and seed 29 33 of 36. The tile's draws took 465 to 1,937 s each
at three jobs, the top's 4,656 to 5,660 s, beside the release run and
continuous integration.

Draws and windows
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Level
     - Draws, in the order counted
     - Windows judged
     - Markers
   * - ``dfe_tile``
     - seeds 10, 29, 36, 15, 11, 14, 3, 17, 18, 22, 44 and 53, and the
       default draw of the release run's ``dfe_tile_1100_eco``
     - 75 of 81 (92.6%)
     - none
   * - ``hoiho_dfe``
     - seeds 10, 14, 20, 37, 34 and 24, and the default draw of the release
       run's ``hoiho_dfe_1100_eco``
     - 533 of 924 (57.7%)
     - none

The tile's six windows left lie over the memory and in the north-east
corner, as on 1.0's tile. The top's 90% is not reached. Each of its draws
took 4,656 to 5,660 s at three jobs beside the release run, and the seven
that finished judged 533 windows between them. Its draws of seeds 7, 21,
28, 6 and 15 were still running when the count was taken.

Each level's counted draws are recorded with their windows in
``runs/excerpts/drc_draws_dfe_tile_1100.json`` and
``runs/excerpts/drc_draws_hoiho_dfe_1100.json``. ``make drc-draws-tile
GRADE=1100`` and ``make drc-draws-top GRADE=1100`` count a record again for
as long as the grade's ECO GDS is byte for byte the one that its draws
judged, so further draws of the top add to it (``DRC_SEEDS_TOP="..."``).

Maps of the dies, top row first, with the draw that first judged each
window (0 is the first draw counted, a dot a window not judged):

::

  .b6100003
  4.800100.
  .a.020002
  .76501100
  229200110
  010023002
  002121101
  010001200
  341010003

::

  .1...650466.34331.5.52.....4.12.22........
  00......2..3.4....1010.....22.41..1111.6.3
  52....0....3.04.26436.1..0..04.10.......35
  35...2..45.5.32.50.03..6.....2...3..3..2.0
  2115...2.5...210.....1..3...1.42205..603.0
  .63.23...4.55........53.004.40444...14.3.2
  503414...253..12..0....40..0.....0.1.3.061
  .6...05...3..52.13..11.003..321..0...53.20
  ...10..64601..433654..452....1.042..211100
  3000001200000000040522200131010.0100000001
  0.0000031000000000121110313200111620000000
  040000020001000000261001002032021040000000
  000000012100000000030510001100250011000000
  0..440....2...1....1500..1.254...534161.02
  4..442.5023..5.....3...5.0503...3....43.03
  3.10.26543...2402.0....0.30.1.3.40..1.2400
  ..64....5.0.6..02.0.51464...64.10.4..5.1..
  4446.2.25......5..53.1.31...1.04.0.5.....0
  2.14...55......26........2.4..6..5.5..33.6
  5.0.0...2.12..3.2.23...6.10101...301105..1
  ..0...02.4..15.623..0.4.2..2334.6......1..
  ..2313.40.......1.116.0..0.40....0...2523.

