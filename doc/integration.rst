Hoiho-DFE integration notes
===========================

Hoiho-DFE is delivered as one hard macro, ``hoiho_dfe``, which contains eight
hardened ``dfe_tile`` instances, two ``fakeregfile_128x64`` memories and its
own logic. The chip places it four times, once for each quarter of the line.
Its ports, registers and resets are given in the Hoiho-DFE interface, and its
structure, floorplan and clocking in the Hoiho-DFE specification. These notes
give what the chip team needs around them, for both speed grades of the
block, release 1.0 at 1.0 GHz and release 1.1 at 1.1 GHz, and for both
metal revisions of release 1.2.

Speed grades
------------

The block ships in two speed grades, built side by side from the same RTL and
the same floorplans. They differ in the period of the core clock ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Release
     - 1.0, with its layouts unchanged
     - 1.1
   * - ``clk``, functional
     - 1.0 GHz (1.0 ns)
     - 1.1 GHz (0.909 ns)
   * - ``cfg_clk``, functional
     - 250 MHz (4.0 ns), asynchronous to ``clk``
     - 250 MHz (4.0 ns), asynchronous to ``clk``
   * - Shift mode
     - both clocks at 10 ns
     - both clocks at 10 ns
   * - Make variable ``GRADE``
     - empty
     - ``1100``
   * - Build folders
     - ``build/dfe_tile/``, ``build/hoiho_dfe/``
     - ``build/1100/dfe_tile/``, ``build/1100/hoiho_dfe/``
   * - Hand-off sets
     - ``build/handoff/``, checked by ``build/handoff/MANIFEST``
     - ``build/1100/handoff/``, checked by ``build/1100/handoff/MANIFEST``
   * - Committed views
     - ``views/dfe_tile/``, ``views/hoiho_dfe/``
     - ``views/dfe_tile_1100/``, ``views/hoiho_dfe_1100/``
   * - Functional constraints
     - ``constraints/hoiho_dfe.func.sdc``, ``constraints/dfe_tile.func.sdc``
     - ``constraints/hoiho_dfe_1100.func.sdc``,
       ``constraints/dfe_tile_1100.func.sdc``
   * - Sign-off configurations
     - ``signoff/dfe_tile.toml``, ``signoff/dfe_tile_eco.toml``,
       ``signoff/hoiho_dfe.toml``, ``signoff/hoiho_dfe_eco.toml``
     - ``signoff/dfe_tile_1100.toml``, ``signoff/dfe_tile_1100_eco.toml``,
       ``signoff/hoiho_dfe_1100.toml``, ``signoff/hoiho_dfe_1100_eco.toml``

Both grades have the same abstract footprint and pins, at both levels. The
outlines are those of release 1.0 (tile ``dfe_tile`` 88.56 x 88.56 um, top
``hoiho_dfe`` 416.016 x 213.3 um), the floorplans of the 1.1 GHz grade place
every signal pin where the release 1.0 abstracts have it, and the blockages
and supply pins are the same as well. This is checked by
``make check-grade-pins GRADE=1100``, which ``make signoff`` runs among the
1.1 GHz grade's project checks. It fails unless the grade's rebuilt
abstracts have the size of the committed release 1.0 abstracts and every
signal and supply pin with the same shapes. A chip can therefore change
grade without routing to the block again. At the block's boundary only the
timing and the timing views differ between the grades. The port budgets are
the same in both (see Port budgets).

The cell names ``hoiho_dfe`` and ``dfe_tile`` are the same in both grades
too, and a tool cannot tell the files of one grade from those of the other.
A chip that changes grade must therefore swap all of the block's files
together (views, netlists, parasitics, constraints and GDS), and the files
of the two grades must never be mixed in one chip database. A grade's top,
for example, must be used with that same grade's tile netlist, parasitics
and views.

Choose the grade from the chip's core clock, the clock on ``clk``. Each
grade is signed off at its own period only, and the views of the 1.0 GHz
grade must never be used for a 1.1 GHz clock. Take the whole hand-off set of the chosen grade, or the
committed views of that grade's folders, and check it against that grade's
``MANIFEST`` (see Deliverables). Time the block with that grade's
constraints.

Below, figures given for release 1.0 or for runs ``release_1_0`` and
``release_1_0_1`` are those of the 1.0 GHz grade. Where a section gives only
those, they do not hold for the 1.1 GHz grade unless the section says so.

Metal revisions
---------------

Release 1.2 gives each grade two revisions of the top level on one set of
base layers, which carry spare cells at both levels (the Hoiho-DFE
specification, Floorplan, "Spare cells"):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Revision
     - Files
     - ``ID`` at 0x52
   * - 0
     - ``build/handoff/`` (1.0 GHz), ``build/1100/handoff/`` (1.1 GHz): the
       leakage ECO's top and tile; views in ``views/hoiho_dfe/``,
       ``views/hoiho_dfe_1100/`` and the tile's folders
     - reads 0 (no ``ID`` register)
   * - 1
     - ``build/handoff_metal/`` (1.0 GHz), ``build/1100/handoff_metal/``
       (1.1 GHz): the metal ECO's top with revision 0's tile; top views in
       ``views/hoiho_dfe_metal/`` and ``views/hoiho_dfe_1100_metal/``
     - 0xD501 (1.0 GHz), 0xD511 (1.1 GHz)

``make handoff`` builds all four sets. The first line of each revision 1
``MANIFEST`` names the revision and its ``ID`` value; a revision 0
``MANIFEST`` has no such line. The tile's files are the same in both
revisions of a grade, byte for byte.

Firmware reads ``ID`` through the register port like any other register,
at any time after the configuration reset ends, the first cycle included.
A read of 0 means revision 0, whose grade the chip's own records must give;
0xD5 in bits 15:8 means this block, with the grade in bits 7:4 and the
revision in bits 3:0 (the Hoiho-DFE interface, register map,
"Identification"). A write to 0x52 is acknowledged and ignored.

