The top's clock tree on the routed tile
=======================================

The top's core clock feeds the eight tile clock pins and 2,811 of the top's
own registers, and each tile adds its own tree behind its pin. The tile's
Liberty view states that tree as its clock insertion (its clock tree path
arcs), about 170 to 215 ps at the slow corner and 97 to 125 ps at the fast
one, early to late. A register inside a tile is therefore clocked at the
pin's arrival plus that insertion, and the top's registers have to wait for
it so that paths between the two levels see little skew.

Choice
------

We tried the tree builder as it stands, with the tile pins among its sinks
and the insertion of the views counted (the default, which
``-no_insertion_delay`` would turn off). It built one tree for the spine:
the tile pins hang close to the root, at about 150 ps, and the top's
registers get their branches lengthened to match the tiles' registers. It
needed no trunk of our own, so we kept it. The two reorder memories are
the exception. Their clock pins leave the clock before the tree is built,
as in the tile, and each gets a buffer of its own beside the nearest
register leaf afterwards (``flow/cts.tcl``).

Figures
-------

Arrivals from the routed top on its extracted parasitics, functional mode.
The tile's registers are placed at the mean of the view's early and late
insertion, as read at the pin's slew.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``hoiho_dfe``, core clock (ps)
     - Slow
     - Fast
   * - Tile clock pins, early to late
     - 129 to 158
     - 78 to 94
   * - Tile insertion from the view, early to late
     - 168 to 217
     - 97 to 125
   * - Tile registers, estimated mean
     - about 341
     - about 197
   * - Top registers, mean
     - 323.4
     - 189.0
   * - Top registers, earliest to latest
     - 308 to 342
     - 179 to 199
   * - Reorder memory clock pins, early to late
     - 310 to 358
     - 183 to 212
   * - Configuration clock registers, mean
     - 209.3
     - 125.0

The tiles' registers come about 18 ps after the top's at the slow corner
and about 8 ps after them at the fast one. The tile's port budgets allow
50 ps of skew between the two trees. The tree builder's own estimate at
the clock tree stage put the top's registers at 388 ps and the tile pins
at 169 ps. Routed, both came earlier, the registers by more, which leaves
the residual skew above.

Not checked
-----------

Sign-off times the top by the tile's views and does not time the two
levels flat, and this flow does not either. The tile registers' arrivals
above are an estimate from the views, not a flat timing run.
