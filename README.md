# Hoiho-DFE, release 1.3

Hoiho-DFE is the 4x4 real MIMO decision-feedback equalizer of one quarter of
a 28 GBd DP-QPSK line, hardened on ASAP7. It takes eight symbols per clock
(four 8-bit rails each), cuts the stream into blocks of 240 new symbols plus
a 16-symbol warm-up, equalizes each block in one of eight identical hardened
tiles (`dfe_tile`, a 48-multiplier FIR, 64 comparators and a one-cycle
cross-rail decision loop), and returns the 4-bit decisions in stream order
at up to eight per clock. A register port on its own 250 MHz clock loads the
coefficients, which every tile takes at a block boundary. The chip places
the block, `hoiho_dfe`, four times.

The block comes as three products, all from the same frozen RTL:

| Product | `clk` | Tile | Top | `ID` at 0x52 | Built by |
|---|---|---|---|---|---|
| 1.0 GHz grade | 1.0 GHz | 88.56 x 88.56 um | 416.016 x 213.3 um | 0 (revision 0), 0xD501 (metal revision 1) | `make ...` |
| 1.1 GHz grade | 1.1 GHz (0.909 ns) | the same | the same | 0, 0xD511 | `make ... GRADE=1100`, under `build/1100/` |
| Compact derivative | 1.0 GHz | 80.784 x 81.0 um | 381.888 x 189.54 um | 0xD521 | `make ... GRADE=compact`, under `build/compact/` |

The two grades share outlines and pins. Release 1.2 put spare cells into
their base layers and added metal revision 1 of each grade's top, which
adds the read-only `ID` register from spares and metal only. Release 1.3
adds the compact derivative, for chip floorplans that need a smaller block.
It has the 1.0 GHz grade's function, constraints, targets and pins per
interface, with its tile at 70% starting utilization instead of 58%, a
spine and columns sized from their own need, and a supply mesh above M6 of
its own. It is a new mask set, so `ID` (0xD521) is in its base layers. The
`ID` changes of the RTL and the bench are patches in `eco/` that make
applies to copies under `build/.../metal/`, and `rtl/` and `tb/` stay as in
release 1.1. `make signoff`, `make release` and `make handoff` serve all
three products, one after the other.

![Top level of the compact derivative after the leakage ECO: eight tiles in two rows around the 25.38 um spine, the reorder memories at the east edge](doc/images/hoiho_dfe_compact.release.png)

The specification is [doc/spec.rst](doc/spec.rst) (spare cells: Floorplan;
the metal ECO: Metal revision; the derivative: Compact derivative), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
reviews of the plan, of the ID register and of the derivative are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, which say how to pick a product and a revision, are in
[doc/integration.rst](doc/integration.rst). The tools of the flow, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.3 is not signed off yet. Its release run, one `make signoff` from
an empty build folder at one commit for all fourteen configurations, and
`make release` on the eight ECO and metal configurations after it, have not
been made. What stands today:

- The compact derivative is closed at both levels and through both leakage
  ECOs. Its four configurations passed whole sign-off runs on the layouts
  of commit d6f32ce (run records
  [runs/compact_floorplan.rst](runs/compact_floorplan.rst) and
  [runs/compact_top_drop.rst](runs/compact_top_drop.rst)):

      SIGNOFF PASS dfe_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS dfe_tile_compact_eco: 31 passed; not applicable: antenna, levels, faults
      SIGNOFF PASS hoiho_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      SIGNOFF PASS hoiho_dfe_compact_eco: 31 passed; not applicable: antenna, faults, record

  Every project check passed on its routed and ECO layouts (scan shift,
  four-state reset, Vt mix, idle power, flat timing, level figures, Liberty
  arcs), as did its floorplan checks with the derivative's own band and
  the run that must fail, the hand-off set and its constraint checks.
- The first closed compact top failed the sign-off's IR check at the
  reorder memories (VSS 2.80%). Its grid above M6 is now its own, with one
  M7 pair over the memories and denser M8 and M9 straps (0.83%).
- DRC window coverage: whole draws of the sign-off's DRC judged 73 of 81
  windows (90.1%) of the derivative's leakage-ECO tile in 27 draws, which
  meets the target, and 523 of 741 (70.6%) of its top in 14 draws, which
  does not yet. No draw had a marker (run record
  [runs/drc_windows_1_3.rst](runs/drc_windows_1_3.rst)).
