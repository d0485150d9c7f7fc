# Hoiho-DFE, release 1.2

Hoiho-DFE is the 4x4 real MIMO decision-feedback equalizer of one quarter of
a 28 GBd DP-QPSK line, hardened on ASAP7. It takes eight symbols per clock
(four 8-bit rails each), cuts the stream into blocks of 240 new symbols plus
a 16-symbol warm-up, equalizes each block in one of eight identical hardened
tiles (`dfe_tile`, a 48-multiplier FIR, 64 comparators and a one-cycle
cross-rail decision loop), and returns the 4-bit decisions in stream order
at up to eight per clock. A register port on its own 250 MHz clock loads the
coefficients, which every tile takes at a block boundary. The chip places
the block, `hoiho_dfe`, four times.

The block comes in two speed grades, `clk` at 1.0 GHz and at 1.1 GHz
(0.909 ns), built from the same RTL on the same outlines (tile 88.56 x
88.56 um, top 416.016 x 213.3 um) and with the same pins. `make ...
GRADE=1100` builds the 1.1 GHz grade under `build/1100/`; `make signoff`,
`make release` and `make handoff` serve both grades.

Release 1.2 puts spare cells into the base layers of both levels of both
grades, and adds metal revision 1 of each grade's top: a read-only `ID`
register at 0x52 (block code 0xD5, grade, revision; 0xD501 at 1.0 GHz and
0xD511 at 1.1 GHz), made only from the top's spare cells and metal on the
released top. Revision 0, the top without the change, reads 0 there. The
register's RTL and bench changes are patches in `eco/` that make applies to
copies under `build/metal/`; `rtl/` and `tb/` are as in release 1.1.

![Top level of the 1.1 GHz grade: eight tiles in two rows around the spine, the reorder memories at the east edge](doc/images/hoiho_dfe_1100.release.png)

