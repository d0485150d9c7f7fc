First global route of the top
=============================

The top's first pass reached global routing on the placed tile's views and
timing was met there before repair (setup +22.5 ps at slow, hold -2.5 ps
at fast on one end). The repair that follows then added 3,878 buffers on
3,211 nets, and the stage stopped in its constraint check.

Buffer flood
------------

Almost all of these nets run into the tiles or over them on M7. The place
and route tool also buffers nets that switching neighbours might slow down
(noise), which no limit of the specification or of the constraints asks
for. The buffering at first broke setup, down to -255 ps at
``u_tile7/wr_data[252]``, and setup repair then took 1,209 buffers out
again. These cures are now off, by a setting of the tool's own that stands
in the tools folder (see ``tools/README.rst``) and that every stage after
placement reads.

Constraint check
----------------

Once the SDC is read with the tree built, input delays refer to a register
of the tree, and the tool's check then lists the four unused inputs
``cfg_wdata[15:12]`` as unconstrained endpoints. These ports drive nothing,
and OpenROAD's ``check_setup`` on the same layout and SDC does not list
them. ``check_constraints`` in ``flow/common.tcl`` now counts a listed
input port that drives nothing as no finding, and says how many it passed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``hoiho_dfe``, global route stage
     - Cures on
     - Cures off
   * - Buffers added by electrical repair
     - 3,878
     - 2
   * - Worst setup during repair (ps)
     - -255
     - +31.6
   * - Hold buffers added
     - 749
     - 738
   * - Constraint check
     - 4 findings
     - 4 findings (then 0 with the fix above)

The run with the cures off is the one that went on to the first detailed
route (``top_route_first.rst``).
