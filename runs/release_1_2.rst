Release 1.2
===========

Release 1.2 puts spare cells into the base layers of both levels of both
grades (the specification, Floorplan, "Spare cells") and adds metal
revision 1 of each grade's top: the read-only ``ID`` register at 0x52,
made from spare cells and metal alone on the released top (the
specification, "Metal revision"; the interface, register map). Both grades
of both levels were built and judged from an empty build folder
(``/var/cache/hoiho-dfe/build-rel12``, linked as ``build/``) at commit
75bf4c1 with

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record
   make release

The first command built and signed off the 1.0 GHz grade and then the
1.1 GHz grade. For each it rebuilt both levels to GDS with their spare
cells, ran the leakage ECO of both levels and then the metal ECO of the
top, signed off the five configurations one after the other (tile, tile
ECO, top, top ECO, metal revision), ran the project's checks on the
routed, the leakage-ECO and the metal-revision layouts, built the
hand-off sets of both revisions and checked their constraints. It ended
with exit status 0 after 12,761 s. Commit e08f190 holds the figures that
it recorded in ``runs/signoff.csv``; it changes no other file.

.. code-block:: text

   SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS hoiho_dfe_metal: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS dfe_tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfe_tile_1100_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hoiho_dfe_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hoiho_dfe_1100_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS hoiho_dfe_1100_metal: 31 passed; not applicable: antenna, faults, record

The release bars (``make release``, on the six ECO configurations, against
the figures of e08f190) are in the section "Release bars" below. The check
lines of each run are in ``runs/excerpts/release_1_2.*.txt``, taken from
each run's report, and the project's checks from the make log
(``runs/excerpts/release_1_2.checks.txt``).

Project checks
--------------