Masks. Revision 1 of the 1.0 GHz grade changes the top's metal M1 to M5
and vias V1 to V4, and that of the 1.1 GHz grade M1 to M6 and V1 to V5.
The spare cells that it wires have their pins on M1, and only the nets
whose connections changed are routed again, mostly on M2 to M4. Every
other net keeps its wires and its parasitics exactly, but for one net in
the 1.1 GHz grade that gave way to them. Revision 1 adds, moves, resizes and removes no
cell, and leaves the base layers, the layers above those it changes, V0,
the pins and the outline as in revision 0; the metal configurations'
frozen check holds each of these. Masks of the base layers and of V0,
M6 to M9 and V5 to V9 (1.0 GHz) or V0, M7 to M9 and V6 to V9 (1.1 GHz) are
therefore shared between the revisions. The tile's masks do not change.
The two revisions have the same abstract and pins; their timing views
differ only by the timing of paths inside the register port, which the
``ID`` read adds.

Compact derivative
------------------

Release 1.3 adds a compact derivative of the 1.0 GHz grade for floorplans
that need a smaller block. It has the 1.0 GHz grade's function, clocks,
constraints, port budgets and pins per interface, on smaller outlines, with
the ``ID`` register in its base layers (0xD521). It is a mask set of its
own, not a revision of release 1.2, and it does not drop into the place of
either grade: its abstracts are smaller and its pins sit elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Compact derivative
   * - Make variable ``GRADE``
     - ``compact``
   * - Build folders
     - ``build/compact/dfe_tile/``, ``build/compact/hoiho_dfe/``
   * - Hand-off set
     - ``build/compact/handoff/``, checked by its ``MANIFEST``
   * - Committed views
     - ``views/dfe_tile_compact/``, ``views/hoiho_dfe_compact/``
   * - Functional constraints
     - those of the 1.0 GHz grade, ``constraints/hoiho_dfe.func.sdc`` and
       ``constraints/dfe_tile.func.sdc``
   * - Sign-off configurations
     - ``signoff/dfe_tile_compact.toml``, ``signoff/dfe_tile_compact_eco.toml``,
       ``signoff/hoiho_dfe_compact.toml``, ``signoff/hoiho_dfe_compact_eco.toml``
   * - ``ID`` at 0x52
     - 0xD521 (``GRADE`` 2, ``REV`` 1)

As with the grades, the cell names are ``hoiho_dfe`` and ``dfe_tile``, so
take every file of the block from the derivative's set, and never mix them
with a grade's in one chip database.

.. list-table:: Abstracts
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - 1.0 GHz grade
     - Compact derivative
   * - ``hoiho_dfe``
     - 416.016 x 213.3 um
     - 381.888 x 189.54 um
   * - ``dfe_tile``
     - 88.56 x 88.56 um
     - 80.784 x 81.000 um

The derivative's pins are placed from its own floorplan, on the same edges,
layers and pitches, and in the same order as the 1.0 GHz grade's. The spine
runs from y 82.08 to 107.46 um, so the pins that sit level with it move
south, and the channels between tiles move west with the narrower tiles.

.. list-table:: Top pins of the compact derivative, from its committed abstract
   :header-rows: 1
   :widths: 34 8 14 22 22

   * - Group
     - Pins
     - Edge
     - Span (um)
     - 1.0 GHz grade (um)
   * - ``smp_data``, ``smp_ready``, ``smp_valid``
     - 258
     - west, M4
     - y 82.476 to 107.148
     - y 89.676 to 114.348
   * - ``dec_data``
     - 32
     - east, M4
     - y 82.092 to 85.068
     - y 89.676 to 93.132
   * - ``dec_valid``, ``dec_ready``
     - 2
     - east, M4
     - y 86.412 and 86.988
     - y 96.492 and 96.972
   * - ``cfg_wdata[15:12]``
     - 4
     - north, M5
     - x 1.644 to 1.932
     - the same
   * - Other ``cfg_`` pins, with ``cfg_clk`` and ``cfg_rst_n``
     - 41
     - north, M5
     - x 12.012 to 15.852
     - x 15.084 to 18.924
   * - ``scan_in``, ``scan_out`` of chains 0 to 3 and 8 to 11
     - 16
     - north, M5
     - x 97.740 to 101.868
     - x 108.588 to 112.620
   * - ``scan_en``
     - 1
     - north, M5
     - x 183.756
     - x 202.284
   * - ``rst_n``, ``clk``
     - 2
     - north, M5
     - x 187.596 and 187.788
     - x 206.220 and 206.412
   * - ``scan_in``, ``scan_out`` of chains 4 to 7 and 12 to 15
     - 16
     - north, M5
     - x 269.676 to 273.804
     - x 296.076 to 300.108

The groups keep their edges and their order along each edge, but the pin
placement chose the order of the bits within a group afresh, so it differs
from the 1.0 GHz grade's (248 of the 258 west pins, 23 of the 34 east pins
and 7 of the 80 north pins stand at another rank). Take each pin's place
from the derivative's LEF. The tile's 299 pins stay on its north edge, on
M5, in the groups of the 1.0 GHz tile, with the write data from x 26.112 to
50.592 um. The groups east of the data are narrower on the shorter edge,
and the coefficient pins within them are ordered differently. The tile's supply
pins are on the same layers and pitches as the grades'.

The top's grid above M6 is denser than the grades' (specification, Compact
derivative), so its M9 supply pins are 2.0 um wide on a 6.25 um pitch for
each net, VSS from x 6.08 um and VDD from x 9.08 um (centres). The drop
analysis keeps the grades' bump rule (see Power): a bump every 50 um for
each net, the first column on the net's first stripe, VSS rows 25 um above
the VDD rows, each bump fed at every point of its net's M9 straps under a
16 um pad. Each pad then covers two or three straps of its net.

