First whole sign-off of the tile
================================

The first whole run of ``signoff run signoff/dfe_tile.toml`` judged the
routed tile of commit 1427302 (final DEF, GDS and netlist from
``make tile-final``) in both modes at the slow, typical and fast corners.
It took 29 minutes on four cores. 26 checks passed and two failed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed3, ones:
         %Error: dfe_reorder.sv:337: Assertion failed in
         hoiho_dfe_tb.dut.u_reorder.a_skid_behind_output
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dfe_tile
   figures: setup_slack_ns=0.042372 hold_slack_ns=0.009733 power_mw=11.232
            bench_symbols_per_kcycle=7500 bench_latency_cycles=283

Cause and fix
-------------

Gate-level simulation runs the tile's netlist inside the top's RTL from
random and all-ones register values. Every failure came at 1 ns, the first
clock edge, from assertions of the reorder and the distributor: the
synchronized core reset itself starts random, so the assertions checked
registers that no reset had reached. Each module with assertions now keeps
a simulation-only flag that its reset sets, and its assertions wait for it
(commit dc9c900). Synthesis drops the flag. All twelve runs then
passed from a random start in the simulator.

The record check needs a first row in ``runs/signoff.csv``, which only a
run with ``--record`` writes. The next run records.

Not judged here
---------------

The kit has no antenna rules and no LVS deck: the LVS check traced metal
and vias to the cells' pins and extracted no device, and the memory is a
black box taken as its LEF pins. DRC ran on 36 of the die's 81 windows.
