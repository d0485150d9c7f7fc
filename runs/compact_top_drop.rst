Supply drop of the compact top
==============================

The first whole sign-off of the compact top (layout of commit 2262d88,
1.0 GHz grade's grid, bump map by the project's rule) failed only its IR
check::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.34 % (at most 2) at u_reorder.g_write[1].u_ram.u_macro
            fail drop/VSS: 2.80 % (at most 2) at u_reorder.g_write[1].u_ram.u_macro (376.628, 65.04)

Both rails peak at the reorder memories, which stand against the east core
edge (x 372.45 to 380.81 um). Cells 5 um away read 5.8 mV on VSS against
the memory's 14.9 mV, so the loss is in the last stretch of grid. Two
things differ from release 1.2. The M7 pairs lie on a 10.8 um pitch from
the core's edge, and on the narrower core they fall at x 370.3 um, just
west of the memories, and 381.1 um, past the core; in release 1.2 one
pair stands over the memories. The bump columns, 50 um apart from the
first M9 stripe, end at x 358.7 um, so the memories' current runs about
20 um along the 1.6 um M8 straps.

Runs
----

Trials 1 to 3 changed only the bump map given to the IR check, to see how
much the distance to the bumps weighs; the layout stayed the same. They
were not candidates, since the chip's bump grid is not the block's to
choose. Trials 4 to 7 changed the grid and ran the layout from the
floorplan on, each judged by the sign-off's IR check alone (``--only ir``)
with the bump map that the project's rule gives for the new layout.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Run
     - VDD
     - VSS
     - Overflow
     - Note
   * - Release grid, bumps by rule (whole sign-off)
     - 2.34%
     - 2.80%
     - 0
     - fails
   * - 1: bump columns counted from the east stripe
     - 1.66%
     - 2.31%
     - 0
     - bumps only
   * - 2: as 1, VDD rows at y 53 um
     - pass
     - 2.14%
     - 0
     - bumps only
   * - 3: as 1, VDD rows at y 28 um
     - pass
     - 2.29%
     - 0
     - bumps only
   * - 4: one M7 pair over the memories' middle (offset 7.948 um)
     - pass
     - 2.06%
     - 3
     -
   * - 5: the memories' own M7 straps, 2.7 um pitch, release M7 offset
     - pass
     - 2.21%
     - 1
     -
   * - 6: M8 and M9 2 um wide on a 6.25 um pitch, release M7 offset
     - 1.53%
     - 1.86%
     - 1
     - passes, 0.14 points in hand
   * - 7: 4 and 6 together
     - 0.71%
     - 0.83%
     - 0
     - chosen

Moving the bumps closer helped less than half a point, so the grid had to
change. The memories' own dense M7 straps did worse than one core pair,
because they end at the halo and still reach M8 only where the sparse M8
straps cross. Doubling the M8 and M9 conductance halved the lateral
drop, and with the M7 pair over the memories both rails came to well
under 1%. M8 and M9 carry only the supply, so the denser mesh costs no
signal track. Its M9 pins give the bump map more feed points (828 and 621
in place of 288 and 216), and ``signoff/hoiho_dfe_compact.bumps.toml`` was
generated again from the routed top. The global route's overflow of one
or three tracks on a spine edge in trials 4 to 6 followed the changed
strap vias, each detailed-routed without a violation. Trial 7 had none.

Run 7 after routing, in the flow's own timing: setup +70.7 ps at global
route and +106.7 ps routed, hold +10.6 ps at FF, 78.2% of the core
routed, no detailed-route violation. The leakage ECO swapped 26 cells and
kept setup at +104.4 ps and hold at +7.3 ps in its own timing.

The figures of the whole sign-off on run 7 are in the release record.
Not checked here: the denser grid's effect on the tile-budget measure,
which reads only signal nets, and trials 1 to 6 beyond their IR check.
