# Hoiho-DFE, release 1.0.1

Hoiho-DFE is the 4x4 real MIMO decision-feedback equalizer of one quarter of
a 28 GBd DP-QPSK line, hardened on ASAP7 at 1.0 GHz. It takes eight symbols
per clock (four 8-bit rails each), cuts the stream into blocks of 240 new
symbols plus a 16-symbol warm-up, equalizes each block in one of eight
identical hardened tiles (`dfe_tile`, a 48-multiplier FIR, 64 comparators and
a one-cycle cross-rail decision loop), and returns the 4-bit decisions in
stream order at up to eight per clock. A register port on its own 250 MHz
clock loads the coefficients, which every tile takes at a block boundary.
The chip places the block, `hoiho_dfe`, four times.

![Released top level: eight tiles in two rows around the spine, the reorder memories at the east edge](doc/images/hoiho_dfe.release.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). The tools of
the flow, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.0.1 is signed off at both levels. It keeps the layouts of
release 1.0, byte for byte, and fixes what the review of release 1.0 found;
draws of the sign-off's DRC have judged 91.4% of the tile's die and 90.6%
of the top's. One
`make -j3 signoff SIGNOFF_FLAGS=--record`, started on an empty build folder
at commit 1a0bddb (run record [runs/release_1_0_1.rst](runs/release_1_0_1.rst)),
rebuilt both levels to GDS, ran the leakage ECO of both, and gave

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record

with every check of the project passing on the routed and on the ECO
layouts, and the hand-off constraints checked against the block's own.
`make release` then ran both ECO configurations at the release bars,
against the figures that run recorded in `runs/signoff.csv`:

    SIGNOFF PASS dfe_tile_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hoiho_dfe_eco: 32 passed; not applicable: antenna, faults

The same two steps on a fresh clone at commit ad30fc8, whose later changes
touch no input of the layouts, gave SIGNOFF PASS for all four
configurations and at the release bars, with every hand-off file hash
equal to release 1.0.1 (Repeated at the last commit, in the run record).

Changes since release 1.0:

- The testbench serves any clk period. The `race` test aims each commit
  from where the last one landed and reaches all 32 offsets at 1.0, 0.909
  and 0.8 ns at both levels (`make bench-periods`, in CI for 0.909 and
  0.8 ns; [runs/bench_periods.rst](runs/bench_periods.rst)).
- Mutants were drawn twice more at each level. Three new bench phases catch
  the reachable survivors, and all six draws pass; the other survivors
  have reasons ([runs/mutants_draws.rst](runs/mutants_draws.rst)).
- The hand-off set carries one SDC for each level, mode and corner that
  reads without the sign-off's procedures, and `make check-handoff-sdc`
  compares its port slacks with the block's own constraints (Constraints
  in the integration notes).
- The sign-off's DRC was drawn ten times on the tile and twenty-one times
  on the top, on seeds ranked by the windows that stopped runs cut, on the
  layouts rebuilt at commits 65c94d6 and 3236a87 (byte for byte those of
  the release). The windows judged are counted from the window files: 74
  of the tile's 81 (91.4%) and 837 of the top's 924 (90.6%), with no
  marker in any draw.
  The counted draws are recorded in runs/excerpts/ and count again for as
  long as the GDS is the same ([runs/drc_windows.rst](runs/drc_windows.rst)).
- `tile_ctrl` asserts that no start meets a fetch (`a_start_on_idle_tile`).
  The assertion changes no logic, and both levels' synthesized netlists are
  byte for byte those of release 1.0, so the layouts and their sign-off
  stand ([runs/tile_start_assertion.rst](runs/tile_start_assertion.rst)).
- The committed views begin with a line that names their database, script
  and make target instead of the layout tool's stamp.
- Layout stages rerun when their inputs' content changes, not their dates.

The figures below come from the release run at commit 1a0bddb, and equal
those of release 1.0, which was built the same way at commit f70a82a
([runs/release_1_0.rst](runs/release_1_0.rst)). `signoff/pending` holds no
row.

Open, and written down where it applies:

- DRC draws left 87 of the top's 924 windows (63 of them inside tiles)
  and 7 of the tile's 81 unjudged; the tile's seven lie over the memory,
  which none of the 60 seeds screened draws (runs/drc_windows.rst). The
  chip's own DRC should cover them.
- The memories' figures are estimates (below). ASAP7 has no LVS deck and
  no antenna rules.
- Mutant survivors that no sequence at the top's ports can reach remain in
  every draw, with reasons (runs/mutants_first.rst, runs/mutants_kept.rst,
  runs/mutants_draws.rst).

RTL freeze: the RTL is frozen at commit dc9c900. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One was made: the assertion above, for the review of release 1.0,
with no change of logic.

