# Hoiho-DFE

Hoiho-DFE is the 4x4 real MIMO decision-feedback equalizer of one quarter of
a 28 GBd DP-QPSK line, hardened on ASAP7 at 1.0 GHz. It takes eight symbols
per clock (four 8-bit rails each), cuts the stream into blocks of 240 new
symbols plus a 16-symbol warm-up, equalizes each block in one of eight
identical hardened tiles (`dfe_tile`, a 48-multiplier FIR, 64 comparators and
a one-cycle cross-rail decision loop), and returns the 4-bit decisions in
stream order at up to eight per clock. A register port on its own 250 MHz
clock loads the coefficients, which every tile takes at a block boundary.

![Placed top level: eight tiles in two rows around the spine](doc/images/hoiho_dfe.place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). The tools of
the flow, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Both levels are synthesized and placed at full size at 1.0 GHz, and the
testbench passes at both levels. Nothing is routed or signed off yet: the
clock trees, routing, GDS and the whole sign-off run are the next work. The
open items stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 7500 symbols per 1000 cycles | 7500 | bench `test=workload`, commit 804560f |
| Latency, accepted to delivered | at most 320 cycles | 283 | bench `test=workload`, commit 804560f |
| Latency, source always valid | at most 320 cycles | at most 320 (checked per symbol) | bench `test=always_valid`, commit 804560f |
| Latency after a `dec_ready` stall | at most 320 cycles | at most 320 (checked per symbol) | bench `test=stall`, commit 804560f |
| Core clock | 1.0 GHz, slow corner | tile +44.6 ps, top +211.6 ps (placed, ideal clocks) | runs/place_first.rst |
| Tile cells | estimate 27,000 | 15,769 placed, 14,755 synthesized | runs/place_first.rst, runs/synth_taps.rst |
| Top cells of its own | estimate 12,000 | 13,984 placed, 10,404 synthesized | runs/place_first.rst |
| Tile starting utilization | 58% | 59.2% | runs/place_first.rst |
| Tile outline | near square | 88.56 x 88.56 um | runs/place_first.rst |
| Top outline | about 480 x 230 um | 416.0 x 213.3 um | runs/place_first.rst |
| SLVT share | at most 32% of cells | tile 5.4%, top 0% (placed) | runs/place_first.rst |
| RVT share | at least 30% of cells | tile 78.9%, top 99.7% (placed) | runs/place_first.rst |
| Idle power | at most 15% of full load | not measured yet | |
| Static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| Setup and hold, every mode and corner, extracted | no negative slack | not routed yet | |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD and KLayout, Verilator, Python 3 with
pytest, and the tools named in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it judges every level, and the
project writes no check of its own that it makes.

    make synth                 # both levels, synthesized
    make tile-place top-place  # floorplan, scan, grid and placement
    make bench                 # the testbench at both levels, through sign-off
    make check                 # equivalence and the floorplan targets
    make layout-pictures       # doc/images

`build/` holds every result and may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

## Test

The test command, which continuous integration runs on every landing, is

    bash .ci/run

It runs `make ci`: the reference model's tests, the testbench and mutants
through sign-off at both levels, the flow through placement of both levels,
the floorplan and scan checks (with one run that must fail), equivalence of
the placed tile with its RTL, and early sign-off of the tile's placed DEF
and the top's synthesized netlist.
