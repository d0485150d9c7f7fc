DRC windows judged on release 1.3's layouts
===========================================

Release 1.3 brings three new GDS files whose windows must be judged: the
compact derivative's leakage-ECO tile and top, and the metal revision of
each grade's top, which the ECO now routes on its own nets alone (run
record ``metal_eco_nets``). The draws are whole runs of the sign-off's own
DRC (``signoff run ... --only drc --seed N``), each in its own output
folder, counted by ``scripts/drc_windows.py``. Each record under
``runs/excerpts/`` holds the sha256 of the GDS that its draws judged, and
counts only for that GDS.

Compact tile (leakage ECO)
--------------------------

The derivative's tile has 81 windows of 10 um, and a draw judges 36 of
them. Seeds 17, 18, 22, 23, 31, 33, 35, 36, 39 and 41 to 54 at two jobs
each, 488 to 740 s a draw, plus the default draw (the one of a run without
``--seed``, run alone and in the whole sign-off of ``dfe_tile_compact_eco``):

- 19 draws: 71 of 81 windows (87.7%).
- 27 draws: **73 of 81 (90.1%), PASS**; not judged: 0,5 0,6 0,7 0,8 1,7
  2,5 2,6 2,8.

Record: ``runs/excerpts/drc_draws_dfe_tile_compact.json``, which ``make
drc-draws-tile GRADE=compact`` counts again without the window files::

    PASS drc windows: 73 of 81 judged, 90.1% (at least 90%)

The windows that stay unjudged lie over the memory macro (columns 0 to 3,
rows 5 to 8), whose layout is an empty cell, and in row 8, which is only
1 um high. The draw finds few shapes there: over the first 19 draws the
macro's windows were drawn 0 to 3 times each, against 5 to 16 for the
windows over the logic. The macro takes a larger share of the compact
tile's die (23.8%) than of the 1.0 GHz tile's (19.8%).

Compact top (leakage ECO)
-------------------------

The derivative's top has 741 windows, and a draw judges 149. Seeds 5, 6,
7, 8, 10, 11, 12, 14, 15, 20, 21, 24 and 27 at four jobs each, two at a time beside
other runs, 1,074 to 1,288 s a draw, plus the default draw of the whole
sign-off run of ``hoiho_dfe_compact_eco``:

- 3 draws: 243 of 741 windows (32.8%).
- 11 draws: 468 of 741 (63.2%).
- 14 draws: 523 of 741 (70.6%), short of 90%.

Coverage of the compact top is open. The interim record is
``runs/excerpts/drc_draws_hoiho_dfe_compact.json``; further draws add to it
(``make drc-draws-top GRADE=compact DRC_SEEDS_TOP="..."``).

The draw favours the spine and the columns, where the top's own cells
are. The windows over the tiles, which hold the tiles' cells as instances
of the tile's GDS, are drawn less often, as on release 1.2's tops, where 20
draws were needed for 90.5%.

Metal revisions
---------------

``make metal-same-windows`` compares release 1.2's metal GDS, rebuilt
byte for byte from the release's own script, with the new one, shape by
shape in each window. 54 of the 924 windows changed at each grade. Release
1.2's draws keep their judgement in the other 870, which gives 782
(84.6%, 1.0 GHz) and 790 (85.5%, 1.1 GHz) windows judged, none of them
among the 39 and 44 windows that hold the ECO's nets. No draw has been run
on the new metal GDS files yet, so their coverage is open. Seeds 32, 37,
6, 8, 40, 5 and 21 (1.0 GHz) and 32, 11, 6, 34, 15, 37 and 21 (1.1 GHz)
judged the changed windows on release 1.2's layouts, and are the first to
draw again (``make drc-draws-top-metal DRC_SEEDS_METAL="..."
DRC_SIGNOFF_DRAW=1``).

No draw in this record had a marker.