| Target | Limit | Closed layouts | After the leakage ECO (released) |
|---|---|---|---|
| Throughput | at least 7,500 symbols per 1,000 cycles | 7,500 | 7,500 |
| Latency, accepted to delivered | at most 320 cycles | 283 | 283 |
| Setup, worst of both modes and every corner | no negative slack | tile +42.4 ps, top +124.6 ps | tile +24.7 ps, top +85.1 ps |
| Hold, worst of both modes and every corner | no negative slack | tile +9.7 ps, top +8.9 ps | tile +9.7 ps, top +8.9 ps |
| Flat timing across the levels (`check-flat-timing`) | no negative slack | setup +38.2 ps, hold +7.5 ps | setup +20.0 ps, hold +7.4 ps |
| Static drop, VDD | tile 1.0%, top 2.0%, 3% in all | tile 0.543%, top 1.441%, sum 1.98% | tile 0.520%, top 1.441%, sum 1.96% |
| Static drop, VSS | tile 1.0%, top 2.0%, 3% in all | tile 0.477%, top 1.251%, sum 1.73% | tile 0.459%, top 1.251%, sum 1.71% |
| Full-load power, workload run | | tile 11.24 mW, top 110.20 mW (tiles and memories included) | tile 11.19 mW, top 109.79 mW |
| Leakage power at TT | tile at most 0.135 mW, top at most 0.2622 mW after the ECO | tile 0.1411 mW, top 0.2626 mW | tile 0.1342 mW, top 0.2619 mW |
| Idle power (`check-idle-power`) | at most 15% of full-load cell power | 7.3% | 7.2% |
| SLVT share (`check-vt-mix`) | at most 32% of cells | tile 4.0%, top 0.3% | tile 0.4%, top 0.0% |
| RVT share (`check-vt-mix`) | at least 30% of cells | tile 80.9%, top 95.8% | tile 91.8%, top 97.0% |
| Line and branch coverage | 90% | tile 100.0% and 98.8%, top 99.0% and 98.4% | same bench and RTL |
| Mutants, all and control | 85% and 70% in every draw | default draw: tile 90% and 100%, top 96.7% and 80% | seeds 2 and 3: tile 86.7% and 90%, 96.7% and 90%; top 90% and 100%, 96.7% and 100% |
| Port skew | | tile 11.3 ps, top 19.9 ps | unchanged (clock trees kept) |
| Clock skew at the registers (`check-level-figures`) | | tile 25.0 ps, top 51.1 ps (`clk`) and 20.4 ps (`cfg_clk`) | unchanged |
| Top's Liberty views against flat timing (`check-liberty-arcs`) | within 2 ps + 0.5% on every port arc | passed, three corners | passed, three corners |
| Scan (`check-scan`) | every flop, 2 chains a tile, 16 at the top | 4,102 tile flops in 2 chains; 36,711 flops in 16 top chains | same chains, shifted again |
| Die area | tile at most 7,843 um2, top at most 88,737 um2 | tile 7,842.9 um2 (88.56 x 88.56 um), top 88,736.2 um2 (416.016 x 213.3 um) | unchanged |
| Cells, placed | planned 18,244 a tile and 16,117 in the top | 18,244 and 16,117, 162,069 in all | same cells, 2,015 and 196 of them swapped |

Figures of the memories rest on their typical-only views and on the
specification's power estimates (3 mW for each `fakeram7_64x256`, 1.5 mW for
each `fakeregfile_128x64`), so the memories' timing, power and drop figures
are estimates. ASAP7 has no LVS deck and no antenna rules, so sign-off
traced the metal to the cells' pins and extracted no device.

## Hand-off

`make handoff` builds the set for chip integration into `build/handoff/`,
from the post-ECO databases of both levels: GDS, LEF, Liberty at SS, TT
and FF (each written with one corner loaded, from constraints without a
driving cell), the final Verilog netlist, SPEF for each corner (the kit has
one extraction corner, so the three are equal), the constraints of both
modes for each corner, which read without the sign-off's procedures, and a
`MANIFEST` with the commit and each file's sha256. GDS, netlists and SPEF
are not committed. The LEF and Liberty of both levels are committed in
[views/](views/README.rst), and the ECO sign-off holds them equal to the
rebuilt ones.

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD and KLayout, Verilator, Python 3 with
pytest (`PYTHON`, default `python3`), and the tools named in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` must be installed: it judges every level, and the
project writes no check of its own that it makes.

    make synth                 # both levels, synthesized
    make tile-place top-place  # floorplan, scan, grid and placement
    make tile-final top-final  # clock trees, routing, fill and GDS
    make tile-views top-views  # LEF and Liberty views of the routed levels
    make tile-eco top-eco      # leakage ECO, its GDS and views
    make handoff               # the hand-off set
    make bench                 # the testbench at both levels, through sign-off
    make bench-periods         # the same at clk periods of 1.0, 0.909 and 0.8 ns
    make check                 # equivalence and the floorplan targets
    make -j3 signoff           # every level and configuration, the checks, the hand-off set
    make release               # both ECO configurations at the release bars
    make layout-pictures       # doc/images

`make signoff` rebuilds both levels, runs the whole sign-off of the tile,
the tile's ECO, the top and the top's ECO, in that order and one at a time
runs the project's checks on
the routed and on the ECO layouts, builds the hand-off set and checks its
constraints against the block's own (`make check-handoff-sdc`).
With `-j3` the project's checks run beside the chain of whole sign-offs.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, which
`make release` compares with.
`build/` holds every result and may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

## Test

The test command, which continuous integration runs on every landing, is

    bash .ci/run

It runs `make ci` (about half an hour): the reference model's tests, the
testbench, coverage and mutants through sign-off at both levels, the
testbench at clk periods of 0.909 and 0.8 ns at both levels, the flow
through placement of both levels, the floorplan and scan checks (with one
run that must fail), equivalence of the placed tile with its RTL, the
four-state check, the Vt mix and the scan shift of the tile (each with a run
that must fail), and early sign-off of the tile's placed DEF and the top's
synthesized netlist. `make signoff` runs outside CI.
