Leakage-recovery ECO of both levels
===================================

The ECO stage (``eco/leakage.tcl``, run by ``make tile-eco top-eco``) starts
from each level's closed, routed database, swaps every cell outside the
clock trees to the highest threshold voltage of its footprint that keeps a
setup margin of 20 ps on every path through the cell and its drivers, and a
hold margin of 10 ps at a swapped register, in both modes at SS, TT and FF,
and places the fill again. The margin and the targets are derived in the
specification (Leakage recovery). The tile goes first, and the top's ECO is
timed with the tile's post-ECO views. Every figure below comes from the
release run (Release 1.0), ``make -j3 signoff SIGNOFF_FLAGS=--record`` from
an empty build folder at commit f70a82a.

What the stage did
------------------

.. code-block:: text

   dfe_tile
   before: setup 33.6 ps, hold 8.5 ps
   cells: SLVT 728, LVT 2761, RVT 14755; 3077 candidates
   clean-up round 1: 4 setup and 0 hold paths under the margins, 13 cells back
   clean-up round 2: 0 setup and 0 hold paths under the margins, 0 cells back
   after: setup 20.0 ps, hold 10.1 ps
   swapped L>R: 1359
   swapped SL>L: 29
   swapped SL>R: 627
   dfe_tile eco: 121.73 s, 1198888 kB

   hoiho_dfe, timed with the tile's views after its ECO
   before: setup 114.6 ps, hold 7.8 ps
   cells: SLVT 44, LVT 635, RVT 15438; 196 candidates
   clean-up round 1: 0 setup and 1 hold paths under the margins, 0 cells back
   after: setup 75.8 ps, hold 7.8 ps
   swapped L>R: 152
   swapped SL>R: 44
   hoiho_dfe eco: 39.71 s, 1678684 kB

The ECO's timer reads both modes at SS, TT and FF. Its slacks are those of
the flow's extraction, a few ps below the sign-off's. The candidates are
the SLVT and LVT cells that drive no clock net; the top's other LVT cells
are its clock-tree buffers. Every one of the top's 196 candidates could
take RVT. The hold path that the top's clean-up round lists is the one at
7.8 ps before the ECO, which no swapped cell lies on.

On the tile, a cell's own check missed 4 setup paths that a later swap
beside them slowed through a shared net (18.7 ps against the margin of
20 ps). The clean-up round took 13 swaps back and left none under the
margin. Nothing was rerouted: the ECO's sign-off holds logic, placement,
pins, outline, clock tree and every metal and via layer to the closed
database, and found only resized cells::

   dfe_tile_eco   frozen: 26 of 26 items passed (ports, logic, clock_tree, placement, pins,
                  pin_order, outline, M1 to M9, V0 to V9: 0 changes each)
                  cells_added 0, cells_removed 0, cells_resized 2015, cells_moved 0, nets_rerouted 0
   hoiho_dfe_eco  frozen: 26 of 26 items passed, the same items
                  cells_added 0, cells_removed 0, cells_resized 196, cells_moved 0, nets_rerouted 0

Before and after, from the sign-off of each configuration
---------------------------------------------------------

.. list-table:: ``dfe_tile``, sign-off of ``dfe_tile`` and ``dfe_tile_eco``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Closed
     - After the ECO
   * - Leakage power at TT (mW)
     - 0.1411
     - 0.1342
   * - Total power, workload (mW)
     - 11.24
     - 11.19
   * - Setup, func, SS (ps)
     - +42.4
     - +24.7
   * - Hold, func, SS (ps)
     - +30.0
     - +31.3
   * - Setup, func, TT (ps)
     - +222.0
     - +213.7
   * - Hold, func, TT (ps)
     - +19.5
     - +19.7
   * - Setup, func, FF (ps)
     - +259.8
     - +255.3
   * - Hold, func, FF (ps)
     - +9.7
     - +9.7
   * - Setup, shift, SS (ps)
     - +5752.9
     - +5738.7
   * - Hold, shift, SS (ps)
     - +30.0
     - +31.3
   * - Setup, shift, TT (ps)
     - +5822.0
     - +5813.7
   * - Hold, shift, TT (ps)
     - +19.5
     - +19.7
   * - Setup, shift, FF (ps)
     - +5859.8
     - +5855.3
   * - Hold, shift, FF (ps)
     - +9.7
     - +9.7
   * - Drop, worst rail (%)
     - 0.543
     - 0.520
   * - Cells swapped
     - 
     - 2,015

