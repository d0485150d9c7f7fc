Tile synthesis with 3 and with 2 taps
=====================================

The specification plans 3 taps per sub-filter and accepts 2 if a trial
synthesis of the tile shows that 2 come nearer the estimate of 27,000 cells
per tile. We synthesized ``dfe_tile`` both ways with the same constraints
(``constraints/dfe_tile.func.sdc``), cells and settings. The 2-tap run reads
a copy of the package with ``TAPS`` = 2 in the build folder
(``make synth-tile TAPS=2``), and the 3-tap run reads the package as it
stands. Both ran from an empty build folder on the working tree of commit
4100fdc, with the tile RTL not yet committed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Synthesized tile
     - ``TAPS`` = 3
     - ``TAPS`` = 2
   * - Cells, all
     - 14,755
     - 11,431
   * - Cells without buffers and ties
     - 14,752
     - 11,428
   * - Flops
     - 4,101
     - 3,537
   * - Clock gates
     - 91
     - 75
   * - Inverters
     - 2,517
     - 1,880
   * - Cell area (um2, macro aside)
     - 3,970.6
     - 3,473.6
   * - RVT / LVT / SLVT cells
     - 91% / 9% / 0%
     - 92% / 8% / 0%
   * - Estimated slack at 1000 ps
     - 1 ps
     - 5 ps
   * - Share of the 27,000 estimate
     - 55%
     - 42%

The synthesis notes of the two runs::

    [FLOW-040] 14755 cells, 4101 of them registers, area 3970.6; the clock of 1000 ps is met with 1 ps to spare
    [FLOW-040] 11431 cells, 3537 of them registers, area 3473.6; the clock of 1000 ps is met with 5 ps to spare

Choice
------

Both counts fall well short of the estimate, and 3 taps come nearer it. The
throughput does not depend on ``TAPS``, since each tile issues one symbol per
cycle whatever the filter length, and the latest path is the same multiplier
stage in both runs. ``TAPS`` stays 3.

The counts are those of the synthesized netlist. The layout swaps each flop
for its scan twin one for one, so scan adds no cells, but it adds the
buffers that synthesis leaves to it (12 nets of 48 to 64 register pins each),
hold and repair buffers, the clock tree and the tap cells. The floorplan
takes its core size from the netlist, so the smaller count shrinks the tile
rather than lowering its utilization.

Timing
------

The latest path of both runs is the FIR's multiplier stage, from a window or
tap register through an 8 x 7 product into the product register, which uses
about 940 ps of the 1000. The window registers drive 20 to 26 pins each, and
their clock-to-output takes 150 to 200 ps of that. With 1 ps of estimated
slack at 3 taps, placement is likely to miss here first::

    Path from u_coef.g_working_taps[0].working[57]$_SDFF_PP0_/QN
      to u_fir.g_rail[0].product[2][2][13]$_DFF_P_/D: arrives at 951.169, is needed at 952.606, slack 1.437

Not checked
-----------

The 2-tap netlist was neither placed nor proved equal to its RTL. The slack
figures are the synthesis estimate only, and hold is not timed by synthesis.
Synthesis counts the port budgets from the clock source, so it charges the
port paths with the depth of the clock tree, which the sign-off timing gives
back. Port paths pass in both runs all the same.
