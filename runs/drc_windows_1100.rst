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
at three jobs, beside the release run and continuous integration.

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
     - seeds 10, 14, 20, 37, 34 and 24, the default draw of the release
       run's ``hoiho_dfe_1100_eco``, and seeds 7, 21, 28, 6, 15, 32, 40,
       8, 12, 27, 38, 29 and 11
     - 827 of 924 (89.5%)
     - none

The tile's six windows left lie over the memory and in the north-east
corner, as on 1.0's tile. The top's 90% is not reached. Each of its draws
took 4,656 to 5,660 s at three jobs beside the release run, and 1,822 to
1,862 s at three jobs, five at a time, after it. The top is five windows
short of 90% (832 of 924). The next seeds of 1.0's ranking are 5, 25
and 18.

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

  81h7.650466934331h5.52g7.c.4c12i229bghjie.
  007e.g.d2.h3f4de..1010.d7d922.41hg1111.6g3
  52b9980.c8e3a04726436f1bb08804j10he8dc8.35
  358f827.4585832b50j03ad6eb.8.27b.3a938d2.0
  21158gi2a5dg8210ja.791.f38.71f42205.h60390
  .63.23b7.4.55.9dbi9gh539004a40444b8.14f3a2
  503414..8253aa12jb0beg.40ej0..9.b0.1c3.061
  a68fb05b7h3c.52c13a.1170039.321ae0bgc53e20
  dca10a764601i7433654hb452jb7.1.042.a211100
  300000120000000004052220013101070100000001
  080000031000000000121110313200111620000000
  040000020001000000261001002032021040000000
  000000012100000000030510001100250011000000
  0..44089e.2b.h19.ai1500be1b2548.c534161a02
  4f9442c50238.58.7c93.ih570503g.83d8..43.03
  3a10j26543ic.2402.0d9790a30.1.3.409a1b2400
  9b64d.7.590j6ib02c0a51464.8.64j10e4895.1.h
  444682925jdc.a757e53d1.3178.1f04b0g5c887i0
  2814ef.55.7afd.26c.b9da7i2.4.868i5.5ff33c6
  5.0.0..82d12793.2e23..96b1010177a3011057.1
  9807790274gc157623ed0.472ca233486..f.791c.
  ed2313.40ca.d.9e1711670fd0.40iec80g.c2523.
