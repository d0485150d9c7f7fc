Port buffers after repair, and the routed levels
================================================

With both levels routed clean, sign-off's ``slack``, ``electrical`` and
``clocks`` checks passed the tile, and failed the top on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wdata[10]

Cause
-----

Placement buffers every port. The setup repair of the clock tree stage
rebuilt the logic behind ``cfg_wdata[10]`` and fed the new gate
(``remap4732``) straight from the port, so the port's buffer was gone from
that stage on. Setup at the top is met by a wide margin, and the repair
needed none of it.

Fix
---

The stages after placement now mark the buffer at each port as not to be
touched (``keep_port_buffers`` in ``flow/common.tcl``) before they repair.
Every signal port of the top now meets a buffer or a tile pin first. In
the tile, ``scan_en`` still reaches a flop and an inverter without a buffer
of its own. It is held constant by case analysis in both modes, and the
check passed the tile as it stands.

Figures
-------

Flow figures are from ``timing_func`` and ``timing_shift`` on the extracted
parasitics, at the corners that the repairs load. Sign-off figures are from
``signoff run ... --only slack,electrical,clocks``
(``build/signoff/backend_tile`` and ``backend_top``), which times all three
corners.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Routed level
     - ``dfe_tile``
     - ``hoiho_dfe``
   * - Functional setup, slow (ps): flow / sign-off
     - +33.6 / +42.4
     - +86.2 / +97.7
   * - Functional hold, fast (ps): flow / sign-off
     - +10.1 / +9.7
     - +9.3 / +10.3
   * - Shift hold, fast (ps): flow / sign-off
     - +10.1 / +9.7
     - +8.5 / +9.1
   * - Failing ends, any mode and corner
     - 0
     - 0
   * - Slew, capacitance, fanout violations
     - 0
     - 0
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Global route overflow
     - 0
     - 0
   * - Cells (no taps or fill)
     - 18,244
     - 16,603
   * - Cell area (um2)
     - 3,076.9
     - 2,558.6
   * - Utilization, fill aside
     - 62.5%
     - 75.5%
   * - Clock skew, port skew, clock slew at typical (sign-off)
     - 22.0 ps, 11.3 ps, 29.7 ps
     - 39.1 ps, 13.7 ps, 29.2 ps
   * - Sign-off ``slack``, ``electrical``, ``clocks``
     - PASS, PASS, PASS
     - PASS, PASS, PASS

Before the fix, the top's figures were near these (flow setup +117.0 ps,
hold +10.3 ps; sign-off setup +129.4 ps, hold +3.4 ps in shift at the fast
corner), with ``electrical`` failing on the one port. The tile's own figures
moved by a few ps with the fix (sign-off setup +45.1 to +42.4 ps).

The routed tile's netlist (``build/dfe_tile/final/dfe_tile.final.v``) was
proved equal to the RTL with scan held off (``make equiv-tile
EQUIV_NETLIST=...``, about a minute). The top's netlist was not checked.

Run times
---------

Wall time on four threads, from the stage logs. The tile takes about
70 s from its floorplan to its views, and the top about 80 s on top of
that. The GDS merge takes a few seconds at each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (s)
     - ``dfe_tile``
     - ``hoiho_dfe``
   * - Clock tree and repair
     - 16.8
     - 15.0
   * - Global route and repair
     - 10.3
     - 10.1
   * - Shift hold
     - 4.3
     - 7.3
   * - Detailed route
     - 7.6
     - 9.7
   * - Fill, final files, extraction
     - 2.0
     - 3.7