The specification is [doc/spec.rst](doc/spec.rst) (spare cells: Floorplan;
the ECO: Metal revision), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan and of the
ID register is in [doc/design_review.rst](doc/design_review.rst), and the
notes for chip integration, which say how to pick a grade and a revision,
are in [doc/integration.rst](doc/integration.rst). The tools of the flow,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.2 passes the sign-off at both levels of both grades and on the
metal revision of each grade's top. One `make -j3 signoff
SIGNOFF_FLAGS=--record`, started on an empty build folder at commit 75bf4c1
(run record [runs/release_1_2.rst](runs/release_1_2.rst)), rebuilt both
levels of both grades to GDS with their spare cells, ran the leakage ECO of
each level and the metal ECO of each top, and gave in 12,761 s

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS hoiho_dfe_metal: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS dfe_tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_tile_1100_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hoiho_dfe_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hoiho_dfe_1100_eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS hoiho_dfe_1100_metal: 31 passed; not applicable: antenna, faults, record

with every check of the project passing on the routed, the leakage-ECO and
the metal-revision layouts of each grade, and the hand-off constraints of
both revisions checked against the block's own. `make release` then ran the
six ECO configurations at the release bars: five gave SIGNOFF PASS
(31 or 32 passed). The sixth, `hoiho_dfe_1100_metal`, did not end before
its build folder was lost; it was run again on the release layouts,
rebuilt byte for byte, at commit 5e765fc and gave `SIGNOFF PASS
hoiho_dfe_1100_metal: 32 passed` (run record).

Changes since release 1.1:

- Spare cells: 16 groups of 18 cells in each tile (288 cells, 1.09% of the
  tile's other cell area) and 14 groups in the top (252 cells, 1.04% at
  1.0 GHz and 1.06% at 1.1 GHz), RVT, tied to their group's tie cells,
  fixed before global placement, off the scan chains. The floorplan check
  holds their count, cells and reach, with a run that must fail.
- Both grades closed again with the spares, through their leakage ECOs;
  the leakage goals were derived again (the specification, Leakage
  recovery).
- Metal revision 1 of each grade's top (`eco/metal.tcl`): 11 spares at
  1.0 GHz and 13 at 1.1 GHz rewired, no cell added, moved, resized or
  removed; M8, M9, V0 and V7 to V9 unchanged, as the configurations'
  frozen checks hold. The router moved neighbouring nets on M1 to M7, so
  masks M1 to M7 and V1 to V6 change.
- `make handoff` builds the set of each revision for each grade
  (`build/handoff/`, `build/handoff_metal/` and the same under
  `build/1100/`).

DRC window coverage is met on every layout of the release. Whole draws
of the sign-off's DRC on the release layouts, rebuilt byte for byte at
dccee35, judged 73 of 81 windows (90.1%) of each grade's leakage-ECO tile,
and 836 (90.5%, 1.0 GHz) and 844 (91.3%, 1.1 GHz) of the metal tops' 924,
with every window that holds a net the metal ECO changed. No draw had a
marker (run record [runs/drc_windows_1_2.rst](runs/drc_windows_1_2.rst)).

The figures below come from the release run at commit 75bf4c1, except
those that name the rebuilt layouts of dccee35 (byte for byte the same
GDS): the DRC coverage, the tile's spare share at 1.1 GHz and the hold
figures of flat timing.
`signoff/pending` holds no row, and there is no `tb/pending`.

Open, and written down where it applies:

- The memories' figures are estimates (below). ASAP7 has no LVS deck and
  no antenna rules.
- Mutant survivors that no sequence at the top's ports can reach remain in
  every draw, with reasons (runs/mutants_first.rst, runs/mutants_kept.rst,
  runs/mutants_draws.rst).

RTL freeze: the RTL is frozen at commit dc9c900. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One was made, for the review of release 1.0, with no change of
logic. Release 1.2's ID register is a patch applied to a copy, and the
frozen RTL does not change.

Each cell gives the closed layouts' figure first, then the leakage ECO's
(revision 0), then the metal revision's where it differs. All come from the
release run at 75bf4c1.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|---|
| Throughput | at least 7,500 symbols per 1,000 cycles | 7,500 | 7,500 |
| Latency, accepted to delivered | at most 320 cycles | 283 cycles | 283 cycles |
| Setup, worst of both modes and every corner | no negative slack | tile +43.8 / +25.0 ps, top +134.4 / +118.3 / +118.3 ps | tile +24.2 / +22.9 ps, top +64.4 / +13.9 / +13.7 ps |
| Hold, worst of both modes and every corner | no negative slack | tile +7.7 / +7.7 ps, top +10.4 / +10.4 / +10.4 ps | tile +7.6 / +7.6 ps, top +3.6 / +4.1 / +4.1 ps |
| Flat timing across the levels (`check-flat-timing`) | no negative slack | setup +36.6 / +20.0 / +20.0 ps, hold +8.3 / +8.4 / +8.4 ps | setup +18.8 / +18.5 / +18.5 ps, hold +4.6 / +3.8 / +7.5 ps |
| Static drop, VDD | tile 1.0%, top 2.0%, 3% in all | tile 0.471%, top 1.443 / 1.442 / 1.442% | tile 0.692%, top 1.582% |
| Static drop, VSS | tile 1.0%, top 2.0%, 3% in all | tile 0.434%, top 1.251% | tile 0.592%, top 1.374% |
| Full-load power, workload run (tiles and memories in the top's) | | tile 11.22 / 11.16 mW, top 110.23 / 109.81 mW | tile 12.36 / 12.33 mW, top 121.32 / 120.97 mW |
| Leakage power at TT, after the ECO | 1.0 GHz: tile 0.1355 mW, top 0.2625 mW; 1.1 GHz: tile 0.1365 mW, top 0.2630 mW | tile 0.14170 / 0.13430 mW, top 0.26230 / 0.26225 / 0.26225 mW | tile 0.13847 / 0.13596 mW, top 0.27101 / 0.26253 / 0.26253 mW |
| Idle power (`check-idle-power`) | at most 15% of full-load cell power | 8.1% at every stage | 8.4% at every stage |
| SLVT share (`check-vt-mix`) | at most 32% of cells | tile 5.1 / 0.5%, top 0.0% | tile 2.2 / 0.9%, top 6.3 / 0.1 / 0.1% |
| RVT share (`check-vt-mix`) | at least 30% of cells | tile 80.3 / 91.8%, top 97.1 / 97.2 / 97.2% | tile 79.2 / 87.7%, top 88.0 / 96.5 / 96.5% |
| Line and branch coverage | 90% | tile 100.0% and 98.8%, top 99.0% and 98.4% | the same bench and RTL |
| Mutants, all and control | 85% and 70% in every draw | default draw: tile 90% and 100%, top 96.7% and 80% (also on the metal revision's patched copies) | the same bench and RTL |
| Scan (`check-scan`) | every flop, 2 chains a tile, 16 at the top | 4,102 tile flops in 2 chains; 36,711 flops in 16 top chains; spare flops off the chains | the same chains and flops |
| Spare cells | about 1% of each level's cell area | tile 288 cells, 30.79 um2 (1.09%); top 252, 26.94 um2 (1.04%) | tile 288 (1.08%); top 252 (1.06%) |
| Metal revision 1 | no cell added, moved or removed; M8, M9, V7 to V9 kept | 11 spares wired, 355 nets rerouted, frozen: 13 items, 0 changes | 13 spares wired, 189 nets rerouted, frozen: 13 items, 0 changes |
| Pins (`check-grade-pins`) | the grade's abstracts equal 1.0's | | 301 tile and 374 top pins, same shapes |
| DRC windows judged | 90% of each die | tile 73 of 81 (90.1%); metal top 836 of 924 (90.5%), all 69 ECO windows | tile 73 of 81 (90.1%); metal top 844 of 924 (91.3%), all 69 ECO windows |
| Die area | tile at most 7,843 um2, top at most 88,737 um2 | tile 7,842.9 um2, top 88,736.2 um2 | the same outlines |
| Cells, placed | | 18,728 a tile and 16,970 in the top; 2,219 and 19 swapped by the leakage ECO | 19,394 a tile and 16,782 in the top; 1,735 and 1,456 swapped by the leakage ECO |

Figures of the memories rest on their typical-only views and on the
specification's power estimates (3 mW for each `fakeram7_64x256` and
1.5 mW for each `fakeregfile_128x64` at 1.0 GHz, 3.3 and 1.65 mW at
1.1 GHz), so the memories' timing, power and drop figures are estimates.
ASAP7 has no LVS deck and no antenna rules, so sign-off traced the metal to
the cells' pins and extracted no device. The tile's spare-cell figures come
from its floorplan check on the release layouts, rebuilt byte for byte at
dccee35 (that check is part of continuous integration, not of `make
signoff`).
## Hand-off

`make handoff` builds the set for chip integration of each grade, into
`build/handoff/` for 1.0 GHz and `build/1100/handoff/` for 1.1 GHz, from
the post-ECO databases of both levels: GDS, LEF, Liberty at SS, TT and FF
(each written with one corner loaded, from constraints without a driving
cell), the final Verilog netlist, SPEF for each corner (the kit has one
extraction corner, so the three are equal), the constraints of both modes
for each corner, which read without the sign-off's procedures, and a
`MANIFEST` with the commit and each file's sha256. Beside it, the set of
metal revision 1 (`build/handoff_metal/`, `build/1100/handoff_metal/`)
holds the metal ECO's top with the leakage ECO's tile, and its `MANIFEST`
names the revision and its `ID` value. GDS, netlists and SPEF
are not committed. The LEF and Liberty of both levels of both grades, and
of each grade's metal revision, are committed in [views/](views/README.rst),
and each ECO sign-off holds them equal to the rebuilt ones. The integration
notes say how to pick a grade's and a revision's files, how firmware reads
`ID`, and which masks change between the revisions.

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
    make release               # the six ECO and metal configurations at the release bars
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
