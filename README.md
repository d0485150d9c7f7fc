# Hoiho-DFE, release 1.1

Hoiho-DFE is the 4x4 real MIMO decision-feedback equalizer of one quarter of
a 28 GBd DP-QPSK line, hardened on ASAP7. It takes eight symbols per clock
(four 8-bit rails each), cuts the stream into blocks of 240 new symbols plus
a 16-symbol warm-up, equalizes each block in one of eight identical hardened
tiles (`dfe_tile`, a 48-multiplier FIR, 64 comparators and a one-cycle
cross-rail decision loop), and returns the 4-bit decisions in stream order
at up to eight per clock. A register port on its own 250 MHz clock loads the
coefficients, which every tile takes at a block boundary. The chip places
the block, `hoiho_dfe`, four times.

The block comes in two speed grades. Release 1.0 runs the core clock `clk`
at 1.0 GHz, and release 1.1 adds a grade at 1.1 GHz (0.909 ns). Both grades
are built from the same RTL, on the same outlines (tile 88.56 x 88.56 um,
top 416.016 x 213.3 um) and with the same pins, so either drops into the
other's place. `make ... GRADE=1100` builds the 1.1 GHz grade under
`build/1100/`, and `make signoff`, `make release` and `make handoff` serve
both grades.

![Top level of the 1.1 GHz grade: eight tiles in two rows around the spine, the reorder memories at the east edge](doc/images/hoiho_dfe_1100.release.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, which say how to pick a grade, are in
[doc/integration.rst](doc/integration.rst). The tools of the flow, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.1 passes the sign-off at both levels of both grades. One
`make -j3 signoff SIGNOFF_FLAGS=--record`, started on an empty build folder
at commit 69a8114 (run record [runs/release_1_1.rst](runs/release_1_1.rst)),
rebuilt both levels of both grades to GDS, ran the leakage ECO of each, and
gave

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS dfe_tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_tile_1100_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hoiho_dfe_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hoiho_dfe_1100_eco: 31 passed; not applicable: antenna, faults, record

with every check of the project passing on the routed and on the ECO
layouts of each grade, and each grade's hand-off constraints checked
against the block's own. `make release` then ran the four ECO
configurations at the release bars, against the figures that run recorded
in `runs/signoff.csv`:

    SIGNOFF PASS dfe_tile_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hoiho_dfe_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS dfe_tile_1100_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hoiho_dfe_1100_eco: 32 passed; not applicable: antenna, faults

The 1.0 GHz grade's layouts, views and hand-off files are byte for byte
those of release 1.0.1, whose run records stand
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)).

Changes since release 1.0.1:

- The 1.1 GHz grade: its own functional constraints (`clk` at 909 ps, the
  same port budgets), design descriptions, sign-off configurations that
  include its locked limits, and leakage goals derived in the
  specification (Leakage recovery). The flow closed it as it stood for
  1.0, with the repairs taking more LVT and SLVT cells
  ([runs/grade_1100_closing.rst](runs/grade_1100_closing.rst)).
- The grade's floorplans place every pin where the committed release 1.0
  abstracts have it, and `check-grade-pins` holds the grade's abstracts to
  1.0's, so the grade drops into 1.0's place.
- The tile's port budgets stay at 600 ps in the grade. `make tile-budgets`
  measures how much of them the routed top uses (the specification, Timing
  budgets).
- The Liberty-arc check no longer stops on outputs that drive no load,
  which the grade's netlists have, and fails on a loaded net without
  parasitics in its negative run.
- The screening of DRC seeds, which stopped the sign-off's DRC once its
  windows were cut, is removed with its make targets.
- CI runs the testbench through each grade's configuration and the early
  sign-off of each grade's levels, in place of the bench at 0.909 ns.

Draws of the sign-off's DRC on the 1.1 GHz grade's ECO layouts have judged
75 of the tile's 81 windows (92.6%) and 861 of the top's 924 (93.2%), with
no marker ([runs/drc_windows_1100.rst](runs/drc_windows_1100.rst)). The
1.0 GHz grade's draws, 91.4% and 90.6%, still count, since its GDS is the
same ([runs/drc_windows.rst](runs/drc_windows.rst)).

The figures below come from the release run at commit 69a8114. `signoff/pending`
holds no row, and there is no `tb/pending`: the grade missed no target of
the bench.

