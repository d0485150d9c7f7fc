Metal ECO that routes its own nets alone
=========================================

Release 1.2's metal ECO changes the connections of 35 nets at 1.0 GHz and
41 at 1.1 GHz, but ``scripts/eco_layers.py`` on the leakage ECO's and the
metal revision's DEF files finds far more nets with new shapes::

   1.0 GHz  eco layers: 359 nets differ, 355 in their shapes (35 of the ECO's own, 320 others)
            eco layers: changed layers: V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7
   1.1 GHz  eco layers: 189 nets differ, 189 in their shapes (41 of the ECO's own, 148 others)

The ECO gave every other net "the last say" (``-first_nets``), and the
router still moved them to make way around the spares, on every signal
layer. Each of those nets has new parasitics, and every signal mask
changes. We tried three fixes, all on the release 1.2 databases rebuilt
byte for byte (sha256 857269f6... and 5df42cd1... for the two metal GDS
files).

Attempt 1: other nets held as FIXED
-----------------------------------

The router keeps wire of FIXED paths as it stands. A trial of the release
script with every other net's paths FIXED during the route (and ROUTED
again after it) left no other net changed, and closed on its second call
(23 shorts at the ``cfg_port`` spares after the first). The ECO's own nets
still reached M7, since the script destroyed the whole wire of each
touched net: three address nets (``net4098``, ``net4117``, ``net4650``)
that run on M6 and M7 were routed again from end to end. Every layer still
changed.

Attempt 2: touched nets keep their wires
----------------------------------------

Now a touched net keeps its wire less the way onto each pin that it lost
and the dead ends that this leaves (``trim_wire`` in
``eco/metal_wires.tcl``), FIXED like the other nets, and the router adds
only the ways to its new pins. The spares' ties are routed anew: their M2
wires run along the spare rows over the very pins that leave them, and
kept whole they shut those pins in::

   [ERROR DRT-0073] No access point for spare_cfg_port_0_nor3x1_0/A (NOR3x1_ASAP7_75t_R).
   7 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The touched nets ask for M2 to M3 (``set_net_routing``), which their
lengths allow, and M2 to M4 where a net is routed whole from an x1 spare
over pins more than 70 um apart (the specification, Metal revision; the
rule came in after the slew failure at 1.1 GHz below). A call of the router is
held to 30 rounds: unbounded, its first call at 1.0 GHz circled around 17
violations for over ten minutes.

At 1.1 GHz this left one short on every call, between the new branch of
``net4704`` (``cfg_addr[4]``) and a held pin wire of ``net3201``::

   Violations left: 1 Short on M3.
     1 at ( 45.68 112.12 ) - ( 45.70 112.22 ): more nets than tracks

Routing the branch anew, and allowing it M5, did not move it. From the
third call on, a held net that a violation names now gives way, and the
touched nets that it names are routed anew. ``net3201`` gave way and the
fourth call closed. The ECO's report lists such a net (``released``), and
``make check-metal-layers`` counts it as the ECO's.

The 1.1 GHz layout then failed the sign-off's electrical check (``signoff
run signoff/hoiho_dfe_1100_metal.toml --only frozen,slack,electrical``)::

   fail slew/func/SS: 5 pins over; worst spare_ingress_0_nand2x1_0/B 0.3525 ns (at most 0.32),
        spare_ingress_0_invx2_1/A 0.3524 ns (at most 0.32)

Those are loads of ``eco_id_hit_n``, which a ``NAND3x1`` drove over 105 um
of M2 and M3 (release 1.2 had routed it mostly on M4). A net routed whole
from an x1 spare whose pins lie more than 70 um apart now asks M2 to M4.
No 1.0 GHz net meets that rule, so that grade's route is as before. A first
form of the rule, which also took ``eco_id_hit`` (an ``INVx2``) at
1.0 GHz, left 18 violations there after three calls and was stopped.

Attempt 3: top routing layer M4 (failed)
----------------------------------------

The router took M4 and M5 in places despite the asked range, and joined
four address nets onto their M5 wires through new ``VIA45`` cuts. With
``-top_routing_layer M4`` on the 1.0 GHz top, M5 and V4 stayed clean, but
the router no longer saw the kept nets' M5 and higher wire as joining
their lower pieces, and drew that link again below M4. After four calls
three violations were left: a short between such a new M3 wire of
``net330`` and the clock net ``clknet_2_0__f_cfg_clk``, a short between
two address branches on M2, and a minimum-area fault at a ``VIA45`` that
the trim had left hanging. The attempt was dropped.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.0 GHz, release 1.2
     - 1.0 GHz, attempt 2
     - 1.1 GHz, release 1.2
     - 1.1 GHz, attempt 2
   * - Nets with new shapes
     - 355
     - 35
     - 189
     - 42
   * - of them not the ECO's own
     - 320
     - 0
     - 148
     - 1 (``net3201``, gave way)
   * - Layers changed
     - M1 to M7, V1 to V6
     - M1 to M5, V1 to V4
     - M1 to M7, V1 to V6
     - M1 to M6, V1 to V5
   * - Router violations left
     - 0
     - 0 (3rd call)
     - 0
     - 0 (4th call)
   * - Setup and hold slack, sign-off (ps)
     - +118.3, +10.4
     - +118.3, +10.4
     - +13.7, +4.1
     - +13.9, +4.9
   * - Run time of the ECO (s)
     - 20
     - 493
     - 36
     - 321

At 1.0 GHz the masks of V5, M6, V6 and M7 are now shared with revision 0,
and at 1.1 GHz those of V6 and M7. The frozen layers of both metal
configurations include them. At 1.1 GHz the branches of two address bits
(``net344``, ``net4702``) run 110 um on M6 from their kept M6 wires, and
``net3201`` gave way, so 17,046 of its 17,047 other routed nets keep their
wires and parasitics.

Checks run
----------

``signoff run ... --only frozen,slack,electrical`` passed on both new
layouts (17 and 15 frozen items), with the slacks above.
``check-metal-layers`` passed at both grades, and
``check-metal-layers-negative`` and ``check-same-windows-negative`` failed
their bad inputs as they should (release 1.2's layouts fail on 320 and 148
other nets; a box added in window 20,10 changes that window alone).

Not checked here
----------------

No whole sign-off of either metal configuration was run, and no DRC draw
on the new GDS files. Release 1.2's draws count for them only in the
windows whose shapes are unchanged (``make metal-same-windows``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Windows of 924
     - 1.0 GHz
     - 1.1 GHz
   * - changed since release 1.2 (all judged then)
     - 54
     - 54
   * - judged, carried over
     - 782 (84.6%)
     - 790 (85.5%)
   * - holding the ECO's nets, judged
     - 0 of 39
     - 0 of 44

Both need new whole draws that judge at least 50 and 42 of the changed
windows, the ECO's among them. On release 1.2's layouts, seeds 32, 37, 6,
8, 40, 5 and 21 judged 51 of the 1.0 GHz changed windows, all 39 of the
ECO's, and the default draw with seeds 32, 11, 6, 34, 15, 37 and 21 all 54
at 1.1 GHz. A draw favours windows with more wire, which changed little,
so we expect much the same windows again; the count decides.
