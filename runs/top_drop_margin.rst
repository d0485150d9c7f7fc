Drop margin of the top at the reorder memories
==============================================

The top's sign-off passed with a VDD drop of 1.979% against its share of
2.0%, a margin of 0.02 percentage points. The worst node in both rails is a
reorder memory by the east edge. Each memory draws about 2.1 mA (1.5 mW in
the specification's estimate) through the M4 bars of an 8.4 x 33.6 um
outline, and ``u_reorder.g_write[0]`` sits between two rows of VDD bumps,
17 um from the nearer one. Memory 1 sits right beside a row and still read
10.8 mV, so about three quarters of the drop is the path down the stack and
a quarter the spread along M9 and M8 from the bumps.

M8 and M9 carry no signals in the top, so straps there cost no routing
track. We tried two changes on the layout of commit b8d6e82, each in a
build folder of its own with the tile's views of that commit, and judged
each with ``signoff run signoff/hoiho_dfe.toml --only ir`` on its own
``--out``:

* A: M8 and M9 straps of each net on a 12.5 um pitch instead of 25 um, the
  same 1.6 um width and spacing.
* B: A, and 0.544 um M7 straps on a 2.7 um pitch over each memory, tied to
  M6 and M8.

.. code-block:: text

   before  drop/VDD 1.9789 % (at most 2), 13.9 mV at u_reorder.g_write[0].u_ram.u_macro (410.756, 140.64)
           drop/VSS 1.7369 % (at most 2), 12.2 mV at u_reorder.g_write[1].u_ram.u_macro (410.756, 72.576)
   A       drop/VDD 1.4407 % (at most 2), 10.1 mV at u_reorder.g_write[0].u_ram.u_macro (410.756, 140.64)
           drop/VSS 1.251 % (at most 2), 8.76 mV at u_reorder.g_write[1].u_ram.u_macro (410.756, 72.576)
   B       drop/VDD 1.4687 % (at most 2), 10.3 mV at u_reorder.g_write[0].u_ram.u_macro (410.756, 140.64)
           drop/VSS 0.87043 % (at most 2), 6.09 mV at u_tile3 (344.952, 43.173)

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Cost
   * - M8, M9 every 25 um a net (before)
     - 1.98%
     - 1.74%
     -
   * - A: M8, M9 every 12.5 um a net
     - 1.44%
     - 1.25%
     - none, no signal uses M8 or M9
   * - B: A and M7 over the memories
     - 1.47%
     - 0.87%
     - M7 tracks over both memories

A halves the spread along M8 and M9 and gains 0.54 points on VDD, which
sets the margin. B adds nothing on VDD and takes M7 tracks, so we kept A
alone. The bump map did not change: each 16 um pad still covers one strap
of its net, and ``scripts/bump_sources.py`` now feeds every strap under a
pad, so a denser grid would be fed right too. With A, the grid, routing, LVS
and DRC checks passed on the same trial layout (``--only drc,grid,routing,lvs``
on four cores)::

   PASS  grid         7 of 7 items passed, 216 s
   PASS  routing      6 of 6 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  drc          3 of 3 items passed, 3487 s

The drop that the release run measured on the same grid is in its record
(Release 1.0).
