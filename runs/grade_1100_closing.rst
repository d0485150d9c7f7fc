Closing the 1.1 GHz grade
=========================

The grade is release 1.0's block with ``clk`` at 0.909 ns, on the same
outlines. We built it with the flow as it stood for 1.0 and judged it at
placement and global route before any change. It closed at the first step
of the order that the grade's plan sets (threshold voltage and sizing), so
placement, the structure of the products and pipelining were not touched
and no RTL changed.

Threshold voltage and sizing
----------------------------

The flow already lets every repair pick SLVT cells where a path needs them,
within the limits of the specification, and the leakage ECO takes back what
the slack allows afterwards. Synthesis maps to RVT and LVT only. At 0.909 ns
the repairs simply took more LVT and SLVT than at 1.0 ns. The worst tile
paths at global route are those named for 1.0, from a tap register (of the
row queue or of the working coefficient set) through the 8x7 product's
carry chain into a product register:

::

    18.1 u_coef.g_working_taps[3].working[65]$_SDFF_PP0_ -> u_fir.g_rail[3].product[3][0][12]$_DFF_P_
    18.5 u_coef.g_working_taps[1].working[9]$_SDFF_PP0_ -> u_fir.g_rail[1].product[0][1][13]$_DFF_P_

The top's worst paths at global route come from its sample and decision
ports, whose locked budgets leave 479 ps inside the block at 0.909 ns:

::

    30.8 dec_ready (input port clocked by clk) -> u_reorder.u_skid1_gate.u_cell
    45.9 smp_valid (input port clocked by clk) -> u_ingress.u_skid_gate.u_cell

.. list-table:: Slow-corner setup and the Vt mix, 1.0 GHz against 1.1 GHz
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - Placement, worst setup (ps)
     - +44.6
     - +30.8
     - +137.9
     - +55.4
   * - Global route, worst setup / hold at FF (ps)
     - +22.3 / +10.6
     - +18.1 / +10.0
     - +110.4 / +11.4
     - +30.8 / +11.3
   * - Routed, SLVT / LVT / RVT share of cells
     - 4.0 / 15.1 / 80.9%
     - 5.0 / 21.7 / 73.3%
     - 0.3 / 3.9 / 95.8%
     - 5.5 / 7.3 / 87.2%

The 1.1 GHz columns are those of the layouts with release 1.0's pins (see
below), and every figure in the table is the flow's own, from the reports of
each stage of the grade's layouts built at commit 4bd0618 (the run table's
rows ``grade_1100_closing``). The release run at commit 69a8114 built the
grade again from an empty build folder, and those are the released
layouts. Its Vt-mix check on their final databases gives SLVT 4.4% and RVT
74.4% for the tile and SLVT 4.5% and RVT 89.2% for the top (the project
checks of runs/excerpts/release_1_1.checks.txt), against 5.0% and 5.5% SLVT
in the table. The release's figures are the grade's; the table's show how
it closed.

Pins
----

The first build placed the grade's pins from its own netlist. The
abstracts then kept the outline, but 286 of the top's 372 signal pins and
282 of the tile's 299 lay elsewhere along their edges, so the grade would
not drop into 1.0's place. The grade's floorplans now place every signal
pin on the shape of the committed 1.0 abstract, and ``check-grade-pins``
holds them there. With 1.0's pins the tile lost 8 ps at global route
(+26.2 to +18.1 ps) and the top gained (+15.3 to +30.8 ps). That first
build's sign-off runs of the tile (setup +42.1 ps, hold +7.4 ps) and of
its ECO (leakage 0.1361 mW) were discarded, and three DRC draws started on
its top were stopped.

Tile budgets
------------

``make tile-budgets GRADE=1100`` measured how much of the tile's 600 ps
port budgets the grade's routed top uses. The worst input is
``u_tile7/wr_data[78]`` at 526 ps, the worst output ``u_tile4/dec_valid``
at 394 ps (the Hoiho-DFE specification, section Timing budgets, gives the
table). The budgets stay at 600 ps each way.

Sign-off of the grade's tile
----------------------------

::

    SIGNOFF PASS dfe_tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_tile_1100_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``dfe_tile_1100``
     - Closed
     - After the leakage ECO
   * - Setup, worst of both modes and corners
     - +25.5 ps
     - +23.2 ps
   * - Hold, worst
     - +7.6 ps
     - +7.6 ps
   * - Leakage at TT
     - 0.1420 mW
     - 0.1357 mW (goal at most 0.137)
   * - Static drop, worst rail
     - 0.717%
     - 0.689%

Flat timing of the grade's ECO layouts (``check-flat-timing
CHECK_STAGE=eco``) met setup by +20.4 ps and hold by +7.3 ps.

Not done
--------

The placement of the FIR, a carry-save form of the products and RTL
pipelining were not tried, since the grade closed without them.
