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
       8, 12, 27, 38, 29, 11, 5, 25, 18, 13 and 23
     - 861 of 924 (93.2%)
     - none

The tile's six windows left lie over the memory and in the north-east
corner, as on 1.0's tile. The top's first twenty draws took 4,656 to
5,660 s each at three jobs beside the release run, and 1,822 to 1,862 s
at three jobs, five at a time, after it; they judged 827 windows (89.5%),
five short of 90%. Five further draws, seeds 5, 25, 18, 13 and 23 (the
next of 1.0's ranking), ran at three jobs, five at a time, on an otherwise
idle machine in 1,911 to 2,014 s each, added 9, 9, 6, 5 and 5 windows,
and brought the top to 861 of 924 (93.2%), with no marker in any. The 63
windows left, as column and row counted from the south-west corner
(``make drc-draws-top GRADE=1100`` lists them again), are

::

  1,8 2,8 3,16 4,21 5,2 6,0 6,15 7,5 7,15 7,19 8,16 9,3 9,20 10,16 11,0
  12,4 12,6 12,7 14,3 15,2 15,7 16,8 17,20 18,17 19,14 20,2 20,7 21,1
  21,2 22,4 22,15 22,20 24,21 25,5 26,0 26,3 26,17 26,21 27,5 28,13
  28,15 28,18 29,6 29,15 30,13 31,6 31,15 32,18 33,1 34,3 34,13 34,15
  35,7 35,17 38,5 38,20 39,7 40,2 40,5 40,18 41,0 41,1 41,21

Each level's counted draws are recorded with their windows in
``runs/excerpts/release_1_1.drc_draws_dfe_tile_1100.json`` and
``runs/excerpts/release_1_1.drc_draws_hoiho_dfe_1100.json`` (named
``drc_draws_dfe_tile_1100.json`` and ``drc_draws_hoiho_dfe_1100.json`` until
release 1.2). ``make drc-draws-tile GRADE=1100`` and ``make drc-draws-top
GRADE=1100`` counted a record again for as long as the grade's ECO GDS was
byte for byte the one that its draws judged. The spare cells of release 1.2
changed both GDS files, so the records count only for release 1.1's
layouts, named with ``DRC_RECORD_TILE`` and ``DRC_RECORD_TOP``.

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

  81h7.650466934331h5l52g7.c.4c12i229bghjie.
  007ekgld2.h3f4dek.1010.d7d922m41hg1111.6g3
  52b9980.c8e3a04726436f1bb08804j10he8dc8k35
  358f827k4585832b50j03ad6ebm8.27b.3a938d2.0
  21158gi2a5dg8210ja.791of38.71f42205.h60390
  l63.23b7.4.55m9dbi9gh539004a40444b8l14f3a2
  503414..8253aa12jb0beg.40ej0..9.b0.1c3o061
  a68fb05b7h3cl52c13a.1170039n321ae0bgc53e20
  dca10a764601i7433654hb452jb7.1.042.a211100
  300000120000000004052220013101070100000001
  080000031000000000121110313200111620000000
  040000020001000000261001002032021040000000
  000000012100000000030510001100250011000000
  0..44089en2bkh19.ai1500be1b2548kc534161a02
  4f9442c50238.58.7c93.ih570503gn83d8.l43.03
  3a10j26543ic.2402o0d9790a30o1.3.409a1b2400
  9b64dl7.590j6ib02c0a51464.8.64j10e4895.1.h
  444682925jdc.a757e53d1.3178n1f04b0g5c887i0
  2814efk55.7afd.26cmb9da7i2.4n868i5.5ff33c6
  5l0m0.l82d12793.2e23..96b1010177a3011057.1
  9807790274gc157623ed0.472ca233486.ofk791c.
  ed2313.40ca.dm9e1711670fd0.40iec80gkc2523.
