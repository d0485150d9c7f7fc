First detailed route of the tile
================================

The first pass of the new stages took the tile through the clock tree and
global routing with timing met, then stopped at the start of detailed
routing. The router found no way into 521 pins of the buffer memory
(``u_buffer.u_ram``), every one of its signal pins.

Cause
-----

The memory's pins are M4 bars 24 nm high at y = 0.060 + n x 0.048 um in
its own frame. The floorplan put the macro flush with the top of the core
at y = 40.680 um, which is not a multiple of 0.048 um, so every pin centre
fell halfway between two M4 tracks (track y = 0.012 + k x 0.048 um). The
router reaches a macro pin only along a track.

Fix
---

The floorplan now moves a memory down to the nearest y that puts its pins
on M4 tracks (``on_m4_tracks`` in ``flow/common.tcl``, used by both
floorplans). The tile's memory went from y = 40.680 to 40.656 um. The top's
reorder memories follow the same rule, the upper one snapped up and the
lower one down, so that neither enters the spine.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``dfe_tile``
     - Before
     - After
   * - Memory origin y (um)
     - 40.680
     - 40.656
   * - Memory pins without access
     - 521
     - 0
   * - Detailed route
     - stopped
     - 0 markers, 0 antenna violations
   * - Global route overflow
     - 0
     - 0
   * - Setup / hold at slow, extracted (ps)
     - not reached
     - +37.4 / +30.6
   * - Setup / hold at fast, extracted (ps)
     - not reached
     - +259.3 / +10.1

The figures after are those of the first complete run, which also met shift
mode (hold +10.1 ps at fast). Detailed routing took 5 s of wall time on four
threads.
