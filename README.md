# Hoiho-DFE

Hoiho-DFE is the 4x4 real MIMO decision-feedback equalizer of one quarter of
a 28 GBd DP-QPSK line, hardened on ASAP7 at 1.0 GHz. It takes eight symbols
per clock (four 8-bit rails each), cuts the stream into blocks of 240 new
symbols plus a 16-symbol warm-up, equalizes each block in one of eight
identical hardened tiles (`dfe_tile`, a 48-multiplier FIR, 64 comparators and
a one-cycle cross-rail decision loop), and returns the 4-bit decisions in
stream order at up to eight per clock. A register port on its own 250 MHz
clock loads the coefficients, which every tile takes at a block boundary.

![Routed top level: eight tiles in two rows around the spine, the reorder memories at the east edge](doc/images/hoiho_dfe.final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). The tools of
the flow, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Both levels are routed at full size at 1.0 GHz and both pass a whole
sign-off run (SIGNOFF PASS, both modes, every corner). The tile
(`dfe_tile`, 27 checks) passed on its routed layout of commit 1427302 with
the RTL of commit dc9c900; the top (`hoiho_dfe`, 29 checks, the tile's
views and report included) passed on its layout of commit 30ee82c. The
excerpts are in `runs/excerpts/`, the records in runs/. The project's own
checks pass on both routed levels, so `signoff/pending` holds no row. Not
done yet: the leakage-recovery ECO with its own sign-off configuration, and
the hand-off release.

RTL freeze: the RTL is frozen at commit dc9c900. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 7500 symbols per 1000 cycles | 7500 | sign-off bench `test=workload`, both levels |
| Latency, accepted to delivered | at most 320 cycles | 283 | sign-off bench `test=workload`, both levels |
| Latency, source always valid, and after a `dec_ready` stall | at most 320 cycles | met for every symbol | bench `test=always_valid`, `test=stall` |
| Setup, every mode and corner, extracted | no negative slack | tile +42.4 ps, top +124.4 ps | whole sign-off of each level |
| Hold, every mode and corner, extracted | no negative slack | tile +9.7 ps, top +8.6 ps | whole sign-off of each level |
| Flat timing across the levels | no negative slack | setup +38.2 ps, hold +6.5 ps (func, fast) | `make project-checks CHECK_STAGE=final`, commit 30ee82c |
| Static IR drop | tile 1.0%, top 2.0% | passed at both levels | whole sign-off of each level |
| Idle power | at most 15% of full-load cell power | 7.3% | `check-idle-power`, routed levels |
| SLVT share | at most 32% of cells | tile 4.0%, top 0.1% | `check-vt-mix`, routed levels |
| RVT share | at least 30% of cells | tile 80.9%, top 96.7% | `check-vt-mix`, routed levels |
| Coverage | 90% of lines and branches | passed at both levels | whole sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passed at both levels | whole sign-off, runs/mutants_first.rst |
| Scan | every flop, 2 chains a tile, 16 at the top | 4,102 tile flops in 2 chains; 16 top chains | `check-scan`, routed levels |
| Tile cells | estimate 27,000 | 14,822 synthesized, 18,244 routed | tile sign-off, runs/top_port_buffers.rst |
| Top cells of its own | estimate 12,000 | 10,423 synthesized, 16,140 routed | top sign-off, `check-vt-mix` |
| Tile starting utilization | 58% | 59.2% | runs/place_first.rst |
| Outlines | tile near square, top about 480 x 230 um | tile 88.56 x 88.56 um, top 416.0 x 213.3 um | runs/place_first.rst |
| Top's Liberty views against flat timing | within 2 ps + 0.5% on every port arc | worst 0.9 ps, all three corners | `check-liberty-arcs`, routed levels |
| Clock skew at the registers | | tile 25.0 ps, top 50.8 ps (clk) and 21.8 ps (cfg_clk) | `check-level-figures` |

The tile came out at 55% of the estimated size (runs/synth_taps.rst), so
both outlines are smaller than the plan's. Figures of the memories rest on
their typical-only views and on the specification's power estimates, so
the memories' timing and drop figures are estimates.

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD and KLayout, Verilator, Python 3 with
pytest, and the tools named in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it judges every level, and the
project writes no check of its own that it makes.

    make synth                 # both levels, synthesized
    make tile-place top-place  # floorplan, scan, grid and placement
    make tile-final top-final  # clock trees, routing, fill, GDS and views
    make top-views             # LEF and Liberty views of the routed top
    make bench                 # the testbench at both levels, through sign-off
    make check                 # equivalence and the floorplan targets
    make signoff               # whole sign-off, the tile first, then the top
    make layout-pictures       # doc/images

`build/` holds every result and may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

## Test

The test command, which continuous integration runs on every landing, is

    bash .ci/run

It runs `make ci` (about 20 minutes): the reference model's tests, the
testbench, coverage and mutants through sign-off at both levels, the flow through placement of both levels,
the floorplan and scan checks (with one run that must fail), equivalence of
the placed tile with its RTL, the four-state check, the Vt mix and the scan
shift of the tile (each with a run that must fail), and early sign-off of
the tile's placed DEF and the top's synthesized netlist. `make signoff`
rebuilds both levels, runs the whole sign-off of the tile and then of the
top, and the project's own checks on the routed levels; it runs outside CI.
