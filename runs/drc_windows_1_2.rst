DRC windows judged on release 1.2's layouts
===========================================

Release 1.2's spare cells changed the GDS of every level and grade, so the
draws recorded for releases 1.0.1 and 1.1 (run records ``drc_windows`` and
``drc_windows_1100``) no longer count. This record holds the draws of the
sign-off's own DRC on the layouts of release 1.2's run at 75bf4c1 (run
record ``release_1_2``), each whole and with its own output folder, counted
by ``scripts/drc_windows.py``. The tiles and the metal tops of both grades
have reached 90%, with every window that holds a net the metal ECO changed.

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
west columns beside the register port. The release run's default draw of
each metal configuration judged 185 of 924 windows (20.0%), 58 of the 69
ECO windows at 1.0 GHz and 54 at 1.1 GHz; its window files were lost with
that build folder, so it is not in the records below. ``make
check-eco-windows-negative`` passed then: two equal DEF files give no ECO
window, and a list holding an unjudged window fails the count. On the
rebuilt layouts ``make metal-eco-windows`` gives the same 69 windows at
each grade.

Further whole draws on the rebuilt metal tops (byte for byte the release
run's), at three jobs each, five at a time, 1,657 to 2,119 s a draw,
seeds in the order that ranked best on release 1.0.1's top
(``runs/excerpts/release_1_2.drc_draws.txt``):

- **1.1 GHz: 844 of 924 windows (91.3%), all 69 ECO windows judged,
  PASS**, in 22 whole draws: the default draw of the release bars' run of
  ``hoiho_dfe_1100_metal`` (185 windows) and seeds 10, 20, 37, 34, 24, 7,
  28, 21, 6, 15, 14, 32, 40, 8, 12, 27, 38, 29, 11, 5 and 25, which added
  81, 64, 57, 56, 45, 41, 41, 36, 28, 29, 28, 24, 22, 21, 15, 16, 14, 12,
  11, 9 and 9 windows. The last ECO window to be judged, 1,20, came with seed 8 (and again
  with 29 and 11). The
  80 windows not judged are scattered over the die; none holds a net that
  the ECO changed.
- **1.0 GHz: 836 of 924 windows (90.5%), all 69 ECO windows judged,
  PASS**, in 20 whole seeded draws: seeds 10, 20, 37, 34, 24, 7, 21, 28,
  6, 15, 32, 14, 8, 40, 12, 27, 38, 11, 29 and 5, which added 185, 84,
  71, 64, 53, 48, 45, 39, 33, 30, 27, 25, 26, 26, 17, 17, 11, 11, 13 and
  11 windows. The last ECO window to be judged, 2,11, came with seed 5.
  A draw of seed 25 was started and stopped unfinished when the session
  ended; it is not counted.

No draw had a marker. Records:
``runs/excerpts/release_1_2.drc_draws_hoiho_dfe_metal.json`` and
``release_1_2.drc_draws_hoiho_dfe_1100_metal.json`` (renamed once the metal
ECO held other nets' wires, run record ``metal_eco_nets``). They count for
the new metal layout only in the windows whose shapes it kept.

Tops of revision 0
------------------

Each revision-0 top (the leakage ECO's) was judged by the default draw of
its release-run configuration only: 185 of 924 windows at each grade
(``make drc-windows-top-rev0``). Its base layers, V0, M8, V7 to V9 and M9
are those of the metal revision (the frozen check), and outside the ECO's
69 windows its other layers are too, so draws of the metal revision judge
the revision-0 top there as well; inside those windows they do not.

Nothing is left to draw for release 1.2: each grade's leakage-ECO tile
and metal-revision top has at least 90% of its windows judged, and each
metal top every window of a net that the ECO changed. The revision-0 tops
are counted with their reason above.
