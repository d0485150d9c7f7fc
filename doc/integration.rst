Hoiho-DFE integration notes
===========================

Hoiho-DFE is delivered as one hard macro, ``hoiho_dfe``, which contains eight
hardened ``dfe_tile`` instances, two ``fakeregfile_128x64`` memories and its
own logic. The chip places it like any other macro. Its ports, registers and
resets are given in the Hoiho-DFE interface, and its structure, floorplan
and clocking in the Hoiho-DFE specification. These notes give what the chip
team needs around them.

Deliverables
------------

Everything is built from a clean checkout by the Makefile into ``build/``,
one folder for each level. Nothing in ``build/`` is kept in the repository.
``make top-final`` and ``make top-views`` build the views of the routed top.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``hoiho_dfe``
     - ``dfe_tile``
   * - Synthesized netlist
     - ``build/hoiho_dfe/synth/hoiho_dfe.v``
     - ``build/dfe_tile/synth/dfe_tile.v``
   * - Placed netlist and DEF
     - ``build/hoiho_dfe/place/``
     - ``build/dfe_tile/place/``
   * - Final DEF and GDS
     - ``build/hoiho_dfe/final/``
     - ``build/dfe_tile/final/``
   * - Abstract (LEF)
     - ``build/hoiho_dfe/views/``
     - ``build/dfe_tile/views/dfe_tile.lef``
   * - Timing models (Liberty), slow, typical and fast
     - ``build/hoiho_dfe/views/``
     - ``build/dfe_tile/views/dfe_tile_{slow,typical,fast}.lib``
   * - Parasitics (SPEF)
     - ``build/hoiho_dfe/final/``
     - ``build/dfe_tile/final/``
   * - Constraints, functional and shift
     - ``constraints/hoiho_dfe.func.sdc``, ``constraints/hoiho_dfe.shift.sdc``
     - ``constraints/dfe_tile.func.sdc``, ``constraints/dfe_tile.shift.sdc``

The chip needs only the ``hoiho_dfe`` column. The tile's views are used
inside the block and are listed because the block's GDS and netlist refer to
them. The GDS of ``hoiho_dfe`` has the tiles' GDS merged in. The corners are
SS at 0.63 V and 100 C (slow), TT (typical) and FF (fast). The memory
models are abstract and typical only, and timing through the memories is an
estimate at each corner.

Timing views
------------

The Liberty views of ``hoiho_dfe`` are written from the routed top, one corner
at a time, from the functional constraints without their driving cells. Each
tile is seen through its own Liberty view of the same corner. The setup and
hold values of the inputs carry the block's on-chip variation derates. The
clock-to-output delays carry none, because the chip's derates apply to them as
to any cell delay. An output pin's capacitance is that of its net inside the
block, which the chip's timer adds to the load outside. For example,
``scan_out[10]`` with 10 fF outside is timed at 25.7 fF.

Every output has clock-to-output arcs, and every input but the clocks has setup
and hold arcs against ``clk`` or ``cfg_clk``, with three exceptions. ``scan_en``
has no arc, since the functional constraints hold it at 0, and neither has
``cfg_wdata[15:12]``, which drives nothing. ``rst_n`` and ``cfg_rst_n`` have
setup arcs only, because the synchronizers that they enter need no hold check.
The project check ``check-liberty-arcs`` compares every port arc of the three
views with flat timing of both routed levels.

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional
     - Shift
     - Note
   * - ``clk``
     - 1.0 GHz
     - 10 ns
     - pin at the middle of the north edge
   * - ``cfg_clk``
     - 250 MHz, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - pin on the north edge over the west column

Both resets are active low and may be asserted and released at any time,
because each passes a two-flop synchronizer in its own clock domain. Hold a
reset low for at least four cycles of its own clock with that clock running.
After a core reset the block fetches the committed coefficient set from the
configuration domain before it raises ``smp_ready``, about 100 core cycles
after the reset ends, so ``cfg_clk`` must be running and ``cfg_rst_n``
released by then. The block accepts no transfer on a port while the logic
behind it is in reset. The two clocks have no timing path between them other
than the synchronized ones, and the block bounds its crossings internally.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port
registers. The chip's logic and wires outside the block must fit in them.
The block's timing assumes that each input is driven by
``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input
     - Output
   * - ``smp_valid``, ``smp_data``, ``smp_ready``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``dec_ready``, ``dec_valid``, ``dec_data``
     - ``clk``
     - 400 ps
     - 500 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 1.8 ns
     - 1.8 ns
   * - every port in shift mode
     - both
     - 4 ns
     - 4 ns

Minimum delays are 0, and the block meets hold by itself at each port.
``smp_ready``, ``dec_valid``, ``dec_data``, ``cfg_ack`` and ``cfg_rdata`` come
straight from flops. The scan ports carry no functional data and are only
bounded to one core period in functional mode.

Pins sit on the sides that face their partners: ``smp_`` on the west edge,
``dec_`` on the east edge, both level with the middle of the block, and
``cfg_``, ``scan_``, ``clk`` and ``rst_n`` on the north edge. Signal pins are
on M4 (west and east) and M5 (north). The block uses M1 to M7 for signals, so
chip routing over it is limited to M8 and M9 and must keep clear of its
supply straps there.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its supply pins on M9.
Its M8 and M9 straps are 1.6 um wide on a 25 um pitch, alternating ``VDD``
and ``VSS``, so that each net has a strap every 50 um. The block expects
``VDD`` and ``VSS`` bumps on a 50 um pitch each, interleaved, over these
straps, and its IR analysis models each bump as the strap points under a
16 um pad. The static IR drop limit of 3% per rail is all used inside the
block, counted from the bumps: 2.0% in the top down to the tile pins and
1.0% inside each tile. The drop in the package and above the bumps belongs
to the chip. The analysis takes 3 mW for each ``fakeram7_64x256`` and 1.5 mW
for each ``fakeregfile_128x64``.

Idle power, with ``smp_valid`` low and the clock running at the block pin,
is limited to 15% of the full-load standard-cell power. The limit holds with
``clk`` running, so the chip need not stop the clock in its power-saving
mode.

Scan
----

The block has full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
and a shared ``scan_en``. Chain i runs through chain i mod 2 of tile i div 2,
a share of the top's flops, and a lockup latch before the ``cfg_clk`` flops
that end it. Shift with both clocks at 10 ns, in phase, and ``scan_en``
high. The clock gates pass the clock while ``scan_en`` is high. In
functional mode ``scan_en`` must be held at 0, which the functional
constraints assume. The chain lengths are written by the layout flow to
``build/hoiho_dfe/gplace/reports/scan_chains.txt``. Each chain holds about
2,300 flops.

Status
------

The README keeps the sign-off status of both levels, with the targets
against the measured results. Until it states that both levels are signed
off, the views above come from the best routed database and may still
change.