.. list-table:: Bumps assumed by the derivative's drop analysis
   :header-rows: 1
   :widths: 10 50 15 25

   * - Net
     - Bump centres (um), i = 0 to 7
     - Bumps
     - Feed points
   * - VDD
     - x = 9.08 + 50i, y = 13.071 + 50j, j = 0 to 3
     - 32
     - 828
   * - VSS
     - x = 6.08 + 50i, y = 38.071 + 50j, j = 0 to 2
     - 24
     - 621

The list is ``signoff/hoiho_dfe_compact.bumps.toml``, held to the routed
top by ``check-bumps GRADE=compact``. With these bumps the drop is 0.71% on
VDD and 0.83% on VSS, worst at the reorder memories.

Deliverables
------------

Each grade hands over one set of files for each level. ``make handoff``
builds the sets of both grades, one after the other. The 1.0 GHz grade's go
into ``build/handoff/hoiho_dfe/`` and ``build/handoff/dfe_tile/``, and the
1.1 GHz grade's into ``build/1100/handoff/hoiho_dfe/`` and
``build/1100/handoff/dfe_tile/``. ``make handoff-grade GRADE=1100`` builds
only the 1.1 GHz grade's sets, and ``make handoff-grade`` with no ``GRADE``
only the 1.0 GHz grade's. All sets come from the databases of the leakage
ECO (stage ``eco``, ``eco/leakage.tcl``). The ECO starts from the routed and
signed-off levels in ``build/LEVEL/final/`` (``build/1100/LEVEL/final/`` for
the 1.1 GHz grade), swaps cells for cells of the same footprint and a higher
threshold voltage wherever the setup slack stays at 20 ps or more, and places
the fill again. It changes no wire, pin or outline, and the ECO's sign-off
configurations check that against the routed level.

The file names inside a set are the same in both grades. The last column of
the table gives the 1.0 GHz grade's folders. The 1.1 GHz grade's lie below
``build/1100/`` instead of ``build/``, for example
``build/1100/hoiho_dfe/eco/``.

.. list-table:: Hand-off set of ``hoiho_dfe``
   :header-rows: 1
   :widths: 32 43 25

   * - File
     - Contents
     - Copied from
   * - ``hoiho_dfe.gds``
     - Layout with the tiles merged in. The memories are empty cells,
       because the kit has no layout for them.
     - ``build/hoiho_dfe/eco/``
   * - ``hoiho_dfe.lef``
     - Abstract (see Placing the block)
     - ``build/hoiho_dfe/eco/views/``
   * - ``hoiho_dfe_slow.lib``, ``hoiho_dfe_typical.lib``,
       ``hoiho_dfe_fast.lib``
     - Timing models (see Timing views)
     - ``build/hoiho_dfe/eco/views/``
   * - ``hoiho_dfe.v``
     - Final netlist, which instantiates ``dfe_tile``
     - ``build/hoiho_dfe/eco/``
   * - ``hoiho_dfe_slow.spef``, ``hoiho_dfe_typical.spef``,
       ``hoiho_dfe_fast.spef``
     - Parasitics. The kit has one extraction corner, so the three files
       are equal.
     - ``build/hoiho_dfe/eco/hoiho_dfe.spef``
   * - ``hoiho_dfe_slow.func.sdc``, ``hoiho_dfe_slow.shift.sdc``, and the
       same for ``typical`` and ``fast``
     - Constraints of the functional and the shift mode at each corner,
       which read without the sign-off's procedures (see Constraints)
     - ``build/hoiho_dfe/handoff_sdc/``, written from ``constraints/``

The tile's set holds the same files for ``dfe_tile``. The chip needs only the
``hoiho_dfe`` set to place the block. The tile's netlist and parasitics are
needed as well for flat timing or simulation of the netlist, since the top's
netlist refers to the tile. The corners are SS at 0.63 V and 100 C (slow), TT
at 0.70 V and 25 C (typical) and FF at 0.77 V and 0 C (fast).

Each grade has one ``MANIFEST`` for both levels, ``build/handoff/MANIFEST``
for the 1.0 GHz grade and ``build/1100/handoff/MANIFEST`` for the 1.1 GHz
grade. Its first line names the commit that the set was built from, followed
by "with local changes" when the work tree differed from it in more than
``runs/signoff.csv``. Every further line gives the sha256 of one file and its
path below the grade's hand-off folder (``build/handoff`` or
``build/1100/handoff``), so a received set can be checked in that folder with
``tail -n +2 MANIFEST | sha256sum -c``. The file names are the same in both
grades, so a file's grade shows only in the ``MANIFEST`` whose sha256 it
matches.

The LEF and Liberty files of both levels are also committed, those of the
1.0 GHz grade in ``views/dfe_tile/`` and ``views/hoiho_dfe/`` and those of the
1.1 GHz grade in ``views/dfe_tile_1100/`` and ``views/hoiho_dfe_1100/``, under
the same file names. ``make update-views`` copies the 1.0 GHz grade's from
the ECO's build folders and ``make update-views GRADE=1100`` the 1.1 GHz
grade's. The ``[[rebuilt]]`` entries of ``signoff/dfe_tile_eco.toml`` and
``signoff/hoiho_dfe_eco.toml``, and of ``signoff/dfe_tile_1100_eco.toml`` and
``signoff/hoiho_dfe_1100_eco.toml`` for the 1.1 GHz grade, fail the sign-off
when a committed view differs from the rebuilt one. The views in the
repository are therefore the ones of the hand-off sets of the same commit,
and each can be checked against the line of its grade's ``MANIFEST`` that
names the same file.

Instantiation
-------------