Open, and written down where it applies:

- DRC draws left 87 of the 1.0 GHz top's 924 windows and 7 of its tile's 81
  unjudged (the tile's over the memory), and 63 of the 1.1 GHz top's and 6
  of its tile's. The chip's own DRC should cover them.
- The memories' figures are estimates (below). ASAP7 has no LVS deck and
  no antenna rules.
- Mutant survivors that no sequence at the top's ports can reach remain in
  every draw, with reasons (runs/mutants_first.rst, runs/mutants_kept.rst,
  runs/mutants_draws.rst).
- Continuous integration of the release commit 69a8114 stopped at the top's
  floorplan check, which b9f2a16 fixes without touching an input of the
  sign-off; a fresh clone at b9f2a16 passed `bash .ci/run`.

RTL freeze: the RTL is frozen at commit dc9c900. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One was made, for the review of release 1.0, with no change of
logic. The 1.1 GHz grade needed none.

Each cell gives the closed layouts' figure first and the released one,
after the leakage ECO, second.

| Target | Limit | 1.0 GHz grade (release 1.0.1) | 1.1 GHz grade (release 1.1) |
|---|---|---|---|
| Throughput | at least 7,500 symbols per 1,000 cycles | 7,500 | 7,500 |
| Latency, accepted to delivered | at most 320 cycles | 283 cycles | 283 cycles |
| Setup, worst of both modes and every corner | no negative slack | tile +42.4 / +24.7 ps, top +124.6 / +85.1 ps | tile +25.5 / +23.2 ps, top +42.1 / +21.5 ps |
| Hold, worst of both modes and every corner | no negative slack | tile +9.7 / +9.7 ps, top +8.9 / +8.9 ps | tile +7.6 / +7.6 ps, top +9.5 / +9.5 ps |
| Flat timing across the levels (`check-flat-timing`) | no negative slack | setup +38.2 / +20.0 ps, hold +7.5 / +7.4 ps | setup +21.4 / +20.4 ps, hold +7.3 / +7.3 ps |
| Static drop, VDD | tile 1.0%, top 2.0%, 3% in all | tile 0.543 / 0.520%, top 1.441 / 1.441%, sum 1.98 / 1.96% | tile 0.717 / 0.689%, top 1.581 / 1.581%, sum 2.30 / 2.27% |
| Static drop, VSS | tile 1.0%, top 2.0%, 3% in all | tile 0.477 / 0.459%, top 1.251 / 1.251%, sum 1.73 / 1.71% | tile 0.619 / 0.598%, top 1.373 / 1.373%, sum 1.99 / 1.97% |
| Full-load power, workload run (tiles and memories in the top's) | | tile 11.24 / 11.19 mW, top 110.20 / 109.79 mW | tile 12.34 / 12.29 mW, top 121.33 / 120.82 mW |
| Leakage power at TT, after the ECO | 1.0 GHz: tile 0.135 mW, top 0.2622 mW; 1.1 GHz: tile 0.137 mW, top 0.2625 mW | tile 0.1411 / 0.1342 mW, top 0.2626 / 0.2619 mW | tile 0.1420 / 0.1357 mW, top 0.2686 / 0.2623 mW |
| Idle power (`check-idle-power`) | at most 15% of full-load cell power | 7.3 / 7.2% | 8.0 / 8.0% |
| SLVT share (`check-vt-mix`) | at most 32% of cells | tile 4.0 / 0.4%, top 0.3 / 0.0% | tile 4.4 / 0.9%, top 4.5 / 0.0% |
| RVT share (`check-vt-mix`) | at least 30% of cells | tile 80.9 / 91.8%, top 95.8 / 97.0% | tile 74.4 / 86.3%, top 89.2 / 96.9% |
| Line and branch coverage | 90% | tile 100.0% and 98.8%, top 99.0% and 98.4% | the same bench and RTL, the same figures |
| Mutants, all and control | 85% and 70% in every draw | default draw: tile 90% and 100%, top 96.7% and 80% | default draw: tile 90% and 100%, top 96.7% and 80% |
| Port skew | | tile 11.3 ps, top 19.9 ps | tile 16.2 ps, top 14.8 ps |
| Clock skew at the registers (`check-level-figures`) | | tile 25.0 ps, top 51.1 ps (`clk`) and 20.4 ps (`cfg_clk`) | tile 25.4 ps, top 35.5 ps (`clk`) and 26.7 ps (`cfg_clk`) |
| Top's Liberty views against flat timing (`check-liberty-arcs`) | within 2 ps + 0.5% on every port arc | passed, three corners | passed, three corners |
| Scan (`check-scan`) | every flop, 2 chains a tile, 16 at the top | 4,102 tile flops in 2 chains; 36,711 flops in 16 top chains | the same chains and flops |
| Pins (`check-grade-pins`) | the grade's abstracts equal 1.0's | | 301 tile and 374 top pins, same shapes |
| DRC windows judged, ECO layouts | 90% of each die | tile 91.4%, top 90.6% | tile 92.6% (75 of 81), top 93.2% (861 of 924) |
| Die area | tile at most 7,843 um2, top at most 88,737 um2 | tile 7,842.9 um2 (88.56 x 88.56 um), top 88,736.2 um2 (416.016 x 213.3 um) | the same outlines |
| Cells, placed | | 18,244 a tile and 16,117 in the top, 162,069 in all; 2,015 and 196 swapped by the ECO | 18,765 a tile and 16,916 in the top, 167,036 in all; 2,316 and 1,311 swapped by the ECO |

Figures of the memories rest on their typical-only views and on the
specification's power estimates (3 mW for each `fakeram7_64x256` and
1.5 mW for each `fakeregfile_128x64` at 1.0 GHz, 3.3 and 1.65 mW at
1.1 GHz), so the memories' timing, power and drop figures are estimates.
ASAP7 has no LVS deck and no antenna rules, so sign-off traced the metal to
the cells' pins and extracted no device.

## Hand-off

`make handoff` builds the set for chip integration of each grade, into
`build/handoff/` for 1.0 GHz and `build/1100/handoff/` for 1.1 GHz, from
the post-ECO databases of both levels: GDS, LEF, Liberty at SS, TT and FF
(each written with one corner loaded, from constraints without a driving
cell), the final Verilog netlist, SPEF for each corner (the kit has one
extraction corner, so the three are equal), the constraints of both modes
for each corner, which read without the sign-off's procedures, and a
`MANIFEST` with the commit and each file's sha256. GDS, netlists and SPEF
are not committed. The LEF and Liberty of both levels of both grades are
committed in [views/](views/README.rst), and each grade's ECO sign-off holds
them equal to the rebuilt ones. The integration notes say how to pick a
grade's files.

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
    make handoff               # the hand-off sets of both grades
    make bench                 # the testbench at both levels, through sign-off
    make bench-periods         # the same at clk periods of 1.0, 0.909 and 0.8 ns
    make check                 # equivalence and the floorplan targets
    make -j3 signoff           # every level, configuration and grade, the checks, the hand-off sets
    make release               # the four ECO configurations at the release bars
    make layout-pictures       # doc/images

Every target but `signoff`, `release` and `handoff` builds the 1.0 GHz
grade, or the 1.1 GHz grade with `GRADE=1100` (`make tile-eco GRADE=1100`
builds under `build/1100/`). `make signoff` builds and signs off the 1.0 GHz
grade and then the 1.1 GHz grade. For each it rebuilds both levels, runs
the whole sign-off of the tile, the tile's ECO, the top and the top's ECO,
in that order and one at a time, runs the project's checks on the routed
and on the ECO layouts, builds the hand-off set and checks its constraints
against the block's own (`make check-handoff-sdc`). With `-j3` the
project's checks run beside the chain of whole sign-offs.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, which
`make release` compares with. `make drc-draws-tile` and
`make drc-draws-top` count the DRC windows of the recorded draws of a
grade's ECO layouts. `build/` holds every result and may be a link to a
cache folder. A stage reruns when the content of its inputs changes.

## Test

The test command, which continuous integration runs on every landing, is

    bash .ci/run

It runs `make ci` (about 20 minutes): the reference model's tests, the
testbench, coverage and mutants through sign-off at both levels, the
testbench at a clk period of 0.8 ns and through each grade's
configurations at both levels, the flow through placement of both levels,
the floorplan and scan checks (with one run that must fail), equivalence of
the placed tile with its RTL, the four-state check, the Vt mix and the scan
shift of the tile (each with a run that must fail), and early sign-off of
the tile's placed DEF and the top's synthesized netlist of each grade.
`make signoff` runs outside CI.
