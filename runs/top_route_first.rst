First detailed route of the top
===============================

The first complete pass of the top routed with 26 markers left, and its
shift mode missed hold. Functional timing was met at both corners (setup
+118.2 ps at slow, hold +10.0 ps at fast, extracted).

Markers on the supply mesh
--------------------------

All 26 markers were metal spacing between the VDD and VSS straps of M8
(9) and M9 (17), for example::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (3.6080, 6.8800) - (413.7520, 7.6800) on Layer M8

The straps are 1.6 um wide and stood 0.8 um apart. The technology LEF's
spacing table asks 1.0 um between wires over 0.99975 um wide that run
side by side for more than 1.8 um. The spacing of both meshes is now
1.0 um, at the same 25 um pitch, in ``flow/hoiho_dfe.settings.tcl``.

Hold in shift mode
------------------

The repairs after the tree read the functional SDC alone. There, the scan
inputs have only a one-period bound and the raw resets have no hold check,
so nothing buffered the paths that only shift mode holds to a hold check:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path, shift mode
     - Slow (ps)
     - Fast (ps)
   * - ``scan_in[2]`` to ``u_coef_bcast.shadow_taps[110]/SI``
     - -37.1
     - -22.6
   * - ``cfg_rst_n`` to ``u_config_reset.first_stage/D``
     - -4.6
     - met

A new stage, ``shift_hold``, now sits between global and detailed routing
at both levels. It reads the shift SDC on the global routes and repairs hold
to 5 ps, half the functional margin, so that ends that the functional repair
left just short of its own 10 ps get no second round. It repairs nothing
where every end already meets 5 ps, as in the tile.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``hoiho_dfe``, extracted
     - First route
     - Spacing and shift stage
   * - Router markers
     - 26
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Functional setup, slow / fast (ps)
     - +118.2 / +334.6
     - +117.0 / +320.4
   * - Functional hold, slow / fast (ps)
     - +34.0 / +10.0
     - +32.9 / +10.3
   * - Shift hold, slow / fast (ps)
     - -37.1 / -22.6
     - +32.1 / +8.1
   * - Shift hold, failing ends slow / fast
     - 5 / 10
     - 0 / 0
