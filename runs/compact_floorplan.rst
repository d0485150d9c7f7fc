Floorplan of the compact derivative
===================================

These runs took the compact derivative (``GRADE=compact``) from synthesis
through routing and the leakage ECO on the frozen RTL, with the top built
from the ID-patched register port. They decided the outline of both levels:
the tile at 70% starting utilization and the top with a spine sized from
its wires, cells and pins (specification, Compact derivative). Timing is the
flow's own, at SS and FF with extracted parasitics after routing; the
sign-off's figures are in the release record.

Tile
----

The floorplan script computed a core of 6,158.2 um2 from 2,754.7 um2 of
cells and the 1,556.1 um2 buffer macro, rounded up to 78.624 x 78.84 um
(69.5% at the start) in an 80.784 x 81.000 um die. One run was enough.
Global placement spread the cells to the 0.82 density with 0.099 overflow
left, and global routing used 24.6% of the resources with no overflow on
any layer. The detailed router ended without a violation.

Top
---

The first floorplan took a 24.30 um spine (45 rows) from the wire count
alone and stopped in pin placement::

    [WARNING PPL-0110] Constraint has 258 pins, but only 254 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The 258 ``smp_`` pins sit level with the spine on every second M4 track, so
they need 24.77 um. The second run took 24.84 um (46 rows) and routed
without overflow. The spine's wire count then left out the M6 straps,
which block 12 of every 84 M6 tracks. With them the count asks for 25.3 um,
so the third run took 25.38 um (47 rows), which also leaves six spare pin
slots. It routed without overflow and without a violation, and became the
derivative's floorplan. ``make spine-wires GRADE=compact`` on it::

    M4: 529 tracks in the band (one per 0.048 um); used at a cut: peak 277, 95th percentile 247, mean 167.5
    M6: 396 tracks in the band (one per 0.064 um); used at a cut: peak 175, 95th percentile 154, mean 103.0
    all layers: 1584 tracks; used at a cut: peak 598 (37.8%), 95th percentile 573, mean 400.9

.. list-table:: Figures (setup and hold at SS and FF; utilization over the core)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Tile
     - Top, 24.30 um
     - Top, 24.84 um
     - Top, 25.38 um
   * - Die (um)
     - 80.784 x 81.000
     - (not made)
     - 381.888 x 189.000
     - 381.888 x 189.540
   * - Die area (um2)
     - 6,543.5
     -
     - 72,176.8
     - 72,383.1
   * - Utilization at start, placed, routed
     - 69.5%, 71.6%, 75.6%
     -
     - 78.1% placed, 78.6% routed
     - 78.1% placed, 78.2% routed
   * - Global-route overflow
     - 0
     -
     - 0
     - 0
   * - Setup after placement, global route, routing
     - +42.1, +12.0, +17.2 ps
     -
     - +233.9 ps placed, +103.9 ps routed
     - +186.8, +72.5, +105.5 ps
   * - Hold after routing (FF)
     - +9.2 ps
     -
     - +12.0 ps
     - +9.9 ps
   * - Detailed-route violations
     - 0
     -
     - 0
     - 0
   * - After the leakage ECO, setup / hold
     - +18.0 / +9.2 ps
     -
     - +71.6 / +12.0 ps
     - +109.4 / +9.9 ps

The top's utilization over the core counts the tiles and memories, as for
release 1.2 (75.5% placed there). The top's picture shows the spine well
filled, and the west column almost empty but for the cells at the ``smp_``
pins. The top's setup after placement is lower at 25.38 um than at 24.84
um because the two placements differ, not because of the spine: both meet
the clock by far. Nothing here was signed off; the sign-off runs on these
layouts are recorded with the release.