- The finding of release 1.2's review on the metal revision, that its ECO
  changed the wires of 355 nets (189 at 1.1 GHz) and so every signal mask,
  is fixed in the ECO (run record
  [runs/metal_eco_nets.rst](runs/metal_eco_nets.rst)). It now routes only
  its own nets, 35 at 1.0 GHz and 42 at 1.1 GHz (one other net gave way
  there), and the masks of M6 to M9, V0 and V5 to V9 (1.0 GHz) and of M7
  to M9, V0 and V6 to V9 (1.1 GHz) are shared with revision 0. Both metal
  configurations passed whole sign-off runs on the new layouts at
  b15bd73, and their project checks and `check-metal-layers` (with its
  failing run on release 1.2's layout) passed:

      SIGNOFF PASS hoiho_dfe_metal: 31 passed; not applicable: antenna, faults, record
      SIGNOFF PASS hoiho_dfe_1100_metal: 31 passed; not applicable: antenna, faults, record

  The 54 DRC windows of each metal top whose shapes changed are not yet
  judged again (run record [runs/drc_windows_1_3.rst](runs/drc_windows_1_3.rst)).
- Release 1.2, both grades and both revisions, was signed off at commit
  75bf4c1 (run record [runs/release_1_2.rst](runs/release_1_2.rst)). Its
  revision 0 layouts still rebuild byte for byte, and release 1.3's metal
  revision replaces its revision 1. Most grade figures below come from
  that run.

Open, and written down where it applies:

- The release run of release 1.3 and its release bars, as above. The
  release 1.2 run took 3.5 hours for ten configurations, so the fourteen
  may be run by product, each part from an empty build folder at the same
  commit.
- DRC window coverage of the compact top (70.6% of 90%) and of the 54
  changed windows of each new metal top, with every window that holds an
  ECO net.
- `signoff/pending` holds one row, `dfe_tile_compact_utilization`: the
  requirements give the tile 58% starting utilization, and the
  derivative's outline limit of 6,650 um2 needs about 70%, so the two
  cannot both hold. The derivative is built as its limits ask.
- Continuous integration: `bash .ci/run` on a fresh clone with an empty
  HOME, at d710011, passed every step up to the metal-revision bench that
  it asked of the derivative, which has none. After the fix at 120bb51 the
  steps after it passed on the same clone (the four-state, Vt-mix and scan
  checks with their failing runs, equivalence of the placed tile, early
  sign-off of both grades). A whole CI run at one commit of release 1.3 is
  still to be made.
- The memories' figures are estimates (below). ASAP7 has no LVS deck and
  no antenna rules.
- Mutant survivors that no sequence at the top's ports can reach remain in
  every draw, with reasons (runs/mutants_first.rst, runs/mutants_kept.rst,
  runs/mutants_draws.rst).

RTL freeze: the RTL is frozen at commit dc9c900. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One was made, for the review of release 1.0, with no change of
logic. The `ID` register is a patch applied to a copy, and the frozen RTL
does not change.

Each cell gives the closed layouts' figure first, then the leakage ECO's
(revision 0), then the metal revision's where it differs. The grades'
figures come from the release 1.2 run at 75bf4c1, but for the row of
metal revision 1, whose ECO is new in release 1.3, and the DRC windows of
its tops. The derivative's come from its sign-off runs and project checks
on the layouts of d6f32ce.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade | Compact derivative |
|---|---|---|---|---|
| Throughput | at least 7,500 symbols per 1,000 cycles | 7,500 | 7,500 | 7,500 |
| Latency, accepted to delivered | at most 320 cycles | 283 cycles | 283 cycles | 283 cycles |
| Setup, worst of both modes and every corner | no negative slack | tile +43.8 / +25.0 ps, top +134.4 / +118.3 / +118.3 ps | tile +24.2 / +22.9 ps, top +64.4 / +13.9 / +13.7 ps | tile +28.2 / +24.4 ps, top +122.9 / +112.1 ps |
| Hold, worst of both modes and every corner | no negative slack | tile +7.7 / +7.7 ps, top +10.4 / +10.4 / +10.4 ps | tile +7.6 / +7.6 ps, top +3.6 / +4.1 / +4.1 ps | tile +8.6 / +8.6 ps, top +7.3 / +7.3 ps |
| Flat timing across the levels (`check-flat-timing`) | no negative slack | setup +36.6 / +20.0 / +20.0 ps, hold +8.3 / +8.4 / +8.4 ps | setup +18.8 / +18.5 / +18.5 ps, hold +4.6 / +3.8 / +7.5 ps | setup +22.9 / +20.1 ps, hold +9.2 / +9.2 ps |
| Static drop, VDD | tile 1.0%, top 2.0%, 3% in all | tile 0.471%, top 1.443 / 1.442 / 1.442% | tile 0.692%, top 1.582% | tile 0.380%, top 0.711% |
| Static drop, VSS | tile 1.0%, top 2.0%, 3% in all | tile 0.434%, top 1.251% | tile 0.592%, top 1.374% | tile 0.325%, top 0.826% |
| Full-load power, workload run (tiles and memories in the top's) | | tile 11.22 / 11.16 mW, top 110.23 / 109.81 mW | tile 12.36 / 12.33 mW, top 121.32 / 120.97 mW | tile 11.20 / 11.17 mW, top 110.13 / 109.87 mW |
| Leakage power at TT, after the ECO | 1.0 GHz: tile 0.1355 mW, top 0.2625 mW; 1.1 GHz: tile 0.1365 mW, top 0.2630 mW; compact: tile 0.1345 mW, top 0.2625 mW | tile 0.14170 / 0.13430 mW, top 0.26230 / 0.26225 / 0.26225 mW | tile 0.13847 / 0.13596 mW, top 0.27101 / 0.26253 / 0.26253 mW | tile 0.13702 / 0.13405 mW, top 0.26220 / 0.26210 mW |
| Idle power (`check-idle-power`) | at most 15% of full-load cell power | 8.1% at every stage | 8.4% at every stage | 8.0% / 8.0% |
| SLVT share (`check-vt-mix`) | at most 32% of cells | tile 5.1 / 0.5%, top 0.0% | tile 2.2 / 0.9%, top 6.3 / 0.1 / 0.1% | tile 1.9 / 0.3%, top 0.0% |
| RVT share (`check-vt-mix`) | at least 30% of cells | tile 80.3 / 91.8%, top 97.1 / 97.2 / 97.2% | tile 79.2 / 87.7%, top 88.0 / 96.5 / 96.5% | tile 81.8 / 91.5%, top 96.9 / 97.1% |
| Line and branch coverage | 90% | tile 100.0% and 98.8%, top 99.0% and 98.4% | the same bench and RTL | tile 100.0% and 98.8%, top 99.0% and 98.4% (on the ID-patched copies) |
| Mutants, all and control | 85% and 70% in every draw | default draw: tile 90% and 100%, top 96.7% and 80% (also on the metal revision's patched copies) | the same bench and RTL | default draw: tile 90% and 100%, top 96.7% and 80% |
| Scan (`check-scan`) | every flop, 2 chains a tile, 16 at the top | 4,102 tile flops in 2 chains; 36,711 flops in 16 top chains; spare flops off the chains | the same chains and flops | the same chains and flops |
| Spare cells | about 1% of each level's cell area | tile 288 cells, 30.79 um2 (1.09%); top 252, 26.94 um2 (1.04%) | tile 288 (1.08%); top 252 (1.06%) | tile 288 (1.09%); top 252 (1.13%) |
| Metal revision 1 (release 1.3's ECO, sign-off at b15bd73) | no cell added, moved or removed; the layers above those changed kept | 11 spares wired, 35 nets routed and no other changed (355 in release 1.2); M1 to M5 and V1 to V4 change; setup +118.3 ps, hold +10.4 ps | 13 spares wired, 42 nets routed, one other gave way (189 in release 1.2); M1 to M6 and V1 to V5 change; setup +13.9 ps, hold +4.9 ps | none (`ID` in the base layers) |
| Pins (`check-grade-pins`) | the grade's abstracts equal 1.0's | | 301 tile and 374 top pins, same shapes | pins of its own, on the same edges (integration notes) |
| DRC windows judged | 90% of each die | tile 73 of 81 (90.1%); new metal top 782 of 924 (84.6%) carried over from release 1.2's draws, its 54 changed windows open | tile 73 of 81 (90.1%); new metal top 790 of 924 (85.5%) carried over, 54 changed windows open | tile 73 of 81 (90.1%); top 523 of 741 (70.6%), open |
| Die area | tile at most 7,843 um2, top at most 88,737 um2; compact: tile at most 6,650 um2, top at most 77,100 um2 | tile 7,842.9 um2, top 88,736.2 um2 | the same outlines | tile 6,543.5 um2, top 72,383.1 um2 |
| Utilization of the core: start, placed, routed | | | | tile 69.5%, 71.6%, 75.6%; top 77.9% placed, 78.2% routed |
| Global-route overflow | none | | | none at either level |
| Cells, placed | | 18,728 a tile and 16,970 in the top; 2,219 and 19 swapped by the leakage ECO | 19,394 a tile and 16,782 in the top; 1,735 and 1,456 swapped by the leakage ECO | 18,504 a tile and 17,401 in the top; 1,829 and 26 swapped by the leakage ECO |

The derivative's tile port budgets, measured on its routed top (`make
tile-budgets GRADE=compact`), use at most 579.5 ps of 600 on the inputs
(`wr_data`) and 428.3 ps on the outputs (`dec_bits`).

Figures of the memories rest on their typical-only views and on the
specification's power estimates (3 mW for each `fakeram7_64x256` and
1.5 mW for each `fakeregfile_128x64` at 1.0 GHz, 3.3 and 1.65 mW at
1.1 GHz), so the memories' timing, power and drop figures are estimates.
ASAP7 has no LVS deck and no antenna rules, so sign-off traced the metal to
the cells' pins and extracted no device. The tiles' spare-cell figures come
from the floorplan check (part of continuous integration, not of `make
signoff`), on the release layouts for the grades.

## Hand-off

`make handoff` builds the set for chip integration of each product, into
`build/handoff/` for 1.0 GHz, `build/1100/handoff/` for 1.1 GHz and
`build/compact/handoff/` for the compact derivative, from
the post-ECO databases of both levels: GDS, LEF, Liberty at SS, TT and FF
(each written with one corner loaded, from constraints without a driving
cell), the final Verilog netlist, SPEF for each corner (the kit has one
extraction corner, so the three are equal), the constraints of both modes
for each corner, which read without the sign-off's procedures, and a
`MANIFEST` with the commit and each file's sha256. Beside it, the set of
metal revision 1 (`build/handoff_metal/`, `build/1100/handoff_metal/`)
holds the metal ECO's top with the leakage ECO's tile, and its `MANIFEST`
names the revision and its `ID` value. GDS, netlists and SPEF
are not committed. The LEF and Liberty of both levels of every product, and
of each grade's metal revision, are committed in [views/](views/README.rst),
and each ECO sign-off holds them equal to the rebuilt ones. The integration
notes say how to pick a product's and a revision's files, what the
derivative's abstract looks like, how firmware reads `ID`, and which masks
change between the revisions.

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
    make handoff               # the hand-off sets of every product
    make bench                 # the testbench at both levels, through sign-off
    make bench-periods         # the same at clk periods of 1.0, 0.909 and 0.8 ns
    make check                 # equivalence and the floorplan targets
    make -j3 signoff           # every level, configuration and grade, the checks, the hand-off sets
    make release               # the eight ECO and metal configurations at the release bars
    make layout-pictures       # doc/images

Every target but `signoff`, `release` and `handoff` builds the 1.0 GHz
grade, the 1.1 GHz grade with `GRADE=1100` (`make tile-eco GRADE=1100`
builds under `build/1100/`), or the compact derivative with
`GRADE=compact` (under `build/compact/`). `make signoff` builds and signs
off the 1.0 GHz grade, then the 1.1 GHz grade, then the derivative. For
each it rebuilds both levels, runs the whole sign-off of the tile, the
tile's ECO, the top, the top's ECO and, for a grade, the metal revision's
top, in that order and one at a time, runs the project's checks on the
routed and on the ECO layouts, builds the hand-off set and checks its
constraints against the block's own (`make check-handoff-sdc`). `make
signoff-grade GRADE=...` does the same for one product. With `-j3` the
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
testbench at a clk period of 0.8 ns and through the configurations of
each grade and of the derivative at both levels (lock, design and bench),
the flow through placement of both levels, the floorplan and scan checks
(with one run that must fail), the derivative's tile through placement
with its own floorplan band (and a run that must fail), equivalence of
the placed tile with its RTL, the four-state check, the Vt mix and the scan
shift of the tile (each with a run that must fail), and early sign-off of
the tile's placed DEF and the top's synthesized netlist of each grade.
`make signoff` runs outside CI.
