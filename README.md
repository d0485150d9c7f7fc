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

Both levels are routed at full size at 1.0 GHz. The tile (`dfe_tile`) has
passed a whole sign-off run (SIGNOFF PASS, 27 checks, both modes, every
corner) on the routed tile of commit 1427302 with the RTL of commit dc9c900;
the excerpt is in `runs/excerpts/signoff_dfe_tile.txt`. The top's whole run
follows. What is not met stands in `signoff/pending`.

RTL freeze: the RTL is frozen at commit dc9c900. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 7500 symbols per 1000 cycles | 7500 | sign-off bench, `test=workload`, commit dc9c900 |
| Latency, accepted to delivered | at most 320 cycles | 283 | sign-off bench, `test=workload`, commit dc9c900 |
| Latency, source always valid | at most 320 cycles | at most 320 (checked per symbol) | bench `test=always_valid`, commit dc9c900 |
| Latency after a `dec_ready` stall | at most 320 cycles | at most 320 (checked per symbol) | bench `test=stall`, commit dc9c900 |
| Tile setup, every mode and corner, extracted | no negative slack | +42.4 ps | tile sign-off, runs/signoff.csv |
| Tile hold, every mode and corner, extracted | no negative slack | +9.7 ps | tile sign-off, runs/signoff.csv |
| Top setup and hold, extracted | no negative slack | +97.7 ps and +9.1 ps (sign-off's slack check alone) | runs/top_port_buffers.rst |
| Tile cells | estimate 27,000 | 14,822 synthesized, 18,244 routed | tile sign-off; runs/top_port_buffers.rst |
| Top cells of its own | estimate 12,000 | 10,422 synthesized, 16,603 routed | runs/top_port_buffers.rst |
| Tile starting utilization | 58% | 59.2% | runs/place_first.rst |
| Tile outline | near square | 88.56 x 88.56 um | runs/place_first.rst |
| Top outline | about 480 x 230 um | 416.0 x 213.3 um | runs/place_first.rst |
| Tile static IR drop | at most 1.0% | passed | tile sign-off |
| Tile coverage | 90% lines and branches | passed | tile sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passed at both levels | tile sign-off; runs/mutants_first.rst |
| SLVT share | at most 32% of cells | tile 5.4%, top 0% (placed) | runs/place_first.rst |
| RVT share | at least 30% of cells | tile 78.9%, top 99.7% (placed) | runs/place_first.rst |
| Idle power | at most 15% of full load | not measured yet | |
| Top static IR drop | at most 2.0% | not measured yet | |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD and KLayout, Verilator, Python 3 with
pytest, and the tools named in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it judges every level, and the
project writes no check of its own that it makes.

    make synth                 # both levels, synthesized
    make tile-place top-place  # floorplan, scan, grid and placement
    make tile-final top-final  # clock trees, routing, fill, GDS and views
    make bench                 # the testbench at both levels, through sign-off
    make check                 # equivalence and the floorplan targets
    make signoff               # whole sign-off, the tile first, then the top
    make layout-pictures       # doc/images

`build/` holds every result and may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

## Test

The test command, which continuous integration runs on every landing, is

    bash .ci/run

It runs `make ci`: the reference model's tests, the testbench, coverage and
mutants through sign-off at both levels, the flow through placement of both levels,
the floorplan and scan checks (with one run that must fail), equivalence of
the placed tile with its RTL, and early sign-off of the tile's placed DEF
and the top's synthesized netlist.