.. code-block:: systemverilog

   hoiho_dfe u_dfe (
     .clk       (dsp_clk),
     .rst_n     (dsp_rst_n),
     .smp_valid (timing_valid),
     .smp_ready (timing_ready),
     .smp_data  (timing_data),
     .dec_valid (fec_valid),
     .dec_ready (fec_ready),
     .dec_data  (fec_data),
     .cfg_clk   (reg_clk),
     .cfg_rst_n (reg_rst_n),
     .cfg_req   (dfe_req),
     .cfg_write (dfe_write),
     .cfg_addr  (dfe_addr),
     .cfg_wdata (dfe_wdata),
     .cfg_ack   (dfe_ack),
     .cfg_rdata (dfe_rdata),
     .scan_en   (scan_en),
     .scan_in   (dfe_scan_in),
     .scan_out  (dfe_scan_out)
   );

The netlist has no parameters. The shared sizes, ``TAPS`` among them, are
fixed in the hardened block. A line of four blocks takes four instances with
their own sample streams and register ports.

Placing the block
-----------------

.. list-table:: Outline and placement, from the DEF and LEF of run ``release_1_0``
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Value
   * - Outline (die area)
     - 416.016 x 213.300 um, origin at the lower left corner
   * - Core
     - (1.080, 1.080) to (414.936, 212.220) um, 413.856 x 211.140 um, so the
       block's cells stay 1.08 um inside every edge
   * - Orientations
     - R0, MX, MY and R180
   * - Routing blockage
     - M1 to M9 over the whole outline
   * - Open to the chip over the block
     - the Pad layer, and vias from it onto the M9 supply pins
   * - Halo, recommended
     - 2.16 um on every side

The 1.1 GHz grade has the same outline, core, rows, blockage and grid, and
every item of the table holds for it too.

A rotation by 90 degrees is not allowed. The block's rows run east to west,
its west and east pins are on M4 and its north pins on M5, which are the
kit's horizontal and vertical layers, and only the four orientations above
keep them so. The abstract and the timing views hold in all four. The drop
analysis was made in R0 with the bumps at the points given under Power. In
MX the M9 straps keep their x, but the reorder memories, where the drop is
worst, move to other distances from the bump rows. In MY and R180 the straps
themselves move, VDD to x = 7.336 + 12.5k um and VSS to x = 9.936 + 12.5k um
from the placed block's west edge. In any orientation other than R0 the chip
should put its bumps on straps of their own net and repeat the drop
analysis.

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the chip routes no wire across the block. The block uses M1 to M7 for its
signals and M8 and M9 only for its grid. The strap pairs leave about 8.3 um
of every 12.5 um free on M8 and M9, but routing there would need an abstract
with cut-outs, which neither grade has.

We recommend a halo of 2.16 um on every side, in which the chip places no
cells. The block's signal pins are 0.096 um apart, on every second M4 or M5
track, and the west edge alone has 258 of them within 24.7 um. A strip free
of chip cells lets each pin leave the edge on its own track before it meets
the pins of the chip's cells. The block keeps the same 2.16 um around its own
reorder memories, whose pins are sparser (0.144 um).

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the block from the
outline, on M4 at the west and east edges and on M5 at the north edge. The
south edge has none. Within a bus the bits lie in the order that the pin
placement chose, not by index, and the LEF gives each pin's place. Positions
below are along the edge, from the lower left corner of the block in R0.
Adjacent pins of a group are 0.096 um apart unless the table gives a gap.

.. list-table:: Signal pins, from the DEF of run ``release_1_0``
   :header-rows: 1
   :widths: 24 7 10 19 40

   * - Group
     - Pins
     - Edge
     - Span (um)
     - Order
   * - ``smp_data``, ``smp_ready``, ``smp_valid``
     - 258
     - west, M4
     - y 89.676 to 114.348
     - ``smp_data`` bits from the south end to y 114.156, then
       ``smp_ready`` and ``smp_valid``, with no gap
   * - ``dec_data``
     - 32
     - east, M4
     - y 89.676 to 93.132
     - bits mixed, with one step of 0.576 um
   * - ``dec_valid``, ``dec_ready``
     - 2
     - east, M4
     - y 96.492 and 96.972
     - ``dec_valid`` south of ``dec_ready``
   * - ``cfg_wdata[15:12]``
     - 4
     - north, M5
     - x 1.644 to 1.932
     - 15 to 12, west to east. These bits drive nothing.
   * - Other ``cfg_`` pins, with ``cfg_clk`` and ``cfg_rst_n``
     - 41
     - north, M5
     - x 15.084 to 18.924
     - west to east with no gap: ``cfg_write``, ``cfg_wdata[9:1]``,
       ``cfg_wdata[11]``, ``cfg_rdata[15:12]``, ``cfg_wdata[10]``,
       ``cfg_wdata[0]``, ``cfg_rst_n``, ``cfg_req``, ``cfg_rdata[9:1]``,
       ``cfg_rdata[11]``, ``cfg_rdata[10]``, ``cfg_rdata[0]``, ``cfg_clk``,
       ``cfg_addr[7:0]``, ``cfg_ack``
   * - ``scan_in``, ``scan_out`` of chains 0 to 3 and 8 to 11
     - 16
     - north, M5
     - x 108.588 to 112.620
     - in the channel between tiles 0 and 1. ``scan_in`` and then
       ``scan_out`` of chains 0, 1, 8, 9 at the west end, and from x 111.948
       ``scan_out`` and then ``scan_in`` of chains 3, 2, 11, 10.
   * - ``scan_en``
     - 1
     - north, M5
     - x 202.284
     - in the middle channel
   * - ``rst_n``, ``clk``
     - 2
     - north, M5
     - x 206.220 and 206.412
     - in the middle channel
   * - ``scan_in``, ``scan_out`` of chains 4 to 7 and 12 to 15
     - 16
     - north, M5
     - x 296.076 to 300.108
     - in the channel between tiles 2 and 3. ``scan_in`` and then
       ``scan_out`` of chains 12, 13, 4, 5 at the west end, and from
       x 299.436 ``scan_out`` and then ``scan_in`` of chains 7, 6, 15, 14.

