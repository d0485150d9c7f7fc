DRC windows judged over several draws
=====================================

The sign-off's DRC cuts each die into windows of about 10 um and runs the
kit's deck on a draw of them: 36 of the tile's 81 and 185 of the top's 924
(a fifth) in every run. A chip team takes a hard macro with its whole area
judged, so we ran the sign-off's own further draws on both ECO layouts of
release 1.0, each with its own output folder, and counted the windows that
all draws together judged:

.. code-block:: text

   signoff run signoff/dfe_tile_eco.toml --only drc --seed N -j 4 --out .../tile_seedN      N = 2 to 6
   signoff run signoff/hoiho_dfe_eco.toml --only drc --seed N -j 4 --out .../top_seedN      N = 2, 3, 6
   python scripts/drc_windows.py --at-least 90 DEFAULT_DRAW/drc .../tile_seed2/drc ...

``make drc-draws-tile`` and ``make drc-draws-top`` repeat the draws on a
build of their own. The layouts of release 1.0.1 are those of release 1.0
byte for byte (the hand-off manifests of both releases give the same sha256
for both GDS files), so the draws hold for this release.

``scripts/drc_windows.py`` reads each window file, places it on the die's
grid by the shapes no larger than 5 um (rails and straps run through many
windows), and fails unless at least 90% of those shapes lie in one window
and its 2.5 um halo, and unless every window of a draw lands on a grid
place of its own. ``make check-drc-windows-negative`` gives it a whole tile
as one window file, which it refuses.

Results
-------

Every draw passed, with no marker outside the rules that the kit's own
blocks break too.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 18 36

   * - Level
     - Draw
     - Run time
     - New windows
     - Windows judged so far
   * - ``dfe_tile``
     - default
     - 719 s
     - 36
     - 36 of 81, 44.4%
   * - ``dfe_tile``
     - seed 2
     - 885 s
     - 16
     - 52 of 81, 64.2%
   * - ``dfe_tile``
     - seed 3
     - 935 s
     - 6
     - 58 of 81, 71.6%
   * - ``dfe_tile``
     - seed 4
     - 897 s
     - 2
     - 60 of 81, 74.1%
   * - ``dfe_tile``
     - seed 5
     - 852 s
     - 2
     - 62 of 81, 76.5%
   * - ``dfe_tile``
     - seed 6
     - 852 s
     - 0
     - 62 of 81, 76.5%
   * - ``hoiho_dfe``
     - default
     - 1,653 s
     - 185
     - 185 of 924, 20.0%
   * - ``hoiho_dfe``
     - seed 2
     - 2,159 s
     - 76
     - 261 of 924, 28.2%
   * - ``hoiho_dfe``
     - seed 3
     - 3,603 s
     - 61
     - 322 of 924, 34.8%
   * - ``hoiho_dfe``
     - seed 6
     - 3,984 s
     - 54
     - 376 of 924, 40.7%

The default draws are those of ``make release`` for release 1.0. The run
times of the top's draws grew because they shared the machine with other
runs (four jobs each). Neither level reaches the 90% that we aimed for.

Why the draws stop short
------------------------

The maps show where the windows fall, one character a window, top row
first: the draw that first judged it (0 for the default draw, then 1, 2
and so on in the order of the table), or a dot. For the tile:

.. code-block:: text

   ..2.0033.
   ...10001.
   ...200400
   ..2000001
   ...014000
   100000101
   101100210
   .01020010
   .1001102.

Of the 19 windows never judged, 13 lie mostly over the buffer memory
(``fakeram7_64x256``, which covers most of columns 0 to 2 and rows 4 to 8,
15 windows), which the kit ships without a layout. The other six lie on the
die's edge or beside the memory. The last two draws added two windows and
none. The draw favours windows that hold many signal wires, and those over
the memory hold few, so further draws are unlikely to reach them. Of the 66
windows not mostly over the memory, 60 (91%) were judged.

For the top, after the default draw and seeds 2, 3 and 6:

.. code-block:: text

   31..10.2.00.........02.2.1......2.........
   ...................033....101.2...0....0..
   .0..1.0..32.3.0.00..022.1...21.0....1...21
   231..........23.0...03.0.....1....3.......
   .22.....3........3.........21....231.03.3.
   .0...0......02........0....3.0...2......3.
   ..1.1.1.....13.2......2..1..............0.
   30.....1.....0....3...22..2...23..21....02
   ..30.3.0100...1..0....2....2.......3.1.000
   .011001000000001010.1001011020100101000010
   0.000000000000000000.03.00132.03.000000000
   1.0000000000000000001..3011012112110000000
   000000003000000001103000003011031100000000
   .................22........1.....3.2003000
   ....1..3.......2.2.....0...1...3...2.1..10
   0..2.001.3......2......33..........3....00
   .202...2....0...02.3.0.0....0.......211...
   ...0.........3...1..22..3...2.......11....
   0.23.......3....0.....3..0..1.02.1.......0
   ...12.......1......3...0..0121..3131.0...1
   ....2.2.2......0....0.....32032.0..2.2....
   2.31....1.3....1....0..2...3............3.

The spine between the two rows of tiles (rows 9 to 12) holds the top's own
logic and is judged almost whole in every draw. Of the 512 windows that lie
wholly inside a tile's outline (55% of the die), the four draws judged 149
(39, 35, 41 and 34 new ones), against 227 of the other 412. Inside a tile
the top adds only its straps and few wires, so the draw seldom takes such a
window. The tile's own layout there is the tile's GDS, which the tile's
draws judge on the tile's die. At some 45 tile windows a draw, 90% of the
top's die would take about 16 more draws of some four core-hours each.
No further draw was run, to leave the machine to the release run.

What stays open
---------------

The whole-area DRC that a chip team expects is not reached: 76.5% (62 of
81 windows) of the tile's die and 40.7% (376 of 924) of the top's were
judged by the sign-off's deck. The chip's own DRC over the placed block
should cover the rest, as the integration notes say. A run of the flow's
deck (the kit's ``asap7.lydrc``, with its own tiling and threads) over the
whole tile was started beside the draws. At the lowest priority behind the
release run it had not passed the deck's first third after 50 minutes, and
it was stopped. It gives no result.