Every project check of ``make signoff`` passed, on each grade's routed,
leakage-ECO and metal-revision layouts: scan shift through every chain
(2 chains and 4,102 flops a tile, 16 chains and 36,711 flops in the top,
the spare flops named and left off the chains), the four-state check (on
the frozen RTL and on revision 1's patched copy), the Vt mix, idle power,
flat timing across the levels, the level figures, the top's Liberty views
against flat timing, the floorplan targets with the spare cells (on the
metal revision with the spares that the ECO wired named), the grade's pins
against release 1.0's (1.1 GHz), the committed bump map, and the hand-off
constraints of both revisions (12 files a revision, 3,990 port slacks
within 0.1 ps of the sign-off's constraints; the negative run on the
sign-off's own constraints fails as it must).

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Spare cells (groups of 18, 1.925 um2 a group)
     - Share of the level's other cells' area
   * - ``dfe_tile``
     - 288 cells in 16 groups, 30.79 um2
     - 1.09% (1.0 GHz), 1.08% (1.1 GHz), ``check-floorplan-tile`` on
       the rebuilt release layouts, see "Not done here"
   * - ``hoiho_dfe``
     - 252 cells in 14 groups, 26.94 um2
     - 1.04% (1.0 GHz), 1.06% (1.1 GHz), release run's
       ``check-floorplan-metal``

Timing of each level, grade and stage
-------------------------------------

Worst slack of both modes and every corner, from each configuration's
sign-off report in the release run (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, grade
     - Closed (setup / hold)
     - Leakage ECO (setup / hold)
     - Metal revision 1 (setup / hold)
   * - tile, 1.0 GHz
     - +43.8 / +7.7
     - +25.0 / +7.7
     - (tile unchanged)
   * - top, 1.0 GHz
     - +134.4 / +10.4
     - +118.3 / +10.4
     - +118.3 / +10.4
   * - tile, 1.1 GHz
     - +24.2 / +7.6
     - +22.9 / +7.6
     - (tile unchanged)
   * - top, 1.1 GHz
     - +64.4 / +3.6
     - +13.9 / +4.1
     - +13.7 / +4.1

Flat timing across the levels (``check-flat-timing``), worst setup slack of
the functional mode at the slow corner, and hold met in every corner and
mode: 1.0 GHz +36.6 (closed), +20.0 (leakage ECO), +20.0 ps (metal
revision); 1.1 GHz +18.8, +18.5, +18.5 ps. The worst hold slack, read from
the same check run again on the rebuilt release layouts (byte for byte the
release run's) at 77ff106, is that of the functional mode at the fast
corner: 1.0 GHz +8.3, +8.4, +8.4 ps; 1.1 GHz +4.6, +3.8, +7.5 ps. The
setup figures of those runs equal the release run's
(``runs/excerpts/release_1_2.flat_timing.txt``).

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 1.0 GHz (closed / leakage ECO / metal)
     - 1.1 GHz (closed / leakage ECO / metal)
   * - Leakage at TT, tile
     - 0.14170 / 0.13430 mW (goal 0.1355)
     - 0.13847 / 0.13596 mW (goal 0.1365)
   * - Leakage at TT, top
     - 0.26230 / 0.26225 / 0.26225 mW (goal 0.2625)
     - 0.27101 / 0.26253 / 0.26253 mW (goal 0.2630)
   * - Static drop VDD, tile / top
     - 0.471 / 1.443, 1.442, 1.442%
     - 0.692, 0.692 / 1.582, 1.582, 1.582%
   * - Static drop VSS, tile / top
     - 0.434 / 1.251%
     - 0.592 / 1.374%
   * - SLVT share, tile / top
     - 5.1%, 0.5% / 0.0%, 0.0%, 0.0%
     - 2.2%, 0.9% / 6.3%, 0.1%, 0.1%
   * - Idle power
     - 8.1%, 8.1%, 8.1%
     - 8.4%, 8.4%, 8.4%
   * - Full-load power, tile / top
     - 11.22, 11.16 / 110.23, 109.81, 109.81 mW
     - 12.36, 12.33 / 121.32, 120.97, 120.97 mW
   * - Placed cells, tile / top
     - 18,728 / 16,970
     - 19,394 / 16,782

Metal revision 1
----------------

The metal ECO (``eco/metal.tcl``) started from each grade's leakage-ECO
top, wired spare cells of the top and their tie cells to the patched
register port, and routed the changed nets in two calls of the router:

- 1.0 GHz: 11 spares (4 INVx2, 3 NAND2x1, 2 NAND3x1, 2 NOR3x1), 35 nets
  touched; the first call left 49 violations, the second none. The
  sign-off's frozen check counts 355 nets rerouted (the touched nets and
  the neighbours that the router moved).
- 1.1 GHz: 13 spares (5 INVx2, 4 NAND2x1, 2 NAND3x1, 2 NOR3x1), 41 nets
  touched; 15 violations after the first call, none after the second;
  189 nets rerouted.

The sign-off's ``frozen`` check on both grades: ports, clock tree,
placement, base layers, pins, pin order and outline with 0 changes, and
the layers V0, M8, V7, V8, M9 and V9 with 0 changes; cells added, removed,
resized and moved 0. The rerouted nets change metal M1 to M7 and vias V1
to V6. The ``equiv`` and ``rtl`` checks proved the edited top equal to the
resynthesized patched RTL, and the bench of the patched copies passed.

``scripts/eco_windows.py`` compared the nets of the two DEF files of the
1.0 GHz grade: 359 signal nets differ, in 69 of the top's 924 DRC
windows (the spine rows 9 to 12 and the west column near the register
port); no special net differs. The release run's own DRC draw of the
metal revision judged 185 windows, 58 of those 69 among them.

Release bars
------------

``make release`` at 75bf4c1 (after e08f190 recorded the figures), started
at 15:17 UTC:

.. code-block:: text

   SIGNOFF PASS dfe_tile_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hoiho_dfe_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS hoiho_dfe_metal: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS dfe_tile_1100_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hoiho_dfe_1100_eco: 32 passed; not applicable: antenna, faults

The sixth, ``hoiho_dfe_1100_metal`` at the release bars, was still running
when the session that started it ended, and its verdict was lost with the
build folder.

It was run again on 2026-12-22. The layouts were rebuilt at dccee35 from
an empty build folder (``make tile-eco top-metal`` and the same with
``GRADE=1100``, 169 s and 199 s); every ECO and metal GDS is byte for byte
that of the release run (the sha256 of
``runs/excerpts/release_1_2.handoff_manifest*.txt``). The top's bars read
the tile's ECO report, so ``dfe_tile_1100_eco`` was signed off again first
(``signoff run signoff/dfe_tile_1100_eco.toml -j 6 --out
build/1100/signoff/dfe_tile_eco``, 791 s; SIGNOFF PASS, 31 passed with
the record check, setup +22.9 ps, hold +7.6 ps, as in the release run).
The first ``make release-metal GRADE=1100`` then failed in 1,079 s: the
target did not build the revision's patched copies and netlist, which only
``make signoff`` had built before it, so every check that reads them
stopped on a missing file. Commit 5e765fc makes the target build them, and
the run at 5e765fc (1,743 s at six jobs) gave

.. code-block:: text

   SIGNOFF PASS hoiho_dfe_1100_metal: 32 passed; not applicable: antenna, faults

with the record check comparing 21 of 21 figures with e08f190's (setup
+13.7 ps, hold +4.1 ps, 120.97 mW). Check lines:
``runs/excerpts/release_1_2.release_hoiho_dfe_1100_metal.txt`` and
``release_1_2.rerun_dfe_tile_1100_eco.txt``. All six ECO configurations
have now passed the release bars.

Not done here
-------------

- DRC window coverage: see the run record ``drc_windows_1_2``. The tiles
  of both grades reached 90.1%; the metal tops are counted there.
- The tile's floorplan check (``check-floorplan-tile``) is part of
  continuous integration, not of ``make signoff``. It was run on the
  rebuilt release layouts (byte for byte the release run's): PASS at both
  grades on the placed layout, 288 spares in 16 groups, 30.79 um2, 1.09%
  (1.0 GHz) and 1.08% (1.1 GHz) of the other cells' area. On the leakage
  ECO's DEF the spare items pass at 1.00% and 0.98%, and the utilization
  item, a placement target, counts the filler cells there and fails
  (``runs/excerpts/release_1_2.floorplan_tile.txt``).
- Continuous integration of the hand-in at dccee35 passed in 1,795 s on
  the project's CI; ``.ci/run`` was not run here on a fresh clone.
- The memories' figures are estimates, and ASAP7 has no LVS deck and no
  antenna rules, as for 1.0.
