First whole sign-off runs of the top
====================================

The top was judged on the routed tile's views, after the tile's own
SIGNOFF PASS. Each run takes about 30 minutes on four cores. Three runs
decided changes; each fix went into the layout scripts or the sign-off
configuration, never into the RTL.

Run 1 (layout of commit 1427302)
--------------------------------

.. code-block:: text

   FAIL  structure    fail unread_input: cfg_wdata[12], cfg_wdata[13], cfg_wdata[14], cfg_wdata[15]
   FAIL  crossings    fail unlisted/func: 532 crossings with no [[crossing]] entry
                      fail reset/rst_n: stage 1 of 2 (u_core_reset.first_stage) must feed one
                      flip-flop of its own clock and nothing else, and feeds u_core_reset.rst_n,
                      u_tile5.scan_in[0]
   FAIL  equiv        fail registers: u_coef_bcast.refresh_request
                      fail macros: 16 of 2620 macro inputs differ: u_tile7/scan_in[0], ...
   FAIL  ir           fail drop/VDD: 2.7534 % (at most 2), 19.3 mV at u_reorder.g_write[0].u_ram.u_macro
                      fail drop/VSS: 2.5917 % (at most 2), 18.1 mV at u_reorder.g_write[1].u_ram.u_macro
   PASS  slack, electrical, clocks, lvs, grid, bench, gatesim, power and the rest

The upper four write-data bits are unused by design (the widest field is
12 bits) and are now allowed with that reason. The transfer handshake's
synchronizers and the qualified copy of the committed set are now listed.
The chain stitching put the reset synchronizer's first stage ahead of a tile
chain, so that stage fed two flops; every second stage now follows its first
stage in the chain. The layout was older than the RTL's refresh change, so
it was rebuilt. The tiles' scan inputs, driven by the top's flops, differed
from the RTL, where they are the top's scan ports; each chain now begins
with its tile's chain. The reorder memories took their 2 mA through one or
two of the core's thin M5 straps of each net; they now get straps of their
own.

Run 2 (layout of commit 1c7efc4, dense M5 over the memories)
------------------------------------------------------------

.. code-block:: text

   FAIL  slack        fail hold/shift/TT: -0.001258 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
                      fail hold/shift/FF: -0.002664 ns, rst_n to u_core_reset.first_stage$_DFF_P_/D
   FAIL  crossings    fail unlisted/func: 16 crossings: scan_in[15] (asynchronous) to u_tile7.scan_in[1]
   FAIL  ir           fail drop/VDD: 2.0443 % (at most 2), 14.3 mV at u_reorder.g_write[0].u_ram.u_macro
   PASS  equiv, structure, rtl, lvs, electrical, clocks, bench, coverage, power

The flow repairs shift-mode hold at the slow and fast corners with a 5 ps
margin, and the raw reset's path missed by 1 to 3 ps at the typical and
fast corners of sign-off; the margin is now 15 ps at the top. With the tile
chains first, the scan ports reach the tiles' scan inputs directly, which
the crossing search takes as an asynchronous input in functional mode; it is
listed as static, since scan_en holds the chains off there. VSS passed and
VDD still missed by 0.04%, so the memories also get dense M6 straps tied to
the M7 straps above.

Not judged
----------

Flat timing across the levels is not a sign-off check; the project's own
script covers it. The memories' power is the specification's estimate
(1.5 mW each), so the drop figures at them are estimates.

Trials between runs
-------------------

Two trials ran only ``slack``, ``ir`` and ``crossings`` on a layout in a
second build folder (``-D layout=...``). With the tile chains first and the
static entry for the scan inputs, crossings passed. With M6 straps in the
memories' own grid, the drop rose to 2.33% (VDD) and 2.12% (VSS), because
those straps replaced the core's M6 straps over the memories; they were
dropped. The shift-mode hold of the raw reset stayed at -1.4 ps (typical)
and -2.8 ps (fast) with a 15 ps repair margin, because repair leaves the
kept port net alone, so the flow now puts a buffer in front of the
synchronizer's first stage.

Run 3 (layout of commit 30ee82c)
--------------------------------

0.216 um M5 straps of the memories' own, the reset buffer and the crossing
entries. The run gave SIGNOFF PASS with 29 checks in 67 minutes on four
cores, DRC on all 185 windows the longest part:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.12436 hold_slack_ns=0.008598 power_mw=110.17
   SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``hoiho_dfe``
     - Run 1
     - Run 2
     - Run 3
   * - Drop at the first memory, VDD
     - 2.75%
     - 2.04%
     - passed (at most 2%)
   * - Drop at the second memory, VSS
     - 2.59%
     - passed
     - passed
   * - Shift hold, fast corner
     - passed
     - -2.7 ps
     - passed
   * - Failing checks
     - 4
     - 3
     - 0 (SIGNOFF PASS)