.. list-table:: ``hoiho_dfe``, sign-off of ``hoiho_dfe`` and ``hoiho_dfe_eco``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Closed
     - After the ECO
   * - Leakage power at TT (mW)
     - 0.2626
     - 0.2619
   * - Total power, workload (mW)
     - 110.20
     - 109.79
   * - Setup, func, SS (ps)
     - +124.6
     - +85.1
   * - Hold, func, SS (ps)
     - +36.2
     - +36.2
   * - Setup, func, TT (ps)
     - +282.6
     - +246.9
   * - Hold, func, TT (ps)
     - +22.3
     - +22.3
   * - Setup, func, FF (ps)
     - +344.2
     - +325.8
   * - Hold, func, FF (ps)
     - +8.9
     - +8.9
   * - Setup, shift, SS (ps)
     - +4398.6
     - +4398.6
   * - Hold, shift, SS (ps)
     - +30.8
     - +30.8
   * - Setup, shift, TT (ps)
     - +4548.8
     - +4548.8
   * - Hold, shift, TT (ps)
     - +17.8
     - +17.8
   * - Setup, shift, FF (ps)
     - +4629.9
     - +4629.9
   * - Hold, shift, FF (ps)
     - +8.9
     - +8.9
   * - Drop, worst rail (%)
     - 1.441
     - 1.441
   * - Cells swapped
     - 
     - 196

The project's checks, closed and after the ECO
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Closed layouts
     - After the ECO
   * - Idle power, share of full-load cell power
     - 7.3%
     - 7.2%
   * - SLVT, tile and top
     - 4.0%, 0.3%
     - 0.4%, 0.0%
   * - RVT, tile and top
     - 80.9%, 95.8%
     - 91.8%, 97.0%
   * - Flat timing, func, slow: setup
     - +38.2 ps
     - +20.0 ps
   * - Flat timing, func, fast: hold
     - +7.5 ps
     - +7.4 ps
   * - Flat timing, shift, fast: hold
     - +13.0 ps
     - +13.0 ps
   * - Scan shift, every chain
     - passed
     - passed
   * - Four-state check after reset
     - passed
     - passed
   * - Level figures (skew, insertion)
     - passed
     - passed, the same figures
   * - Top's views against flat timing
     - passed
     - passed

Both levels met their leakage goals: the tile's 0.1342 mW against at most
0.135 mW, and the top's 0.2619 mW against at most 0.2622 mW. The top's
leakage is mostly its two memories, and its own cells were already RVT, so
the gain there is small. Each block saves 56 uW at TT (8 x 6.9 uW in the
tiles and 0.7 uW in the top), or 0.22 mW over the four blocks of a line,
and about seven times as much at SS.

Flat setup comes down to 20.0 ps, the ECO's margin, on the tile paths that
also set the tile's own slack (sign-off reads them at 24.7 ps). Flat hold
went from 7.5 to 7.4 ps at ``u_ingress.skid_data[114]``, a path of the top
that arrives 0.1 ps earlier after the top's ECO. No cell on it was swapped.
A swapped cell on a neighbouring branch has a little less input
capacitance, so the shared driver's slew is a little faster. The top's own
sign-off keeps its hold at 8.9 ps, unchanged.

What was not done
-----------------

No cell was downsized, since the Vt swaps kept every wire and met the
targets. The clock trees kept their cells by design. The leakage of the
memories, 0.129 mW each in their typical-only views, is most of both
levels' leakage and is out of the ECO's reach.