The sample and decision pins lie level with the spine, which runs from
y 89.64 to 123.66 um between the two rows of tiles. The 1.1 GHz grade has
every pin of the table at the same place (see Speed grades).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, 0.70 V at the typical corner.
M8 and M9 carry only its grid. The straps are 1.6 um wide and each net is on
a 12.5 um pitch. Every VSS strap lies 2.6 um (centre to centre) west of a VDD
strap on M9 and south of one on M8. The M9 straps are the supply pins of the
abstract and run over the whole height of the block.

.. list-table:: Supply straps, from the DEF of run ``release_1_0``
   :header-rows: 1
   :widths: 10 10 20 28 10 22

   * - Layer
     - Net
     - Runs
     - Centres (um)
     - Straps
     - Extent (um)
   * - M9
     - VDD
     - south to north
     - x = 8.68 + 12.5k
     - 33
     - y 1.071 to 212.229
   * - M9
     - VSS
     - south to north
     - x = 6.08 + 12.5k
     - 33
     - y 1.071 to 212.229
   * - M8
     - VDD
     - west to east
     - y = 8.68 + 12.5k
     - 17
     - x 3.608 to 414.552
   * - M8
     - VSS
     - west to east
     - y = 6.08 + 12.5k
     - 17
     - x 2.808 to 413.752

The drop analysis feeds the block from VDD and VSS bumps on a 50 um grid for
each net, with the VSS rows 25 um above the VDD rows. Each bump is modelled as
the points of its M9 strap under a 16 um pad, nine points 2 um apart. The
list is ``signoff/hoiho_dfe.bumps.toml``, and
``signoff/hoiho_dfe_1100.bumps.toml`` for the 1.1 GHz grade, with the same
bumps. ``check-bumps`` holds each equal to the one that the grade's routed
top gives. A chip bump map that differs from it should be checked against the
block's drop again.

.. list-table:: Bumps assumed by the drop analysis
   :header-rows: 1
   :widths: 10 50 15 25

   * - Net
     - Bump centres (um), i = 0 to 8, j = 0 to 3
     - Bumps
     - Feed points
   * - VDD
     - x = 8.68 + 50i, y = 13.071 + 50j
     - 36
     - 324
   * - VSS
     - x = 6.08 + 50i, y = 38.071 + 50j
     - 36
     - 324

The static drop limit is 3% for each rail, counted from the bumps, and the
block uses all of it. The tile's share of 1.0% is counted from its own M6
supply pins, and the top's share of 2.0% from the bumps to the tile pins. The
drop in the package and in the chip's grid above the bumps belongs to the
chip.

.. list-table:: Static drop at 0.70 V, the released layouts of run ``release_1_0``
   :header-rows: 1
   :widths: 12 30 30 28

   * - Rail
     - Tile, share 1.0%
     - Top, share 2.0%
     - Sum, limit 3%
   * - VDD
     - 0.520% (3.64 mV)
     - 1.441% (10.1 mV)
     - 1.96%
   * - VSS
     - 0.459% (3.21 mV)
     - 1.251% (8.76 mV)
     - 1.71%

The figures are those of the sign-off of both ECO configurations of the
1.0 GHz grade, on the workload's power of 109.8 mW for the whole block, tiles
and memories included. The top's worst nodes lie at the two reorder memories
by the east edge, VDD at (410.756, 140.640) um and VSS at (410.756, 72.576) um,
and the power of those memories is an estimate (see Estimates). The 1.1 GHz
grade has the same grid and bumps, and its sign-off configurations hold its
drop to the same shares of the same limit.

The block needs no clock stop in the chip's low-power modes. With
``smp_valid`` low and ``clk`` running, it draws at most 15% of its full-load
standard-cell power (the Hoiho-DFE specification, section Power).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 32 18

   * - Clock
     - Functional
     - Shift
     - Pin
     - Pin capacitance
   * - ``clk``
     - 1.0 GHz, or 1.1 GHz in the 1.1 GHz grade
     - 10 ns
     - north edge, x 206.412 um, in the middle channel
     - 11.3 to 11.7 fF, or 11.7 to 12.2 fF in the 1.1 GHz grade
   * - ``cfg_clk``
     - 250 MHz, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - north edge, x 18.060 um, over the west column
     - 2.8 to 3.3 fF in both grades

The pin capacitances are those of the three timing views of each grade, run
``release_1_0`` for the 1.0 GHz grade. The two clocks have no timing path
between them other than the synchronized ones, and the block bounds its
crossings internally.

We measured the insertion delay from each clock pin to its sinks on the
block's database after the leakage ECO with its extracted parasitics, in one
session for each corner with only that corner's libraries loaded. The tiles
were read as their own netlists and parasitics after the ECO, so their
registers are timed flat with the top. The constraints were the functional
ones less their driving cells, as for the timing views, so the clock enters
the pin as an ideal edge, and the on-chip variation derates were taken off.
The figures are late rising arrivals, and the skew is the latest less the
earliest.

