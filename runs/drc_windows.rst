DRC windows judged over several draws
=====================================

The sign-off's DRC cuts each die into windows of about 10 um and runs the
kit's deck on a draw of them: 36 of the tile's 81 and 185 of the top's 924
(a fifth) in every run; ``--seed`` draws others. A chip team takes a hard
macro with its whole area judged, so the sign-off's own further draws were
run on both ECO layouts, each whole and with its own output folder, and the
windows that they judged together were counted from the window files.

Layouts
-------

The draws of this record ran on 2026-12-21 on ECO layouts rebuilt from an
empty build folder with ``make -j3 tile-eco top-eco`` at commit 65c94d6
(the flow's inputs there are those of the release run at 1a0bddb). Both GDS
files came out byte for byte those of releases 1.0 and 1.0.1: sha256
``0332b975...`` for ``dfe_tile.gds`` and ``e367fec1...`` for
``hoiho_dfe.gds``, as in the hand-off manifest of release 1.0.1. The draws
therefore judge the released layouts.

Earlier draws on the same layouts (six of the tile and four of the top,
counted at 62 of 81 and 376 of 924 windows in ``runs/runs.csv``, and further
draws run later that day) were lost with the machine that held their
window files. None of them is counted here.

The last six draws of the top (seeds 12, 38, 9, 20, 27 and 32) were started
on the same day and were lost with their machine before they finished. They
ran again in a later session on ECO layouts built once more from an empty
build folder with ``make -j3 tile-eco top-eco`` at commit 3236a87 (the
flow's inputs again those of 1a0bddb); the top's GDS came out with the same
sha256 ``e367fec1...``, and the six are counted here with the record of the
first fifteen.

Choosing the seeds
------------------

For one layout a seed always cuts the same windows: the tile's seed 10, run
whole and stopped after its cut, judged the same 36 windows. A stopped run
(``scripts/drc_screen.sh``, ``make drc-screen-tile`` and
``make drc-screen-top``) runs the sign-off's drc check with a seed at one
job until the window files are cut and the deck has started, then stops it.
It costs the export of the layout and the cut, about 1.5 minutes for the
tile and 8 to 11 minutes for the top, against 12 to 15 minutes for a
whole draw of the tile and 52 to 59 minutes for one of the top at four
jobs.
``scripts/drc_windows.py --candidates`` ranks the stopped runs greedily:
first the one that cuts most windows, then each time the one that adds most
windows to those before it. A stopped run has no verdict and never counts.

Stopped runs: the default draw and seeds 2 to 60 of the tile, the default
draw and seeds 2 to 40 of the top. The tile's whole draws ran in the order
of its ranking. The top's first whole draws were started while its stopped
runs were still going: seed 10 from the ranking of the first 12, seeds 14,
13 and 15 from that of the first 18. The others followed the ranking of all
40 after the seeds already started (``--given``). Started in this order,
the set that reaches 90% holds 21 draws, as many as the greedy ranking of
all 40 from nothing.
The rankings are in ``runs/excerpts/drc_draws.screen.txt``.

Counting
--------

``scripts/drc_windows.py`` reads each window file and places it on the
die's grid by its shapes of 5 um or less (rails and straps run through many
windows). It fails unless at least 80% of those shapes lie in one window and
its 2.5 um halo, and unless every window of a draw lands on a grid place of
its own. A draw counts only if its run finished: its ``report.json`` passes
drc and the deck wrote a report (``.lyrdb``) for every window file.

Each count writes the draws that it counted, with their windows, run time
and markers, to a record (``--record``). A committed record
(``runs/excerpts/release_1_0_1.drc_draws_dfe_tile.json``,
``release_1_0_1.drc_draws_hoiho_dfe.json``; until release 1.2 they were
named ``drc_draws_dfe_tile.json`` and ``drc_draws_hoiho_dfe.json``)
is counted again without its window files (``--recorded``), but only while
the ECO GDS is byte for byte the one that its draws judged, whose sha256 it
holds. Release 1.2 put spare cells into both levels, so these records no
longer count for the layouts that make builds; to count them again, check
out release 1.1 and name them with ``DRC_RECORD_TILE`` and
``DRC_RECORD_TOP``. ``make drc-draws-tile`` and ``make drc-draws-top`` count the
committed record with the draws of ``DRC_SEEDS_TILE`` and ``DRC_SEEDS_TOP``.

Three checks show the count failing where it must:
``make check-drc-windows-negative`` gives it a whole tile as one window
file; ``make check-drc-windows-unfinished`` gives it a draw without its
report and then without one window's deck report; and
``make check-drc-windows-record`` counts a record again (same windows, same
verdict) and then against a GDS that differs by one byte, which fails. All
three passed on this build, the last two on the tile's draw of seed 10
(``DRC_WINDOWS_DRAW=build/signoff/drc_dfe_tile_seed10``).

Results
-------

Every draw ran to ``PASS drc 3 of 3 items passed`` with no marker outside
the rules that the kit's own blocks break too (``drc_violations`` 0); the
run time is the drc check's own, at the jobs given below the table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 12 40

   * - Level
     - Draw
     - Run time
     - Markers
     - New windows
     - Windows judged so far
   * - ``dfe_tile``
     - seed 10
     - 836 s
     - 0
     - 36
     - 36 of 81, 44.4%
   * - ``dfe_tile``
     - seed 29
     - 837 s
     - 0
     - 18
     - 54 of 81, 66.7%
   * - ``dfe_tile``
     - seed 36
     - 749 s
     - 0
     - 8
     - 62 of 81, 76.5%
   * - ``dfe_tile``
     - seed 15
     - 748 s
     - 0
     - 3
     - 65 of 81, 80.2%
   * - ``dfe_tile``
     - seed 11
     - 819 s
     - 0
     - 2
     - 67 of 81, 82.7%
   * - ``dfe_tile``
     - seed 14
     - 812 s
     - 0
     - 2
     - 69 of 81, 85.2%
   * - ``dfe_tile``
     - seed 3
     - 872 s
     - 0
     - 2
     - 71 of 81, 87.7%
   * - ``dfe_tile``
     - seed 17
     - 852 s
     - 0
     - 1
     - 72 of 81, 88.9%
   * - ``dfe_tile``
     - seed 18
     - 709 s
     - 0
     - 1
     - 73 of 81, 90.1%
   * - ``dfe_tile``
     - seed 22
     - 699 s
     - 0
     - 1
     - 74 of 81, 91.4%
   * - ``hoiho_dfe``
     - seed 10
     - 4,225 s
     - 0
     - 185
     - 185 of 924, 20.0%
   * - ``hoiho_dfe``
     - seed 14
     - 3,283 s
     - 0
     - 84
     - 269 of 924, 29.1%
   * - ``hoiho_dfe``
     - seed 13
     - 3,397 s
     - 0
     - 69
     - 338 of 924, 36.6%
   * - ``hoiho_dfe``
     - seed 15
     - 4,343 s
     - 0
     - 57
     - 395 of 924, 42.7%
   * - ``hoiho_dfe``
     - seed 37
     - 3,494 s
     - 0
     - 52
     - 447 of 924, 48.4%
   * - ``hoiho_dfe``
     - seed 21
     - 3,526 s
     - 0
     - 51
     - 498 of 924, 53.9%
   * - ``hoiho_dfe``
     - seed 39
     - 3,407 s
     - 0
     - 44
     - 542 of 924, 58.7%
   * - ``hoiho_dfe``
     - seed 8
     - 3,258 s
     - 0
     - 39
     - 581 of 924, 62.9%
   * - ``hoiho_dfe``
     - seed 24
     - 4,112 s
     - 0
     - 34
     - 615 of 924, 66.6%
   * - ``hoiho_dfe``
     - seed 28
     - 3,164 s
     - 0
     - 32
     - 647 of 924, 70.0%
   * - ``hoiho_dfe``
     - seed 16
     - 3,107 s
     - 0
     - 27
     - 674 of 924, 72.9%
   * - ``hoiho_dfe``
     - seed 18
     - 3,038 s
     - 0
     - 24
     - 698 of 924, 75.5%
   * - ``hoiho_dfe``
     - seed 33
     - 2,392 s
     - 0
     - 23
     - 721 of 924, 78.0%
   * - ``hoiho_dfe``
     - seed 7
     - 2,417 s
     - 0
     - 21
     - 742 of 924, 80.3%
   * - ``hoiho_dfe``
     - seed 19
     - 1,166 s
     - 0
     - 19
     - 761 of 924, 82.4%
   * - ``hoiho_dfe``
     - seed 12
     - 1,745 s
     - 0
     - 17
     - 778 of 924, 84.2%
   * - ``hoiho_dfe``
     - seed 38
     - 1,721 s
     - 0
     - 14
     - 792 of 924, 85.7%
   * - ``hoiho_dfe``
     - seed 9
     - 1,713 s
     - 0
     - 13
     - 805 of 924, 87.1%
   * - ``hoiho_dfe``
     - seed 20
     - 2,480 s
     - 0
     - 11
     - 816 of 924, 88.3%
   * - ``hoiho_dfe``
     - seed 27
     - 2,449 s
     - 0
     - 11
     - 827 of 924, 89.5%
   * - ``hoiho_dfe``
     - seed 32
     - 2,475 s
     - 0
     - 10
     - 837 of 924, 90.6%

The tile reaches 74 of 81 windows, 91.4%, after ten draws. The top
reaches 837 of 924, 90.6%, after twenty-one draws; both pass the count's
bar of 90% (``make drc-draws-tile``, ``make drc-draws-top``, which count
the committed records). The tile's draws ran at four jobs, two at a time.
Seeds 10, 15 and 24 of the top ran at three jobs, 33 and 7 at six, 19 at
fourteen, the others of the first fifteen at four; those draws ran four at
a time, five near the end and seed 19 alone last. The last six ran all at
once, seeds 12, 38 and 9 at three jobs and 20, 27 and 32 at two; on that
less loaded machine a draw of the top took 29 minutes at three jobs and 41
at two. Each whole draw of the top added just the windows that the ranking
of its stopped run foretold (the last ranking in
``runs/excerpts/drc_draws.screen.txt``).

The maps show where the windows fall, one character a window, top row
first: the draw that first judged it (0 for the first in the table, then 1,
2 and so on), or a dot. For the tile:

.. code-block:: text

   ..6100003
   4.8000005
   ...020102
   .76501100
   229200110
   010010001
   002121111
   010001200
   341010003

The seven windows never judged (in columns 0 to 2 and rows 5 to 8) lie over
the buffer memory (``fakeram7_64x256``), which the kit ships without a
layout, so that they hold few shapes. None of the 60 seeds screened draws
them.

For the top (the draws after the tenth are a to k):

.. code-block:: text

   51ed..60k.794.441g2.2djd.6.2712j3d93ggcc7a
   07372j22i.a4f367..1010.cde983bc1gj1111..j4
   8433950.k574.02dge34aa1330550hc10e75275e42
   2e5f522.6858542370.042.372b2.i73.42745bce0
   b1155jb8h8.65i10.a.d91.f45.d1cb2e086g20390
   a64.8432.6c88b9.3b9h684900h660fab35.1.f42i
   604917c.5584b61e.3037cae07.0..9.30.1k4.091
   b65f30733g4ca82k127.116002924i177036k84720
   j2h10c3ba.0162.44986g3.86a36.1.087.6i11100
   403000000000000032033210011000010100000001
   02000000000000000000341141440111af10000000
   02000000000100001000952100b023051320000000
   000000001100000000042810001110052011000000
   0..2.05972a3.c13hfe18003713i375ak8431.1502
   629gc2680c45.85.3c94.a28d0804j253c5c.j4603
   4g10h66864.c.b202e0a2a70.20.1.4.603653fj00
   73fach6e890..230523.812e9c5..kh107f598c16g
   g2a65i928.gk.fd85764e1.31d521b0530e2k55d20
   35192b.66.57f.aa6ab39f.de2.525d568.82f4429
   8.0b06.59.12d94.i7g4.695310101a3b4011082h1
   950d670fdae717d6547f0a2d7kh444.53..2b291a.
   76i414h60cb.2b971d116902a0.d0h7b50j.ei3b3.

The spine between the two rows of tiles (rows 9 to 12) holds the top's own
logic and is judged almost whole. Of the 512 windows that lie wholly inside
a tile's outline (55% of the die), the twenty-one draws judged 449 (88%),
against 388 of the other 412 (94%), counted from the record and the tiles'
places in the top's DEF. Inside a tile the top adds only its straps and a
few wires over the tile's own layout, and the draws take such windows less
often; the tile's layout itself is the tile's GDS, which the tile's draws
judge on the tile's die.

What stays open
---------------

- No draw judged 87 of the top's 924 windows (9.4%), 63 of them inside a
  tile's outline, and 7 of the tile's 81, all over its memory. They are
  listed in the counts (``runs/excerpts/drc_draws.txt``). The bar of 90%
  is met at both levels, but those windows stay unjudged by this project.
- The chip's own DRC should cover the windows that no draw judged, and the
  seven windows over the memory of each placed tile.
- A run of the flow's deck over the whole tile, which would judge every
  window at once, was tried on an earlier day and had not finished after
  50 minutes; it gives no result.
