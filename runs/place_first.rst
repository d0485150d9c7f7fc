First placement of both levels at 1.0 GHz
=========================================

This run took the first full netlists of both levels through floorplan,
scan swap, power grid, global placement, repair and detailed placement
(``make tile-place top-place``), on the RTL of commit f7e8c09 and the
constraints of commit ca1e8f1. Timing is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, scan flops and clock gates in, 5% derates and the
specification's uncertainties. It decides that the RTL needs no pipeline
change before the clock tree, because both levels meet the clock with more
than the 5% of the period that the plan asks for.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Placed design
     - ``dfe_tile``
     - ``hoiho_dfe``
   * - Die (um)
     - 88.56 x 88.56
     - 416.0 x 213.3
   * - Placed utilization
     - 59.2%
     - 75.3%
   * - Cells (taps aside)
     - 15,769
     - 13,984
   * - Flops, all scan
     - 4,102
     - 3,894
   * - Clock gates
     - 91
     - 100
   * - Worst setup slack
     - +44.6 ps
     - +211.6 ps
   * - Total negative slack
     - 0
     - 0
   * - RVT / LVT / SLVT cells
     - 78.9% / 15.7% / 5.4%
     - 99.7% / 0.3% / 0%

Worst paths
-----------

In the tile every one of the 25 worst endpoints is a FIR product register or
a partial sum. The worst runs from a working tap register through the 8 x 7
multiplier to ``u_fir.g_rail[3].product[3][0][13]``, arriving at 879 ps
against 923 ps required. Most of it is the carry chain of full adders (about
440 ps from the first full adder to the product bit). At the top the worst
paths end at ports and hold several hundred picoseconds of slack, because
the top's logic is small and sits in the spine.

The tile came out at 57% of the estimated 27,000 cells, so its core is
86.4 um on a side and the top is 416 x 213 um, against the plan's 95 um and
480 x 230 um.

Not checked
-----------

Hold, the clock tree, routing and extracted parasitics were not part of
this run, and shift mode was not timed here.