.. list-table:: Insertion delay and skew in ps, run ``release_1_0``
   :header-rows: 1
   :widths: 31 9 20 20 20

   * - Sinks
     - Count
     - Slow
     - Typical
     - Fast
   * - ``clk``, top registers (flops and lockup latches)
     - 2,826
     - 290.5 to 333.9 (43.4)
     - 218.9 to 248.3 (29.4)
     - 177.0 to 199.5 (22.5)
   * - ``clk``, tile registers
     - 32,816
     - 295.3 to 327.7 (32.4)
     - 221.6 to 244.2 (22.6)
     - 179.2 to 199.4 (20.2)
   * - ``clk``, tile memories (``clk`` of ``fakeram7_64x256``)
     - 8
     - 312.4 to 321.0 (8.6)
     - 237.4 to 242.2 (4.8)
     - 194.2 to 198.2 (4.0)
   * - ``clk``, reorder memories (``wclk`` and ``rclk`` of
       ``fakeregfile_128x64``)
     - 4
     - 335.0 to 339.1 (4.1)
     - 248.8 to 252.9 (4.1)
     - 199.7 to 203.8 (4.1)
   * - ``clk``, every sink
     - 35,654
     - 290.5 to 339.1 (48.6)
     - 218.9 to 252.9 (34.0)
     - 177.0 to 203.8 (26.8)
   * - ``cfg_clk``, top registers
     - 1,085
     - 209.8 to 229.2 (19.4)
     - 155.9 to 170.4 (14.5)
     - 124.1 to 139.0 (14.9)

The chip's clock tree can treat each clock pin as a sink with this insertion
delay. The reorder memories are the latest ``clk`` sinks at every corner. The
timing views carry the same latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of each clock pin, against the slew at the pin.
With no slew they read 275.4 to 339.1 ps (slow), 208.3 to 252.9 ps (typical)
and 168.8 to 203.8 ps (fast) for ``clk``, and 196.8 to 229.2 ps, 147.2 to
170.4 ps and 118.4 to 139.0 ps for ``cfg_clk``. Their minimum is the earliest
register's early arrival, which lies below the late figures in the table.

The table and these figures are those of the 1.0 GHz grade. The 1.1 GHz
grade has a clock tree of its own, and its timing views carry its latency in
the same tables. With no slew they read 281.5 to 341.0 ps (slow), 210.9 to
257.4 ps (typical) and 170.9 to 209.7 ps (fast) for ``clk``, and 202.4 to
239.9 ps, 153.0 to 180.1 ps and 122.6 to 146.4 ps for ``cfg_clk``.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active
low, and each enters a two-flop synchronizer in its own clock domain, so the
chip may assert and release them at any time and from any clock. The
Hoiho-DFE interface gives their effects and rules (sections Conventions and
Resets). Hold a reset low for at least four cycles of its own clock with that
clock running. After a core reset the block fetches the committed
coefficients from the configuration side before it raises ``smp_ready``, so
``cfg_clk`` must run and ``cfg_rst_n`` be released for the core to start.

In functional timing each raw reset wire is bounded to one core period
(1.0 ns, or 909 ps in the 1.1 GHz grade) and its hold check is dropped. The
views give ``rst_n`` and ``cfg_rst_n`` setup arcs only, because the
synchronizers that they enter need no hold check.

Port budgets
------------

The budgets are locked in the ``[[timing.port]]`` entries of the top's
sign-off limits, ``signoff/hoiho_dfe.limits.toml`` for the 1.0 GHz grade and
``signoff/hoiho_dfe_1100.limits.toml`` for the 1.1 GHz grade. The constraint
files carry the same values. Each budget is the time that the chip's logic
and wires outside the block may take, counted from the mean clock arrival at
the block's port registers. The budgets keep their absolute values in the
1.1 GHz grade. What is left inside the block is the period less the budget
and the setup uncertainty (30 ps on ``clk``, 120 ps on ``cfg_clk``), so the
shorter period of the 1.1 GHz grade shortens only the block's share. The
block's timing takes every input as driven by ``BUFx4_ASAP7_75t_R`` and every
output as loading 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 10 10 17 17

   * - Ports
     - Clock
     - Input
     - Output
     - Left inside, 1.0 GHz grade
     - Left inside, 1.1 GHz grade
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 400 ps
     -
     - 570 ps
     - 479 ps
   * - ``smp_ready``
     - ``clk``
     -
     - 400 ps
     - 570 ps
     - 479 ps
   * - ``dec_ready``
     - ``clk``
     - 400 ps
     -
     - 570 ps
     - 479 ps
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     -
     - 500 ps
     - 470 ps
     - 379 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 1.8 ns
     -
     - 2.08 ns
     - 2.08 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     -
     - 1.8 ns
     - 2.08 ns
     - 2.08 ns
   * - every port, shift mode
     - ``cfg_clk`` for the ``cfg_`` ports and ``cfg_rst_n``, ``clk`` for
       the rest
     - 4 ns
     - 4 ns
     - about 5.9 ns
     - about 5.9 ns

Minimum delays are 0, and the block meets hold by itself at each port.
``smp_ready``, ``dec_valid``, ``dec_data``, ``cfg_ack`` and ``cfg_rdata`` come
straight from flops. In functional mode the resets and the scan ports have no
budget against a clock. Inside the block their wires are bounded to one core
period (1.0 ns, or 909 ps in the 1.1 GHz grade), and ``scan_en`` is held at 0.

The tile's ports, inside the top, have 600 ps each way outside the tile in
both grades, counted from the mean clock arrival at the tile's registers. The
tile keeps 1000 - 600 - 30 = 370 ps inside in the 1.0 GHz grade and
909 - 600 - 30 = 279 ps in the 1.1 GHz grade (the Hoiho-DFE specification,
section Timing budgets, gives what the 600 ps cover).

Constraints
-----------

Each grade has its own functional constraints. Those of the 1.1 GHz grade,
``constraints/hoiho_dfe_1100.func.sdc`` and
``constraints/dfe_tile_1100.func.sdc``, differ from the 1.0 GHz grade's in the
period of ``clk``, 909 ps, and in the top's bounds of one core period on the
asynchronous crossings, the raw resets and the scan ports, which are 909 ps
too. Shift runs at 100 MHz in both grades, so the 1.1 GHz grade's shift
constraints are links to those of the 1.0 GHz grade
(``constraints/hoiho_dfe_1100.shift.sdc`` to ``hoiho_dfe.shift.sdc``, and the
same for the tile).

