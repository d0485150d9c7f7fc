Clock slew at the tile's memory
===============================

The first routed tile passed setup and hold at every corner, and the
sign-off clock check failed it on clock slew at the typical corner::

    fail slew/func/TT: 71.256 ps (at most 60), u_row_queue.rows_held[2]$_SDFFE_PP0P_/CLK; 8 of 4102 pins over

Cause
-----

The memory's clock pin leaves the clock before the tree is built and is
hung on the register tree afterwards. The first version put it on the leaf
net nearest the pin, ``clknet_leaf_16_clk``, which a BUFx4 drove with eight
flops on it. The memory's clock pin is 25 fF, about 25 times a flop's, and
with 11 um of wire to it the leaf's edges slowed to 71 ps at the typical
corner. The eight flops over the limit were exactly the ones on that leaf.

Fix
---

Each memory now gets a clock buffer of its own (BUFx12f, LVT), fed by the
same net as the nearest ungated leaf buffer, so that it sits at the same
depth of the tree as the registers around it. Its clock net carries only the
memory's clock pins.

Figures
-------

Sign-off ran ``slack``, ``electrical`` and ``clocks`` on each layout
(``build/signoff/backend_tile``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``dfe_tile``
     - Memory on a leaf
     - Memory on its own buffer
   * - Worst clock pin slew at typical (ps)
     - 71.3
     - 29.7
   * - Clock skew (ps)
     - not read
     - 21.5
   * - Setup slack at slow (ps)
     - 45.2
     - 45.1
   * - Hold slack at fast (ps)
     - 9.4
     - 9.2
   * - Sign-off ``clocks``
     - FAIL (8 pins over)
     - PASS
   * - Sign-off ``slack``, ``electrical``
     - PASS
     - PASS
