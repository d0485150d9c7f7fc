DRC windows judged on release 1.2's layouts
===========================================

Release 1.2's spare cells changed the GDS of every level and grade, so the
draws recorded for releases 1.0.1 and 1.1 (run records ``drc_windows`` and
``drc_windows_1100``) no longer count. This record holds the draws of the
sign-off's own DRC on the layouts of release 1.2's run at 75bf4c1 (run
record ``release_1_2``), each whole and with its own output folder, counted
by ``scripts/drc_windows.py``. The tiles of both grades have reached
90%; the metal tops are counted below.

Tiles (leakage ECO)
-------------------

Seeds 10, 29, 36, 15, 11, 14 and 3 (the order used for release 1.1's
grade), at three jobs each, 832 to 1,121 s a draw beside ``make release``,
plus the default draw of the release run's ``dfe_tile_eco``:

- 1.0 GHz tile: 71 of 81 windows (87.7%), no marker.
- 1.1 GHz tile: 70 of 81 windows (86.4%), no marker.

On 2026-12-22 the layouts were rebuilt at dccee35 in an empty build folder
(``make tile-eco top-metal``, each grade; 169 s and 199 s). Every ECO and
metal GDS is byte for byte that of the release run (the sha256 of
``runs/excerpts/release_1_2.handoff_manifest*.txt``), so the recorded draws
still count. Further whole draws at three jobs, 410 to 471 s each
(``runs/excerpts/release_1_2.drc_draws.txt``):

- 1.0 GHz tile, seeds 17 and 18: one new window each, **73 of 81 (90.1%),
  PASS**; not judged: 0,5 0,6 0,8 1,6 1,7 1,8 2,4 2,6.
- 1.1 GHz tile, seeds 17, 18 and 22: one new window each, **73 of 81
  (90.1%), PASS**; not judged: 0,5 0,6 0,8 1,6 1,7 1,8 2,6 8,7.

No draw had a marker. Six of the eight unjudged windows of each grade lie
over the memory macro (columns 0 to 2, rows 4 to 8), where the draw finds
few signal wires.

Records: ``runs/excerpts/drc_draws_dfe_tile.json`` and
``drc_draws_dfe_tile_1100.json``; ``make drc-draws-tile`` (and
``GRADE=1100``) counts them again, for as long as the GDS is byte for byte
the one that they judged.

Tops of metal revision 1
------------------------

``make metal-eco-windows`` compares the leakage ECO's and the metal
revision's DEF files: 359 nets differ at 1.0 GHz and 189 at 1.1 GHz, no
special net; at each grade they lie in 69 of the top's 924 windows
(``runs/excerpts/release_1_2.eco_windows_*.txt``), in the spine and in the
west columns beside the register port. Only the default draw of each
release run's metal configuration has been counted
(``make drc-draws-top-metal DRC_SIGNOFF_DRAW=1``):

- 1.0 GHz: 185 of 924 windows (20.0%), 58 of the 69 ECO windows; not yet
  judged: 0,10 1,10 1,11 1,14 1,17 1,18 1,20 2,12 3,12 8,9 15,12.
- 1.1 GHz: 185 of 924 (20.0%), 54 of the 69; not yet judged: 0,10 0,11
  1,10 1,11 1,13 1,17 1,18 1,20 1,21 2,10 2,12 3,12 6,12 7,11 8,9.

No marker. ``make check-eco-windows-negative`` passed: two equal DEF files
give no ECO window, and a list holding an unjudged window fails the count.

Tops of revision 0
------------------

Each revision-0 top (the leakage ECO's) was judged by the default draw of
its release-run configuration only: 185 of 924 windows at each grade
(``make drc-windows-top-rev0``). Its base layers, V0, M8, V7 to V9 and M9
are those of the metal revision (the frozen check), and outside the ECO's
69 windows its other layers are too, so draws of the metal revision judge
the revision-0 top there as well; inside those windows they do not.

To do
-----

About five more tile draws each, and some twenty draws of each metal top
(about 2,000 s each at three jobs on an idle machine), with the unjudged
ECO windows among their windows.