The block's own constraint files of both grades
(``constraints/hoiho_dfe.func.sdc``, ``constraints/hoiho_dfe.shift.sdc``, the
tile's two and their 1.1 GHz counterparts) take the reference of every port
budget from ``at_mean_arrival``, a procedure of the sign-off that they source
from ``/opt/signoff/sdc.tcl``. Once the clock tree is built it gives the
clock with ``-reference_pin`` and the clock pin of the register nearest the
mean clock arrival. A timer without that file stops at the ``source`` line
or, where a missing file is only a warning, at the first port delay. So each
hand-off set carries constraints that stand alone, one file for each level,
mode and corner.

``make handoff`` writes them with ``eco/handoff_sdc.tcl``, for each grade from
that grade's own constraints. For each file, a session of the layout tool
reads the grade's ECO database with the libraries of one corner and the ECO's
parasitics, marks the clock tree as built, reads the block's own SDC as the
sign-off does and writes back what the timer holds with ``write_sdc``. Each
port delay then names its register, for example::

   set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_distributor.wr_data[142]$_DFF_P_/CLK}] [get_ports {smp_valid}]

The sign-off times one corner in a session too, and the register nearest the
mean differs from corner to corner. We tried one register for all three
corners, the one that the procedure picks with all three loaded. Against the
block's own SDC, timed one corner at a time, the port slacks then moved by up
to 21 ps. Most of that was on the outputs, where the clock path that the
launching register shares with the reference register sets how much
pessimism the timer removes. That is why each corner has a file of its own.

.. list-table:: Reference registers on the ECO databases of release 1.0 (1.0 GHz grade)
   :header-rows: 1
   :widths: 13 11 40 36

   * - Level
     - Corner
     - ``clk``
     - ``cfg_clk``
   * - ``dfe_tile``
     - slow
     - ``u_row_queue.g_slot[4].row[72]$_DFF_P_``
     -
   * - ``dfe_tile``
     - typical
     - ``u_coef.g_working_taps[1].working[8]$_SDFF_PP0_``
     -
   * - ``dfe_tile``
     - fast
     - ``u_coef.g_pending_out[0].g_pending_in[3].g_pending_tap[2].word[2]$_SDFF_PP0_``
     -
   * - ``hoiho_dfe``
     - slow
     - ``u_distributor.wr_data[142]$_DFF_P_``
     - ``u_cfg_port.g_out[0].g_in[1].g_tap[2].value[5]$_SDFF_PP0_``
   * - ``hoiho_dfe``
     - typical
     - ``u_coef_bcast.taken[5]$_SDFFE_PP0P_``
     - ``u_cfg_port.committed_thresholds[155]$_SDFF_PP0_``
   * - ``hoiho_dfe``
     - fast
     - ``u_collector6.head_data[28]$_DFF_P_``
     - ``u_cfg_port.committed_thresholds[25]$_SDFF_PP0_``

Both modes of a level use the same registers. The sign-off extracts its own
parasitics, on which it may pick a neighbour of these. In the tile's slow
session of the ECO configuration in release 1.0 it picked
``u_row_queue.g_slot[4].row[87]$_DFF_P_``. The 1.1 GHz grade's files name the
registers that the procedure picks on that grade's own databases.

The hand-off files hold the same clocks, uncertainties, derates, case
analysis, drivers, loads, exceptions and budgets as the block's own, in the
form that ``write_sdc`` gives them:

- every port delay names its register and stands on a line of its own for
  each port and limit, with ``-add_delay``
- each clock is set propagated, because the trees are built (the sign-off
  sets this after it reads the constraints)
- ``set_driving_cell`` and ``set_load`` have a line for each port, and the
  driver's input transitions are given as 0, which is the default
- the derates on cell and net delays become one early and one late
  ``set_timing_derate`` without a type, which applies to both
- port patterns are written as lists of ports, and in the top's shift mode
  the data pins of each clock's registers as lists of 3,895 pins in all
- comments are left out, so the reasons for the exceptions stay in the
  block's own files

The writer names the memory's library in the memory's derate, and
``eco/handoff_sdc.tcl`` puts back the source's ``*/`` so that any view of the
memory takes the derate. It also heads each file with
``set_units -time ps -capacitance fF``, because the written values carry no
unit and a timer whose libraries use other units then warns instead of
reading every delay a thousand times off. Nothing in the block's own files
is lost.

``make check-handoff-sdc`` reads each file at its corner with the hand-off
netlist and SPEF, the kit's Liberty and LEF, the level's memory views and,
for the top, the tile's hand-off LEF and Liberty, in a session that cannot
source any file. It fails on an error, on any warning while the file is read
(such as a port that matches nothing), on a finding of ``check_setup`` and
on an unconstrained endpoint. A second session of the same corner reads the
block's own SDC with the sign-off's procedures, the tree marked as built.
The check fails where the constraints that the two sessions write back
differ in any line, or where the worst setup or hold slack of a port differs
by more than 0.1 ps. The same constraints on the same netlist and parasitics
give the same slacks, so the bound only has to cover the rounding of the
written values, to four decimals of a ps. It stays far below what a real
change does. With the register for all three corners above, the largest
difference of each level, mode and corner lay between 0.29 and 21 ps, and a
``set_load`` lost on one tile output moved that output's setup slack by
25 ps. ``make signoff`` runs the check on each grade's hand-off sets after
it builds them, and ``make check-handoff-sdc-negative`` feeds it the tile's
own functional SDC, which stops at its ``source`` line. Writing the twelve
files of the 1.0 GHz grade takes about 35 s and the check about 40 s.

.. list-table:: Port slacks under the hand-off files against the block's own, release 1.0 (1.0 GHz grade)
   :header-rows: 1
   :widths: 30 30 40

   * - Level and mode
     - Ports compared at each corner
     - Largest difference, any corner
   * - ``dfe_tile``, functional
     - 298
     - 0.0000 ps
   * - ``dfe_tile``, shift
     - 298
     - 0.0000 ps
   * - ``hoiho_dfe``, functional
     - 367
     - 0.0000 ps
   * - ``hoiho_dfe``, shift
     - 367
     - 0.0000 ps

A port without a slack under either file is not compared: ``scan_en``, which
the case analysis holds, and ``cfg_wdata[15:12]``, which drive nothing.

Timing views
------------

Each grade's Liberty views of ``hoiho_dfe`` are written from that grade's top
database after the leakage ECO, one corner at a time, from the functional
constraints without their driving cells. Each tile is seen through its own
Liberty view of the same grade and corner. The setup and hold values of the
inputs carry the block's on-chip variation derates. The clock-to-output delays
carry none, because the chip's derates apply to them as to any cell delay. An
output pin's capacitance is that of its net inside the block, which the chip's
timer adds to the load outside. For example, ``scan_out[14]`` has the largest,
12.3 fF in the views of run ``release_1_0``, and is timed at 22.3 fF with
10 fF outside.

Every output has clock-to-output arcs, and every input but the clocks has setup
and hold arcs against ``clk`` or ``cfg_clk``, with three exceptions. ``scan_en``
has no arc, since the functional constraints hold it at 0, and neither has
``cfg_wdata[15:12]``, which drives nothing. ``rst_n`` and ``cfg_rst_n`` have
setup arcs only. The views cover the functional mode alone, so shift timing
at the chip needs the netlist and parasitics with the shift constraints of
the grade's hand-off set.

The project check ``check-liberty-arcs`` compares every port arc of the three
views with flat timing of both levels, and fails any arc that differs from
flat timing by more than 2 ps plus 0.5% of the flat value. ``make signoff``
runs it on the views of each grade's ECO.

Scan
----

The block has full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
and one ``scan_en``. Chain i runs through chain i mod 2 of tile i div 2
(2,051 flops), then a share of the top's ``clk`` flops near that tile, a
lockup latch (``DLLx1`` on ``clk``) and a share of the ``cfg_clk`` flops. Shift
with both clocks at 10 ns, in phase, and ``scan_en`` high. The clock gates
pass the clock while ``scan_en`` is high. In functional mode ``scan_en`` must
be held at 0, which the functional constraints assume. The shift mode's
constraints are ``hoiho_dfe_CORNER.shift.sdc`` of the grade's hand-off set.

.. list-table:: Chains of the netlists after the leakage ECO, run ``release_1_0``
   :header-rows: 1
   :widths: 30 14 26 30

   * - Chains
     - Flops
     - Top flops, ``clk`` + ``cfg_clk``
     - ``scan_out`` after that many shifts
   * - 0, 2 to 9, 11 to 13, 15
     - 2,295
     - 176 + 68
     - inverted
   * - 1
     - 2,296
     - 176 + 69
     - as shifted in
   * - 10
     - 2,297
     - 178 + 68
     - inverted
   * - 14
     - 2,283
     - 168 + 64
     - inverted

The chains hold 36,711 flops in all, each chain has one lockup latch, and
the longest chain loads in about 23 us at 100 MHz.

Estimates
---------

A few figures rest on models or checks that the kit cannot make exact.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Rests on
     - So
   * - Timing through the memories
     - the typical-only views of ``fakeram7_64x256`` and
       ``fakeregfile_128x64``, used at every corner with a derate of 10% on
       their own delays (5% for the cells)
     - paths that start or end at a memory are estimates at each corner. No
       port arc passes through a memory, since every port is registered.
   * - Power and static drop
     - 3 mW for each ``fakeram7_64x256`` and 1.5 mW for each
       ``fakeregfile_128x64``, from the Hoiho-DFE specification (section
       Power), and 3.3 mW and 1.65 mW in the 1.1 GHz grade, scaled with the
       clock
     - the drop figures and the 0.110 W of the trial are estimates, and the
       top's worst drop lies at the reorder memories
   * - Layout of the memories
     - no layout in the kit
     - the GDS holds them as empty cells, and the checks took them as their
       LEF pins
   * - LVS
     - ASAP7 has no LVS deck
     - sign-off traced the GDS's metal and vias to the cells' pins and
       extracted no device
   * - Antenna
     - ASAP7 has no antenna rules
     - not checked
   * - DRC
     - the sign-off deck, run on draws of each die's 10 um windows. Over
       all draws on the 1.0 GHz grade's layouts it judged 74 of the tile's
       81 windows (91.4%, ten draws) and 837 of the top's 924 (90.6%,
       twenty-one draws), with no marker in any (run record DRC windows
       judged over several draws). On the 1.1 GHz grade's layouts the
       draws judged 75 of the tile's 81 windows (92.6%, thirteen draws)
       and 861 of the top's 924 (93.2%, twenty-five draws), with no
       marker (run record DRC windows judged on the 1.1 GHz grade). The markers of rules that the kit's own
       blocks break too are left unjudged.
     - the chip's own DRC should cover the rest of the block: the top's
       windows not judged, listed in that run record, and the seven
       windows of each tile over its memory

Status
------

These notes cover release 1.1, which adds the 1.1 GHz grade beside the
1.0 GHz grade (Speed grades). The 1.0 GHz grade's layouts are those of
release 1.0, byte for byte, as in release 1.0.1. Its hand-off set, its
committed views and the figures of the placement, pins, grid, clocks and
scan chains come from its layouts after the leakage ECO (runs
``release_1_0`` and ``release_1_0_1``), and so do the drop figures, from the
sign-off of both ECO configurations. Release 1.0.1 added the hand-off
constraints for each corner (Constraints). The 1.1 GHz grade's pin
capacitances and clock latencies in these notes come from its committed
views, whose abstracts are those of release 1.0 (Speed grades). The README
keeps the sign-off verdicts of both levels and of their ECO configurations.
